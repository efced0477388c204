# clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name link_clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional operation, so every flop takes its functional
# data and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

# test_mode is low in functional operation, so the reset synchronizers are in
# circuit and the memory enables follow the logic
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# data transition
# The kit's slow tables step from 1.263 ns straight to their last point at
# 2.51 ns, so a delay beyond the step is a coarse extrapolation. 1.25 ns keeps
# every lookup in the finer part of the tables, a seventh of the core period.
set_max_transition 1.25 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# hit link
set hit_inputs [get_ports {hit_data[*] hit_type[*] hit_valid}]
set_input_delay {*}$core_outside -max 3.5 $hit_inputs
set_input_delay {*}$core_outside -min 0.0 $hit_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports hit_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports hit_ready]

# candidate link
set cand_outputs [get_ports {cand_data[*] cand_kind cand_valid}]
set_input_delay {*}$link_outside -max 4.5 [get_ports cand_ready]
set_input_delay {*}$link_outside -min 0.0 [get_ports cand_ready]
set_output_delay {*}$link_outside -max 4.5 $cand_outputs
set_output_delay {*}$link_outside -min 0.0 $cand_outputs

# test pins, chain 7 on link_clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.5 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 3.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$link_outside -max 3.5 [get_ports {scan_in[7]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max 3.5 [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]

# crossings from core_clk
set core_to_link [get_cells {u_link_out.write_gray* u_link_out.clear_request*}]
set fifo_words [get_cells u_link_out.storage*]

# the write pointer is Gray coded and the clear request is a level, and each
# bit is sampled by a two-stage synchronizer on link_clk, so only its delay
# needs a bound
set_max_delay 8.0 -ignore_clock_latency -from $core_to_link -to [get_clocks link_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from $core_to_link -to [get_clocks link_clk]

# FIFO words are read on link_clk only once the synchronized write pointer
# covers them, at least one link period after they settle within this bound
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to [get_clocks link_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from $fifo_words -to [get_clocks link_clk]

# crossings from link_clk
set link_to_core [get_cells {u_link_out.read_gray* u_link_out.read_acknowledge* u_link_out.read_reset*}]

# the read pointer is Gray coded and the acknowledge and link reset flags are
# levels, and each bit is sampled by a two-stage synchronizer on core_clk
set_max_delay 8.0 -ignore_clock_latency -from $link_to_core -to [get_clocks core_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from $link_to_core -to [get_clocks core_clk]

# resets
set reset_inputs [get_ports {core_rst_n link_rst_n}]

# The pins are timed from their own clock at 0 ns only so that the first
# stage of each domain reset, which samples its pin, has a launch clock. The
# bound below replaces the clock's requirement.
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$link_outside -max 0.0 [get_ports link_rst_n]
set_input_delay {*}$link_outside -min 0.0 [get_ports link_rst_n]

# the reset pins are asynchronous and here reach only their synchronizers: the
# first stage of each domain reset, and the clear pins of the port flops' pair
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
# asserted at any time, so no hold relation to either clock
set_false_path -hold -from $reset_inputs
