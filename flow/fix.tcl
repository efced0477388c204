source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

set_thread_count $backend_threads
define_corners slow fast
foreach lef $lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $clock_slew -clock_path [all_clocks]
source $rc_script
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $build_dir/route/$design.spef

set block [ord::get_db_block]

# The router's extraction reads the long wires along the hit store's edge
# lighter than sign-off does, which measured 0.65 ns at pins whose limit is
# 0.595 ns, and sign-off's slow corner takes the extracted capacitance times
# 1.12, which put two hit-store outputs 4 fF over their 64 fF limit after the
# ECO. The nets at macro pins are held to a tighter slew and to their
# capacitance less a margin here, and repair may change those nets alone; the
# start's cells do not move.
set fix_max_slew 0.45
set fix_cap_margin 15
set_max_transition $fix_max_slew [current_design]
set held {}
set free 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set at_macro 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock] && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      set at_macro 1
      break
    }
  }
  if {$at_macro} {
    incr free
  } else {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "fix: $free nets at macro pins may change"

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_cells [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin $fix_cap_margin
foreach net $held {
  $net setDoNotTouch 0
}
# Hold at the fast corner: on the ECO's new clock subtrees sign-off gives each
# stage a few tens of picoseconds more delay than the router's extraction, so
# that a path into a register on such a subtree met by +0.09 ns here missed by
# -0.048 ns there. The registers that those subtrees clock get 0.15 ns for
# that gap on top of the clocks' 0.05 ns of hold uncertainty, and hold is
# repaired on every net.
set eco_tree_hold_uncertainty 0.20
set eco_tree_pins {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst isBlock]} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *eco_clock* [[$iterm getInst] getName]]} {
      lappend eco_tree_pins [$inst getName]/CLK
      break
    }
  }
}
puts "fix: [llength $eco_tree_pins] registers on the ECO's clock subtrees"
if {[llength $eco_tree_pins]} {
  set_clock_uncertainty -hold $eco_tree_hold_uncertainty [get_pins $eco_tree_pins]
}
repair_timing -hold -max_buffer_percent $repair_max_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/fix/congestion.rpt
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "fix: [expr {[llength [$block getInsts]] - $start_cells}] cells added"

detailed_route \
  -output_drc $build_dir/fix/drc.rpt \
  -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
  -top_routing_layer [lindex [split $route_signal_layers -] 1] \
  -or_seed $route_seed \
  -verbose 1
check_antennas

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/fix/$design.odb
write_def $build_dir/fix/$design.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/fix/$design.spef
read_spef $build_dir/fix/$design.spef
report_wns
report_tns
report_worst_slack -min
report_tns -min
