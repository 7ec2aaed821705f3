// Scalar core pipeline
module vpe_core (
  input  logic        clk,
  input  logic        rst,

  input  logic        core_start,
  input  logic        core_stop,
  input  logic [9:0]  start_pc,
  output logic        core_active,
  output logic        core_event,
  output logic [7:0]  core_event_code,
  output logic        core_error,

  output logic        fetch_en,
  output logic [9:0]  fetch_addr,
  input  logic [31:0] fetch_inst,
  input  logic        imem_write,

  output logic        dmem_read,
  output logic        dmem_write,
  output logic [8:0]  dmem_addr,
  output logic [31:0] dmem_write_data,
  input  logic [31:0] dmem_read_data,

  output logic [5:0]  cfg_read_addr,
  input  logic [31:0] cfg_read_data,

  output logic        disp_valid,
  output logic [31:0] disp_inst,
  output logic [13:0] disp_ea,
  output logic [13:0] disp_eb,
  output logic [15:0] disp_scalar,
  input  logic        disp_ready,
  output logic        ex_vec,
  output logic [3:0]  mv_lane,
  output logic        mv_acc,
  input  logic [31:0] mv_data,
  input  logic        t_busy,
  input  logic        acc_busy
);

  localparam logic [7:0] EVENT_HALT = 8'h01;
  localparam logic [7:0] EVENT_ILLEGAL = 8'hE1;
  localparam logic [7:0] EVENT_ACCESS = 8'hE2;

  // Fetch and decode state
  logic        fetch_on;
  logic        id_valid;
  logic        id_refetch;
  logic [31:0] pc_id;
  logic [31:0] pc_id_next;
  logic        fetch_fault;
  logic        stall_id;
  logic        load_use;
  logic        id_kill;

  // Decode results
  logic [4:0]  id_rs1;
  logic [4:0]  id_rs2;
  logic [4:0]  id_rd;
  logic        id_use_rs1;
  logic        id_use_rs2;
  logic        id_write_rd;
  logic [31:0] id_immediate;
  logic [3:0]  id_alu_op;
  logic        id_alu_immediate;
  logic        id_lui;
  logic        id_auipc;
  logic        id_jal;
  logic        id_jalr;
  logic        id_branch;
  logic        id_load;
  logic        id_store;
  logic        id_halt;
  logic        id_vector;
  logic        id_move;
  logic        id_illegal;
  logic [31:0] id_rs1_value;
  logic [31:0] id_rs2_value;

  // Execute stage
  logic        ex_valid;
  logic [31:0] ex_pc;
  logic [31:0] ex_inst;
  logic [4:0]  ex_rd;
  logic        ex_write_rd;
  logic [31:0] ex_immediate;
  logic [3:0]  ex_alu_op;
  logic        ex_alu_immediate;
  logic        ex_lui;
  logic        ex_auipc;
  logic        ex_jal;
  logic        ex_jalr;
  logic        ex_branch;
  logic        ex_load;
  logic        ex_store;
  logic        ex_halt;
  logic        ex_vector;
  logic        ex_move;
  logic        ex_illegal;
  logic [31:0] ex_rs1_value;
  logic [31:0] ex_rs2_value;

  logic [4:0]  ex_rs1;
  logic [4:0]  ex_rs2;
  logic [2:0]  ex_funct3;
  logic [31:0] rs1_forward;
  logic [31:0] rs2_forward;
  logic [31:0] alu_operand_b;
  logic [31:0] alu_result;
  logic [31:0] pc_target;
  logic [31:0] pc_link;
  logic [31:0] address;
  logic [31:0] ex_result;
  logic        branch_taken;
  logic        redirect;
  logic [31:0] redirect_pc;
  logic        region_dmem;
  logic        region_event;
  logic        region_config;
  logic        aligned;
  logic        access_error;
  logic        ex_trap;
  logic        ex_stall;
  logic        ex_fire;
  logic        ex_trap_fire;
  logic        hold_dispatch;
  logic        move_wait;
  logic        dmem_conflict;
  logic        ex_dmem;
  logic        ex_partial;

  // Memory stage
  logic        mem_valid;
  logic [4:0]  mem_rd;
  logic        mem_write_rd;
  logic [31:0] mem_result;
  logic        mem_load;
  logic [2:0]  mem_funct3;
  logic [1:0]  mem_offset;
  logic        mem_region_dmem;
  logic        mem_region_config;
  logic [8:0]  mem_word;
  logic [5:0]  mem_config;
  logic        mem_partial;
  logic [15:0] mem_store_data;
  logic        mem_event;
  logic [7:0]  mem_event_code;
  logic        mem_error;
  logic [31:0] load_word;
  logic [31:0] load_shifted;
  logic [31:0] load_value;
  logic [31:0] merged_word;

  // Write-back stage
  logic        wb_valid;
  logic [4:0]  wb_rd;
  logic        wb_write_rd;
  logic [31:0] wb_result;

  // Refetch the address in pc_id while ID holds no instruction
  assign id_kill = ex_trap_fire || redirect;
  assign fetch_en = ((fetch_on && !core_stop) || id_refetch) && !ex_trap_fire
                 && !(id_valid && stall_id);

  always_comb begin
    if (redirect) begin
      pc_id_next = redirect_pc;
    end else if (id_valid) begin
      pc_id_next = pc_id + 32'd4;
    end else begin
      pc_id_next = pc_id;
    end
  end

  assign fetch_addr = pc_id_next[11:2];

  // Cancel a fetch under an instruction-load beat, which takes all four macros,
  // and repeat it in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_on <= 1'b0;
      id_valid <= 1'b0;
      id_refetch <= 1'b0;
    end else if (core_start) begin
      fetch_on <= !core_stop;
      id_valid <= 1'b0;
      id_refetch <= 1'b0;
    end else begin
      if (core_stop || ex_trap_fire) begin
        fetch_on <= 1'b0;
      end

      if (fetch_en) begin
        id_valid <= !imem_write;
        id_refetch <= imem_write && id_refetch;
      end else if (id_kill) begin
        id_valid <= 1'b0;
        id_refetch <= 1'b0;
      end else if (id_valid && stall_id) begin
        if (imem_write) begin
          id_valid <= 1'b0;
          id_refetch <= 1'b1;
        end
      end else begin
        id_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      pc_id <= {20'd0, start_pc, 2'd0};
    end else if (fetch_en) begin
      pc_id <= pc_id_next;
    end
  end

  // Treat a fetch outside the instruction memory or off a word boundary as illegal
  assign fetch_fault = pc_id[31:12] != 20'd0 || pc_id[1:0] != 2'd0;

  vpe_core_decode u_decode (
    .inst          (fetch_inst),
    .fetch_fault   (fetch_fault),
    .rs1           (id_rs1),
    .rs2           (id_rs2),
    .rd            (id_rd),
    .use_rs1       (id_use_rs1),
    .use_rs2       (id_use_rs2),
    .write_rd      (id_write_rd),
    .immediate     (id_immediate),
    .alu_op        (id_alu_op),
    .alu_immediate (id_alu_immediate),
    .op_lui        (id_lui),
    .op_auipc      (id_auipc),
    .op_jal        (id_jal),
    .op_jalr       (id_jalr),
    .op_branch     (id_branch),
    .op_load       (id_load),
    .op_store      (id_store),
    .op_halt       (id_halt),
    .op_vector     (id_vector),
    .op_move       (id_move),
    .illegal       (id_illegal)
  );

  vpe_core_regfile u_regfile (
    .clk        (clk),
    .read_addr1 (id_rs1),
    .read_addr2 (id_rs2),
    .read_data1 (id_rs1_value),
    .read_data2 (id_rs2_value),
    .write_en   (wb_valid && wb_write_rd),
    .write_addr (wb_rd),
    .write_data (wb_result)
  );

  // Hold a reader of a load result in ID for one cycle
  assign load_use = ex_valid && ex_load && ex_write_rd
                 && ((id_use_rs1 && id_rs1 == ex_rd) || (id_use_rs2 && id_rs2 == ex_rd));
  assign stall_id = ex_stall || load_use;

  // Pass the instruction to EX
  always_ff @(posedge clk) begin
    if (rst) begin
      ex_valid <= 1'b0;
    end else if (!ex_stall) begin
      ex_valid <= id_valid && !stall_id && !id_kill;
    end
  end

  // Keep the forwarded operands of a stalled instruction
  always_ff @(posedge clk) begin
    if (ex_stall) begin
      ex_rs1_value <= rs1_forward;
      ex_rs2_value <= rs2_forward;
    end else begin
      ex_pc <= pc_id;
      ex_inst <= fetch_inst;
      ex_rd <= id_rd;
      ex_write_rd <= id_write_rd;
      ex_immediate <= id_immediate;
      ex_alu_op <= id_alu_op;
      ex_alu_immediate <= id_alu_immediate;
      ex_lui <= id_lui;
      ex_auipc <= id_auipc;
      ex_jal <= id_jal;
      ex_jalr <= id_jalr;
      ex_branch <= id_branch;
      ex_load <= id_load;
      ex_store <= id_store;
      ex_halt <= id_halt;
      ex_vector <= id_vector;
      ex_move <= id_move;
      ex_illegal <= id_illegal;
      ex_rs1_value <= id_rs1_value;
      ex_rs2_value <= id_rs2_value;
    end
  end

  assign ex_rs1 = ex_inst[19:15];
  assign ex_rs2 = ex_inst[24:20];
  assign ex_funct3 = ex_inst[14:12];

  // Forward from MEM, then from WB
  always_comb begin
    if (mem_valid && mem_write_rd && mem_rd == ex_rs1) begin
      rs1_forward = mem_result;
    end else if (wb_valid && wb_write_rd && wb_rd == ex_rs1) begin
      rs1_forward = wb_result;
    end else begin
      rs1_forward = ex_rs1_value;
    end

    if (mem_valid && mem_write_rd && mem_rd == ex_rs2) begin
      rs2_forward = mem_result;
    end else if (wb_valid && wb_write_rd && wb_rd == ex_rs2) begin
      rs2_forward = wb_result;
    end else begin
      rs2_forward = ex_rs2_value;
    end
  end

  assign alu_operand_b = ex_alu_immediate ? ex_immediate : rs2_forward;

  vpe_core_alu u_alu (
    .operand_a (rs1_forward),
    .operand_b (alu_operand_b),
    .op        (ex_alu_op),
    .result    (alu_result)
  );

  // Add the branch target, the link and the address
  assign pc_target = ex_pc + ex_immediate;
  assign pc_link = ex_pc + 32'd4;
  assign address = rs1_forward + ex_immediate;

  // Resolve branches and jumps
  always_comb begin
    case (ex_funct3)
      3'd0: branch_taken = rs1_forward == rs2_forward;
      3'd1: branch_taken = rs1_forward != rs2_forward;
      3'd4: branch_taken = signed'(rs1_forward) < signed'(rs2_forward);
      3'd5: branch_taken = signed'(rs1_forward) >= signed'(rs2_forward);
      3'd6: branch_taken = rs1_forward < rs2_forward;
      default: branch_taken = rs1_forward >= rs2_forward;
    endcase
  end

  assign redirect = ex_fire && (ex_jal || ex_jalr || (ex_branch && branch_taken));
  assign redirect_pc = ex_jalr ? {address[31:1], 1'b0} : pc_target;

  // Check the memory map and the alignment
  assign region_dmem = address[31:11] == 21'd0;
  assign region_event = address == 32'h0000_1000;
  assign region_config = address[31:8] == 24'h00_0011;

  always_comb begin
    case (ex_funct3[1:0])
      2'd0: aligned = 1'b1;
      2'd1: aligned = !address[0];
      default: aligned = address[1:0] == 2'd0;
    endcase
  end

  always_comb begin
    if (ex_load) begin
      access_error = !aligned || !(region_dmem || region_event
                                   || (region_config && ex_funct3 == 3'd2));
    end else if (ex_store) begin
      access_error = !aligned || !(region_dmem || region_config
                                   || (region_event && ex_funct3 == 3'd2));
    end else begin
      access_error = 1'b0;
    end
  end

  assign ex_trap = ex_illegal || ex_halt || access_error;

  // Stall for a held dispatch, a move ahead of its data, or the data memory port
  assign hold_dispatch = disp_valid && !disp_ready;
  assign move_wait = ex_move && (ex_inst[29] ? acc_busy : t_busy);
  assign dmem_conflict = (ex_load || ex_store) && mem_valid && mem_partial;
  assign ex_stall = ex_valid && (hold_dispatch || move_wait || dmem_conflict);
  assign ex_fire = ex_valid && !ex_stall;
  assign ex_trap_fire = ex_fire && ex_trap;

  // Pick the result of EX
  always_comb begin
    if (ex_lui) begin
      ex_result = ex_immediate;
    end else if (ex_auipc) begin
      ex_result = pc_target;
    end else if (ex_jal || ex_jalr) begin
      ex_result = pc_link;
    end else if (ex_move) begin
      ex_result = mv_data;
    end else begin
      ex_result = alu_result;
    end
  end

  // Select the lane and register of a move
  assign mv_lane = ex_inst[23:20];
  assign mv_acc = ex_inst[29];

  // Access the data memory from EX, or write a merged partial store from MEM
  assign ex_dmem = ex_valid && (ex_load || ex_store) && region_dmem && !access_error;
  assign ex_partial = ex_store && ex_funct3 != 3'd2;

  always_comb begin
    if (mem_valid && mem_partial) begin
      dmem_read = 1'b0;
      dmem_write = 1'b1;
      dmem_addr = mem_word;
      dmem_write_data = merged_word;
    end else begin
      dmem_read = ex_dmem && (ex_load || ex_partial);
      dmem_write = ex_dmem && ex_store && !ex_partial;
      dmem_addr = address[10:2];
      dmem_write_data = rs2_forward;
    end
  end

  // Register the vector operation and its address sums next to the core
  assign ex_vec = ex_fire && ex_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= ex_vec || hold_dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_vec) begin
      disp_inst <= ex_inst;
      disp_ea <= rs1_forward[13:0] + ex_immediate[13:0];
      disp_eb <= rs2_forward[13:0] + ex_immediate[13:0];
      disp_scalar <= rs2_forward[15:0];
    end
  end

  // Pass the instruction to MEM
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= ex_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_fire) begin
      mem_rd <= ex_rd;
      mem_write_rd <= ex_write_rd && !access_error;
      mem_result <= ex_result;
      mem_load <= ex_load && !access_error;
      mem_funct3 <= ex_funct3;
      mem_offset <= address[1:0];
      mem_region_dmem <= region_dmem;
      mem_region_config <= region_config;
      mem_word <= address[10:2];
      mem_config <= address[7:2];
      mem_partial <= ex_store && ex_partial && region_dmem && !access_error;
      mem_store_data <= rs2_forward[15:0];
      mem_event <= ex_trap || (ex_store && region_event && !access_error);
      mem_error <= ex_illegal || access_error;
      if (ex_illegal) begin
        mem_event_code <= EVENT_ILLEGAL;
      end else if (access_error) begin
        mem_event_code <= EVENT_ACCESS;
      end else if (ex_halt) begin
        mem_event_code <= EVENT_HALT;
      end else begin
        mem_event_code <= rs2_forward[7:0];
      end
    end
  end

  assign cfg_read_addr = mem_config;

  // Select and align the load data, the event address reads zero
  always_comb begin
    if (mem_region_dmem) begin
      load_word = dmem_read_data;
    end else if (mem_region_config) begin
      load_word = cfg_read_data;
    end else begin
      load_word = '0;
    end
  end

  assign load_shifted = load_word >> {mem_offset, 3'd0};

  always_comb begin
    case (mem_funct3)
      3'd0: load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'd1: load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'd4: load_value = {24'd0, load_shifted[7:0]};
      3'd5: load_value = {16'd0, load_shifted[15:0]};
      default: load_value = load_shifted;
    endcase
  end

  // Merge a byte or halfword into the word read in EX
  always_comb begin
    merged_word = dmem_read_data;
    if (mem_funct3[0]) begin
      if (mem_offset[1]) begin
        merged_word[31:16] = mem_store_data[15:0];
      end else begin
        merged_word[15:0] = mem_store_data[15:0];
      end
    end else begin
      case (mem_offset)
        2'd0: merged_word[7:0] = mem_store_data[7:0];
        2'd1: merged_word[15:8] = mem_store_data[7:0];
        2'd2: merged_word[23:16] = mem_store_data[7:0];
        default: merged_word[31:24] = mem_store_data[7:0];
      endcase
    end
  end

  // Raise events and errors in program order
  assign core_event = mem_valid && mem_event;
  assign core_event_code = mem_event_code;
  assign core_error = mem_valid && mem_error;

  // Pass the result to WB
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= mem_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_valid) begin
      wb_rd <= mem_rd;
      wb_write_rd <= mem_write_rd;
      wb_result <= mem_load ? load_value : mem_result;
    end
  end

  // Report any instruction still in the core
  assign core_active = fetch_on || id_valid || id_refetch || ex_valid || mem_valid
                    || wb_valid || disp_valid;

endmodule
