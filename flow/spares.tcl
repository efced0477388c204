# spare cells for changes of the metal layers alone

# One group holds the cells below, a scan flop with reset, and tie cells for
# their inputs, eight pins a tie cell. Groups stand on a square grid over the
# rows, on a finer grid in the fitter region, and around each lane's read and
# write logic. The flop hangs on the core clock, so the tree reaches it, and
# the stitch puts it on a chain. Logic cells and ties are kept from repair.
set spare_logic {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2
  sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xnor2_1 sg13g2_buf_4
}
set spare_flop sg13g2_sdfrbpq_1
set spare_pitch 200.0
set spare_region_pitch 100.0
set spare_lane_offset 30.0
set spare_tie_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set row_boxes [lmap row [$block getRows] {$row getBBox}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set region_group [$block findGroup $region_name]
set region_boxes [[$region_group getRegion] getBoundaries]

proc inside {box x y {margin 0}} {
  expr {$x >= [$box xMin] - $margin && $x < [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin}
}

# a place for a group: on a row, clear of macros and their halos, and a group's width from the row's end
proc spare_site {x y} {
  set clear [expr {round(40 * $::dbu)}]
  set on_row 0
  foreach box $::row_boxes {
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax] - $clear} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $::macro_boxes {
    if {[inside $box $x $y $::halo]} {
      return 0
    }
  }
  return 1
}

proc in_region {x y} {
  foreach box $::region_boxes {
    if {[inside $box $x $y]} {
      return 1
    }
  }
  return 0
}

# places: the grid outside the region, the finer grid inside it, and the lanes
set core [$block getCoreArea]
set places {}
set step [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![in_region $x $y] && [spare_site $x $y]} {
      lappend places [list $x $y grid]
    }
  }
}
set step [expr {round($spare_region_pitch * $dbu)}]
foreach box $region_boxes {
  for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {incr y $step} {
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      if {[spare_site $x $y]} {
        lappend places [list $x $y region]
      }
    }
  }
}
set lane_sums [dict create]
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane] && ![$inst isBlock]} {
    lassign [$inst getLocation] x y
    dict lappend lane_sums $lane [list $x $y]
  }
}
set offset [expr {round($spare_lane_offset * $dbu)}]
dict for {lane points} $lane_sums {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  # four groups round the mean, each moved out along its diagonal until it finds a row
  foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
    for {set reach 1} {$reach <= 6} {incr reach} {
      set x [expr {$mean_x + $dx * $reach * $offset}]
      set y [expr {$mean_y + $dy * $reach * $offset}]
      if {[spare_site $x $y]} {
        lappend places [list $x $y lane]
        break
      }
    }
  }
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::kept $net
  return $net
}

proc spare_cell {name master_name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[in_region $x $y]} {
    $::region_group addInst $inst
  }
  return $inst
}

set clock_net [[$block findBTerm core_clk] getNet]
set row_step [expr {round($row_height * $dbu)}]
set counts [dict create grid 0 region 0 lane 0]
set cells 0
set area 0
foreach place $places {
  lassign $place x0 y0 kind
  set index [expr {[dict get $counts grid] + [dict get $counts region] + [dict get $counts lane]}]
  dict incr counts $kind
  set prefix spare_$index
  set x $x0
  set low_pins {}
  set kept {}
  foreach master_name $spare_logic {
    set inst [spare_cell ${prefix}_[llength $kept]_$master_name $master_name $x $y0]
    lappend kept $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
    incr x [[$inst getMaster] getWidth]
  }
  set flop [spare_cell ${prefix}_flop $spare_flop $x0 [expr {$y0 + $row_step}]]
  [$flop findITerm CLK] connect $clock_net
  lappend low_pins [$flop findITerm D]
  set x [expr {$x0 + [[$flop getMaster] getWidth]}]

  # ties: the flop's reset high, every other input low
  set high [spare_cell ${prefix}_tie_high sg13g2_tiehi $x [expr {$y0 + $row_step}]]
  lappend kept $high
  set net [spare_net ${prefix}_high]
  [$high findITerm L_HI] connect $net
  [$flop findITerm RESET_B] connect $net
  incr x [[$high getMaster] getWidth]
  set tie_count 0
  for {set first 0} {$first < [llength $low_pins]} {incr first $spare_tie_fanout} {
    set low [spare_cell ${prefix}_tie_low_$tie_count sg13g2_tielo $x [expr {$y0 + $row_step}]]
    set net [spare_net ${prefix}_low_$tie_count]
    lappend kept $low
    [$low findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr x [[$low getMaster] getWidth]
    incr tie_count
  }
  # kept from repair once tied; the flop stays free for the tree builder
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# count and area of what was added
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d groups (%d on the grid, %d in the fitter region, %d at the lanes), %d cells, %.0f um2" \
  [llength $places] [dict get $counts grid] [dict get $counts region] [dict get $counts lane] $cells $area]
