# procedures of the fitter region for the ECO stage

# The tree builder places its buffers only where rows have room for cells of
# no group, which the exclusive fitter region is not: a clock leaf of the ECO
# went 700 um from its four sinks in the region's vertical box, with 0.18 ns of
# slew at the typical corner. The new buffers of a tree are moved to the mean
# of their sinks, leaves first and then each level above them, and those that
# then lie in the region's boxes join the region before legalization.
proc pull_to_sinks {names} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach name $names {
      set inst [$block findInst $name]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$output getNet] getITerms] {
          if {[$sink getInst] eq $inst} {
            continue
          }
          lassign [$sink getAvgXY] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count} {
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
          [expr {$sum_y / $count - [$master getHeight] / 2}]
      }
    }
  }
}

proc adopt_into_region {group} {
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set boxes [[$group getRegion] getBoundaries]
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isBlock] || [dict exists $members [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "region: $adopted new cells inside the region join it"
}
