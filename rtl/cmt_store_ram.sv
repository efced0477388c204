module cmt_store_ram (
  input  logic clk,
  input  logic test_mode,
  input  logic enable,
  input  logic write,
  input  logic [8:0] addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data
);

  logic mem_enable;
  logic rd_enable;
  logic wr_enable;

  // memory enables stay off in test mode, so a shift never writes the ring
  assign mem_enable = enable & ~test_mode;
  assign wr_enable = mem_enable & write;
  assign rd_enable = mem_enable & ~write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(mem_enable),
    .A_WEN(wr_enable),
    .A_REN(rd_enable),
    .A_ADDR(addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM(wr_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
