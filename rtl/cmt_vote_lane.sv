module cmt_vote_lane #(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic mem_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic bc_valid,
  input  logic [1:0] bc_type,
  input  logic [31:0] bc_data,
  output logic active,
  output logic clear_done,
  output logic cross_valid,
  output logic [1:0] cross_pos,
  output logic [6:0] cross_rho,
  output logic [11:0] cross_count,
  output logic [15:0] cross_cos,
  output logic [15:0] cross_sin,
  output logic [15:0] coef_rdata
);

  import cmt_pkg::*;

  localparam logic [1:0] TARGET_NONE = 2'd0;
  localparam logic [1:0] TARGET_THRESHOLD = 2'd1;
  localparam logic [1:0] TARGET_DECAY = 2'd2;
  localparam logic [1:0] TARGET_CHARGE_SHIFT = 2'd3;

  logic [7:0] bc_address;
  logic cos_hit;
  logic sin_hit;
  logic cos_write;
  logic sin_write;
  logic cos_read;
  logic sin_read;
  logic [1:0] bc_target;

  logic signed [15:0] cos_coef [4];
  logic signed [15:0] sin_coef [4];
  logic cos_clk;
  logic sin_clk;

  logic [11:0] threshold;
  logic [1:0] decay;
  logic [2:0] charge_shift;
  logic [7:0] slice;
  logic [6:0] marker_count;
  logic [8:0] clear_address;

  logic input_valid;
  logic [1:0] input_kind;
  logic [1:0] input_position;
  logic [31:0] input_data;
  logic [1:0] input_target;
  logic signed [15:0] input_cos;
  logic signed [15:0] input_sin;
  logic [1:0] select_position;
  logic [20:0] wire_term;
  logic [20:0] tick_term;

  logic product_valid;
  logic [1:0] product_kind;
  logic [1:0] product_position;
  logic [20:0] product_wire;
  logic [20:0] product_tick;
  logic [11:0] product_payload;
  logic [1:0] product_target;
  logic [15:0] product_cos;
  logic [15:0] product_sin;
  logic [6:0] rho;

  logic lookup_valid;
  logic [1:0] lookup_kind;
  logic lookup_read;
  logic [8:0] lookup_address;
  logic [11:0] lookup_payload;
  logic [1:0] lookup_target;
  logic [15:0] lookup_cos;
  logic [15:0] lookup_sin;

  logic access_valid;
  logic [1:0] access_kind;
  logic [8:0] access_address;
  logic [11:0] access_payload;
  logic [1:0] access_target;
  logic [15:0] access_cos;
  logic [15:0] access_sin;
  logic access_bank;
  logic access_first;

  logic [31:0] bank_data;
  logic [31:0] rd_q;
  logic read_vote;
  logic read_scrub;
  logic [8:0] read_address;
  logic [8:0] read_charge;
  logic [15:0] read_cos;
  logic [15:0] read_sin;

  logic [7:0] age;
  logic [3:0] decay_shift;
  logic [11:0] decayed_count;
  logic [11:0] decayed_charge;
  logic [12:0] count_sum;
  logic [12:0] charge_sum;
  logic [11:0] new_count;
  logic [11:0] new_charge;
  logic [11:0] threshold_less;
  logic flag;

  logic write_enable;
  logic [8:0] write_address;
  logic [31:0] wr_q;
  logic write_flag;
  logic [15:0] write_cos;
  logic [15:0] write_sin;

  // packet decode
  assign bc_address = bc_data[31:24];
  assign cos_hit = bc_address[7:5] == ADDR_COS[7:5] && bc_address[4:2] == 3'(LANE);
  assign sin_hit = bc_address[7:5] == ADDR_SIN[7:5] && bc_address[4:2] == 3'(LANE);
  assign cos_write = bc_valid && bc_type == TYPE_WRITE && cos_hit;
  assign sin_write = bc_valid && bc_type == TYPE_WRITE && sin_hit;
  assign cos_read = bc_valid && bc_type == TYPE_READ && cos_hit;
  assign sin_read = bc_valid && bc_type == TYPE_READ && sin_hit;

  always_comb begin
    bc_target = TARGET_NONE;
    if (bc_type == TYPE_WRITE) begin
      case (bc_address)
        ADDR_THRESHOLD: bc_target = TARGET_THRESHOLD;
        ADDR_DECAY: bc_target = TARGET_DECAY;
        ADDR_CHARGE_SHIFT: bc_target = TARGET_CHARGE_SHIFT;
        default: bc_target = TARGET_NONE;
      endcase
    end
  end

  // coefficients and their readback
  // The coefficients load only at their own writes, so their gates sit on the
  // free clock beside the lane's gate rather than behind it.
  cmt_clock_gate u_cos_gate (
    .clk_in(mem_clk),
    .enable(cos_write || !rst_n),
    .test_enable(scan_en),
    .clk_out(cos_clk)
  );

  cmt_clock_gate u_sin_gate (
    .clk_in(mem_clk),
    .enable(sin_write || !rst_n),
    .test_enable(scan_en),
    .clk_out(sin_clk)
  );

  always_ff @(posedge cos_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        cos_coef[k] <= '0;
      end
    end else begin
      cos_coef[bc_address[1:0]] <= bc_data[15:0];
    end
  end

  always_ff @(posedge sin_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sin_coef[k] <= '0;
      end
    end else begin
      sin_coef[bc_address[1:0]] <= bc_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else if (cos_read) begin
      coef_rdata <= cos_coef[bc_address[1:0]];
    end else if (sin_read) begin
      coef_rdata <= sin_coef[bc_address[1:0]];
    end else begin
      coef_rdata <= '0;
    end
  end

  // lane input register
  assign select_position = bc_valid ? 2'd0 : input_position + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_kind <= TYPE_HIT;
      input_position <= '0;
      input_data <= '0;
      input_target <= TARGET_NONE;
      input_cos <= '0;
      input_sin <= '0;
    end else begin
      if (bc_valid) begin
        input_valid <= 1'b1;
        input_kind <= bc_type;
        input_data <= bc_data;
        input_target <= bc_target;
      end else if (input_position == 2'd3) begin
        input_valid <= 1'b0;
      end
      if (bc_valid || input_valid) begin
        input_position <= select_position;
        input_cos <= cos_coef[select_position];
        input_sin <= sin_coef[select_position];
      end
    end
  end

  // products, kept to the 21 bits that rho needs
  assign wire_term = 21'($signed({1'b0, input_data[31:23]})) * 21'(input_cos);
  assign tick_term = 21'($signed({1'b0, input_data[22:9]})) * 21'(input_sin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_kind <= TYPE_HIT;
      product_position <= '0;
      product_wire <= '0;
      product_tick <= '0;
      product_payload <= '0;
      product_target <= TARGET_NONE;
      product_cos <= '0;
      product_sin <= '0;
    end else begin
      product_valid <= input_valid;
      product_kind <= input_kind;
      product_position <= input_position;
      product_wire <= wire_term;
      product_tick <= tick_term;
      product_payload <= input_data[11:0];
      product_target <= input_target;
      product_cos <= input_cos;
      product_sin <= input_sin;
    end
  end

  // rho bin and bank read address
  assign rho = 7'((product_wire + product_tick) >> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_kind <= TYPE_HIT;
      lookup_read <= 1'b0;
      lookup_address <= '0;
      lookup_payload <= '0;
      lookup_target <= TARGET_NONE;
      lookup_cos <= '0;
      lookup_sin <= '0;
      marker_count <= '0;
    end else begin
      lookup_valid <= product_valid;
      lookup_kind <= product_kind;
      lookup_read <= product_valid && (product_kind == TYPE_HIT || product_kind == TYPE_MARKER);
      if (product_kind == TYPE_MARKER) begin
        lookup_address <= {product_position, marker_count};
      end else begin
        lookup_address <= {product_position, rho};
      end
      lookup_payload <= product_payload;
      lookup_target <= product_target;
      lookup_cos <= product_cos;
      lookup_sin <= product_sin;
      if (product_valid && product_kind == TYPE_MARKER && product_position == 2'd3) begin
        marker_count <= marker_count + 7'd1;
      end
    end
  end

  // bank samples the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_kind <= TYPE_HIT;
      access_address <= '0;
      access_payload <= '0;
      access_target <= TARGET_NONE;
      access_cos <= '0;
      access_sin <= '0;
    end else begin
      access_valid <= lookup_valid;
      access_kind <= lookup_kind;
      access_address <= lookup_address;
      access_payload <= lookup_payload;
      access_target <= lookup_target;
      access_cos <= lookup_cos;
      access_sin <= lookup_sin;
    end
  end

  assign access_bank = access_valid && (access_kind == TYPE_HIT || access_kind == TYPE_MARKER);
  assign access_first = access_valid && access_address[8:7] == 2'd0;

  // settings and the slice load as the slot's position 0 enters rd_q (edge 6),
  // so that its wr_q value (edge 7) is the first to use them. the slot before
  // has left rd_q by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= RESET_THRESHOLD;
      decay <= RESET_DECAY;
      charge_shift <= RESET_CHARGE_SHIFT;
      slice <= '0;
    end else if (access_first) begin
      if (access_kind == TYPE_MARKER) begin
        slice <= slice + 8'd1;
      end
      if (access_kind == TYPE_WRITE) begin
        case (access_target)
          TARGET_THRESHOLD: threshold <= access_payload;
          TARGET_DECAY: decay <= access_payload[1:0];
          TARGET_CHARGE_SHIFT: charge_shift <= access_payload[2:0];
          default: ;
        endcase
      end
    end
  end

  // read data straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_q <= '0;
      read_vote <= 1'b0;
      read_scrub <= 1'b0;
      read_address <= '0;
      read_charge <= '0;
      read_cos <= '0;
      read_sin <= '0;
    end else begin
      rd_q <= bank_data;
      read_vote <= access_valid && access_kind == TYPE_HIT;
      read_scrub <= access_valid && access_kind == TYPE_MARKER;
      read_address <= access_address;
      if (access_kind == TYPE_HIT) begin
        read_charge <= access_payload[8:0] >> charge_shift;
      end else begin
        read_charge <= '0;
      end
      read_cos <= access_cos;
      read_sin <= access_sin;
    end
  end

  // decay to the current slice
  assign age = slice - rd_q[7:0];

  always_comb begin
    case (decay)
      2'd0: decay_shift = 4'd0;
      2'd1: decay_shift = (age > 8'd11) ? 4'd12 : age[3:0];
      2'd2: decay_shift = (age > 8'd5) ? 4'd12 : {age[2:0], 1'b0};
      default: decay_shift = (age > 8'd3) ? 4'd12 : {1'b0, age[1:0], 1'b0} + {2'b00, age[1:0]};
    endcase
  end

  assign decayed_count = rd_q[31:20] >> decay_shift;
  assign decayed_charge = rd_q[19:8] >> decay_shift;

  // saturating add
  assign count_sum = {1'b0, decayed_count} + {12'd0, read_vote};
  assign charge_sum = {1'b0, decayed_charge} + {4'd0, read_charge};
  assign new_count = count_sum[12] ? 12'hFFF : count_sum[11:0];
  assign new_charge = charge_sum[12] ? 12'hFFF : charge_sum[11:0];

  // compare the decayed count with THRESHOLD - 1 to keep the increment out of
  // the compare path
  assign threshold_less = threshold - 12'd1;
  assign flag = read_vote && (threshold == 12'd0 || decayed_count >= threshold_less);

  // write back, or the bank clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      wr_q <= '0;
      write_flag <= 1'b0;
      write_cos <= '0;
      write_sin <= '0;
    end else begin
      if (clear_done) begin
        write_enable <= read_vote || read_scrub;
        write_address <= read_address;
        wr_q <= {new_count, new_charge, slice};
      end else begin
        write_enable <= 1'b1;
        write_address <= clear_address;
        wr_q <= '0;
      end
      write_flag <= flag;
      write_cos <= read_cos;
      write_sin <= read_sin;
    end
  end

  // flagged vote to the peak finder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_pos <= '0;
      cross_rho <= '0;
      cross_count <= '0;
      cross_cos <= '0;
      cross_sin <= '0;
    end else begin
      cross_valid <= write_flag;
      cross_pos <= write_address[8:7];
      cross_rho <= write_address[6:0];
      cross_count <= wr_q[31:20];
      cross_cos <= write_cos;
      cross_sin <= write_sin;
    end
  end

  cmt_bank_ram u_bank (
    .clk(mem_clk),
    .test_mode(test_mode),
    .rd_en(lookup_read),
    .rd_addr(lookup_address),
    .rd_data(bank_data),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data(wr_q)
  );

  // the lane clock must run while anything is in flight or the clear runs
  assign active = bc_valid || input_valid || product_valid || lookup_valid || access_valid
               || read_vote || read_scrub || write_enable || cross_valid
               || !clear_done;

  // a read must not meet a write to its word still in flight: it would miss
  // the update, and on the write's own edge the macro result is undefined
  always @(posedge mem_clk) begin
    if (lookup_read && !test_mode) begin
      assert (!(access_bank && access_address == lookup_address));
      assert (!((read_vote || read_scrub) && read_address == lookup_address));
      assert (!(write_enable && write_address == lookup_address));
    end
  end

endmodule
