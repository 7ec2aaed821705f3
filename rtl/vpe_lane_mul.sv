// Booth multiplier tree

module vpe_lane_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  // Sum of -2^(16+2i) for the eight rows, modulo 2^40
  localparam logic [39:0] SIGN_CONSTANT = 40'hFF_AAAB_0000;

  logic [16:0] multiplier;
  logic [16:0] single;
  logic [16:0] double;
  logic [7:0]  negative;
  logic [39:0] row [9];
  logic [39:0] sum1 [3];
  logic [39:0] carry1 [3];
  logic [39:0] sum2 [2];
  logic [39:0] carry2 [2];
  logic [39:0] sum3;
  logic [39:0] carry3;

  assign multiplier = {b, 1'b0};
  assign single = {a[15], a};
  assign double = {a, 1'b0};

  // Recode b in radix 4 and form the partial products
  for (genvar i = 0; i < 8; i++) begin : gen_row
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] product;
    logic [39:0] shifted;

    assign one = multiplier[2*i+1] ^ multiplier[2*i];
    assign two = (multiplier[2*i+2] & ~multiplier[2*i+1] & ~multiplier[2*i]) | (~multiplier[2*i+2] & multiplier[2*i+1] & multiplier[2*i]);
    assign negative[i] = multiplier[2*i+2];
    assign magnitude = ({17{one}} & single) | ({17{two}} & double);
    assign product = magnitude ^ {17{negative[i]}};

    // Invert the sign bit so that one constant row stands for all sign extensions
    assign shifted = {23'd0, ~product[16], product[15:0]} << (2 * i);

    if (i == 0) begin : gen_first
      assign row[i] = shifted;
    end else begin : gen_next
      assign row[i] = shifted | (40'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign row[8] = SIGN_CONSTANT | (40'(negative[7]) << 14);

  // Reduce nine rows to two
  vpe_lane_csa u_csa1a (.x(row[0]), .y(row[1]), .z(row[2]), .sum(sum1[0]), .carry(carry1[0]));
  vpe_lane_csa u_csa1b (.x(row[3]), .y(row[4]), .z(row[5]), .sum(sum1[1]), .carry(carry1[1]));
  vpe_lane_csa u_csa1c (.x(row[6]), .y(row[7]), .z(row[8]), .sum(sum1[2]), .carry(carry1[2]));
  vpe_lane_csa u_csa2a (.x(sum1[0]), .y(carry1[0]), .z(sum1[1]), .sum(sum2[0]), .carry(carry2[0]));
  vpe_lane_csa u_csa2b (.x(carry1[1]), .y(sum1[2]), .z(carry1[2]), .sum(sum2[1]), .carry(carry2[1]));
  vpe_lane_csa u_csa3 (.x(sum2[0]), .y(carry2[0]), .z(sum2[1]), .sum(sum3), .carry(carry3));
  vpe_lane_csa u_csa4 (.x(sum3), .y(carry3), .z(carry2[1]), .sum(sum), .carry(carry));

endmodule
