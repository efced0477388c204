module cmt_ingress #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic [31:0] hit_data,
  input  logic [1:0] hit_type,
  input  logic hit_valid,
  output logic hit_ready,
  input  logic clear_done,
  output logic word_valid,
  output logic [1:0] word_type,
  output logic [31:0] word_data,
  input  logic [15:0] coef_rdata,
  input  logic [15:0] queue_drops,
  input  logic [15:0] fit_drops,
  input  logic [15:0] fit_rejects,
  input  logic [15:0] records,
  output logic ans_valid,
  output logic [63:0] ans_data,
  input  logic ans_ready
);

  import cmt_pkg::*;

  logic accept;
  logic accept_open;
  logic [1:0] gap_count;
  logic [1:0] gap_next;
  logic [7:0] word_addr;
  logic reg_write;
  logic reg_read;
  logic config_clk;
  logic [11:0] threshold;
  logic [1:0] decay;
  logic [2:0] charge_shift;
  logic [15:0] band;
  logic [7:0] trim;
  logic [8:0] min_hits;
  logic [13:0] span_min;
  logic [7:0] slice;
  logic [23:0] hits;
  logic read_edge1;
  logic read_edge2;
  logic [23:0] local_value;
  logic [23:0] read_value;
  logic answer_push;
  logic answer_take;
  logic answer_wait;
  logic [31:0] answer_new;
  logic answer_valid0;
  logic answer_valid1;
  logic [31:0] answer0;
  logic [31:0] answer1;

  assign accept = hit_valid & accept_open;

  // input word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_type <= 2'd0;
      word_data <= 32'd0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        word_type <= hit_type;
        word_data <= hit_data;
      end
    end
  end

  assign word_addr = word_data[31:24];
  assign reg_write = word_valid & (word_type == TYPE_WRITE);
  assign reg_read = word_valid & (word_type == TYPE_READ);

  // acceptance spacing
  always_comb begin
    if (accept) begin
      gap_next = 2'd3;
    end else if (gap_count != 2'd0) begin
      gap_next = gap_count - 2'd1;
    end else begin
      gap_next = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 2'd0;
    end else begin
      gap_count <= gap_next;
    end
  end

  // An answer that stays in the buffer across an edge was refused by a full
  // output FIFO, and no word may be accepted until it has gone.
  assign answer_take = answer_valid0 & ans_ready;
  assign answer_wait = answer_take ? answer_valid1 : answer_valid0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_open <= 1'b0;
    end else begin
      accept_open <= clear_done & (gap_next == 2'd0) & ~answer_wait;
    end
  end

  // A copy for the port alone, which falls with the pin. The core still takes
  // a word in the two edges before its own reset, and the reset discards it.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= clear_done & (gap_next == 2'd0) & ~answer_wait;
    end
  end

  // configuration copies for readback
  // The gate stays open in reset, so these registers also see a clock edge
  // with reset low. A two-state simulation that starts in reset has no reset
  // edge to clear them otherwise.
  cmt_clock_gate u_config_gate (
    .clk_in(clk),
    .enable(reg_write | ~rst_n),
    .test_enable(scan_en),
    .clk_out(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= RESET_THRESHOLD;
      decay <= RESET_DECAY;
      charge_shift <= RESET_CHARGE_SHIFT;
      band <= RESET_BAND;
      trim <= RESET_TRIM;
      min_hits <= RESET_MIN_HITS;
      span_min <= RESET_SPAN_MIN;
    end else begin
      case (word_addr)
        ADDR_THRESHOLD: threshold <= word_data[11:0];
        ADDR_DECAY: decay <= word_data[1:0];
        ADDR_CHARGE_SHIFT: charge_shift <= word_data[2:0];
        ADDR_BAND: band <= word_data[15:0];
        ADDR_TRIM: trim <= word_data[7:0];
        ADDR_MIN_HITS: min_hits <= word_data[8:0];
        ADDR_SPAN_MIN: span_min <= word_data[13:0];
        default: ;
      endcase
    end
  end

  // word counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= 8'd0;
      hits <= 24'd0;
    end else if (word_valid) begin
      if (word_type == TYPE_MARKER) begin
        slice <= slice + 8'd1;
      end
      if (word_type == TYPE_HIT) begin
        hits <= hits + 24'd1;
      end
    end
  end

  // register reads
  always_comb begin
    case (word_addr)
      ADDR_THRESHOLD: local_value = 24'(threshold);
      ADDR_DECAY: local_value = 24'(decay);
      ADDR_CHARGE_SHIFT: local_value = 24'(charge_shift);
      ADDR_BAND: local_value = 24'(band);
      ADDR_TRIM: local_value = 24'(trim);
      ADDR_MIN_HITS: local_value = 24'(min_hits);
      ADDR_SPAN_MIN: local_value = 24'(span_min);
      ADDR_VETO_RATIO: local_value = 24'd0;
      ADDR_SLICE: local_value = 24'(slice);
      ADDR_HITS: local_value = hits;
      ADDR_QUEUE_DROPS: local_value = 24'(queue_drops);
      ADDR_FIT_DROPS: local_value = 24'(fit_drops);
      ADDR_FIT_REJECTS: local_value = 24'(fit_rejects);
      ADDR_RECORDS: local_value = 24'(records);
      ADDR_ID: local_value = 24'({REVISION, 8'(LANES)});
      default: local_value = 24'd0;
    endcase
  end

  // The word register keeps the read's address until the next acceptance at
  // edge 4, so edges 2 and 3 decode it from there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_edge1 <= 1'b0;
      read_edge2 <= 1'b0;
      read_value <= 24'd0;
    end else begin
      read_edge1 <= reg_read;
      read_edge2 <= read_edge1;
      if (read_edge1) begin
        read_value <= local_value;
      end
    end
  end

  // coefficients come from the lanes one edge later
  assign answer_push = read_edge2;
  assign answer_new = (word_addr[7:6] == 2'b00) ? {word_addr, 8'd0, coef_rdata} : {word_addr, read_value};

  // answer buffer, two deep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid0 <= 1'b0;
      answer_valid1 <= 1'b0;
      answer0 <= 32'd0;
      answer1 <= 32'd0;
    end else begin
      // hit_ready keeps a third answer from arriving while two are held
      assert (!(answer_push & answer_valid1));

      if (answer_take) begin
        answer_valid0 <= answer_valid1 | answer_push;
        answer_valid1 <= 1'b0;
        if (answer_valid1) begin
          answer0 <= answer1;
        end else if (answer_push) begin
          answer0 <= answer_new;
        end
      end else if (answer_push) begin
        if (answer_valid0) begin
          answer_valid1 <= 1'b1;
          answer1 <= answer_new;
        end else begin
          answer_valid0 <= 1'b1;
          answer0 <= answer_new;
        end
      end
    end
  end

  assign ans_valid = answer_valid0;
  assign ans_data = {answer0[31:24], 32'd0, answer0[23:0]};

endmodule
