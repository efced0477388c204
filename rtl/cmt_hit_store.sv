module cmt_hit_store (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic bc_valid,
  input  logic [1:0] bc_type,
  input  logic [31:0] bc_data,
  output logic [9:0] ring_addr,
  output logic [10:0] ring_fill,
  output logic hit_written,
  input  logic rd_req,
  input  logic [8:0] rd_word,
  output logic rd_grant,
  output logic [63:0] rd_data,
  output logic rd_valid
);

  import cmt_pkg::*;

  logic [8:0] ram_addr;
  logic [63:0] ram_mask;
  logic [63:0] ram_rd_data;
  logic read_sampled;

  // a hit write always wins the port
  assign hit_written = bc_valid & (bc_type == TYPE_HIT);
  assign rd_grant = rd_req & ~hit_written;

  assign ram_addr = hit_written ? ring_addr[9:1] : rd_word;
  assign ram_mask = ring_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  cmt_store_ram u_ram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(hit_written | rd_req),
    .write(hit_written),
    .addr(ram_addr),
    .wr_data({bc_data, bc_data}),
    .wr_mask(ram_mask),
    .rd_data(ram_rd_data)
  );

  // ring address and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_addr <= 10'd0;
      ring_fill <= 11'd0;
    end else if (hit_written) begin
      ring_addr <= ring_addr + 10'd1;
      if (!ring_fill[10]) begin
        ring_fill <= ring_fill + 11'd1;
      end
    end
  end

  // The macro output goes straight into rd_q with no enable in front, to
  // keep the read access path free of logic. rd_valid marks the one cycle
  // in which it holds the granted word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= 64'd0;
    end else begin
      read_sampled <= rd_grant;
      rd_valid <= read_sampled;
      rd_data <= ram_rd_data;
    end
  end

endmodule
