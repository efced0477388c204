set design alewife_cmt
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# kit views
# sign-off reads the flow platform's technology LEF, whose via rules differ from the kit's,
# so the layout is made with the platform's LEFs wherever it has them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$bank_master.lef \
  $platform/lef/$store_master.lef]
# Sign-off times the cells with the platform's Liberty (revision 0.1.3), so the
# flow reads it too. With the kit's (0.1.4), whose delays and pin capacitances
# are larger, the flow's setup slack lay about 0.3 ns below sign-off's.
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${store_master}_slow_1p08V_125C.lib]

# floorplan targets
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x_pitch 0.48
set track_y_pitch 0.42
set utilization 0.50
set notch_width_share 0.40
set notch_height_share 0.45
set core_margin_x 10.08
set core_margin_y 11.34

# outline from the six-lane synthesis (scripts/core_size.py)
set die_width 2196.48
set die_height 2211.30
set notch_x 1317.60
set notch_y 1213.38

# macros
set bank_count 6
set lane_pattern {^g_lane\\?\[(\d+)\\?\]\.}
set corridor 60.96
set macro_halo 10.08
set channel_density 0.50
set channel 412.02

# fitter region
set region_name fitter
set region_width 400.32
set region_density 0.65

# pins
set hit_pin_pitch 5.04
set south_pin_pitch 4.80
set pin_length 1.00
set pin_width 0.20
set edge_pin_layer Metal3
set south_pin_layer Metal2

# power grid
set rail_width 0.44
set top_stripe_width 2.20
set top_stripe_pitch 100.80
set macro_strap_width 2.00
set macro_strap_pitch 40.32

# scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set link_chain 7
set sync_first_stage {\.(port_)?stage1([^0-9A-Za-z_]|$)}
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# placement
set tie_fanout 8
set reset_synchronizers {u_core_reset u_link_reset}
set reset_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_buffer sg13g2_buf_8
set rc_script [file join [file dirname [info script]] rc.tcl]
set signal_layers Metal2-Metal5
set place_density 0.50
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
