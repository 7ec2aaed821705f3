// Scalar core instruction decoder
module vpe_core_decode (
  input  logic [31:0] inst,
  input  logic        fetch_fault,
  output logic [4:0]  rs1,
  output logic [4:0]  rs2,
  output logic [4:0]  rd,
  output logic        use_rs1,
  output logic        use_rs2,
  output logic        write_rd,
  output logic [31:0] immediate,
  output logic [3:0]  alu_op,
  output logic        alu_immediate,
  output logic        op_lui,
  output logic        op_auipc,
  output logic        op_jal,
  output logic        op_jalr,
  output logic        op_branch,
  output logic        op_load,
  output logic        op_store,
  output logic        op_halt,
  output logic        op_vector,
  output logic        op_move,
  output logic        illegal
);

  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_CUSTOM0 = 7'b0001011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_CUSTOM1 = 7'b0101011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic [2:0] vector_func;
  logic [1:0] vector_bsrc;
  logic [1:0] vector_asrc;
  logic       vector_legal;
  logic       valid_opcode;

  assign opcode = inst[6:0];
  assign funct3 = inst[14:12];
  assign funct7 = inst[31:25];
  assign rs1 = inst[19:15];
  assign rs2 = inst[24:20];
  assign rd = inst[11:7];

  assign vector_func = inst[31:29];
  assign vector_bsrc = inst[28:27];
  assign vector_asrc = inst[26:25];

  // Check the vector operand sources
  always_comb begin
    if (vector_asrc == 2'd3) begin
      vector_legal = 1'b0;
    end else if (opcode == OPCODE_CUSTOM0) begin
      vector_legal = vector_func != 3'd6 || vector_bsrc != 2'd0;
    end else begin
      vector_legal = vector_func <= 3'd1 || (vector_asrc == 2'd0 && vector_bsrc == 2'd0);
    end
  end

  // Decode the major opcode and its function fields
  always_comb begin
    use_rs1 = 1'b0;
    use_rs2 = 1'b0;
    write_rd = 1'b0;
    immediate = {{20{inst[31]}}, inst[31:20]};
    alu_op = {1'b0, funct3};
    alu_immediate = 1'b1;
    op_lui = 1'b0;
    op_auipc = 1'b0;
    op_jal = 1'b0;
    op_jalr = 1'b0;
    op_branch = 1'b0;
    op_load = 1'b0;
    op_store = 1'b0;
    op_halt = 1'b0;
    op_vector = 1'b0;
    op_move = 1'b0;
    valid_opcode = 1'b1;

    case (opcode)
      OPCODE_LUI: begin
        write_rd = 1'b1;
        immediate = {inst[31:12], 12'd0};
        op_lui = 1'b1;
      end
      OPCODE_AUIPC: begin
        write_rd = 1'b1;
        immediate = {inst[31:12], 12'd0};
        op_auipc = 1'b1;
      end
      OPCODE_JAL: begin
        write_rd = 1'b1;
        immediate = {{12{inst[31]}}, inst[19:12], inst[20], inst[30:21], 1'b0};
        op_jal = 1'b1;
      end
      OPCODE_JALR: begin
        use_rs1 = 1'b1;
        write_rd = 1'b1;
        op_jalr = 1'b1;
        valid_opcode = funct3 == 3'd0;
      end
      OPCODE_BRANCH: begin
        use_rs1 = 1'b1;
        use_rs2 = 1'b1;
        immediate = {{20{inst[31]}}, inst[7], inst[30:25], inst[11:8], 1'b0};
        op_branch = 1'b1;
        valid_opcode = funct3 != 3'd2 && funct3 != 3'd3;
      end
      OPCODE_LOAD: begin
        use_rs1 = 1'b1;
        write_rd = 1'b1;
        op_load = 1'b1;
        valid_opcode = funct3 != 3'd3 && funct3 != 3'd6 && funct3 != 3'd7;
      end
      OPCODE_STORE: begin
        use_rs1 = 1'b1;
        use_rs2 = 1'b1;
        immediate = {{20{inst[31]}}, inst[31:25], inst[11:7]};
        op_store = 1'b1;
        valid_opcode = funct3 <= 3'd2;
      end
      OPCODE_OP_IMM: begin
        use_rs1 = 1'b1;
        write_rd = 1'b1;
        alu_op = {funct3 == 3'd5 && inst[30], funct3};
        if (funct3 == 3'd1) begin
          valid_opcode = funct7 == 7'd0;
        end else if (funct3 == 3'd5) begin
          valid_opcode = funct7 == 7'd0 || funct7 == 7'b0100000;
        end
      end
      OPCODE_OP: begin
        use_rs1 = 1'b1;
        use_rs2 = 1'b1;
        write_rd = 1'b1;
        alu_op = {inst[30], funct3};
        alu_immediate = 1'b0;
        valid_opcode = funct7 == 7'd0
                    || (funct7 == 7'b0100000 && (funct3 == 3'd0 || funct3 == 3'd5));
      end
      OPCODE_MISC_MEM: begin
        valid_opcode = funct3 <= 3'd1;
      end
      OPCODE_SYSTEM: begin
        op_halt = 1'b1;
        valid_opcode = funct3 == 3'd0;
      end
      OPCODE_CUSTOM0, OPCODE_CUSTOM1: begin
        immediate = {24'd0, inst[14:12], inst[11:7]};
        valid_opcode = vector_legal;
        if (opcode == OPCODE_CUSTOM1 && vector_func >= 3'd6) begin
          write_rd = 1'b1;
          op_move = 1'b1;
        end else begin
          use_rs1 = 1'b1;
          use_rs2 = 1'b1;
          op_vector = 1'b1;
        end
      end
      default: begin
        valid_opcode = 1'b0;
      end
    endcase

    // Drop every effect of an instruction that is not executed
    illegal = fetch_fault || !valid_opcode;
    if (illegal) begin
      use_rs1 = 1'b0;
      use_rs2 = 1'b0;
      write_rd = 1'b0;
      op_lui = 1'b0;
      op_auipc = 1'b0;
      op_jal = 1'b0;
      op_jalr = 1'b0;
      op_branch = 1'b0;
      op_load = 1'b0;
      op_store = 1'b0;
      op_halt = 1'b0;
      op_vector = 1'b0;
      op_move = 1'b0;
    end

    // Drop writes to x0
    if (rd == 5'd0) begin
      write_rd = 1'b0;
    end
  end

endmodule
