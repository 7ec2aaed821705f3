// Multiplier rows from the registered bits

module vpe_lane_mul_rows (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  logic [39:0] product_sum;
  logic [39:0] product_carry;

  vpe_lane_mul u_mul (
    .a     (a),
    .b     (b),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // Keep the bits that the lane registers and put back the constant bits that it drops
  assign sum = {8'hff, product_sum[31:0]};
  assign carry = {7'd0, product_carry[32:6], 1'b0, product_carry[4], 4'd0};

endmodule
