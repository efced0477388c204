module cmt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic port_rst_n
);

  // A simulation starts in reset. In silicon the domain holds its power-up
  // state until the second clock edge with the pin low.
  logic stage1 = 1'b0;
  logic stage2 = 1'b0;
  logic port_stage1;
  logic port_stage2;

  // The domain reset is taken and released at a clock edge. Registers without
  // a reset, such as the output FIFO's words, load from registers behind this
  // reset, and a clear between edges could leave them half a word.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // the port flops fall with the pin
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      port_stage1 <= 1'b0;
      port_stage2 <= 1'b0;
    end else begin
      port_stage1 <= 1'b1;
      port_stage2 <= port_stage1;
    end
  end

  // test mode hands the pin straight through, so shift never resets a flop
  assign rst_out_n = test_mode ? rst_in_n : stage2;
  assign port_rst_n = test_mode ? rst_in_n : port_stage2;

endmodule
