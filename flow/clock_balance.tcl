# Latency balancing of the register tree, after the tree builder, the upsizing
# of its inner buffers and the gates' root buffers, so that it sees the final
# buffers and the gated branches. Registers that arrive late get a larger
# leaf driver; subtrees that arrive early get pad buffers at their input,
# as high in the tree as their latest register allows. The macros' branches
# are built later and stay out of it.

# the cell that drives a clock input, and the input that it is clocked through
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::clock_gate_master} {
    return [$inst findITerm CLK]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# arrivals of the core clock's registers and the tree above them
proc clock_tree_view {} {
  set block [ord::get_db_block]
  set ::balance_parent [dict create]
  set ::balance_arrival [dict create]
  set ::balance_leaf_of [dict create]
  set ::balance_clock_pin [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst_name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $inst_name]
    if {[$inst isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set ::balance_arrival $inst_name $arrival
    dict set ::balance_clock_pin $inst_name [get_full_name $pin]
    set node [clock_driver [$inst findITerm [get_property [get_property $pin liberty_port] name]]]
    dict set ::balance_leaf_of $inst_name $node
    while {$node ne ""} {
      set name [$node getName]
      if {[dict exists $::balance_parent $name]} {
        break
      }
      set input [clock_input $node]
      if {$input eq "NULL"} {
        error "clock tree: [$node getName] ([[$node getMaster] getName]) is neither a buffer, a delay cell nor a clock gate"
      }
      set parent [clock_driver $input]
      dict set ::balance_parent $name [expr {$parent eq "" ? "" : [$parent getName]}]
      set node $parent
    }
  }
}

# the latest register under each node of the tree
proc latest_below {} {
  set latest [dict create]
  dict for {register arrival} $::balance_arrival {
    set node [[dict get $::balance_leaf_of $register] getName]
    while {$node ne ""} {
      if {[dict exists $latest $node] && [dict get $latest $node] >= $arrival} {
        break
      }
      dict set latest $node $arrival
      set node [dict get $::balance_parent $node]
    }
  }
  return $latest
}

proc arrival_spread {} {
  set values [lsort -real [dict values $::balance_arrival]]
  return [list [lindex $values 0] [lindex $values end]]
}

# the earliest register under each node of the tree
proc earliest_below {} {
  set earliest [dict create]
  dict for {register arrival} $::balance_arrival {
    set node [[dict get $::balance_leaf_of $register] getName]
    while {$node ne ""} {
      if {[dict exists $earliest $node] && [dict get $earliest $node] <= $arrival} {
        break
      }
      dict set earliest $node $arrival
      set node [dict get $::balance_parent $node]
    }
  }
  return $earliest
}

# One step up in drive for the drivers above the latest registers, from the
# leaf upward as long as every register under the driver arrives after the
# floor, so that early registers are not pulled earlier still.
proc speed_up_late {limit floor} {
  set block [ord::get_db_block]
  set earliest [earliest_below]
  set upsized 0
  set seen [dict create]
  dict for {register arrival} $::balance_arrival {
    if {$arrival <= $limit} {
      continue
    }
    set node [[dict get $::balance_leaf_of $register] getName]
    while {$node ne "" && ![dict exists $seen $node] && [dict get $earliest $node] >= $floor} {
      dict set seen $node 1
      set inst [$block findInst $node]
      set index [lsearch -exact $::clock_buffers [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $::clock_buffers] - 1 && ![$inst isDoNotTouch]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_buffers [expr {$index + 1}]]]
        incr upsized
      }
      set node [dict get $::balance_parent $node]
    }
  }
  return $upsized
}

# a chain of delay cells and buffers in front of the given load pins, worth
# the amount by the cells' nominal delays; the cells join the group, if any
proc insert_pads {pins location group amount} {
  set block [ord::get_db_block]
  set cells 0
  while {$amount > 0.0} {
    set master ""
    foreach {candidate delay} $::clock_balance_cells {
      if {$delay <= $amount + $::clock_balance_aim} {
        set master $candidate
        break
      }
    }
    if {$master eq ""} {
      break
    }
    set name balance_clock_$::balance_count
    set created [insert_buffer -load_pins $pins -buffer_cell $master -location $location \
      -buffer_name ${name}_buffer -net_name $name]
    set buffer [$block findInst [get_full_name $created]]
    if {$buffer eq "NULL"} {
      error "clock balance: no pad at $name"
    }
    [[$buffer findITerm X] getNet] setSigType CLOCK
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    incr ::balance_count
    incr cells
    set amount [expr {$amount - $delay}]
  }
  return $cells
}

# Pads at the input of each node whose latest register arrives a window or
# more ahead of the target, the highest such node on each path. Each node's
# pad is a chain of delay cells and buffers that brings its latest register
# to the aim, by the cells' nominal delays; the next round corrects it.
# A node whose own output net also feeds later subtrees keeps the registers
# on that net early, since a pad at its input would delay the subtrees too,
# so those registers get a pad chain of their own (the grade's hit store read
# word sat 0.2 ns early beside the repeaters toward its far bits).
proc pad_early {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latest [latest_below]
  set children [dict create]
  set roots {}
  dict for {node parent} $::balance_parent {
    if {$parent eq ""} {
      lappend roots $node
    } else {
      dict lappend children $parent $node
    }
  }
  set direct [dict create]
  dict for {register arrival} $::balance_arrival {
    dict lappend direct [[dict get $::balance_leaf_of $register] getName] $register
  }
  set padded {}
  set shared {}
  set stack $roots
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set inst [$block findInst $node]
    if {[dict get $::balance_parent $node] ne "" && ![$inst isDoNotTouch] &&
        $target - [dict get $latest $node] >= $::clock_balance_window} {
      lappend padded [list $inst [expr {$target - $::clock_balance_aim - [dict get $latest $node]}]]
      continue
    }
    if {[dict exists $children $node]} {
      lappend stack {*}[dict get $children $node]
      if {[dict exists $direct $node]} {
        set registers [dict get $direct $node]
        set direct_latest [tcl::mathfunc::max {*}[lmap register $registers {dict get $::balance_arrival $register}]]
        if {$target - $direct_latest >= $::clock_balance_window} {
          lappend shared [list $inst $registers [expr {$target - $::clock_balance_aim - $direct_latest}]]
        }
      }
    }
  }
  set cells 0
  foreach item $padded {
    lassign $item inst amount
    set input [clock_input $inst]
    set pins [get_pins [$inst getName]/[[$input getMTerm] getName]]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr cells [insert_pads $pins $location [$inst getGroup] $amount]
  }
  foreach item $shared {
    lassign $item inst registers amount
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      set flop [$block findInst $register]
      lappend pins [get_pins [dict get $::balance_clock_pin $register]]
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $registers] / $dbu}] [expr {double($sum_y) / [llength $registers] / $dbu}]]
    incr cells [insert_pads $pins $location [$inst getGroup] $amount]
  }
  return [list [expr {[llength $padded] + [llength $shared]}] $cells]
}

set ::balance_count 0
clock_tree_view
lassign [arrival_spread] earliest latest
puts [format "clock balance: registers %.3f to %.3f ns at the slow corner before balancing" $earliest $latest]

# late registers first, since they set the target
set values [lsort -real [dict values $::balance_arrival]]
set limit [lindex $values [expr {int([llength $values] * $clock_balance_late_share)}]]
set floor [lindex $values [expr {[llength $values] / 2}]]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set upsized [speed_up_late $limit $floor]
  if {!$upsized} {
    break
  }
  estimate_parasitics -placement
  clock_tree_view
  lassign [arrival_spread] earliest latest
  puts [format "clock balance: %d drivers upsized, registers %.3f to %.3f ns" $upsized $earliest $latest]
}

set target $latest
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  lassign [pad_early $target] nodes cells
  if {!$nodes} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  clock_tree_view
  lassign [arrival_spread] earliest latest
  puts [format "clock balance: %d cells at %d nodes, registers %.3f to %.3f ns" $cells $nodes $earliest $latest]
}
puts "clock balance: $::balance_count pad cells in all"
