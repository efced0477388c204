# spare cells for changes of the metal layers alone

# One group holds the cells below on one row, and a scan flop with reset and
# tie cells for their inputs (eight pins a tie cell) on the row above. Groups
# stand on a square grid over the rows, on a finer grid in the fitter region,
# and around each lane's read and write logic. They are fixed on legal sites
# before the timing-driven placement, so that placement and repair work round
# them and no later legalization moves them.
set spare_logic {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2
  sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xnor2_1 sg13g2_buf_4
}
set spare_flop sg13g2_sdfrbpq_1
set spare_ties {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tielo}
set spare_pitch 200.0
set spare_region_pitch 100.0
set spare_lane_offset 30.0
set spare_lane_steps 8
set spare_reach 60.0
set spare_tie_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]

proc master_width {names} {
  set width 0
  foreach name $names {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}
set logic_width [master_width $spare_logic]
set flop_width [master_width [concat $spare_flop $spare_ties]]
set group_width [expr {max($logic_width, $flop_width)}]

# what a group must keep clear of: macros with their halos, blockages, and the groups already placed
set halo [expr {round($macro_halo * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_group [$block findGroup $region_name]
set region_boxes [lmap box [[$region_group getRegion] getBoundaries] {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

proc row_holding {x1 x2 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x1 >= [$box xMin] && $x2 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# A group's place near x y: snapped to a site of the row under the point, with
# both of its rows whole, clear of every keep-out, and either wholly inside
# one box of the fitter region (inside 1) or clear of all of them (inside 0).
# Returns x, y and the two rows' orientations, or nothing.
proc group_place {x y inside} {
  set row [row_holding $x $x $y]
  if {$row eq "NULL"} {
    return {}
  }
  set origin_x [lindex [$row getOrigin] 0]
  set site [$row getSpacing]
  set x [expr {$origin_x + ($x - $origin_x) / $site * $site}]
  set y [[$row getBBox] yMin]
  set lower [row_holding $x [expr {$x + $::logic_width}] $y]
  set upper [row_holding $x [expr {$x + $::flop_width}] [expr {$y + $::row_step}]]
  if {$lower eq "NULL" || $upper eq "NULL"} {
    return {}
  }
  set box [list $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_step}]]
  foreach other $::keep_out {
    if {[overlaps $box $other]} {
      return {}
    }
  }
  set within 0
  set crossed 0
  foreach region_box $::region_boxes {
    if {[contains $region_box $box]} {
      set within 1
    } elseif {[overlaps $region_box $box]} {
      set crossed 1
    }
  }
  if {($inside && !$within) || (!$inside && ($within || $crossed))} {
    return {}
  }
  lappend ::keep_out $box
  return [list $x $y [$lower getOrient] [$upper getOrient]]
}

# the first place along the row within reach of x, nearest first, for a point
# on a row whose group would reach into a corridor's soft blockage or another group
proc nearby_group_place {x y inside reach} {
  if {[row_holding $x $x $y] eq "NULL"} {
    return {}
  }
  set step [expr {round(10 * $::dbu)}]
  set shifts 0
  for {set shift $step} {$shift <= $reach} {incr shift $step} {
    lappend shifts $shift [expr {-$shift}]
  }
  foreach shift $shifts {
    set place [group_place [expr {$x + $shift}] $y $inside]
    if {[llength $place]} {
      return $place
    }
  }
  return {}
}

proc in_region {x y} {
  foreach box $::region_boxes {
    if {[contains $box [list $x $y $x $y]]} {
      return 1
    }
  }
  return 0
}

# places: the grid outside the region, the finer grid inside it, and the lanes
set core [$block getCoreArea]
set places {}
set step [expr {round($spare_pitch * $dbu)}]
set row_reach [expr {round($spare_reach * $dbu)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[in_region $x $y]} {
      continue
    }
    set place [nearby_group_place $x $y 0 $row_reach]
    if {[llength $place]} {
      lappend places [concat $place grid]
    }
  }
}
set step [expr {round($spare_region_pitch * $dbu)}]
foreach box $region_boxes {
  lassign $box x1 y1 x2 y2
  for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
      set place [group_place $x $y 1]
      if {[llength $place]} {
        lappend places [concat $place region]
      }
    }
  }
}

# lane groups take their places from the lanes' cells as the first placement left them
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
  # four groups round the mean, each moved out along its diagonal until it finds a place
  foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
    for {set steps 1} {$steps <= $spare_lane_steps} {incr steps} {
      set place [nearby_group_place [expr {$mean_x + $dx * $steps * $offset}] [expr {$mean_y + $dy * $steps * $offset}] 0 $offset]
      if {[llength $place]} {
        lappend places [concat $place lane]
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

proc spare_cell {name master_name x y orient kind} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$kind eq "region"} {
    $::region_group addInst $inst
  }
  return $inst
}

set clock_net [[$block findBTerm core_clk] getNet]
set counts [dict create grid 0 region 0 lane 0]
set cells 0
set area 0
foreach place $places {
  lassign $place x0 y0 lower_orient upper_orient kind
  set index [expr {[dict get $counts grid] + [dict get $counts region] + [dict get $counts lane]}]
  dict incr counts $kind
  set prefix spare_$index
  set x $x0
  set low_pins {}
  set kept {}
  foreach master_name $spare_logic {
    set inst [spare_cell ${prefix}_[llength $kept]_$master_name $master_name $x $y0 $lower_orient $kind]
    lappend kept $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
    incr x [[$inst getMaster] getWidth]
  }
  set y1 [expr {$y0 + $row_step}]
  set flop [spare_cell ${prefix}_flop $spare_flop $x0 $y1 $upper_orient $kind]
  [$flop findITerm CLK] connect $clock_net
  lappend low_pins [$flop findITerm D]
  set x [expr {$x0 + [[$flop getMaster] getWidth]}]

  # ties: the flop's reset high, every other input low
  set high [spare_cell ${prefix}_tie_high sg13g2_tiehi $x $y1 $upper_orient $kind]
  lappend kept $high
  set net [spare_net ${prefix}_high]
  [$high findITerm L_HI] connect $net
  [$flop findITerm RESET_B] connect $net
  incr x [[$high getMaster] getWidth]
  set tie_count 0
  for {set first 0} {$first < [llength $low_pins]} {incr first $spare_tie_fanout} {
    set low [spare_cell ${prefix}_tie_low_$tie_count sg13g2_tielo $x $y1 $upper_orient $kind]
    set net [spare_net ${prefix}_low_$tie_count]
    lappend kept $low
    [$low findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr x [[$low getMaster] getWidth]
    incr tie_count
  }
  if {$tie_count != [llength $spare_ties] - 1} {
    error "$prefix has $tie_count low tie cells, not [expr {[llength $spare_ties] - 1}]"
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
