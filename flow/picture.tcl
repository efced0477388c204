source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
foreach lef $lefs {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

save_image -width 1600 \
  -display_option {Rows/* false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $build_dir/$stage/$design.png

gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -width 1600 \
  -display_option {Rows/* false} \
  -display_option {Layers/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $build_dir/$stage/${design}_density.png

gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
save_image -width 1600 \
  -display_option {Rows/* false} \
  -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $build_dir/$stage/${design}_congestion.png
