module alewife_cmt #(
  parameter int LANES = 6
) (
  input  logic core_clk,
  input  logic link_clk,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic [31:0] hit_data,
  input  logic [1:0] hit_type,
  input  logic hit_valid,
  output logic hit_ready,
  output logic [63:0] cand_data,
  output logic cand_kind,
  output logic cand_valid,
  input  logic cand_ready,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // two lanes share a broadcast copy, and the last copy feeds the hit store
  // and the peak queue
  localparam int LANE_COPIES = (LANES + 1) / 2;
  localparam int COPIES = LANE_COPIES + 1;
  localparam int STORE_COPY = COPIES - 1;

  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic core_port_rst_n;
  logic link_port_rst_n;
  logic core_in_reset;

  logic word_valid;
  logic [1:0] word_type;
  logic [31:0] word_data;
  logic [COPIES-1:0] bc_valid;
  logic [COPIES*2-1:0] bc_type;
  logic [COPIES*32-1:0] bc_data;

  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_clear_done;
  logic [LANES*16-1:0] lane_coef_rdata;
  logic [LANES-1:0] cross_valid;
  logic [LANES*2-1:0] cross_pos;
  logic [LANES*7-1:0] cross_rho;
  logic [LANES*12-1:0] cross_count;
  logic [LANES*16-1:0] cross_cos;
  logic [LANES*16-1:0] cross_sin;
  logic clear_done;
  logic [15:0] coef_rdata;

  logic [9:0] ring_addr;
  logic [10:0] ring_fill;
  logic hit_written;
  logic store_rd_req;
  logic [8:0] store_rd_word;
  logic store_rd_grant;
  logic [63:0] store_rd_data;
  logic store_rd_valid;

  logic head_valid;
  logic [4:0] head_angle;
  logic [6:0] head_rho;
  logic [11:0] head_votes;
  logic [15:0] head_cos;
  logic [15:0] head_sin;
  logic [9:0] head_end;
  logic [10:0] head_fill;
  logic [10:0] head_age;
  logic [15:0] head_band;
  logic [7:0] head_trim;
  logic [8:0] head_min_hits;
  logic [13:0] head_span_min;
  logic head_take;

  logic fitter_clk;
  logic fitter_active;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready;
  logic ans_valid;
  logic [63:0] ans_data;
  logic ans_ready;

  logic [15:0] queue_drops;
  logic [15:0] fit_drops;
  logic [15:0] fit_rejects;
  logic [15:0] records;

  // resets
  cmt_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n),
    .port_rst_n(core_port_rst_n)
  );

  cmt_reset_sync u_link_reset (
    .clk(link_clk),
    .rst_in_n(link_rst_n),
    .test_mode(test_mode),
    .rst_out_n(link_rst_sync_n),
    .port_rst_n(link_port_rst_n)
  );

  // The clock gates are held open while the core is in reset, so gated
  // registers also reset at a clock edge. A two-state simulation that starts
  // with reset already low gives them no reset edge otherwise.
  assign core_in_reset = ~core_rst_sync_n;

  // input words and register file
  cmt_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .port_rst_n(core_port_rst_n),
    .scan_en(scan_en),
    .hit_data(hit_data),
    .hit_type(hit_type),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .clear_done(clear_done),
    .word_valid(word_valid),
    .word_type(word_type),
    .word_data(word_data),
    .coef_rdata(coef_rdata),
    .queue_drops(queue_drops),
    .fit_drops(fit_drops),
    .fit_rejects(fit_rejects),
    .records(records),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .ans_ready(ans_ready)
  );

  cmt_broadcast #(
    .COPIES(COPIES)
  ) u_broadcast (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .word_valid(word_valid),
    .word_type(word_type),
    .word_data(word_data),
    .bc_valid(bc_valid),
    .bc_type(bc_type),
    .bc_data(bc_data)
  );

  // vote lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cmt_clock_gate u_gate (
      .clk_in(core_clk),
      .enable(lane_active[lane] | core_in_reset),
      .test_enable(scan_en),
      .clk_out(lane_clk[lane])
    );

    cmt_vote_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(lane_clk[lane]),
      .mem_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .bc_valid(bc_valid[lane / 2]),
      .bc_type(bc_type[(lane / 2) * 2 +: 2]),
      .bc_data(bc_data[(lane / 2) * 32 +: 32]),
      .active(lane_active[lane]),
      .clear_done(lane_clear_done[lane]),
      .cross_valid(cross_valid[lane]),
      .cross_pos(cross_pos[lane * 2 +: 2]),
      .cross_rho(cross_rho[lane * 7 +: 7]),
      .cross_count(cross_count[lane * 12 +: 12]),
      .cross_cos(cross_cos[lane * 16 +: 16]),
      .cross_sin(cross_sin[lane * 16 +: 16]),
      .coef_rdata(lane_coef_rdata[lane * 16 +: 16])
    );
  end

  // a lane answers only reads of its own coefficients, so the answers are ORed
  always_comb begin
    coef_rdata = 16'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      coef_rdata = coef_rdata | lane_coef_rdata[lane * 16 +: 16];
    end
  end

  assign clear_done = &lane_clear_done;

  cmt_hit_store u_hit_store (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .bc_valid(bc_valid[STORE_COPY]),
    .bc_type(bc_type[STORE_COPY * 2 +: 2]),
    .bc_data(bc_data[STORE_COPY * 32 +: 32]),
    .ring_addr(ring_addr),
    .ring_fill(ring_fill),
    .hit_written(hit_written),
    .rd_req(store_rd_req),
    .rd_word(store_rd_word),
    .rd_grant(store_rd_grant),
    .rd_data(store_rd_data),
    .rd_valid(store_rd_valid)
  );

  cmt_peak_queue #(
    .LANES(LANES)
  ) u_peak_queue (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .bc_valid(bc_valid[STORE_COPY]),
    .bc_type(bc_type[STORE_COPY * 2 +: 2]),
    .bc_data(bc_data[STORE_COPY * 32 +: 32]),
    .cross_valid(cross_valid),
    .cross_pos(cross_pos),
    .cross_rho(cross_rho),
    .cross_count(cross_count),
    .cross_cos(cross_cos),
    .cross_sin(cross_sin),
    .ring_addr(ring_addr),
    .ring_fill(ring_fill),
    .hit_written(hit_written),
    .head_valid(head_valid),
    .head_angle(head_angle),
    .head_rho(head_rho),
    .head_votes(head_votes),
    .head_cos(head_cos),
    .head_sin(head_sin),
    .head_end(head_end),
    .head_fill(head_fill),
    .head_age(head_age),
    .head_band(head_band),
    .head_trim(head_trim),
    .head_min_hits(head_min_hits),
    .head_span_min(head_span_min),
    .head_take(head_take),
    .queue_drops(queue_drops)
  );

  // fitter
  cmt_clock_gate u_fitter_gate (
    .clk_in(core_clk),
    .enable(fitter_active | core_in_reset),
    .test_enable(scan_en),
    .clk_out(fitter_clk)
  );

  cmt_fitter u_fitter (
    .clk(fitter_clk),
    .rst_n(core_rst_sync_n),
    .active(fitter_active),
    .head_valid(head_valid),
    .head_angle(head_angle),
    .head_rho(head_rho),
    .head_votes(head_votes),
    .head_cos(head_cos),
    .head_sin(head_sin),
    .head_end(head_end),
    .head_fill(head_fill),
    .head_age(head_age),
    .head_band(head_band),
    .head_trim(head_trim),
    .head_min_hits(head_min_hits),
    .head_span_min(head_span_min),
    .head_take(head_take),
    .rd_req(store_rd_req),
    .rd_word(store_rd_word),
    .rd_grant(store_rd_grant),
    .rd_data(store_rd_data),
    .rd_valid(store_rd_valid),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .fit_drops(fit_drops),
    .fit_rejects(fit_rejects),
    .records(records)
  );

  // output link
  cmt_link_out u_link_out (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .core_port_rst_n(core_port_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_sync_n),
    .link_port_rst_n(link_port_rst_n),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .ans_ready(ans_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .cand_data(cand_data),
    .cand_kind(cand_kind),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .scan_en(scan_en)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
