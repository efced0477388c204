`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD_NS = 8.695;
  localparam realtime LINK_PERIOD_NS = 10.0;
  localparam realtime SHIFT_PERIOD_NS = 40.0;
  localparam realtime RESET_NS = 4 * (CORE_PERIOD_NS > LINK_PERIOD_NS ? CORE_PERIOD_NS : LINK_PERIOD_NS);
  localparam int RUN_CYCLES = 800;
  localparam int CLEAR_CYCLES_MAX = 600;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic link_rst_n = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;
  logic [31:0] hit_data = 'x;
  logic [1:0] hit_type = 'x;
  logic hit_valid = 1'bx;
  logic hit_ready;
  logic [63:0] cand_data;
  logic cand_kind;
  logic cand_valid;
  logic cand_ready = 1'bx;

  alewife_cmt dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .hit_data(hit_data),
    .hit_type(hit_type),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .cand_data(cand_data),
    .cand_kind(cand_kind),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: the link clock starts out of phase, both slow to the shift rate in test mode
  realtime core_half = CORE_PERIOD_NS / 2;
  realtime link_half = LINK_PERIOD_NS / 2;

  initial begin
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(link_half);
      link_clk = ~link_clk;
    end
  end

  // hit_ready and cand_valid fall with their pins, so they must be known from
  // the reset's assertion on; cand_kind and scan_out come from registers of
  // the domains, which take the reset at the second edge of their clock
  bit watching = 1'b0;
  bit in_reset = 1'b0;
  bit domains_reset = 1'b0;
  int unknown_samples = 0;
  int samples = 0;
  int reset_errors = 0;

  task automatic check_known(string event_name);
    samples++;
    if (domains_reset ? $isunknown({hit_ready, cand_valid, cand_kind, scan_out}) : $isunknown({hit_ready, cand_valid})) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("reset_x: unknown control output at %t (%s): hit_ready %b cand_valid %b cand_kind %b scan_out %b",
                 $realtime, event_name, hit_ready, cand_valid, cand_kind, scan_out);
      end
    end
    if (in_reset && (hit_ready !== 1'b0 || cand_valid !== 1'b0)) begin
      reset_errors++;
      if (reset_errors <= 10) begin
        $display("reset_x: a port is ready during reset at %t: hit_ready %b cand_valid %b",
                 $realtime, hit_ready, cand_valid);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      check_known("core_clk");
    end
  end

  always @(negedge link_clk) begin
    if (watching) begin
      check_known("link_clk");
    end
  end

  // memory enables, counted by the monitors bound into the macros
  int memory_ports = 0;
  int enables_in_function = 0;
  int enables_in_test = 0;

  initial begin
    int ready_cycle;
    int valid_cycles;
    bit failed;

    $timeformat(-9, 1, " ns", 0);

    // everything unknown while the clocks run; the design's assertions
    // wait for the reset, because they read unknown state before it
    $assertoff(0);
    repeat (3) @(posedge core_clk);

    // functional mode, no words offered, the link always ready
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hit_valid = 1'b0;
    cand_ready = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.3);

    // both resets at the minimum length, asserted and released between edges
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    in_reset = 1'b1;
    fork
      begin
        fork
          repeat (2) @(posedge core_clk);
          repeat (2) @(posedge link_clk);
        join
        #0.5;
        domains_reset = 1'b1;
        $asserton(0);
      end
    join_none
    #0.5;
    watching = 1'b1;
    check_known("reset asserted");
    #(RESET_NS - 0.5);
    check_known("reset released");
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    in_reset = 1'b0;

    // idle run: the bank clear must end and open the input
    ready_cycle = -1;
    valid_cycles = 0;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (ready_cycle < 0 && hit_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (cand_valid !== 1'b0) begin
        valid_cycles++;
      end
    end
    watching = 1'b0;

    // test mode: shift random data, capture, shift again
    core_half = SHIFT_PERIOD_NS / 2;
    link_half = SHIFT_PERIOD_NS / 2;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 208; cycle++) begin
      scan_in = 8'($urandom);
      scan_en = !(cycle >= 100 && cycle < 104);
      @(negedge core_clk);
    end

    failed = 1'b0;
    $display("reset_x: %0d samples of the control outputs, %0d unknown", samples, unknown_samples);
    if (unknown_samples != 0 || samples < RUN_CYCLES) begin
      failed = 1'b1;
    end
    if (reset_errors != 0) begin
      $display("reset_x: %0d samples with a port ready during reset", reset_errors);
      failed = 1'b1;
    end
    if (ready_cycle < 0 || ready_cycle > CLEAR_CYCLES_MAX) begin
      $display("reset_x: hit_ready not high within %0d cycles after reset", CLEAR_CYCLES_MAX);
      failed = 1'b1;
    end else begin
      $display("reset_x: hit_ready high %0d cycles after reset", ready_cycle);
    end
    if (valid_cycles != 0) begin
      $display("reset_x: cand_valid not low in %0d idle cycles", valid_cycles);
      failed = 1'b1;
    end
    $display("memory ports watched: %0d", memory_ports);
    $display("reset_x: memory enables %0d in functional mode, %0d in test mode", enables_in_function, enables_in_test);
    if (memory_ports == 0 || enables_in_function == 0 || enables_in_test != 0) begin
      failed = 1'b1;
    end

    if (failed) begin
      $error("control outputs or memories misbehave around reset");
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule

module memory_enable_monitor (
  input logic clk,
  input logic enable
);

  initial begin
    reset_x_tb.memory_ports++;
  end

  // an unknown enable counts as a write in test mode
  always @(posedge clk) begin
    if (reset_x_tb.test_mode === 1'b1 && enable !== 1'b0) begin
      reset_x_tb.enables_in_test++;
      if (reset_x_tb.enables_in_test <= 10) begin
        $display("reset_x: memory enable %b in test mode at %t: %m", enable, $realtime);
      end
    end
    if (reset_x_tb.test_mode === 1'b0 && enable === 1'b1) begin
      reset_x_tb.enables_in_function++;
    end
  end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_enable_monitor u_read_enable_monitor (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_enable_monitor u_write_enable_monitor (.clk(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_enable_monitor u_enable_monitor (.clk(A_CLK), .enable(A_MEN));
