source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

# The flow's timing of a routed layout against sign-off's: slack at sign-off's
# 20 worst setup endpoints (slow corner) and 20 worst hold endpoints (fast
# corner) of the functional mode, slew and capacitance at its worst pins, and
# the clock arrival at every register. The flow side reads the parasitics that
# the stage gave it, one SPEF for each corner.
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
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef -corner slow $::env(CORRELATION_SPEF_SLOW)
read_spef -corner fast $::env(CORRELATION_SPEF_FAST)
set signoff_timing $::env(CORRELATION_SIGNOFF)/timing/func
set out [open $::env(CORRELATION_OUT) w]
puts $out "# written by flow/correlation.tcl (make correlation) from $::env(CORRELATION_DB) and the sign-off run in $::env(CORRELATION_SIGNOFF)"

proc signoff_rows {corner kind} {
  set rows {}
  set channel [open $::signoff_timing/$corner/sta.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 2] eq $kind} {
      lappend rows [list [lindex $fields 4] [lindex $fields 5]]
    } elseif {[lindex $fields 0] eq "sink" && $kind eq "sink"} {
      lappend rows [list [lindex $fields 3] [lindex $fields 2]]
    }
  }
  close $channel
  if {![llength $rows]} {
    error "no $kind rows in $::signoff_timing/$corner/sta.tsv"
  }
  return $rows
}

# sign-off prints names as the netlist has them; the database escapes brackets
proc flow_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "the layout has no pin $name"
  }
  return $pin
}

proc flow_slack {pin corner delay} {
  set path [find_timing_paths -to $pin -corner $corner -path_delay $delay -group_path_count 1]
  if {![llength $path]} {
    error "no $delay path to [get_full_name $pin] at the $corner corner"
  }
  return [get_property [lindex $path 0] slack]
}

proc compare {title corner kind delay} {
  set rows [lsort -real -index 0 [signoff_rows $corner $kind]]
  puts $::out "# $title"
  puts $::out "endpoint\tsignoff\tflow\tflow_minus_signoff"
  set sum 0.0
  set worst 0.0
  foreach row [lrange $rows 0 19] {
    lassign $row signoff name
    set flow [flow_slack [flow_pin $name] [lindex [split $corner _] 0] $delay]
    set gap [expr {$flow - $signoff}]
    set sum [expr {$sum + $gap}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
    }
    puts $::out [format "%s\t%.3f\t%.3f\t%+.3f" $name $signoff $flow $gap]
  }
  puts $::out [format "summary\t%s\tmean %+.3f\tlargest %+.3f" $title [expr {$sum / 20}] $worst]
  puts [format "%s: flow minus sign-off, mean %+.3f ns, largest %+.3f ns" $title [expr {$sum / 20}] $worst]
}

compare "setup, slow corner" slow_1p08V_125C setup max
compare "hold, fast corner" fast_1p32V_m40C hold min

# clock arrival at the registers
foreach {corner property} {slow_1p08V_125C arrival_max_rise fast_1p32V_m40C arrival_min_rise} {
  set sum 0.0
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach row [signoff_rows $corner sink] {
    lassign $row signoff name
    set flow [get_property [flow_pin $name] $property]
    set gap [expr {$flow - $signoff}]
    set sum [expr {$sum + $gap}]
    incr count
    if {abs($gap) > abs($worst)} {
      set worst $gap
      set worst_pin $name
    }
  }
  set line [format "clock arrival, %s: %d registers, flow minus sign-off mean %+.3f ns, largest %+.3f ns at %s" \
    $corner $count [expr {$sum / $count}] $worst $worst_pin]
  puts $out "# $line"
  puts $line
}

# sign-off's worst slew and capacitance pins, at the slow corner
foreach {report property} {max_slew slew_max max_capacitance capacitance} {
  set channel [open $signoff_timing/slow_1p08V_125C/$report.rpt]
  set found 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value slack]} {
      set pin [flow_pin $name]
      if {$property eq "capacitance"} {
        sta::with_output_to_variable net_report {
          report_net -corner slow -digits 6 [get_full_name [get_nets -of_objects $pin]]
        }
        if {![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $net_report -> picofarads]} {
          error "no total capacitance in the report of the net at $name"
        }
        set flow_value [format %.3f [expr {$picofarads * 1000}]]
      } else {
        set flow_value [format %.3f [get_property $pin $property]]
      }
      set line [format "%s, slow corner: %s limit %s, sign-off %s, flow %s" $report $name $limit $value $flow_value]
      puts $out "# $line"
      puts $line
      set found 1
    }
  }
  close $channel
  if {!$found} {
    error "no pin read from $signoff_timing/slow_1p08V_125C/$report.rpt"
  }
}
close $out
