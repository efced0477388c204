set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock domain
set scan_masters [dict values $scan_twins]
set core_flops {}
set link_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [center $inst] x y
  switch [clock_port [$inst findITerm CLK]] {
    core_clk {
      lappend core_flops [list $x $y $inst]
    }
    link_clk {
      lappend link_flops [list $x $y $inst]
    }
    default {
      error "[$inst getName] is clocked by neither core_clk nor link_clk"
    }
  }
}

# serpentine order over bands of the given height, so that neighbours in a chain sit close
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [lindex $flop 2]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# chains 0 to 6 take equal runs of the core_clk order, chain 7 every link_clk flop
set band [expr {round(50 * $dbu)}]
set core_order [serpentine $core_flops $band]
set core_chains [expr {$scan_chains - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {([llength $core_order] - $start) / ($core_chains - $chain)}]
  lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [serpentine $link_flops $band]
if {[llength $chains] != $scan_chains || $link_chain != $core_chains} {
  error "chain $link_chain must be the last of $scan_chains chains"
}

# a flop that its reset sets, rather than one whose reset pin is tied off
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# a flop whose data pin a macro drives, such as the hit store's read word
proc from_macro {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
}

# No chain may end on a synchronizer's first stage, which would put an
# unsynchronized flop on a scan output, nor on a flop without a reset, whose
# scan output would stay unknown after the reset (an output FIFO word did),
# nor on a flop that loads a macro's output in every cycle, which reads
# unknown from a memory not yet written (the hit store's read word did): the
# last other flop moves to the end.
set ordered_chains {}
foreach members $chains {
  set position [expr {[llength $members] - 1}]
  while {$position >= 0 && ([regexp $sync_first_stage [[lindex $members $position] getName]] ||
                            ![has_reset [lindex $members $position]] || [from_macro [lindex $members $position]])} {
    incr position -1
  }
  if {$position < 0} {
    error "a chain holds no flop with a reset that is not a synchronizer first stage"
  }
  set moved [lindex $members $position]
  lappend ordered_chains [concat [lreplace $members $position $position] [list $moved]]
}
set chains $ordered_chains

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# remove the tie cells and buffers left driving nothing
proc drop_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    release_net $net
  }
}

# a net that drives nothing any more goes, with its driver
proc release_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > ($driver eq "NULL" ? 0 : 1)} {
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
    drop_unused [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# the scan outputs can share one constant net once synthesis buffers are removed, so all
# are cut loose before each gets its own
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  if {$constant ne "NULL"} {
    $port disconnect
    release_net $constant
  }
}

set buffer_master [$db findMaster $scan_buffer]
set chain 0
foreach members $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      [$flop findITerm Q] connect $previous
    }
  }
  set output [port_net "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [center [lindex $members end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output
  puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr chain
}

# scan enable: a tree of buffers over the scan flops and the clock gates' test enables
set enable [port_net scan_en]
set sinks {}
foreach iterm [$enable getITerms] {
  lassign [center [$iterm getInst]] x y
  lappend sinks [list $x $y $iterm]
  $iterm disconnect
}
foreach members $chains {
  foreach flop $members {
    lassign [center $flop] x y
    lappend sinks [list $x $y [$flop findITerm SCE]]
  }
}

set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
  set drivers {}
  foreach group [split_groups $sinks $scan_fanout] {
    set nearest [nearest_member $group]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffers"]
    $buffer setLocation {*}$nearest
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_enable_$buffers"]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    # a buffer for the fitter region's flops joins the region, or legalization
    # pushes it out and its wires cross the region's edge
    set member_groups [lsort -unique [lmap sink $group {[[lindex $sink 2] getInst] getGroup}]]
    if {[llength $member_groups] == 1 && [lindex $member_groups 0] ne "NULL"} {
      [lindex $member_groups 0] addInst $buffer
    }
    lappend drivers [list [lindex $nearest 0] [lindex $nearest 1] [$buffer findITerm A]]
    incr buffers
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $enable
}
puts "scan enable tree: $buffers buffers in $level levels"

# scan_en is constant in both modes' constraints, so repair sees no slew on
# the tree and shrank its buffers to drive 1 (1.269 ns at a lane's flops)
for {set index 0} {$index < $buffers} {incr index} {
  [$block findInst scan_enable_buffer_$index] setDoNotTouch 1
}
