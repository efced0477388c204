# the kit's scan flops carry more pins than the plain ones, so each flop is rebuilt
# under its own name; scan data and enable stay open until the chains are stitched
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    set twin [$db findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    incr swapped
  } elseif {[regexp {^sg13g2_df} $master]} {
    error "[$inst getName]: $master has no scan twin"
  }
}
puts "scan flops: $swapped"
