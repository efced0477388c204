module fitter_shadow (
  input logic clk,
  input logic rst_n,
  input logic idle,
  input logic hold,
  input logic veto_step,
  input logic veto_value,
  input logic decision_step,
  input logic span_ok,
  input logic veto_drop,
  input logic exceeded,
  input logic accept,
  input logic vetoed,
  input logic rec_valid,
  input logic [63:0] rec_data
);

  // every trace starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // exceeded as the mutant keeps it
  logic shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= 1'b0;
    end else if (idle) begin
`ifdef WRONG_SHADOW
      // bad input, set where the mutant clears
      shadow <= 1'b1;
`else
      shadow <= 1'b0;
`endif
    end else if (veto_step) begin
      shadow <= veto_value;
    end
  end

  // the mutant's accept and vetoed
  logic decided;
  logic shadow_accept;
  logic shadow_vetoed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      shadow_accept <= 1'b0;
      shadow_vetoed <= 1'b0;
    end else begin
      decided <= decision_step;
      shadow_accept <= span_ok && !(veto_drop && shadow);
      shadow_vetoed <= span_ok && shadow;
    end
  end

  always_comb begin
    record_in_hold : assert (rec_valid == hold);
    shadow_equal : assert (idle || shadow == exceeded);
    record_flag : assert (!rec_valid || rec_data[1] == shadow);
    decision_equal : assert (!decided || (accept == shadow_accept && vetoed == shadow_vetoed));
  end

endmodule

// bound into the fitter, where its state names resolve
bind cmt_fitter fitter_shadow u_shadow (
  .clk(clk),
  .rst_n(rst_n),
  .idle(state == IDLE),
  .hold(state == HOLD),
  .veto_step(state == MUL_VETO && multiply_done),
  .veto_value(veto_enabled && !product[45] && product != 46'sd0),
  .decision_step(state == DIV_RESIDUAL && divide_done),
  .span_ok(span >= span_min),
  .veto_drop(veto_drop),
  .exceeded(exceeded),
  .accept(accept),
  .vetoed(vetoed),
  .rec_valid(rec_valid),
  .rec_data(rec_data)
);
