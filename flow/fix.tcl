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
# a round reads the routed layout or the round before it
set fix_from $build_dir/[expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "route"}]
set fix_to $build_dir/[expr {[info exists ::env(FIX_TO)] ? $::env(FIX_TO) : "fix"}]
file mkdir $fix_to
read_db $fix_from/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $clock_slew -clock_path [all_clocks]
source $rc_script
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_corner_parasitics $fix_from/$design {slow fast}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Slew and capacitance at the macro pins, on the extracted wires of each
# corner: the long wires along the hit store's edge come closest to the pins'
# limits. Repair may change those nets alone, and the placed cells do not move.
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

# so may data nets over the constraints' transition or capacitance limits
set report [file join $fix_to violators.rpt]
report_check_types -max_slew -max_capacitance -violators > $report
set channel [open $report]
set over [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "violator $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set over [sta::sta_to_db_net $net] 1
    }
  }
}
close $channel
set freed 0
foreach net [dict keys $over] {
  if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $held $net] >= 0} {
    $net setDoNotTouch 0
    set held [lsearch -all -inline -not -exact $held $net]
    incr freed
  }
}
puts "fix: $freed nets over the transition or capacitance limit may change"
set over_nets [dict keys $over]

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_cells [llength [$block getInsts]]

# an ECO's patch cells; every other cell of an ECO is the start's and keeps its place
set patch [dict create]
set eco_start_cells 0
if {[info exists ::env(FIX_PATCH_CELLS)] && $::env(FIX_PATCH_CELLS) ne ""} {
  set eco_start_cells 1
  set channel [open $::env(FIX_PATCH_CELLS)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set patch $name 1
  }
  close $channel
}

proc overlaps_other {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      return 1
    }
  }
  return 0
}
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
global_route -start_incremental

# Clock nets over the flow's slew target: with the cuts' full resistance, a
# tree net that crosses a millimetre (the ECO's subtree roots, a leaf that
# feeds a distant clock gate) slews up to 0.3 ns. Each load beyond the reach
# of the driver gets a chain of repeaters a reach apart, and a net with none
# so far gets a larger driver.
proc load_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return 0
  }
  return [get_property $pin slew_max]
}
set upsized {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set repeaters 0
set reach [expr {round($clock_repeater_reach * $dbu)}]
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
    set worst [expr {max($worst, [load_slew $iterm])}]
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  if {$worst <= $clock_slew} {
    continue
  }
  if {![llength $far]} {
    set inst [$driver getInst]
    if {[dict exists $upsized [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set master [$inst getMaster]
      $inst swapMaster [$db findMaster [dict get $upsized [$master getName]]]
      # an ECO keeps its start's cells in place: the larger driver stays only
      # where it fits without moving
      if {$eco_start_cells && ![dict exists $patch [$inst getName]] && [overlaps_other $inst]} {
        $inst swapMaster $master
        puts [format "fix: %s slews %.3f ns, %s has no room to grow and stays" [$net getName] $worst [$inst getName]]
        continue
      }
      if {!$eco_start_cells || [dict exists $patch [$inst getName]]} {
        $inst setPlacementStatus PLACED
      }
      puts [format "fix: %s slews %.3f ns, %s upsized" [$net getName] $worst [$inst getName]]
    }
    continue
  }
  # a chain of repeaters, evenly spaced, laid from the load back to the driver
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set stages [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / double($reach)))}]
    set load $iterm
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
      set share [expr {double($stage) / $stages}]
      insert_buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] -buffer_cell $clock_repeater \
        -location [list [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]] \
        -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
      incr repeaters
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    }
  }
  puts [format "fix: %s slews %.3f ns, repeaters toward %d loads" [$net getName] $worst [llength $far]]
}
# Setup of an ECO's patch, on its routed wires: placement estimates read the
# patch's long nets short, and its paths lost up to 0.3 ns once routed. Only the
# patch's cells and the nets that they drive may change. It runs ahead of the
# electrical repair, which may then mend those nets too.
if {$eco_start_cells} {
  set frozen {}
  set patch_nets {}
  # the ECO's reset trees keep their shape: repair strings buffers on nets
  # ahead of reset pins
  foreach inst [$block getInsts] {
    if {[dict exists $patch [$inst getName]] && ![string match eco_reset_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend patch_nets $net
        }
      }
    } elseif {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  puts "fix: [dict size $patch] patch cells and [llength $patch_nets] of their nets free for setup repair"
  repair_timing -setup -setup_margin $fix_setup_margin
  foreach inst $frozen {
    $inst setDoNotTouch 0
  }
}

# A net over the limit gets a strong buffer beside its driver first. Repair
# puts its buffers on the way to the loads, and where the wire runs round the
# fitter region's fence there is no room on the way: a start cell beside the
# fence then drove 480 um to a buffer at the far end and slewed 1.5 ns.
set driver_buffers 0
set round [file tail $fix_to]
foreach net $over_nets {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [[$driver getInst] isBlock]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      continue
    }
  }]
  lassign [$driver getAvgXY] found x y
  insert_buffer -load_pins $loads -buffer_cell $driver_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name driver_buffer_${round}_$driver_buffers -net_name driver_buffer_net_${round}_$driver_buffers
  incr driver_buffers
}
puts "fix: $driver_buffers nets over the limit buffered beside their drivers"

repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin

foreach net $held {
  $net setDoNotTouch 0
}
# hold at the fast corner, on every net
repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $repair_max_buffer_percent

# New cells inside the exclusive fitter region join it, or legalization pushes
# them out: a repair buffer of a region net went 480 um away, and its net
# still slewed 1.5 ns.
set group [$block findGroup $region_name]
set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "fix: $joined new cells join the fitter region"
detailed_placement
global_route -end_incremental -congestion_report_file $fix_to/congestion.rpt
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "fix: [expr {[llength [$block getInsts]] - $start_cells}] cells added"

detailed_route \
  -output_drc $fix_to/drc.rpt \
  -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
  -top_routing_layer [lindex [split $route_signal_layers -] 1] \
  -or_seed $route_seed \
  -verbose 1
check_antennas

filler_placement $fill_cells
global_connect
check_placement

write_db $fix_to/$design.odb
write_def $fix_to/$design.def

write_corner_parasitics $fix_to/$design {slow fast}
read_corner_parasitics $fix_to/$design {slow fast}
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $fix_to/electrical.rpt
write_clock_slews $fix_to/clock_slew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $fix_to/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $fix_to/hold.rpt
