source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] region.tcl]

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

# the start is the base revision's routed database; the patch comes from the two netlists
set start_db $::env(ECO_START_DB)
set patch_file $::env(ECO_PATCH)
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $clock_slew -clock_path [all_clocks]
source $rc_script
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup $region_name]

set start_cells [llength [$block getInsts]]
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# netlist patch
set ::eco_new {}
set ::eco_new_names {}
set ::eco_registers {}
set ::eco_touched [dict create]
set ::eco_peers [dict create]
set ::eco_peer_groups [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch names $inst_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

# a net of the patch: a new net, the net on a pin of the layout, or a port's net
proc eco_resolve {kind args} {
  switch $kind {
    net {
      return [eco_net [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin
      set iterm [eco_iterm $inst_name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco_net "eco_pin_[llength $::eco_new]_${pin}_[dict size $::eco_touched]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[[ord::get_db_block] findBTerm [lindex $args 0]] getNet]
    }
  }
  error "unknown reference $kind"
}

# a name of the new netlist as the database keeps it: the start's names came from
# the netlist reader, which escapes brackets that are part of a name, and the
# parasitics written later name instances so
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_cell {name master region} {
  set name [eco_escape $name]
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name of $master"
  }
  if {$region} {
    $::group addInst $cell
  }
  lappend ::eco_new $cell
  lappend ::eco_new_names $name
}

proc eco_register {name master region} {
  eco_cell $name $master $region
  lappend ::eco_registers [lindex $::eco_new end]
}

proc eco_output {inst_name pin net_name} {
  set net [eco_net $net_name]
  [eco_iterm $inst_name $pin] connect $net
  touch $net
}

proc eco_connect {inst_name pin args} {
  set net [eco_resolve {*}$args]
  [eco_iterm $inst_name $pin] connect $net
  touch $net
}

proc eco_rewire {inst_name pin args} {
  set iterm [eco_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [eco_resolve {*}$args]
  $iterm connect $net
  touch $net
}

proc eco_peer {inst_name pin group_name} {
  dict lappend ::eco_peers $group_name [list $inst_name $pin]
}

proc eco_peer_group {group_name pin names} {
  dict set ::eco_peer_groups $group_name [list $pin $names]
}

source $patch_file
puts "patch: [llength $::eco_new] cells added, [llength $::eco_registers] of them registers"

# the revision byte's tie cells stay, for a later change of the metal layers
foreach inst $::eco_new {
  if {[string match *.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# logic whose outputs drive nothing any more; spares are kept
proc dead {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed 0
set sequential {^(sg13g2_(s?df|dl|slgcp|lgcp)|RM_)}
while {1} {
  set victims {}
  foreach inst [$block getInsts] {
    if {![regexp $sequential [[$inst getMaster] getName]] && [dead $inst]} {
      lappend victims $inst
    }
  }
  if {![llength $victims]} {
    break
  }
  foreach inst $victims {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "dead logic: $removed cells removed"

# nets left without pins
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::eco_touched $name
  }
}

# a new cell on a net of a macro pin that faces the region joins the region: the
# region fills the space in front of those pins, and a cell kept out of it lands
# beyond the region, on a long wire from the macro's pin. The region stops a macro
# halo short of the macro, so such pins lie within two halos of it.
set reach [expr {round(2 * $macro_halo * $dbu)}]
set near_pins [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach &&
          $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
        dict set near_pins [$net getName] 1
        break
      }
    }
  }
}
set members [dict create]
foreach inst [$group getInsts] {
  dict set members [$inst getName] 1
}
set joined 0
foreach name $::eco_new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $members [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $near_pins [$net getName]]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "region: $joined new cells at macro pins beside the region join it"

# first places: the mean of the placed neighbours, repeated so that chains of new cells fill in
proc neighbour_mean {inst {fanout_limit 64}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the patch's cells that the sweep left
set ::eco_new {}
set is_new [dict create]
foreach name $::eco_new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend ::eco_new $inst
    dict set is_new $name 1
  }
}
set unplaced $::eco_new
for {set round 0} {$round < 50 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set place [neighbour_mean $inst]
    if {$place eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
# a cell on wide nets only takes the mean of all their pins
foreach inst $unplaced {
  set place [neighbour_mean $inst 1000000]
  if {$place eq {}} {
    error "[$inst getName] of [[$inst getMaster] getName] has no placed neighbour"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# only the new cells move: the start's cells are locked while the placers run
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
estimate_parasitics -placement
global_placement -incremental -timing_driven -density $place_density -skip_io

# A new register that samples a macro output goes to that pin, as the start's
# read registers do: the macro's read access leaves little of the period, and
# the placer draws such a register toward its many loads, away from the one
# pin. Every macro pin lies on its bottom edge, so the register goes a halo
# below the macro, under the pin.
set at_pins 0
foreach inst $::eco_new {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$data getNet] getITerms] {
    set macro [$iterm getInst]
    if {[$macro isBlock] && [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
          [expr {[[$macro getBBox] yMin] - $reach / 2 - $height}]
        incr at_pins
      }
      break
    }
  }
}
puts "placement: $at_pins new registers at the macro pins that they sample"
detailed_placement

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc nearest {names x y} {
  set best {}
  set best_distance {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set d [distance $inst $x $y]
    if {$best eq {} || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# a net of the start's buffer tree, height levels above a sink's net and with room for one more load
# A net that a latency pad of the clock tree stage drives is passed through to
# the pad's input: a pad is a drive-2 buffer or a delay cell for one load, and
# a new subtree hung on it slewed 0.52 ns.
proc tree_net {net height limit} {
  for {set level 0} {$level < $height || [llength [$net getITerms]] > $limit || [string match balance_clock_* [$net getName]]} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] && ![string match balance_clock_* [$net getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $level]
}

# the new registers of one source hang on a net of their own, driven from the start's tree
proc hang {group_name members names pin kind} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[$block findInst [lindex $member 0]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set peer [nearest $names $x $y]
  set height [expr {max(1, int(ceil(log([llength $members]) / log($::cluster_size))))}]
  lassign [tree_net [[$peer findITerm $pin] getNet] $height [expr {$::cluster_size - 1}]] net level
  # A root on a clock gate's own output is a small buffer beside the gate: the
  # gate drives 1, and its wire out to the new registers slewed 0.40 ns in a
  # queue entry, a second sg13g2_buf_16 beside it 0.24 ns.
  set master $::root_buffer
  set driver [$net getFirstOutput]
  # The parts of one source that reach the same gate share its root: four
  # roots on a queue entry's gate slewed 0.235 ns.
  if {[dict exists $::gate_roots [$net getName]]} {
    set hung [$block findNet [dict get $::gate_roots [$net getName]]]
    touch $hung
    foreach member $members {
      [[$block findInst [lindex $member 0]] findITerm $pin] connect $hung
    }
    puts "$kind $group_name: [llength $members] registers hung $level levels above [$peer getName], on the root of [$net getName]"
    return [$hung getName]
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate [$driver getInst]
    lassign [$gate getLocation] x y
    set x [expr {$x + [[$gate getMaster] getWidth]}]
    set master $::eco_gate_root_buffer
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${kind}_root_$group_name]
  $root setLocation $x $y
  if {[info exists gate] && [$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $root
  }
  $root setPlacementStatus PLACED
  lappend ::eco_new_names [$root getName]
  set hung [odb::dbNet_create $block eco_${kind}_$group_name]
  if {$kind eq "clock"} {
    $hung setSigType CLOCK
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $hung
  touch $net
  touch $hung
  foreach member $members {
    [[$block findInst [lindex $member 0]] findITerm $pin] connect $hung
  }
  if {[info exists gate]} {
    dict set ::gate_roots [$net getName] [$hung getName]
  }
  puts "$kind $group_name: [llength $members] registers hung $level levels above [$peer getName]"
  return [$hung getName]
}


# scan enable from the nearest scan flop of the start
set scan_flops {}
foreach inst $locked {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
foreach inst $::eco_registers {
  lassign [$inst getLocation] x y
  set peer [nearest $scan_flops $x $y]
  set net [[$peer findITerm SCE] getNet]
  [$inst findITerm SCE] connect $net
  touch $net
}

# registers split in halves across their wider spread until each part spans at most span
proc bisect {items span {count 0}} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] < 2 || (max($width, $height) <= $span && ($count == 0 || [llength $items] <= $count))} {
    return [list [lmap item $items {lindex $item 2}]]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $span $count] [bisect [lrange $sorted $half end] $span $count]]
}

# Resets: the new registers of each source get a tree of buffers, entered at
# the top of the start's reset tree after the synchronizer's test mux, with at
# most reset_fanout loads a net and parts of at most a cluster span. A single
# net for all of them was left to repair, which strung about thirty buffers in
# series.
set reset_buffer sg13g2_buf_4
set reset_root_buffer sg13g2_buf_8
set reset_fanout 8
set ::reset_nets {}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc reset_tree {group_name members names span} {
  set block [ord::get_db_block]
  set items {}
  foreach member $members {
    set inst [$block findInst [lindex $member 0]]
    lassign [$inst getLocation] x y
    set item [list $x $y [$inst findITerm RESET_B]]
    lappend items [list $x $y $item]
  }
  lassign [centre $items] x y
  set peer [nearest $names $x $y]
  lassign [tree_net [[$peer findITerm RESET_B] getNet] 1000 [expr {$::cluster_size - 1}]] entry height
  lassign [[$entry getFirstOutput] getAvgXY] found entry_x entry_y
  set level 0
  set stages {}
  while {1} {
    if {[llength $items] <= $::reset_fanout} {
      set clusters [list [lmap item $items {lindex $item 2}]]
    } else {
      set clusters [bisect $items $span $::reset_fanout]
    }
    set next {}
    set part 0
    foreach cluster $clusters {
      lassign [centre $cluster] x y
      set master $::reset_buffer
      # the top stands beside the start's driver, so that its long wire loads a buffer of its own
      if {[llength $clusters] == 1} {
        set x $entry_x
        set y $entry_y
        set master $::reset_root_buffer
      }
      set name eco_reset_${group_name}_${level}_$part
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::eco_new_names $name
      # a net named like its driver confuses parasitics readers, which take net:node for inst:pin
      set net [odb::dbNet_create $block eco_reset_net_${group_name}_${level}_$part]
      lappend ::reset_nets $net
      [$buffer findITerm X] connect $net
      foreach item $cluster {
        [lindex $item 2] connect $net
      }
      touch $net
      set item [list $x $y [$buffer findITerm A]]
      lappend next [list $x $y $item]
      incr part
    }
    lappend stages [llength $clusters]
    set items $next
    incr level
    if {[llength $clusters] == 1} {
      break
    }
  }
  [lindex $items 0 2 2] connect $entry
  touch $entry
  lappend ::reset_nets $entry
  puts "reset $group_name: [llength $members] registers, buffers a level [lreverse $stages], entered [expr {$height}] levels above [$peer getName] on [$entry getName]"
}

# Clocks: the new registers of each source, in parts of at most a cluster span,
# get a tree each, hung on the start's tree at the height that its size needs,
# so that their insertion delay matches their neighbours'. One tree for all the
# registers of a source ran its top nets over 1.5 mm, across the hit store,
# and slewed 0.3 ns.
set clock_nets {}
set ::gate_roots [dict create]
set span [expr {round($eco_clock_cluster_span * $dbu)}]
dict for {group_name members} $::eco_peers {
  lassign [dict get $::eco_peer_groups $group_name] pin names
  if {$pin ne "CLK"} {
    continue
  }
  set items [lmap member $members {
    lassign [[$block findInst [lindex $member 0]] getLocation] x y
    list $x $y $member
  }]
  set part 0
  foreach cluster [bisect $items $span] {
    set hung [hang ${group_name}_$part $cluster $names $pin clock]
    if {$hung ni $clock_nets} {
      lappend clock_nets $hung
    }
    incr part
  }
}

# scan: the new registers are split among the core chains by place and each part is put
# in front of the chain's register nearest to it
proc scan_next {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set name [[$iterm getMTerm] getName]
      if {$name eq "SCD"} {
        lappend found $inst
      } elseif {$name eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$name eq "A" && [regexp {^sg13g2_inv} [[$inst getMaster] getName]]} {
        # repair puts inverter pairs on flop outputs
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    lappend members [$flop getName]
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $members
}
puts "chains before the patch: [lmap members $chains {llength $members}]"

set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $link_chain} {
    lappend core_chains $chain
  }
}
set by_place [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
}}} $::eco_registers]
set parts [llength $core_chains]
set total [llength $by_place]
set lengths {}
foreach chain $core_chains {
  lappend lengths [list $chain [llength [lindex $chains $chain]]]
}
# the shortest chains take the larger parts, so the core chains stay within one flop
set order [lmap item [lsort -integer -index 1 $lengths] {lindex $item 0}]
set start 0
set used {}
for {set part 0} {$part < $parts} {incr part} {
  set size [expr {($total + $parts - 1 - $part) / $parts}]
  set flops [lrange $by_place $start [expr {$start + $size - 1}]]
  incr start $size
  if {![llength $flops]} {
    continue
  }
  set chain [lindex $order $part]
  if {![llength [lindex $chains $chain]]} {
    error "scan chain $chain was not traced"
  }
  lassign [[lindex $flops 0] getLocation] x y
  set next [nearest [lindex $chains $chain] $x $y]
  set scan_in [[$next findITerm SCD] getNet]
  # nearest neighbour from the chain's register back along the new ones
  set path {}
  set left $flops
  set here $next
  while {[llength $left]} {
    lassign [$here getLocation] hx hy
    set best [lindex $left 0]
    foreach flop $left {
      if {[distance $flop $hx $hy] < [distance $best $hx $hy]} {
        set best $flop
      }
    }
    set path [linsert $path 0 $best]
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }
  [[lindex $path 0] findITerm SCD] connect $scan_in
  touch $scan_in
  for {set index 1} {$index < [llength $path]} {incr index} {
    set net [[[lindex $path [expr {$index - 1}]] findITerm Q] getNet]
    [[lindex $path $index] findITerm SCD] connect $net
    touch $net
  }
  set net [[[lindex $path end] findITerm Q] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $net
  touch $net
  puts "chain $chain: [llength $path] new registers in front of [$next getName]"
}

dict for {group_name members} $::eco_peers {
  lassign [dict get $::eco_peer_groups $group_name] pin names
  if {$pin eq "RESET_B"} {
    reset_tree $group_name $members $names $span
  }
}

global_connect
detailed_placement

# the new registers' trees, with the start's trees left as they are
set_max_transition $clock_slew -clock_path [all_clocks]
clock_tree_synthesis \
  -clk_nets $clock_nets \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter
set_propagated_clock [all_clocks]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_eco_clock_* [$inst getName]]} {
    lappend tree_buffers [$inst getName]
  }
}
pull_to_sinks $tree_buffers
adopt_into_region $group
detailed_placement

# repair, with the new cells and their nets free to change
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13*"] \
  -filter "name == A_CLK || name == B_CLK"]
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
# the start's cells and the nets that the patch left alone are held: repair works on
# the patch alone, with placement estimates that would otherwise buffer wires that
# the start's routing has already shown to be good
set held {}
foreach inst $locked {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# the reset trees keep their shape: repair would rebuffer them into chains
foreach inst [$block getInsts] {
  if {[string match eco_reset_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net $::reset_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach net [$block getNets] {
  if {![dict exists $::eco_touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# the margins stand in for the routes that placement estimates do not see
set eco_slew_margin 20
set eco_cap_margin 30
set eco_hold_margin 0.15
# Setup is repaired on the patch up to the start's own slack, since only the
# patch's cells and nets may change; placement estimates read long patch nets
# short, and the base revision left 1.4 ns at sign-off.
set eco_setup_margin 1.4
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $repair_max_buffer_percent
detailed_placement
check_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# placed view of the patch, for the checks that run before routing
file mkdir $build_dir/place $build_dir/route
report_wns
report_tns
report_worst_slack -min
write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def

# every net whose pins changed is routed again; the rest keeps its wires
set added [expr {[llength [$block getInsts]] - $start_cells}]
set rerouted 0
foreach name $::eco_new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets rerouted: $rerouted of [dict size $::eco_touched] touched; cells removed $removed"
global_route -end_incremental -congestion_report_file $build_dir/route/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
detailed_route \
  -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
  -top_routing_layer [lindex [split $route_signal_layers -] 1] \
  -or_seed $route_seed \
  -verbose 1
check_antennas

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement

write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def

# the patch's cells, which the fix stage may still size and buffer for setup
set channel [open $build_dir/eco/patch_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![string match fill* [[$inst getMaster] getName]]
      && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    puts $channel [$inst getName]
  }
}
close $channel

write_corner_parasitics $build_dir/route/$design {slow fast}
read_corner_parasitics $build_dir/route/$design {slow fast}
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/route/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/route/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route/electrical.rpt
