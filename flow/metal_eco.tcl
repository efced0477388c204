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

# the start is the final revision's routed database
read_db $::env(METAL_START_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every cell's master and place, to show at the end that none changed
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

set ::touched [dict create]
set ::used_spares {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# spares and their tie nets are dont_touch, which odb enforces on every edit
proc move_pin {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
    touch [$iterm getNet]
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects keep $kept {
    $object setDoNotTouch $keep
  }
  touch $net
}

proc register_output {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found [[$inst findITerm Q] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# the register inputs that a pin reaches through logic
proc reached {iterm} {
  set ends [dict create]
  set seen [dict create]
  set front [list $iterm]
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set inst [$pin getInst]
      if {[regexp {^(sg13g2_(s?df|dl|slgcp|lgcp)|RM_)} [[$inst getMaster] getName]]} {
        dict set ends "[$inst getName]/[[$pin getMTerm] getName]" 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $ends]
}

# the spare group nearest a point that still has the cell unused
proc nearest_spare {master x y} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [lsearch -exact $::used_spares [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no spare $master left"
  }
  lappend ::used_spares [$best getName]
  return $best
}

proc group_of {inst} {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> prefix]} {
    error "[$inst getName] is not a spare cell"
  }
  return $prefix
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# FIT_REJECTS skips a candidate that the veto drops. Its count enable reads
# accept only as "not accepted", so the logic that feeds the counter alone
# takes (accept or vetoed) in place of accept: a spare mux selects the tie-high
# while vetoed is set. Behind an inverter of accept's tree the mux selects the
# tie-low instead; a buffer or inverter whose loads also reach other registers
# is followed to its own loads.
set accept [register_output {u_fitter.accept$*}]
set vetoed [register_output {u_fitter.vetoed$*}]
set ::parts {}

proc split_loads {net parity} {
  set moved {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set ends [reached $load]
    set counter [lsearch -all -inline -glob $ends {u_fitter.fit_rejects*/D}]
    if {![llength $counter]} {
      continue
    }
    if {[llength $counter] == [llength $ends]} {
      lappend moved $load
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      split_loads [[$inst findITerm X] getNet] $parity
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      split_loads [[$inst findITerm Y] getNet] [expr {1 - $parity}]
    } else {
      error "[$inst getName]/[[$load getMTerm] getName] feeds FIT_REJECTS and [expr {[llength $ends] - [llength $counter]}] other register inputs"
    }
  }
  if {[llength $moved]} {
    lappend ::parts [list $net $parity $moved]
  }
}

split_loads $accept 0
if {![llength $::parts]} {
  error "no load of [$accept getName] reaches FIT_REJECTS"
}
set new_nets {}
foreach part $::parts {
  lassign $part source parity moved
  lassign [centre [concat $moved [$source getFirstOutput] [$vetoed getFirstOutput]]] x y
  set mux [nearest_spare sg13g2_mux2_1 $x $y]
  set group [group_of $mux]
  set name u_fitter.accept_or_vetoed[expr {$parity ? "_n" : ""}][expr {[llength $new_nets] ? "_[llength $new_nets]" : ""}]
  set either [odb::dbNet_create $block $name]
  move_pin [$mux findITerm A0] $source
  move_pin [$mux findITerm S] $vetoed
  # the mux's high input stays on its group's tie-low behind an inverter
  if {!$parity} {
    move_pin [$mux findITerm A1] [$block findNet ${group}_high]
    lappend ::used_spares ${group}_tie_high
  }
  $mux setDoNotTouch 0
  [$mux findITerm X] connect $either
  $mux setDoNotTouch 1
  touch $either
  foreach load $moved {
    move_pin $load $either
  }
  lappend new_nets $either
  puts "fit rejects: [llength $moved] loads of [$source getName] ([expr {$parity ? "inverted" : "true"}]) moved to [$mux getName]: [lmap load $moved {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]"
}

# ID: revision bit 0 leaves its tie-low for the nearest spare tie-high
set tie NULL
foreach inst [$block getInsts] {
  if {[string match {*u_revision.g_bit\[0\].g_low.u_tie} [string map {\\ {}} [$inst getName]]]} {
    set tie $inst
  }
}
if {$tie eq "NULL"} {
  error "the tie-low of revision bit 0 is missing"
}
set bit [[$tie findITerm L_LO] getNet]
set loads [lsearch -all -inline -not -exact [$bit getITerms] [$tie findITerm L_LO]]
lassign [centre $loads] x y
set spare_high [nearest_spare sg13g2_tiehi $x $y]
set high [[$spare_high findITerm L_HI] getNet]
if {[llength [$high getITerms]] + [llength $loads] > 9} {
  error "[$high getName] cannot take [llength $loads] more loads"
}
# the tie-low keeps its own net, now without loads and wires: a cell whose
# pins are all open reads as removed in a netlist
foreach load $loads {
  move_pin $load $high
}
puts "revision bit 0: [llength $loads] loads moved from [$tie getName] ([$bit getName]) to [$spare_high getName]"

# only the changed nets lose their wires
set rerouted {}
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "nets routed again: [llength $rerouted]: $rerouted"
global_route -end_incremental -congestion_report_file $build_dir/route/congestion.rpt

set bottom [lindex [split $route_signal_layers -] 0]
set top [lindex [split $route_signal_layers -] 1]
proc route {} {
  detailed_route \
    -output_drc $::build_dir/route/drc.rpt \
    -bottom_routing_layer $::bottom \
    -top_routing_layer $::top \
    -or_seed $::route_seed \
    -verbose 1
}
route

# no diode can be added, so antenna violations are mended by layer changes
for {set round 0} {[check_antennas] > 0} {incr round} {
  if {$round == 3} {
    error "antenna violations remain after $round rounds of layer changes"
  }
  repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
  route
}

# the change must leave every cell as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    puts "added: $name"
    incr changed
    continue
  }
  if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "changed: $name"
    incr changed
  }
  dict unset start_places $name
}
incr changed [dict size $start_places]
if {$changed} {
  error "$changed cells added, removed, moved or resized"
}
puts "cells: [llength [$block getInsts]], none added, removed, moved or resized; spares used: $::used_spares"

file mkdir $build_dir/place $build_dir/route
set channel [open $build_dir/route/spares_used.txt w]
puts $channel [join $::used_spares \n]
close $channel
write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def

# the placed view, for the checks that read placements, without filler cells
# as every revision's placed view is
remove_fillers
write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def

# timing of the changed paths at both corners
write_corner_parasitics $build_dir/route/$design {slow fast}
read_corner_parasitics $build_dir/route/$design {slow fast}
set_propagated_clock [all_clocks]
set report $build_dir/route/changed_paths.rpt
close [open $report w]
foreach corner {slow fast} {
  foreach net [concat [lmap net $new_nets {$net getName}] [list [$vetoed getName]]] {
    report_checks -corner $corner -path_delay max -through [get_nets $net] -format full_clock_expanded >> $report
    report_checks -corner $corner -path_delay min -through [get_nets $net] -format full_clock_expanded >> $report
  }
}
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route/electrical.rpt
write_clock_slews $build_dir/route/clock_slew.rpt
