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
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $clock_slew -clock_path [all_clocks]
source $rc_script
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
file mkdir $build_dir/route

# the macros' input hold keeps its margin here too
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13*"] \
  -filter "name == A_CLK || name == B_CLK"]
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# repair on the global routes, with the routes updated where cells changed
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_tns -min

# antennas on the global routes; the detailed router cures what is left
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route \
  -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
  -top_routing_layer [lindex [split $route_signal_layers -] 1] \
  -or_seed $route_seed \
  -verbose 1
check_antennas

# fill and supply pins of every cell added since the grid was built
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement

# extraction drops the router's patches, so the layout is written first
write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def

# timing on extracted wires
write_corner_parasitics $build_dir/route/$design {slow fast}
read_corner_parasitics $build_dir/route/$design {slow fast}
report_design_area

proc value_range {pins kind} {
  set values [lsort -real [lmap pin $pins {get_property $pin $kind}]]
  return [format "%.3f to %.3f ns" [lindex $values 0] [lindex $values end]]
}

set register_clock_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match RM_* [get_property [get_property $pin instance] ref_name]]} {
    lappend register_clock_pins $pin
  }
}
puts "register clock pins: [value_range $register_clock_pins arrival_max_rise] slow,\
  [value_range $register_clock_pins arrival_min_rise] fast"
puts "macro clock pins: [value_range $macro_clock_pins arrival_max_rise] slow,\
  [value_range $macro_clock_pins arrival_min_rise] fast"
puts "macro clock slew: [value_range $macro_clock_pins slew_max_rise] slow"
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end
}
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/route/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/route/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route/electrical.rpt
