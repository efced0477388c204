# corners
# the macros have no m40C view, so the fast corner pairs the cells' m40C view with the macros' m55C one
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/${store_master}_fast_1p32V_m55C.lib]
set backend_threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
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
