module cmt_fit_multiplier #(
  parameter int WIDTH_A = 36,
  parameter int WIDTH_B = 24,
  parameter int WIDTH_P = 46
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic accumulate,
  input  logic subtract,
  input  logic signed [WIDTH_P-1:0] base,
  input  logic signed [WIDTH_A-1:0] a,
  input  logic signed [WIDTH_B-1:0] b,
  input  logic [3:0] steps,
  output logic done,
  output logic signed [WIDTH_P-1:0] product
);

  // product becomes (accumulate ? product : base) plus or minus a x b. the sign
  // of b moves onto a and |b| is scanned two bits a cycle, so steps must cover
  // its bits. sums are taken modulo 2^WIDTH_P, which is exact while the result fits.

  logic signed [WIDTH_P-1:0] multiplicand;
  logic [WIDTH_B-1:0] multiplier;
  logic [3:0] count;
  logic running;

  logic negate;
  logic signed [WIDTH_P-1:0] wide_a;
  logic [WIDTH_B-1:0] magnitude_b;
  logic [WIDTH_P-1:0] partial_one;
  logic [WIDTH_P-1:0] partial_two;

  assign negate = subtract ^ b[WIDTH_B-1];
  assign wide_a = WIDTH_P'(a);
  assign magnitude_b = b[WIDTH_B-1] ? WIDTH_B'(-b) : WIDTH_B'(b);
  assign partial_one = multiplier[0] ? multiplicand : '0;
  assign partial_two = multiplier[1] ? {multiplicand[WIDTH_P-2:0], 1'b0} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      count <= '0;
      running <= 1'b0;
      done <= 1'b0;
      product <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        multiplicand <= negate ? -wide_a : wide_a;
        multiplier <= magnitude_b;
        count <= steps;
        running <= 1'b1;
        if (!accumulate) begin
          product <= base;
        end
      end else if (running) begin
        product <= product + partial_one + partial_two;
        multiplicand <= {multiplicand[WIDTH_P-3:0], 2'b00};
        multiplier <= multiplier >> 2;
        count <= count - 4'd1;
        if (count == 4'd1) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
