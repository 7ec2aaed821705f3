// Scalar core ALU
module vpe_core_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  op,
  output logic [31:0] result
);

  logic [4:0]  shift;
  logic [63:0] extended;

  assign shift = operand_b[4:0];
  assign extended = {{32{op[3] && operand_a[31]}}, operand_a};

  always_comb begin
    case (op[2:0])
      3'd0: result = op[3] ? operand_a - operand_b : operand_a + operand_b;
      3'd1: result = operand_a << shift;
      3'd2: result = {31'd0, signed'(operand_a) < signed'(operand_b)};
      3'd3: result = {31'd0, operand_a < operand_b};
      3'd4: result = operand_a ^ operand_b;
      3'd5: result = 32'(extended >> shift);
      3'd6: result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

endmodule
