module cmt_fit_pass (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] pass,
  input  logic slot_valid,
  input  logic slot_last,
  input  logic slot_hit,
  input  logic slot_keep,
  input  logic [8:0] hit_wire,
  input  logic [13:0] hit_tick,
  input  logic signed [15:0] coef_cos,
  input  logic signed [15:0] coef_sin,
  input  logic [6:0] rho,
  input  logic [15:0] band,
  input  logic [7:0] trim,
  input  logic signed [23:0] slope,
  input  logic signed [31:0] intercept,
  output logic done,
  output logic [13:0] tref,
  output logic [8:0] count,
  output logic signed [21:0] sum_u,
  output logic [16:0] sum_w,
  output logic [34:0] sum_uu,
  output logic signed [30:0] sum_uw,
  output logic signed [13:0] u_min,
  output logic signed [13:0] u_max,
  output logic [45:0] sum_e
);

  // slot flags down the pipeline: valid, last, hit, keep
  logic [3:0] flags2;
  logic [3:0] flags3;
  logic [3:0] flags4;
  logic [3:0] flags5;
  logic [3:0] flags6;

  // stage 2: distance from the bin centre, modulo 2^21
  logic [20:0] center;
  logic [20:0] distance;
  logic [8:0] wire2;
  logic [13:0] tick2;

  // stage 3: band test and coordinate
  logic [20:0] band_limit;
  logic in_band;
  logic tref_valid;
  logic [13:0] tref_sub;
  logic [8:0] wire3;
  logic signed [13:0] u3;

  // stages 4 and 5: slope x u
  logic signed [30:0] slope_low;
  logic signed [30:0] slope_high;
  logic [8:0] wire4;
  logic signed [13:0] u4;
  logic signed [37:0] slope_u;
  logic [8:0] wire5;
  logic signed [13:0] u5;

  // stage 6: residual and products
  logic signed [38:0] residual;
  logic signed [27:0] square;
  logic signed [22:0] wire_u;
  logic [8:0] wire6;
  logic signed [13:0] u6;

  // stage 7: selection and sums
  logic [38:0] trim_limit;
  logic kept;
  logic selected;
  logic [255:0] keep_bits;

  assign center = {rho, 1'b1, 13'd0};
  assign band_limit = {5'd0, band};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags2 <= '0;
      distance <= '0;
      wire2 <= '0;
      tick2 <= '0;
    end else begin
      flags2 <= {slot_valid, slot_last, slot_hit, slot_keep};
      distance <= 21'(hit_wire) * 21'(coef_cos) + 21'(hit_tick) * 21'(coef_sin) - center;
      wire2 <= hit_wire;
      tick2 <= hit_tick;
    end
  end

  // stage 3
  assign in_band = flags2[1] && ($signed(distance) <= $signed(band_limit)) && ($signed(distance) >= -$signed(band_limit));
  assign tref_sub = tref_valid ? tref : tick2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags3 <= '0;
      wire3 <= '0;
      u3 <= '0;
      tref <= '0;
      tref_valid <= 1'b0;
    end else begin
      flags3 <= {flags2[3:2], in_band, flags2[0]};
      wire3 <= wire2;
      u3 <= tick2 - tref_sub;

      // the newest in-band hit of the first pass fixes tref
      if (start && pass == 2'd1) begin
        tref_valid <= 1'b0;
      end else if (pass == 2'd1 && in_band && !tref_valid) begin
        tref <= tick2;
        tref_valid <= 1'b1;
      end
    end
  end

  // stages 4 and 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags4 <= '0;
      slope_low <= '0;
      slope_high <= '0;
      wire4 <= '0;
      u4 <= '0;
      flags5 <= '0;
      slope_u <= '0;
      wire5 <= '0;
      u5 <= '0;
    end else begin
      flags4 <= flags3;
      slope_low <= slope * $signed({1'b0, u3[6:0]});
      slope_high <= slope * $signed(u3[13:7]);
      wire4 <= wire3;
      u4 <= u3;

      flags5 <= flags4;
      slope_u <= 38'(slope_low) + (38'(slope_high) <<< 7);
      wire5 <= wire4;
      u5 <= u4;
    end
  end

  // stage 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags6 <= '0;
      residual <= '0;
      square <= '0;
      wire_u <= '0;
      wire6 <= '0;
      u6 <= '0;
    end else begin
      flags6 <= flags5;
      residual <= $signed({18'd0, wire5, 12'd0}) - 39'(intercept) - 39'(slope_u);
      square <= u5 * u5;
      wire_u <= u5 * $signed({1'b0, wire5});
      wire6 <= wire5;
      u6 <= u5;
    end
  end

  // stage 7
  assign trim_limit = {23'd0, trim, 8'd0};
  assign kept = ($signed(residual) <= $signed(trim_limit)) && ($signed(residual) >= -$signed(trim_limit));

  always_comb begin
    case (pass)
      2'd1: selected = flags6[1];
      2'd2: selected = flags6[1] && kept;
      2'd3: selected = flags6[0] && keep_bits[255];
      default: selected = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      keep_bits <= '0;
      count <= '0;
      sum_u <= '0;
      sum_w <= '0;
      sum_uu <= '0;
      sum_uw <= '0;
      u_min <= '0;
      u_max <= '0;
      sum_e <= '0;
    end else begin
      done <= flags6[3] && flags6[2];

      // pass 2 leaves one bit per window slot for pass 3, in the same order
      if (flags6[3] && flags6[0] && (pass == 2'd2 || pass == 2'd3)) begin
        keep_bits <= {keep_bits[254:0], pass == 2'd2 && selected};
      end

      if (start) begin
        if (pass != 2'd3) begin
          count <= '0;
          sum_u <= '0;
          sum_w <= '0;
          sum_uu <= '0;
          sum_uw <= '0;
        end
        if (pass == 2'd2) begin
          u_min <= 14'sh1FFF;
          u_max <= 14'sh2000;
        end
        sum_e <= '0;
      end else if (selected) begin
        if (pass != 2'd3) begin
          count <= count + 9'd1;
          sum_u <= sum_u + 22'(u6);
          sum_w <= sum_w + 17'(wire6);
          sum_uu <= sum_uu + 35'(square);
          sum_uw <= sum_uw + 31'(wire_u);
        end
        if (pass == 2'd2) begin
          if (u6 < u_min) begin
            u_min <= u6;
          end
          if (u6 > u_max) begin
            u_max <= u6;
          end
        end
        if (pass == 2'd3) begin
          sum_e <= sum_e + 46'(residual ^ {39{residual[38]}}) + 46'(residual[38]);
        end
      end
    end
  end

endmodule
