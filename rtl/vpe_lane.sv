// Vector lane

module vpe_lane #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [16*LANES-1:0]  xbar_source,
  input  logic [3:0]           pattern,
  input  logic [15:0]          b_row,
  input  logic [15:0]          b_broadcast,
  input  logic [1:0]           b_mode,
  input  logic [2:0]           alu_op,
  input  logic                 t_write,
  input  logic                 acc_write_next,
  input  logic                 acc_clear_next,
  input  logic                 wb_from_acc_next,
  input  logic [4:0]           wb_shift,
  output logic [15:0]          t_value,
  output logic [31:0]          acc_low,
  output logic [15:0]          wb_value
);

  localparam logic [1:0] B_T = 2'd0;
  localparam logic [1:0] B_ROW = 2'd1;
  localparam logic [1:0] B_BROADCAST = 2'd2;

  localparam logic [2:0] ALU_SHUFFLE = 3'd0;
  localparam logic [2:0] ALU_ADD = 3'd1;
  localparam logic [2:0] ALU_SUB = 3'd2;
  localparam logic [2:0] ALU_AND = 3'd3;
  localparam logic [2:0] ALU_OR = 3'd4;
  localparam logic [2:0] ALU_XOR = 3'd5;
  localparam logic [2:0] ALU_BROADCAST = 3'd6;

  logic [15:0] t_q;
  logic [15:0] shuffled;
  logic [15:0] b_operand;
  logic        subtract;
  logic [15:0] addend;
  logic [15:0] alu_sum;
  logic [15:0] t_next;

  logic [15:0] mul_a_q;
  logic [15:0] mul_b_q;
  logic [39:0] product_sum;
  logic [39:0] product_carry;

  logic        acc_write;
  logic        acc_clear;
  logic        wb_from_acc;
  logic [39:0] sum_q;
  logic [39:0] carry_q;
  logic [15:0] store_q;
  logic [39:0] acc_q;
  logic [39:0] acc_base;
  logic [39:0] merge_sum;
  logic [39:0] merge_carry;
  logic [15:0] acc_shifted;
  logic [4:0]  wb_shift_q;

  // VX: crossbar select under the registered pattern
  assign shuffled = xbar_source[16*pattern +: 16];

  // VX: operand B
  always_comb begin
    case (b_mode)
      B_T: b_operand = t_q;
      B_ROW: b_operand = b_row;
      B_BROADCAST: b_operand = b_broadcast;
      default: b_operand = 16'd1;
    endcase
  end

  // VX: ALU into T
  assign subtract = alu_op == ALU_SUB;
  assign addend = subtract ? ~b_operand : b_operand;
  assign alu_sum = shuffled + addend + 16'(subtract);

  always_comb begin
    case (alu_op)
      ALU_SHUFFLE: t_next = shuffled;
      ALU_ADD: t_next = alu_sum;
      ALU_SUB: t_next = alu_sum;
      ALU_AND: t_next = shuffled & b_operand;
      ALU_OR: t_next = shuffled | b_operand;
      ALU_XOR: t_next = shuffled ^ b_operand;
      ALU_BROADCAST: t_next = b_operand;
      default: t_next = shuffled;
    endcase
  end

  always_ff @(posedge clk) begin
    if (t_write) begin
      t_q <= t_next;
    end
  end

  always_ff @(posedge clk) begin
    mul_a_q <= shuffled;
    mul_b_q <= b_operand;
  end

  // VM1: partial products and carry-save tree
  vpe_lane_mul u_mul (
    .a     (mul_a_q),
    .b     (mul_b_q),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= product_sum;
    carry_q <= product_carry;
    store_q <= mul_b_q;
  end

  // Keep the VM2 controls in the lane, so that each drives only its own lane
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_write <= 1'b0;
    end else begin
      acc_write <= acc_write_next;
    end
  end

  always_ff @(posedge clk) begin
    acc_clear <= acc_clear_next;
    wb_from_acc <= wb_from_acc_next;
  end

  // Copy the write-back shift into each lane. One configuration register fanned out to
  // the shifters of all 16 lanes took 700 ps of buffers, in the stage kept for the late change.
  always_ff @(posedge clk) begin
    wb_shift_q <= wb_shift;
  end

  // VM2: merge with ACC and add into ACC
  assign acc_base = acc_clear ? 40'd0 : acc_q;

  vpe_lane_csa u_merge (
    .x     (acc_base),
    .y     (sum_q),
    .z     (carry_q),
    .sum   (merge_sum),
    .carry (merge_carry)
  );

  always_ff @(posedge clk) begin
    if (acc_write) begin
      acc_q <= merge_sum + merge_carry;
    end
  end

  // VM2: write-back value, ACC shifted and truncated, or T of a store
  assign acc_shifted = 16'($signed(acc_q) >>> wb_shift_q);
  assign wb_value = wb_from_acc ? acc_shifted : store_q;

  assign t_value = t_q;
  assign acc_low = acc_q[31:0];

endmodule
