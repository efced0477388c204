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
read_db $build_dir/place/$design.odb
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sign-off wants a buffer between every switching port and the logic; the clocks get theirs from the tree
buffer_ports -inputs -outputs
detailed_placement

# repair would move loads back onto the port nets
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets -of_objects $port]
}

# clock gates at the centre of their registers, so that each lane's gated tree starts in its channel
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] ne $gate} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count > 0} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate setPlacementStatus PLACED
  }
}

# macro clock pins come off the root; they get a shorter branch of their own below
set core_clock_net [[$block findBTerm core_clk] getNet]
set macro_pins {}
foreach iterm [$core_clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# register tree from the south-edge pin, balanced through the gates; the macros stay off it
set_max_transition $clock_slew -clock_path [all_clocks]
# options of the tree builder's own come from the make include
set cts_tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  {*}$cts_tool_args

# Inner tree buffers are at least clock_inner_buffer. The final revision's ECO
# hangs its subtrees on inner nets and never grows a start cell that has no
# room: an sg13g2_buf_4 two levels down that took one slewed 0.196 ns, and its
# branch 0.214 ns.
set upsized 0
set inner_master [$db findMaster $clock_inner_buffer]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getWidth] >= [$inner_master getWidth]} {
    continue
  }
  set inner 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_*buf* [[[$iterm getInst] getMaster] getName]] &&
        [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      set inner 0
      break
    }
  }
  if {$inner} {
    $inst swapMaster $inner_master
    incr upsized
  }
}
puts "clock tree: $upsized inner buffers upsized to $clock_inner_buffer"

# The tree builder keeps its buffers out of the exclusive fitter region, so
# the fitter's gate drove its root buffer 240 um away and its output slewed
# 0.29 ns. Each gate's root buffer stands beside the gate, in the gate's group.
# A gate that drives several buffers, as the small gated trees do, gets a new
# root buffer beside it, and its leaves stay by their registers.
set gate_roots 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  lassign [$gate getLocation] x y
  set root_x [expr {$x + [[$gate getMaster] getWidth]}]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    $buffer setLocation $root_x $y
  } else {
    set pins [get_pins -of_objects [get_nets [[[$gate findITerm GCLK] getNet] getName]] -filter "direction == input"]
    insert_buffer -load_pins $pins -buffer_cell $clock_inner_buffer \
      -location [list [expr {double($root_x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_root_buffer_$gate_roots -net_name gate_root_$gate_roots
    set buffer [$block findInst gate_root_buffer_$gate_roots]
    incr gate_roots
  }
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $buffer
  }
}
puts "clock gates given a root buffer: $gate_roots"

# The tree builder keeps its buffers out of the exclusive fitter region, so a
# buffer whose loads all lie in the region stood outside it with long wires
# in (the output FIFO's leaves up to 400 um from their flops). Such buffers
# join the region at their loads' centre, from the leaves upward.
proc region_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [$iterm getInst]
      }
    }
    set groups [lsort -unique [lmap load $loads {$load getGroup}]]
    if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    [lindex $groups 0] addInst $inst
    incr moved
  }
  return $moved
}
while {[set moved [region_buffers]] > 0} {
  puts "clock buffers moved into the fitter region: $moved"
}
detailed_placement
estimate_parasitics -placement

# A clock net over the slew target with loads beyond a repeater's reach gets
# its chain of repeaters here, where the balancing below sees them. Added by
# the fix stage instead, one before the 130 MHz grade's lane 3 gate made the
# lane's registers 0.25 ns late at sign-off.
set reach [expr {round($clock_repeater_reach * $dbu)}]
set reach_repeaters 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set worst 0
  set far {}
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  if {$worst <= $clock_slew || ![llength $far]} {
    continue
  }
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set stages [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / double($reach)))}]
    set load $iterm
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
      set share [expr {double($stage) / $stages}]
      set created [insert_buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -buffer_cell $clock_repeater \
        -location [list [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]] \
        -buffer_name reach_repeater_$reach_repeaters -net_name reach_repeater_net_$reach_repeaters]
      set buffer [$block findInst [get_full_name $created]]
      if {$buffer eq "NULL"} {
        error "clock reach: no repeater toward [[$load getInst] getName]"
      }
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr reach_repeaters
      set load [$buffer findITerm A]
    }
  }
  puts [format "clock reach: %s slews %.3f ns, repeaters toward %d loads" [$net getName] $worst [llength $far]]
}
puts "clock reach: $reach_repeaters repeaters"
if {$reach_repeaters > 0} {
  detailed_placement
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_balance.tcl]

# The clock gates moved to their registers after the scan-enable tree was
# built, and scan_en is constant in both modes' constraints, so no repair sees
# the slew on the wires to their test enables (1.67 ns at the fitter's gate
# in the first 130 MHz layout). Repair runs once here with scan_en free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_check_types -max_slew -violators
repair_design

# The estimate of those wires still read under the limit where the routed
# fitter queue's list gate saw 1.445 ns from an inverter of drive 1, so each
# gate's test enable is driven by a cell of drive 4 at least.
set enable_drivers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set driver [[[$gate findITerm SCE] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(sg13g2_(inv|buf))_([0-9]+)$} [[$inst getMaster] getName] -> family kind drive] && $drive < 4 &&
      ![$inst isDoNotTouch]} {
    $inst swapMaster [$db findMaster ${family}_4]
    incr enable_drivers
  }
}
puts "clock gate test enables: $enable_drivers drivers upsized to drive 4"
estimate_parasitics -placement
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# macro branches: one per bank channel and one for the hit store, each a chain of buffers from the
# clock pin that ends between the clock pins that it drives
proc branch_group {inst} {
  if {[regexp $::lane_pattern [$inst getName] -> lane]} {
    return "bank_pair_[expr {$lane / 2}]"
  }
  return hit_store
}

set groups [dict create]
foreach iterm $macro_pins {
  dict lappend groups [branch_group [$iterm getInst]] $iterm
}

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set start_y [expr {[$pin_box yMax] / double($dbu)}]

# an instance and a net of one name would share a SPEF index, so the two get names of their own
proc add_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

set branch_roots [dict create]
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set end_x [expr {$sum_x / [llength $iterms]}]
  set end_y [expr {$sum_y / [llength $iterms]}]
  set rise [expr {abs($end_y - $start_y)}]
  set length [expr {$rise + abs($end_x - $start_x)}]
  set stages [expr {max(1, int(ceil($length / $macro_branch_step)))}]
  set net $core_clock_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set x $start_x
      set y [expr {$start_y + $along * ($end_y >= $start_y ? 1 : -1)}]
    } else {
      set x [expr {$start_x + ($along - $rise) * ($end_x >= $start_x ? 1 : -1)}]
      set y $end_y
    }
    set master [expr {$stage == $stages ? $macro_buffer : $branch_buffer}]
    set net [add_buffer $master ${group}_clock_$stage $x $y $net]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set branch_roots $group ${group}_clock_0_buffer
  puts [format "macro branch %s: %d pins, %.0f um in %d stages" $group [llength $iterms] $length [expr {$stages + 1}]]
}
detailed_placement
estimate_parasitics -placement

# early macro clock: pad each branch at its root until its macros are clocked the offset ahead of the registers
proc mean_arrival {pins kind} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $kind]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_clock_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match RM_* [get_property [get_property $pin instance] ref_name]]} {
    lappend register_clock_pins $pin
  }
}
set macro_clock_pins {}
set branch_pins [dict create]
dict for {group iterms} $groups {
  set pins [get_pins -of_objects [get_nets [[[lindex $iterms 0] getNet] getName]] -filter "direction == input"]
  dict set branch_pins $group $pins
  set macro_clock_pins [concat $macro_clock_pins $pins]
}
set macros [get_cells -of_objects $macro_clock_pins]

set register_fast [mean_arrival $register_clock_pins arrival_min_rise]
dict for {group pins} $branch_pins {
  for {set pad 0} {1} {incr pad} {
    set macro_fast [mean_arrival $pins arrival_min_rise]
    set offset [expr {$register_fast - $macro_fast}]
    puts [format "macro branch %s: pad %d, registers %.3f ns, macros %.3f ns, offset %.3f ns at the fast corner" \
      $group $pad $register_fast $macro_fast $offset]
    if {$offset <= $macro_clock_offset + $macro_clock_tolerance || $pad >= $macro_pad_limit} {
      break
    }
    insert_buffer -load_pins [get_pins [dict get $branch_roots $group]/A] -buffer_cell $macro_pad_buffer \
      -location [list $start_x [expr {$start_y + $row_height}]] \
      -buffer_name ${group}_clock_pad_buffer_$pad -net_name ${group}_clock_pad_$pad
    detailed_placement
    estimate_parasitics -placement
  }
  # the macros' input hold needs 0.29 ns at the fast corner; the rest is margin between branches
  if {$offset < $macro_clock_offset_min} {
    error [format "macro branch %s: offset %.3f ns is below the %.2f ns that the macros' hold needs" \
      $group $offset $macro_clock_offset_min]
  }
}

# repair must keep the branches as they are
foreach inst [$block getInsts] {
  if {[regexp {^(bank_pair_\d+|hit_store)_clock_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# timing with the tree: port budgets follow the mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $func_sdc
set_max_transition $clock_slew -clock_path [all_clocks]
estimate_parasitics -placement

# the macros' input hold grows with clock slew and has no view at -40 C, so hold into them keeps more margin
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement

# reports
file mkdir $build_dir/cts
report_design_area
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  report_clock_latency -clock core_clk -corner $corner
  report_clock_latency -clock link_clk -corner $corner
}
proc value_range {pins kind} {
  set values [lsort -real [lmap pin $pins {get_property $pin $kind}]]
  return [format "%.3f to %.3f ns" [lindex $values 0] [lindex $values end]]
}

set register_slow [mean_arrival $register_clock_pins arrival_max_rise]
set register_fast [mean_arrival $register_clock_pins arrival_min_rise]
set macro_slow [mean_arrival $macro_clock_pins arrival_max_rise]
set macro_fast [mean_arrival $macro_clock_pins arrival_min_rise]
puts [format "insertion delay: registers %.3f ns slow, %.3f ns fast; macros %.3f ns slow, %.3f ns fast" \
  $register_slow $register_fast $macro_slow $macro_fast]
puts "register clock pins: [value_range $register_clock_pins arrival_max_rise] slow,\
  [value_range $register_clock_pins arrival_min_rise] fast"
puts "macro clock pins: [value_range $macro_clock_pins arrival_max_rise] slow,\
  [value_range $macro_clock_pins arrival_min_rise] fast"
puts "macro clock slew: [value_range $macro_clock_pins slew_max_rise] slow"
puts [format "macro clock offset: %.3f ns slow, %.3f ns fast" \
  [expr {$register_slow - $macro_slow}] [expr {$register_fast - $macro_fast}]]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end
}
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/cts/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/cts/hold.rpt
report_checks -path_delay min -to $macros -group_path_count 13 -format end > $build_dir/cts/macro_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
  -group_path_count 13 -format end > $build_dir/cts/macro_read.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/electrical.rpt

write_db $build_dir/cts/$design.odb
