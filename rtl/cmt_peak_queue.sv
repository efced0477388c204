module cmt_peak_queue
  import cmt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bc_valid,
  input  logic [1:0] bc_type,
  input  logic [31:0] bc_data,
  input  logic [LANES-1:0] cross_valid,
  input  logic [LANES*2-1:0] cross_pos,
  input  logic [LANES*7-1:0] cross_rho,
  input  logic [LANES*12-1:0] cross_count,
  input  logic [LANES*16-1:0] cross_cos,
  input  logic [LANES*16-1:0] cross_sin,
  input  logic [9:0] ring_addr,
  input  logic [10:0] ring_fill,
  input  logic hit_written,
  output logic head_valid,
  output logic [4:0] head_angle,
  output logic [6:0] head_rho,
  output logic [11:0] head_votes,
  output logic [15:0] head_cos,
  output logic [15:0] head_sin,
  output logic [9:0] head_end,
  output logic [10:0] head_fill,
  output logic [10:0] head_age,
  output logic [15:0] head_band,
  output logic [7:0] head_trim,
  output logic [8:0] head_min_hits,
  output logic [13:0] head_span_min,
  input  logic head_take,
  output logic [15:0] queue_drops
);

  localparam int PENDING = 3;
  localparam int DEPTH = 8;

  function automatic logic [10:0] age_step(input logic [10:0] age, input logic written);
    if (written && age != 11'h7FF) begin
      return age + 11'd1;
    end
    return age;
  endfunction

  // slot decode at edge 2
  logic is_marker;
  logic is_setting;
  logic capture;

  assign is_marker = bc_valid && bc_type == TYPE_MARKER;
  assign is_setting = bc_valid && bc_type == TYPE_WRITE && bc_data[31:26] == ADDR_BAND[7:2];
  assign capture = is_marker || is_setting;

  // no setting here is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_value;
  assign unused_value = bc_data[23:16];
  /* verilator lint_on UNUSEDSIGNAL */

  // Markers and setting writes wait here from edge 2 until edge 12. A slot lasts
  // at least 4 cycles, so at most three of them are ever in flight.
  logic pending_marker [PENDING];
  logic [1:0] pending_select [PENDING];
  logic [20:0] pending_payload [PENDING];
  logic [1:0] pending_age [PENDING];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [9:0] event_delay;
  logic due;
  logic snapshot;
  logic due_marker;
  logic [1:0] due_select;
  logic [20:0] due_payload;
  logic [1:0] due_age;

  // the index never reaches 3, which reads entry 0 rather than past the end
  always_comb begin
    case (read_index)
      2'd1: begin
        due_marker = pending_marker[1];
        due_select = pending_select[1];
        due_payload = pending_payload[1];
        due_age = pending_age[1];
      end
      2'd2: begin
        due_marker = pending_marker[2];
        due_select = pending_select[2];
        due_payload = pending_payload[2];
        due_age = pending_age[2];
      end
      default: begin
        due_marker = pending_marker[0];
        due_select = pending_select[0];
        due_payload = pending_payload[0];
        due_age = pending_age[0];
      end
    endcase
  end

  assign due = event_delay[9];
  assign snapshot = due && due_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_delay <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      event_delay <= {event_delay[8:0], capture};
      if (capture) begin
        write_index <= write_index == 2'(PENDING - 1) ? 2'd0 : write_index + 2'd1;
      end
      if (due) begin
        read_index <= read_index == 2'(PENDING - 1) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < PENDING; i++) begin : g_pending
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_marker[i] <= 1'b0;
        pending_select[i] <= '0;
        pending_payload[i] <= '0;
        pending_age[i] <= '0;
      end else if (capture && write_index == 2'(i)) begin
        pending_marker[i] <= is_marker;
        pending_select[i] <= bc_data[25:24];
        pending_payload[i] <= is_marker ? {ring_fill, ring_addr} : {5'd0, bc_data[15:0]};
        pending_age[i] <= '0;
      end else if (hit_written && pending_age[i] != 2'd3) begin
        pending_age[i] <= pending_age[i] + 2'd1;
      end
    end
  end

  // fitter settings, working copy
  logic [15:0] band;
  logic [7:0] trim;
  logic [8:0] min_hits;
  logic [13:0] span_min;
  logic settings_clk;

  cmt_clock_gate u_settings_gate (
    .clk_in(clk),
    .enable((due && !due_marker) || !rst_n),
    .test_enable(scan_en),
    .clk_out(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= RESET_BAND;
      trim <= RESET_TRIM;
      min_hits <= RESET_MIN_HITS;
      span_min <= RESET_SPAN_MIN;
    end else begin
      case (due_select)
        2'd0: band <= due_payload[15:0];
        2'd1: trim <= due_payload[7:0];
        2'd2: min_hits <= due_payload[8:0];
        default: span_min <= due_payload[13:0];
      endcase
    end
  end

  // per-lane entry list
  logic [LANES-1:0] list_valid;
  logic [1:0] list_pos [LANES];
  logic [6:0] list_rho [LANES];
  logic [11:0] list_votes [LANES];
  logic [15:0] list_cos [LANES];
  logic [15:0] list_sin [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_list
    logic [1:0] pos;
    logic [6:0] rho;
    logic [11:0] votes;
    logic held;
    logic keep;
    logic load;
    logic list_clk;

    assign pos = cross_pos[lane*2 +: 2];
    assign rho = cross_rho[lane*7 +: 7];
    assign votes = cross_count[lane*12 +: 12];
    assign held = list_valid[lane] && !snapshot;
    assign keep = held && (list_pos[lane] != pos || list_rho[lane] != rho) && list_votes[lane] > votes;
    assign load = cross_valid[lane] && !keep;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_valid[lane] <= 1'b0;
      end else begin
        list_valid[lane] <= held || cross_valid[lane];
      end
    end

    cmt_clock_gate u_gate (
      .clk_in(clk),
      .enable(load || !rst_n),
      .test_enable(scan_en),
      .clk_out(list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
      if (!rst_n) begin
        list_pos[lane] <= '0;
        list_rho[lane] <= '0;
        list_votes[lane] <= '0;
        list_cos[lane] <= '0;
        list_sin[lane] <= '0;
      end else begin
        list_pos[lane] <= pos;
        list_rho[lane] <= rho;
        list_votes[lane] <= votes;
        list_cos[lane] <= cross_cos[lane*16 +: 16];
        list_sin[lane] <= cross_sin[lane*16 +: 16];
      end
    end
  end

  // release buffer, loaded at the marker's edge 12
  logic batch_valid;
  logic [LANES-1:0] release_valid;
  logic [1:0] release_pos [LANES];
  logic [6:0] release_rho [LANES];
  logic [11:0] release_votes [LANES];
  logic [15:0] release_cos [LANES];
  logic [15:0] release_sin [LANES];
  logic [9:0] release_end;
  logic [10:0] release_fill;
  logic [10:0] release_age;
  logic [15:0] release_band;
  logic [7:0] release_trim;
  logic [8:0] release_min_hits;
  logic [13:0] release_span_min;
  logic [LANES-1:0] insert_step;

  assign batch_valid = snapshot && |list_valid;

  // An empty batch leaves the buffer alone, because lanes of the previous batch
  // can still be waiting there. A batch with entries needs a hit after the
  // previous marker, so it comes at least 8 edges later, when the previous
  // batch is fully inserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_end <= '0;
      release_fill <= '0;
      release_age <= '0;
      release_band <= RESET_BAND;
      release_trim <= RESET_TRIM;
      release_min_hits <= RESET_MIN_HITS;
      release_span_min <= RESET_SPAN_MIN;
      insert_step <= '0;
    end else begin
      assert (!batch_valid || insert_step[LANES-2:0] == '0);
      insert_step <= {insert_step[LANES-2:0], batch_valid};
      if (batch_valid) begin
        release_valid <= list_valid;
        release_end <= due_payload[9:0];
        release_fill <= due_payload[20:10];
        release_age <= 11'(due_age) + 11'(hit_written);
        release_band <= band;
        release_trim <= trim;
        release_min_hits <= min_hits;
        release_span_min <= span_min;
      end else begin
        release_age <= age_step(release_age, hit_written);
      end
    end
  end

  logic release_clk;

  cmt_clock_gate u_release_gate (
    .clk_in(clk),
    .enable(batch_valid || !rst_n),
    .test_enable(scan_en),
    .clk_out(release_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_release
    always_ff @(posedge release_clk or negedge rst_n) begin
      if (!rst_n) begin
        release_pos[lane] <= '0;
        release_rho[lane] <= '0;
        release_votes[lane] <= '0;
        release_cos[lane] <= '0;
        release_sin[lane] <= '0;
      end else begin
        release_pos[lane] <= list_pos[lane];
        release_rho[lane] <= list_rho[lane];
        release_votes[lane] <= list_votes[lane];
        release_cos[lane] <= list_cos[lane];
        release_sin[lane] <= list_sin[lane];
      end
    end
  end

  // one lane per edge into the queue
  logic [LANES-1:0] insert_lane;
  logic insert;
  logic [4:0] new_angle;
  logic [6:0] new_rho;
  logic [11:0] new_votes;
  logic [15:0] new_cos;
  logic [15:0] new_sin;

  assign insert_lane = insert_step & release_valid;
  assign insert = |insert_lane;

  always_comb begin
    new_angle = '0;
    new_rho = '0;
    new_votes = '0;
    new_cos = '0;
    new_sin = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (insert_step[lane]) begin
        new_angle = 5'(lane * 4) | 5'(release_pos[lane]);
        new_rho = release_rho[lane];
        new_votes = release_votes[lane];
        new_cos = release_cos[lane];
        new_sin = release_sin[lane];
      end
    end
  end

  // candidate queue, head at entry 0
  logic [3:0] count;
  logic pop;
  logic accept;
  logic [3:0] tail;
  logic [4:0] queue_angle [DEPTH];
  logic [6:0] queue_rho [DEPTH];
  logic [11:0] queue_votes [DEPTH];
  logic [15:0] queue_cos [DEPTH];
  logic [15:0] queue_sin [DEPTH];
  logic [9:0] queue_end [DEPTH];
  logic [10:0] queue_fill [DEPTH];
  logic [10:0] queue_age [DEPTH];
  logic [15:0] queue_band [DEPTH];
  logic [7:0] queue_trim [DEPTH];
  logic [8:0] queue_min_hits [DEPTH];
  logic [13:0] queue_span_min [DEPTH];

  // a take at the same edge frees a place for the insertion
  assign pop = head_take && head_valid;
  assign accept = insert && (count != 4'(DEPTH) || pop);
  assign tail = count - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      queue_drops <= '0;
    end else begin
      count <= count - 4'(pop) + 4'(accept);
      if (insert && !accept && queue_drops != 16'hFFFF) begin
        queue_drops <= queue_drops + 16'd1;
      end
    end
  end

  // entry ages count on every written hit, so they stay on the free clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    localparam int NEXT = i < DEPTH - 1 ? i + 1 : i;
    logic entry_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_age[i] <= '0;
      end else if (accept && tail == 4'(i)) begin
        queue_age[i] <= age_step(release_age, hit_written);
      end else if (pop) begin
        queue_age[i] <= age_step(queue_age[NEXT], hit_written);
      end else begin
        queue_age[i] <= age_step(queue_age[i], hit_written);
      end
    end

    cmt_clock_gate u_gate (
      .clk_in(clk),
      .enable((accept && tail == 4'(i)) || pop || !rst_n),
      .test_enable(scan_en),
      .clk_out(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_angle[i] <= '0;
        queue_rho[i] <= '0;
        queue_votes[i] <= '0;
        queue_cos[i] <= '0;
        queue_sin[i] <= '0;
        queue_end[i] <= '0;
        queue_fill[i] <= '0;
        queue_band[i] <= '0;
        queue_trim[i] <= '0;
        queue_min_hits[i] <= '0;
        queue_span_min[i] <= '0;
      end else if (accept && tail == 4'(i)) begin
        queue_angle[i] <= new_angle;
        queue_rho[i] <= new_rho;
        queue_votes[i] <= new_votes;
        queue_cos[i] <= new_cos;
        queue_sin[i] <= new_sin;
        queue_end[i] <= release_end;
        queue_fill[i] <= release_fill;
        queue_band[i] <= release_band;
        queue_trim[i] <= release_trim;
        queue_min_hits[i] <= release_min_hits;
        queue_span_min[i] <= release_span_min;
      end else begin
        queue_angle[i] <= queue_angle[NEXT];
        queue_rho[i] <= queue_rho[NEXT];
        queue_votes[i] <= queue_votes[NEXT];
        queue_cos[i] <= queue_cos[NEXT];
        queue_sin[i] <= queue_sin[NEXT];
        queue_end[i] <= queue_end[NEXT];
        queue_fill[i] <= queue_fill[NEXT];
        queue_band[i] <= queue_band[NEXT];
        queue_trim[i] <= queue_trim[NEXT];
        queue_min_hits[i] <= queue_min_hits[NEXT];
        queue_span_min[i] <= queue_span_min[NEXT];
      end
    end
  end

  assign head_valid = count != 4'd0;
  assign head_angle = queue_angle[0];
  assign head_rho = queue_rho[0];
  assign head_votes = queue_votes[0];
  assign head_cos = queue_cos[0];
  assign head_sin = queue_sin[0];
  assign head_end = queue_end[0];
  assign head_fill = queue_fill[0];
  assign head_age = queue_age[0];
  assign head_band = queue_band[0];
  assign head_trim = queue_trim[0];
  assign head_min_hits = queue_min_hits[0];
  assign head_span_min = queue_span_min[0];

endmodule
