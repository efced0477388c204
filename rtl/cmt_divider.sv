module cmt_divider #(
  parameter int HIGH = 36,
  parameter int DIVISOR = 43,
  parameter int LOW = 31
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [HIGH-1:0] high,
  input  logic [LOW-1:0] low,
  input  logic [5:0] steps,
  input  logic [DIVISOR-1:0] divisor,
  output logic done,
  output logic overflow,
  output logic [LOW-1:0] quotient
);

  // the dividend comes as its high part, already shifted right by steps, and its
  // low steps bits left-aligned in low over zeros. a high part at or above the
  // divisor means the quotient needs more than steps bits. divisor is held until done.

  logic [DIVISOR-1:0] remainder;
  logic [5:0] count;
  logic check;
  logic running;

  logic [DIVISOR:0] shifted;
  logic [DIVISOR:0] difference;
  logic fits;

  // quotient bits enter from the right as dividend bits leave on the left
  assign shifted = {remainder, quotient[LOW-1]};
  assign difference = shifted - {1'b0, divisor};
  assign fits = ~difference[DIVISOR];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      count <= '0;
      check <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        remainder <= DIVISOR'(high);
        quotient <= low;
        count <= steps;
        check <= 1'b1;
        running <= 1'b0;
        overflow <= 1'b0;
      end else if (check) begin
        overflow <= remainder >= divisor;
        check <= 1'b0;
        running <= 1'b1;
      end else if (running) begin
        remainder <= fits ? difference[DIVISOR-1:0] : shifted[DIVISOR-1:0];
        quotient <= {quotient[LOW-2:0], fits};
        count <= count - 6'd1;
        if (count == 6'd1) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
