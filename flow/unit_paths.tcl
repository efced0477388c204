# worst setup path into each unit's registers and macros, for the timing plan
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
read_db $::env(UNIT_DB)

# placement is timed with ideal clocks and global-route estimates; a routed
# layout with its propagated tree and extracted parasitics
set stage $::env(UNIT_STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
source $rc_script
if {$stage eq "place"} {
  set_routing_layers -signal $signal_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_corner_parasitics $::env(UNIT_SPEF) {slow fast}
}

# endpoint groups: a name pattern over the register or macro instances
set groups {
  "lane read, macro to rd_q"        {g_lane*.u_lane.rd_q*}
  "lane read-modify-write to wr_q"  {g_lane*.u_lane.wr_q*}
  "lane, other registers"           {g_lane*}
  "lane banks, macro inputs"        {g_lane*RM_*}
  "ingress"                         {u_ingress.*}
  "broadcast"                       {u_broadcast.*}
  "peak queue"                      {u_peak_queue.*}
  "fitter multiplier"               {u_fitter.u_multiplier.*}
  "fitter divider"                  {u_fitter.u_divider.*}
  "fitter pass"                     {u_fitter.u_pass.*}
  "fitter, other registers"         {u_fitter.*}
  "hit store"                       {u_hit_store.*}
  "output link"                     {u_link_out.*}
}

set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  set inst [get_full_name [get_property $pin instance]]
  set name [get_property [get_property $pin liberty_port] name]
  if {$name in {SCD SCE RESET_B}} {
    continue
  }
  set taken 0
  foreach {label pattern} $groups {
    if {$label eq "lane banks, macro inputs"} {
      continue
    }
    if {[string match $pattern $inst] && ![string match RM_* [get_property [get_property $pin instance] ref_name]]} {
      dict lappend data_pins $label $pin
      set taken 1
      break
    }
  }
}
foreach inst [get_cells -hierarchical *] {
  if {[string match RM_* [get_property $inst ref_name]] && [string match g_lane* [get_full_name $inst]]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] == 0} {
        dict lappend data_pins "lane banks, macro inputs" $pin
      }
    }
  }
}

set channel [open $::env(UNIT_OUT) w]
puts $channel "unit\tendpoints\tslack_ns\tstartpoint\tendpoint"
foreach {label pattern} $groups {
  if {![dict exists $data_pins $label]} {
    error "timing plan: no endpoints for $label ($pattern)"
  }
  set pins [dict get $data_pins $label]
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "timing plan: no timed path into $label"
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $channel [format "%s\t%d\t%.3f\t%s\t%s" $label [llength $pins] $slack $start $end]
  puts [format "%-34s %5d endpoints  %7.3f ns  %s -> %s" $label [llength $pins] $slack $start $end]
}

# the crossings' and asynchronous inputs' bounds
set bounds {
  "crossing to link_clk" {u_link_out.write_gray* u_link_out.clear_request* u_link_out.storage*} link_clk
  "crossing to core_clk" {u_link_out.read_gray* u_link_out.read_acknowledge* u_link_out.read_reset*} core_clk
}
foreach {label patterns clock} $bounds {
  set path [lindex [find_timing_paths -path_delay max -from [get_cells $patterns] -to [get_clocks $clock] \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "timing plan: no timed path for $label"
  }
  puts $channel [format "%s\t-\t%.3f\t%s\t%s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -path_delay max -from [get_ports {core_rst_n link_rst_n}] -group_path_count 1 \
  -sort_by_slack] 0]
if {$path eq ""} {
  error "timing plan: no timed path from the reset pins"
}
puts $channel [format "reset pins\t-\t%.3f\t%s\t%s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $channel
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
