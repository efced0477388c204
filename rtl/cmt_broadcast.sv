module cmt_broadcast #(
  parameter int COPIES = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic word_valid,
  input  logic [1:0] word_type,
  input  logic [31:0] word_data,
  output logic [COPIES-1:0] bc_valid,
  output logic [COPIES*2-1:0] bc_type,
  output logic [COPIES*32-1:0] bc_data
);

  // Every copy is a register of its own that synthesis must not merge,
  // because each one drives a separate branch of the fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= '0;
      bc_type <= '0;
      bc_data <= '0;
    end else begin
      bc_valid <= {COPIES{word_valid}};
      if (word_valid) begin
        bc_type <= {COPIES{word_type}};
        bc_data <= {COPIES{word_data}};
      end
    end
  end

endmodule
