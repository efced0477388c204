source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

set_thread_count $backend_threads
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir
foreach lef $lefs {
  read_lef $lef
}

# each timing model is written in a session with its own corner alone, because
# with several corners loaded every model takes the slow corner's delays
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# abstract and netlist, without the fill cells, in a run without a corner
if {$corner eq ""} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $build_dir/route/$design.odb
  write_abstract_lef $views_dir/${design}_abstract.lef
  write_verilog -remove_cells $fill_cells $views_dir/$design.v
  exit
}

# cell and macro views of the corner
# the macros have no m40C view, so the fast corner takes their m55C one
set macro_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master [list $bank_master $store_master] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $build_dir/route/$design.odb

# constraints without set_driving_cell, because the model would count the
# clock port's driving cell into every arc
set ::clock_tree_built 1
set view_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views_dir/$design.sdc"}]
read_sdc $view_sdc

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
