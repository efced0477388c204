source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/pdn/$design.odb
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $signal_layers

# synthesis buffered without places; repair buffers again once cells are placed
remove_buffers

# first placement, without timing, to give the tied pins places
global_placement -density $place_density -skip_io

# groups of at most limit items {x y ...}, split across the wider spread until they fit
proc split_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # the first part takes whole groups, so every group but the last is full
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {($groups / 2) * $limit}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_groups [lrange $sorted $first end] $limit]]
}

# the member of a group nearest its centre, a place on legal ground for the group's driver
proc nearest_member {group} {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set mean_x [expr {$sum_x / [llength $group]}]
  set mean_y [expr {$sum_y / [llength $group]}]
  set nearest [lindex [lsort -integer -index end [lmap item $group {
    list {*}$item [expr {abs([lindex $item 0] - $mean_x) + abs([lindex $item 1] - $mean_y)}]
  }]] 0]
  return [lrange $nearest 0 1]
}

# the fitter region's group, if a place lies within a macro halo of the region
proc region_group_near {x y} {
  set block [ord::get_db_block]
  set group [$block findGroup $::region_name]
  if {$group eq "NULL"} {
    return NULL
  }
  set reach [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return $group
    }
  }
  return NULL
}

# tied pins share a tie cell in groups of neighbours within the fanout limit. The macros'
# tied inputs sit side by side on their bottom edges, so a bank needs about 30.
proc share_ties {limit} {
  set block [ord::get_db_block]
  set sinks [dict create]
  set masters [dict create]
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    # spare groups keep their own ties
    if {![regexp {^sg13g2_tie(lo|hi)$} [$master getName]] || [string match spare_* [$tie getName]]} {
      continue
    }
    dict set masters [$master getName] $master
    foreach output [$tie getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      $net setDoNotTouch 0
      $tie setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          lassign [$iterm getAvgXY] placed x y
          dict lappend sinks [$master getName] [list $x $y $iterm]
          $iterm disconnect
        }
      }
      # a tie that also drives a scan output keeps it until the chains are stitched
      if {[llength [$net getBTerms]] == 0} {
        $output disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
      }
    }
  }
  set count 0
  dict for {name loads} $sinks {
    foreach group [split_groups $loads $limit] {
      set shared [odb::dbInst_create $block [dict get $masters $name] "tie_$count"]
      set place [nearest_member $group]
      $shared setLocation {*}$place
      $shared setPlacementStatus PLACED
      # pins on the hit store's edge face the fitter region, which no other cell may enter
      set region_group [region_group_near {*}$place]
      if {$region_group ne "NULL"} {
        $region_group addInst $shared
      }
      set net [odb::dbNet_create $block "tie_net_$count"]
      foreach iterm [$shared getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach sink $group {
        [lindex $sink 2] connect $net
      }
      # repair would give every macro pin its own tie cell again
      $shared setDoNotTouch 1
      $net setDoNotTouch 1
      incr count
    }
  }
  return $count
}

share_ties $tie_fanout

# spares are fixed before the timing-driven pass, so that it and repair place the logic round
# them; SKIP_SPARES=1 leaves them out, to measure what they cost
if {!([info exists ::env(SKIP_SPARES)] && $::env(SKIP_SPARES))} {
  source [file join [file dirname [info script]] spares.tcl]
}

# timing-driven pass from those places: without it a lane's multiplier stays in the band
# above its upper bank, a wire of about 0.9 ns round the bank from its input register.
# Its repair may put inverter pairs on flop outputs, so the chains are stitched after it.
global_placement -density $place_density -timing_driven -incremental

# the tied flops have moved, so the groups are formed again
puts "tie cells: [share_ties $tie_fanout]"

source [file join [file dirname [info script]] scan_stitch.tcl]

# Reset trees: each synchronizer's output, after its test mux, reaches its loads
# through buffers of at most reset_fanout loads, clustered by place level by
# level, and one root beside the mux. They are built ahead of the first repair
# and are dont_touch: left to repair, the core reset reached the fitter through
# a chain of about thirty buffers.
proc region_containing {x y} {
  set group [[ord::get_db_block] findGroup $::region_name]
  if {$group eq "NULL"} {
    return NULL
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $group
    }
  }
  return NULL
}

proc reset_buffer {master_name name x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group [region_containing $x $y]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  # a net named like its buffer would share the buffer's index in a SPEF
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $buffer
}

proc reset_tree {sync} {
  set block [ord::get_db_block]
  set stage2 NULL
  foreach inst [$block getInsts] {
    if {[string match $sync.stage2* [$inst getName]]} {
      set stage2 $inst
    }
  }
  if {$stage2 eq "NULL"} {
    error "$sync has no second stage"
  }
  set mux NULL
  foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq "NULL"} {
    error "$sync has no test mux after its second stage"
  }
  set root_net [[$mux findITerm X] getNet]

  # loads through any buffers that placement left
  set loads {}
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach net [lrange $nets 1 end] {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  set name [string map {u_ ""} $sync]_tree
  set items [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set stages {}
  set buffers {}
  for {set level 0} {[llength $items] > $::reset_fanout} {incr level} {
    set master [expr {$level == 0 ? $::reset_leaf_buffer : $::reset_buffer}]
    set next {}
    set part 0
    foreach group [split_groups $items $::reset_fanout] {
      lassign [nearest_member $group] x y
      set buffer [reset_buffer $master ${name}_${level}_$part $x $y [lmap item $group {lindex $item 2}]]
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr part
    }
    lappend stages $part
    set items $next
  }
  lassign [$mux getLocation] x y
  set root [reset_buffer $::reset_buffer ${name}_root $x $y [lmap item $items {lindex $item 2}]]
  [$root findITerm A] connect $root_net
  # the mux's own net stays free, because the final revision's ECO enters its trees there
  foreach buffer [concat $buffers [list $root]] {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  puts "reset tree $sync: [llength $loads] loads, buffers a level $stages 1, from [$mux getName]"
}

foreach sync $reset_synchronizers {
  reset_tree $sync
}

# electrical repair: wires stretched by the spread of the lanes, and test_mode,
# whose case analysis would otherwise leave it unbuffered
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
global_connect

# trial route for the congestion map; the adjustments would inflate cells if the placer saw them
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/place
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end

# the placed design must be fully constrained and every supply pin on the grid
set setup_report $build_dir/place/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $setup_report
if {[file size $setup_report] > 0} {
  error "constraint gaps, see $setup_report"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
