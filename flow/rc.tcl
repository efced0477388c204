# wire and via resistance for estimates and extraction

# The platform's RC script gives Via1 to Via4 2 ohm a cut and the top vias a
# tenth of theirs, where the technology LEF gives 20, 4 and 2.2 ohm. Sign-off
# extracts with the LEF's values, so a stage of many vias (a clock subtree,
# a long wire at a macro pin) timed 20 to 50 ps faster in the flow. The cut
# layers take the LEF's resistance again after the script, for the estimates
# and for the database that extraction reads.
source $platform/setRC.tcl

set tech [[ord::get_db] getTech]
set channel [open [lindex $lefs 0]]
set layer_name ""
set cut 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
      set_layer_rc -via $layer_name -resistance [expr {$ohms / 1000.0}]
      puts "cut resistance: $layer_name $ohms ohm"
    }
  } elseif {[regexp {^\s*END\s} $line]} {
    set cut 0
  }
}
close $channel
