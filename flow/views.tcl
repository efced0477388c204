source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

set_thread_count $backend_threads
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set work_dir $views_dir/work
file mkdir $work_dir
set step $::env(VIEW_STEP)
# the last layout stage: route, or fix for the final revision
set layout_stage [expr {[info exists ::env(LAST_STAGE)] ? $::env(LAST_STAGE) : "route"}]
foreach lef $lefs {
  read_lef $lef
}

# abstract and netlist, without the fill cells, in a run without a corner
if {$step eq "abstract"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $build_dir/$layout_stage/$design.odb
  write_abstract_lef $work_dir/${design}_abstract.lef
  write_verilog -remove_cells $fill_cells $views_dir/$design.v
  exit
}

# Every later step loads its own corner alone, because with several corners
# loaded every timing model takes the slow corner's delays.
set corner $::env(VIEW_CORNER)

# cell and macro views of the corner
# the macros have no m40C view, so the fast corner takes their m55C one
set macro_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master [list $bank_master $store_master] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $build_dir/$layout_stage/$design.odb

# parasitics of the routed wires
set spef $views_dir/${design}_$corner.spef
if {$step eq "parasitics"} {
  source $rc_script
  write_corner_parasitics $work_dir/${design}_extracted [list $corner]
  file rename -force $work_dir/${design}_extracted_$corner.spef $spef
  exit
}
set mode $::env(VIEW_MODE)

proc write_port_slacks {channel} {
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
}

# Port budgets: the mode's own constraints count each budget from the clock
# arrival at the register nearest the mean, which the written SDC needs as
# numbers. The parasitics come first for the arrivals, and are read again
# because a load set after them is timed wrongly until then.
if {$step eq "budgets"} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  read_spef $spef
  set arrival [open $work_dir/${mode}_$corner.arrival w]

  # early and late arrival of the rising edge at each clock's reference register
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set reference [lsearch -exact $words -reference_pin]
    if {$reference < 0} {
      error "$name has no reference register: the clock tree is missing"
    }
    set pin [lindex $words $reference+1]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising arrival of $name at [get_full_name $pin]"
    }
    puts $arrival "clock $name [get_full_name $pin] $early $late"
  }

  write_port_slacks $arrival
  close $arrival
  exit
}

# the written SDC, with every port's slack for comparison with the mode's own
# constraints
if {$step eq "verify"} {
  read_sdc $::env(VIEW_SDC)
  read_spef $spef
  set slacks [open $work_dir/${mode}_$corner.slacks w]
  write_port_slacks $slacks
  close $slacks
  exit
}

# timing model, from the written SDC without set_driving_cell, because the
# model would count the clock port's driving cell into every arc
if {$step eq "model"} {
  read_sdc $::env(VIEW_SDC)
  read_spef $spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views_dir/${design}_${mode}_$corner.lib
  exit
}

error "unknown views step $step"
