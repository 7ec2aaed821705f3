// Carry-save adder

module vpe_lane_csa #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = x ^ y ^ z;

  // Shift the carries to their weight, dropping the top one
  assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
