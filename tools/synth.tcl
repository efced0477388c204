set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries: the cells give the units, so the macros come last
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# wires from the process, not from the library's wire load model
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set_thread_count $::env(SYNTH_THREADS)

# registers keep their names and stay even where equal or constant, so the
# broadcast copies and synchronizer stages survive and the netlist pairs with
# the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
set_reset_inputs $::env(RESET_INPUTS)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, an always-enabled one too
set clock_gates [get_cells -quiet -filter "is_hierarchical == false" *.u_gate]
if {![llength $clock_gates]} {
  error "no clock gate instance found"
}
set_dont_touch $clock_gates

# the revision byte's tie cells stay, one a bit, for a change of the metal layers
set revision_ties [get_cells -quiet -filter "is_hierarchical == false" *.u_revision.*]
if {[llength $revision_ties]} {
  set_dont_touch $revision_ties
}

synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
