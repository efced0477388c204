# corners
# the macros have no m40C view, so the fast corner pairs the cells' m40C view with the macros' m55C one
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/${store_master}_fast_1p32V_m55C.lib]
# the common clock path's derate is credited back, as sign-off does (the timer's default)
set sta_crpr_enabled 1
set backend_threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set clock_inner_buffer sg13g2_buf_8
set cluster_size 8
set cluster_diameter 60
set clock_slew 0.20
set branch_buffer sg13g2_buf_16
set macro_buffer sg13g2_buf_8
set macro_branch_step 750.0
set macro_pad_buffer sg13g2_buf_2
set macro_pad_limit 12
set macro_clock_offset 0.50
set macro_clock_offset_min 0.35
set macro_clock_tolerance 0.05
set macro_hold_uncertainty 0.10

# timing repair after the tree
set setup_margin 0.05
set hold_margin 0.10
set repair_max_buffer_percent 10

# routing
set route_signal_layers Metal2-Metal5
set route_clock_layers Metal3-Metal5
set route_adjustments {Metal2 0.45 Metal3 0.40 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_seed 42

# fill: plain fill cells only, because decap cells break the kit's M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction: sign-off takes the slow corner at 1.12 and the fast corner at
# 0.88 times the extracted capacitance, so each corner reads its own copy
set extraction_rules $platform/rcx_patterns.rules
set extraction_cap_scale {slow 1.12 typ 1.00 fast 0.88}

# one extraction, and a SPEF a corner with its capacitance unit scaled; the
# layout must be written first, because extraction drops the router's patches
proc write_corner_parasitics {prefix corners} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $prefix.spef
  set channel [open $prefix.spef]
  set text [read $channel]
  close $channel
  foreach corner $corners {
    set scale [dict get $::extraction_cap_scale [lindex [split $corner _] 0]]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "$prefix.spef has no capacitance unit of 1 PF"
    }
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

proc read_corner_parasitics {prefix corners} {
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# the worst slew at the loads of every clock net, over the corners, worst first
proc write_clock_slews {file} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "clock net [$net getName]: load [[$iterm getInst] getName] not found in the timer"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend rows [list [$net getName] [[[$driver getInst] getMaster] getName] $loads $worst $worst_pin]
  }
  set channel [open $file w]
  puts $channel "# clock net slew, worst load over the corners (ns); target $::clock_slew"
  puts $channel "net\tdriver\tloads\tslew_ns\tpin"
  foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row net driver loads slew pin
    puts $channel [format "%s\t%s\t%d\t%.4f\t%s" $net $driver $loads $slew $pin]
  }
  close $channel
}

# fix stage on the routed database, in percent of the limits and in ns
set fix_slew_margin 0
set fix_cap_margin 0
set fix_hold_margin 0
# the buffer put beside the driver of a routed net over the transition limit
set driver_buffer sg13g2_buf_8
# an ECO's patch is repaired for setup up to the base revision's own slack
set fix_setup_margin 1.4
# ECO clock trees; a root hung on a clock gate's output is small, for the gate's drive
set eco_clock_cluster_span 400.0
set eco_gate_root_buffer sg13g2_buf_4

set clock_repeater sg13g2_buf_8
set clock_repeater_reach 350.0

# latency balancing of the register tree
set clock_gate_master sg13g2_slgcp_1
set clock_balance_rounds 8
set clock_balance_late_share 0.99
set clock_balance_window 0.15
set clock_balance_aim 0.05
# pad cells, longest first, with their delay at the slow corner into one clock input
set clock_balance_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd2_1 0.31
  sg13g2_dlygate4sd1_1 0.23
  sg13g2_buf_2 0.13
}
