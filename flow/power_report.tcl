source [file join [file dirname [info script]] settings.tcl]

# The flow's power of its last database, on sign-off's typical parasitics and
# the activity of sign-off's workload run. POWER_LIBS replaces the kit's
# typical views, for a comparison on sign-off's own.
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${bank_master}_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${store_master}_typ_1p20V_25C.lib]
if {[info exists ::env(POWER_LIBS)] && $::env(POWER_LIBS) ne ""} {
  set typ_libs $::env(POWER_LIBS)
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set signoff $::env(POWER_SIGNOFF)
read_spef $signoff/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns

# activity by pin: each line of sign-off's file gives transitions per second
# and the share of time high
set activity [dict create]
set channel [open $signoff/activity/activity.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  } elseif {[string match "foreach *" $line]} {
    break
  } else {
    error "not an activity line: $line"
  }
}
close $channel

# the database escapes brackets and names pins with a slash
proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set annotated 0
set missing 0
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[dict exists $activity $key] && [get_property $port direction] eq "input"} {
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach pin [get_pins -hierarchical *] {
  set key [activity_key $pin]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
puts "activity: $annotated pins and ports annotated, $missing pins without a value"

report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_REPORT)
