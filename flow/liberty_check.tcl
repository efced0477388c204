source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

# One corner is loaded a session, as at sign-off, because with several the
# generated clocks and latencies mix the corners' delays.
set view $::env(LIBERTY_CHECK_VIEW)
set corner $::env(LIBERTY_CHECK_CORNER)
set mode $::env(LIBERTY_CHECK_MODE)

# cell views, the kit's (kit) or the flow platform's (platform)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
set cell_lib [lindex $libs 0]
if {![regexp {sg13g2_stdcell_(\w+)\.lib$} [file tail $cell_lib] -> corner_name]} {
  error "the first view of the $corner corner is not a cell view: $cell_lib"
}
switch $view {
  kit {
    set cell_lib $kit/sg13g2_stdcell/lib/[file tail $cell_lib]
  }
  platform {}
  default {
    error "unknown view set $view"
  }
}
lset libs 0 $cell_lib

set revision ""
set channel [open $cell_lib]
while {[gets $channel line] >= 0 && $revision eq ""} {
  regexp {^\s*revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $line -> revision
}
close $channel
if {$revision eq ""} {
  error "$cell_lib names no revision"
}

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(LIBERTY_CHECK_DB)
read_spef $::env(LIBERTY_CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_CHECK_SDC)

# parasitics on every loaded net
# The report also lists the drivers without a load (spare cells and unused
# macro outputs), which need none.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no counts of unannotated drivers in the annotation report"
}
if {$partial} {
  error "$partial drivers partly annotated by $::env(LIBERTY_CHECK_SPEF)"
}
set block [ord::get_db_block]
set listed 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "unannotated driver $name not found in the layout"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    error "the net of $name has loads but no parasitics in $::env(LIBERTY_CHECK_SPEF)"
  }
}
if {$listed != $unannotated} {
  error "$unannotated unannotated drivers counted, $listed read"
}

proc worst_path {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "no $delay path in $::mode mode at the $::corner corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "the worst $delay path has no slack"
  }
  return [list [format %.3f $slack] [get_full_name [get_property $path endpoint]]]
}

lassign [worst_path max] setup_slack setup_endpoint
lassign [worst_path min] hold_slack hold_endpoint

set out [open $::env(LIBERTY_CHECK_OUT) w]
puts $out [join [list $revision $corner_name $mode $setup_slack $setup_endpoint $hold_slack $hold_endpoint] \t]
close $out
puts "$revision $corner_name $mode: setup $setup_slack ns at $setup_endpoint, hold $hold_slack ns at $hold_endpoint"
