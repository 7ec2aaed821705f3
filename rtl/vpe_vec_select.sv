// Operand bank select

module vpe_vec_select #(
  parameter int LANES = 16
) (
  input  logic [16*LANES-1:0] bank0,
  input  logic [16*LANES-1:0] bank1,
  input  logic [16*LANES-1:0] bank2,
  input  logic [16*LANES-1:0] bank3,
  input  logic [2*LANES-1:0]  lane_bank,
  output logic [16*LANES-1:0] operand
);

  // Take each lane from the bank that its select names
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    always_comb begin
      case (lane_bank[2*i +: 2])
        2'd0: operand[16*i +: 16] = bank0[16*i +: 16];
        2'd1: operand[16*i +: 16] = bank1[16*i +: 16];
        2'd2: operand[16*i +: 16] = bank2[16*i +: 16];
        default: operand[16*i +: 16] = bank3[16*i +: 16];
      endcase
    end
  end

endmodule
