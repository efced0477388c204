module cmt_fitter (
  input  logic clk,
  input  logic rst_n,
  output logic active,
  input  logic head_valid,
  input  logic [4:0] head_angle,
  input  logic [6:0] head_rho,
  input  logic [11:0] head_votes,
  input  logic [15:0] head_cos,
  input  logic [15:0] head_sin,
  input  logic [9:0] head_end,
  input  logic [10:0] head_fill,
  input  logic [10:0] head_age,
  input  logic [15:0] head_band,
  input  logic [7:0] head_trim,
  input  logic [8:0] head_min_hits,
  input  logic [13:0] head_span_min,
  output logic head_take,
  output logic rd_req,
  output logic [8:0] rd_word,
  input  logic rd_grant,
  input  logic [63:0] rd_data,
  input  logic rd_valid,
  output logic rec_valid,
  output logic [63:0] rec_data,
  input  logic rec_ready,
  output logic [15:0] fit_drops,
  output logic [15:0] fit_rejects,
  output logic [15:0] records
);

  import cmt_pkg::*;

  localparam int RING = 1024;

  typedef enum logic [3:0] {
    IDLE,
    PASS,
    MUL_N_SUU,
    MUL_SU_SU,
    MUL_N_SUW,
    MUL_SU_SW,
    DIV_SLOPE,
    MUL_SLOPE_SU,
    DIV_INTERCEPT,
    DIV_RESIDUAL,
    WAIT,
    HOLD
  } state_t;

  state_t state;
  logic [1:0] pass;
  logic [10:0] timer;
  logic pass_go;
  logic multiply_go;
  logic divide_go;
  logic accept;

  // entry
  logic [8:0] window_in;
  logic [9:0] last_hit;
  logic [11:0] age_total;
  logic start_ok;
  logic take;

  logic [4:0] angle;
  logic [6:0] rho;
  logic [11:0] votes;
  logic signed [15:0] coef_cos;
  logic signed [15:0] coef_sin;
  logic [8:0] first_word;
  logic first_half;
  logic [8:0] window;
  logic [15:0] band;
  logic [7:0] trim;
  logic [8:0] min_hits;
  logic [13:0] span_min;

  // reader to pass
  logic slot_valid;
  logic slot_last;
  logic slot_hit;
  logic slot_keep;
  logic [8:0] hit_wire;
  logic [13:0] hit_tick;

  // pass results
  logic pass_done;
  logic [13:0] tref;
  logic [8:0] count;
  logic signed [21:0] sum_u;
  logic [16:0] sum_w;
  logic [34:0] sum_uu;
  logic signed [30:0] sum_uw;
  logic signed [13:0] u_min;
  logic signed [13:0] u_max;
  logic [45:0] sum_e;

  // line
  logic signed [23:0] slope;
  logic signed [31:0] intercept;
  logic signed [43:0] determinant;
  logic [45:0] magnitude;
  logic negative;

  // multiplier and divider
  logic multiply_accumulate;
  logic multiply_subtract;
  logic signed [45:0] multiply_base;
  logic signed [35:0] multiply_a;
  logic signed [23:0] multiply_b;
  logic [3:0] multiply_steps;
  logic multiply_done;
  logic signed [45:0] product;
  logic [35:0] divide_high;
  logic [30:0] divide_low;
  logic [5:0] divide_steps;
  logic [42:0] divisor;
  logic divide_done;
  logic overflow;
  logic [30:0] quotient;

  // result
  logic [13:0] t0;
  logic [13:0] span;
  logic [9:0] residual;

  // take and age rule
  assign window_in = (head_fill >= 11'(FIT_WINDOW)) ? 9'(FIT_WINDOW) : head_fill[8:0];
  assign last_hit = head_end - 10'd1;
  assign age_total = {1'b0, head_age} + 12'(FIT_GUARD) + {3'd0, window_in};
  assign start_ok = age_total <= 12'(RING);
  assign head_take = head_valid && (state == IDLE);
  assign take = head_take && start_ok;
  assign active = head_valid || (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
      rho <= '0;
      votes <= '0;
      coef_cos <= '0;
      coef_sin <= '0;
      first_word <= '0;
      first_half <= 1'b0;
      window <= '0;
      band <= '0;
      trim <= '0;
      min_hits <= '0;
      span_min <= '0;
    end else if (take) begin
      angle <= head_angle;
      rho <= head_rho;
      votes <= head_votes;
      coef_cos <= head_cos;
      coef_sin <= head_sin;
      first_word <= last_hit[9:1];
      first_half <= last_hit[0];
      window <= window_in;
      band <= head_band;
      trim <= head_trim;
      min_hits <= head_min_hits;
      span_min <= head_span_min;
    end
  end

  // replay and sums
  cmt_fit_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .start(pass_go),
    .first_word(first_word),
    .first_half(first_half),
    .window(window),
    .rd_req(rd_req),
    .rd_word(rd_word),
    .rd_grant(rd_grant),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_hit(slot_hit),
    .slot_keep(slot_keep),
    .hit_wire(hit_wire),
    .hit_tick(hit_tick)
  );

  cmt_fit_pass u_pass (
    .clk(clk),
    .rst_n(rst_n),
    .start(pass_go),
    .pass(pass),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_hit(slot_hit),
    .slot_keep(slot_keep),
    .hit_wire(hit_wire),
    .hit_tick(hit_tick),
    .coef_cos(coef_cos),
    .coef_sin(coef_sin),
    .rho(rho),
    .band(band),
    .trim(trim),
    .slope(slope),
    .intercept(intercept),
    .done(pass_done),
    .tref(tref),
    .count(count),
    .sum_u(sum_u),
    .sum_w(sum_w),
    .sum_uu(sum_uu),
    .sum_uw(sum_uw),
    .u_min(u_min),
    .u_max(u_max),
    .sum_e(sum_e)
  );

  // once-per-line products, D and both numerators build up in the product
  always_comb begin
    multiply_accumulate = 1'b0;
    multiply_subtract = 1'b0;
    multiply_base = '0;
    case (state)
      MUL_N_SUU: begin
        multiply_a = $signed({1'b0, sum_uu});
        multiply_b = $signed({15'd0, count});
        multiply_steps = 4'd5;
      end
      MUL_SU_SU: begin
        multiply_accumulate = 1'b1;
        multiply_subtract = 1'b1;
        multiply_a = 36'(sum_u);
        multiply_b = 24'(sum_u);
        multiply_steps = 4'd11;
      end
      MUL_N_SUW: begin
        multiply_a = 36'(sum_uw);
        multiply_b = $signed({15'd0, count});
        multiply_steps = 4'd5;
      end
      MUL_SU_SW: begin
        multiply_accumulate = 1'b1;
        multiply_subtract = 1'b1;
        multiply_a = 36'(sum_u);
        multiply_b = $signed({7'd0, sum_w});
        multiply_steps = 4'd9;
      end
      default: begin
        multiply_subtract = 1'b1;
        multiply_base = $signed({17'd0, sum_w, 12'd0});
        multiply_a = 36'(slope);
        multiply_b = 24'(sum_u);
        multiply_steps = 4'd11;
      end
    endcase
  end

  cmt_fit_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .start(multiply_go),
    .accumulate(multiply_accumulate),
    .subtract(multiply_subtract),
    .base(multiply_base),
    .a(multiply_a),
    .b(multiply_b),
    .steps(multiply_steps),
    .done(multiply_done),
    .product(product)
  );

  // divisions, with quotient limits of 2^23, 2^31 and 2^10
  assign magnitude = product[45] ? 46'(-product) : 46'(product);
  assign negative = product[45];

  always_comb begin
    case (state)
      DIV_SLOPE: begin
        divide_high = {1'b0, magnitude[45:11]};
        divide_low = {magnitude[10:0], 20'd0};
        divide_steps = 6'd23;
        divisor = determinant[42:0];
      end
      DIV_INTERCEPT: begin
        divide_high = {21'd0, magnitude[45:31]};
        divide_low = magnitude[30:0];
        divide_steps = 6'd31;
        divisor = {34'd0, count};
      end
      default: begin
        divide_high = sum_e[45:10];
        divide_low = {sum_e[9:0], 21'd0};
        divide_steps = 6'd10;
        divisor = {26'd0, count, 8'd0};
      end
    endcase
  end

  cmt_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_go),
    .high(divide_high),
    .low(divide_low),
    .steps(divide_steps),
    .divisor(divisor),
    .done(divide_done),
    .overflow(overflow),
    .quotient(quotient)
  );

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      timer <= '0;
      pass_go <= 1'b0;
      multiply_go <= 1'b0;
      divide_go <= 1'b0;
      accept <= 1'b0;
      determinant <= '0;
      slope <= '0;
      intercept <= '0;
      t0 <= '0;
      span <= '0;
      residual <= '0;
      rec_valid <= 1'b0;
    end else begin
      pass_go <= 1'b0;
      multiply_go <= 1'b0;
      divide_go <= 1'b0;
      if (state != IDLE && state != HOLD) begin
        timer <= timer + 11'd1;
        work_in_time : assert (timer != 11'(FIT_CYCLES - 1) || state == WAIT);
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= PASS;
            pass <= 2'd1;
            pass_go <= 1'b1;
            timer <= '0;
            accept <= 1'b0;
          end
        end

        PASS: begin
          if (pass_done) begin
            if (pass == 2'd3) begin
              span <= 14'(u_max - u_min);
              t0 <= tref + 14'(u_min);
              divide_go <= 1'b1;
              state <= DIV_RESIDUAL;
            end else begin
              multiply_go <= 1'b1;
              state <= MUL_N_SUU;
            end
          end
        end

        MUL_N_SUU: begin
          if (multiply_done) begin
            multiply_go <= 1'b1;
            state <= MUL_SU_SU;
          end
        end

        MUL_SU_SU: begin
          if (multiply_done) begin
            determinant <= 44'(product);
            multiply_go <= 1'b1;
            state <= MUL_N_SUW;
          end
        end

        MUL_N_SUW: begin
          if (multiply_done) begin
            multiply_go <= 1'b1;
            state <= MUL_SU_SW;
          end
        end

        MUL_SU_SW: begin
          if (multiply_done) begin
            if (count < min_hits || determinant <= 44'sd0) begin
              state <= WAIT;
            end else begin
              divide_go <= 1'b1;
              state <= DIV_SLOPE;
            end
          end
        end

        DIV_SLOPE: begin
          if (divide_done) begin
            if (overflow) begin
              slope <= negative ? 24'sh800000 : 24'sh7FFFFF;
            end else begin
              slope <= negative ? -$signed({1'b0, quotient[22:0]}) : $signed({1'b0, quotient[22:0]});
            end
            multiply_go <= 1'b1;
            state <= MUL_SLOPE_SU;
          end
        end

        MUL_SLOPE_SU: begin
          if (multiply_done) begin
            divide_go <= 1'b1;
            state <= DIV_INTERCEPT;
          end
        end

        DIV_INTERCEPT: begin
          if (divide_done) begin
            if (overflow) begin
              intercept <= negative ? 32'sh80000000 : 32'sh7FFFFFFF;
            end else begin
              intercept <= negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
            end
            pass <= pass + 2'd1;
            pass_go <= 1'b1;
            state <= PASS;
          end
        end

        DIV_RESIDUAL: begin
          if (divide_done) begin
            residual <= overflow ? 10'd1023 : quotient[9:0];
            accept <= span >= span_min;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (timer == 11'(FIT_CYCLES - 1)) begin
            if (accept) begin
              rec_valid <= 1'b1;
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end

        HOLD: begin
          if (rec_ready) begin
            rec_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign rec_data = {t0, span, angle, rho, votes, residual, 2'b00};

  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_drops <= '0;
      fit_rejects <= '0;
      records <= '0;
    end else begin
      if (head_take && !start_ok && fit_drops != 16'hFFFF) begin
        fit_drops <= fit_drops + 16'd1;
      end
      if (state == WAIT && timer == 11'(FIT_CYCLES - 1) && !accept && fit_rejects != 16'hFFFF) begin
        fit_rejects <= fit_rejects + 16'd1;
      end
      if (rec_valid && rec_ready && records != 16'hFFFF) begin
        records <= records + 16'd1;
      end
    end
  end

endmodule
