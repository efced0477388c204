module cmt_bank_ram (
  input  logic clk,
  input  logic test_mode,
  input  logic rd_en,
  input  logic [8:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic wr_en,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data
);

  logic rd_enable;
  logic wr_enable;

  // memory enables stay off in test mode, so a shift never writes the bank
  assign rd_enable = rd_en & ~test_mode;
  assign wr_enable = wr_en & ~test_mode;

  // port A reads, port B writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(rd_enable),
    .A_WEN(1'b0),
    .A_REN(rd_enable),
    .A_ADDR(rd_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM(32'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(wr_enable),
    .B_WEN(wr_enable),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
