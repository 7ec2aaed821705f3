// Vector unit

module vpe_vec #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 clk_opnd,
  input  logic                 clk_lane_lo,
  input  logic                 clk_lane_hi,
  input  logic                 clk_wb,
  input  logic [3:0]           clk_bank,
  input  logic                 rst,
  output logic                 vec_en,

  input  logic                 disp_valid,
  // The core has decoded the registers and immediate into the addresses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          disp_inst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [13:0]          disp_ea,
  input  logic [13:0]          disp_eb,
  input  logic [15:0]          disp_scalar,
  output logic                 disp_ready,
  input  logic                 ex_vec,

  input  logic [3:0]           mv_lane,
  input  logic                 mv_acc,
  output logic [31:0]          mv_data,
  output logic                 t_busy,
  output logic                 acc_busy,
  output logic                 vec_busy,
  output logic                 vec_error,

  input  logic                 ib_bank_valid,
  output logic                 ib_bank_ready,
  input  logic [1:0]           ib_bank,
  input  logic                 ib_half,
  input  logic [7:0]           ib_row,
  input  logic [127:0]         ib_data,
  input  logic                 ib_pat_valid,
  input  logic                 pat_ib_en,
  output logic                 ib_pat_ready,
  input  logic [6:0]           ib_pat_index,
  input  logic [63:0]          ib_pat_data,

  output logic                 ob_push,
  output logic [16*LANES-1:0]  ob_data,
  output logic                 ob_last,
  input  logic [1:0]           ob_free,

  input  logic [6:0]           cfg_pbase,
  input  logic [4:0]           cfg_wb_shift
);

  localparam int STORES = 5;

  localparam logic [1:0] B_T = 2'd0;
  localparam logic [1:0] B_ROW = 2'd1;
  localparam logic [1:0] B_BROADCAST = 2'd2;
  localparam logic [1:0] B_ONE = 2'd3;

  // VA decode
  logic        va_custom1;
  logic [2:0]  va_func;
  logic [1:0]  va_bsrc;
  logic [1:0]  va_asrc;
  logic        va_uses_a;
  logic        va_uses_b;
  logic        va_load_acc;
  logic        va_writes_t;
  logic        va_writes_acc;
  logic        va_acc_clear;
  logic        va_store;
  logic        va_out;
  logic        va_from_acc;
  logic        va_x_from_t;
  logic [1:0]  va_b_mode;
  logic        va_b_scalar;
  logic        va_b_bank_read;
  logic        va_b_half_only;

  // VA bank steering
  logic        va_window;
  logic        va_a_banks;
  logic [3:0]  va_rotate;
  logic [1:0]  va_first;
  logic [1:0]  va_second;
  logic        va_first_lo;
  logic        va_second_lo;
  logic        va_second_hi;
  logic [7:0]  va_next_row;
  logic [3:0]  bank_read_lo;
  logic [3:0]  bank_read_hi;
  logic [3:0]  bank_a_use;
  logic [3:0]  bank_use;
  logic [7:0]  bank_row [4];

  // VA hold
  logic        va_pattern_read;
  logic [6:0]  va_pattern_addr;
  logic        hazard;
  logic        wb_conflict;
  logic [2:0]  out_count;
  logic        out_wait;
  logic        va_hold;
  logic        va_advance;
  logic        pending_store [STORES];
  logic [1:0]  pending_bank [STORES];
  logic [7:0]  pending_row [STORES];

  // Bank and pattern ports
  logic [3:0]            bank_wb_write;
  logic [3:0]            bank_ib_write_lo;
  logic [3:0]            bank_ib_write_hi;
  logic [16*LANES-1:0]   bank_rdata [4];
  logic                  opnd_on;
  logic                  pattern_write;
  logic [6:0]            pattern_addr;
  logic [63:0]           pattern_rdata;

  // VR
  logic                  vr_valid;
  logic                  vr_x_from_t;
  logic [2:0]            vr_alu_op;
  logic                  vr_writes_t;
  logic                  vr_writes_acc;
  logic                  vr_acc_clear;
  logic [1:0]            vr_b_mode;
  logic                  vr_b_scalar;
  logic [3:0]            vr_b_lane;
  logic [1:0]            vr_b_bank;
  logic [15:0]           vr_scalar;
  logic [1:0]            vr_first;
  logic [1:0]            vr_second;
  logic [3:0]            vr_rotate;
  logic                  vr_store;
  logic                  vr_out;
  logic                  vr_from_acc;
  logic                  vr_last;
  logic [1:0]            vr_dest_bank;
  logic [7:0]            vr_dest_row;
  logic [LANES-1:0]      vr_first_lanes;
  logic [2*LANES-1:0]    vr_a_lane_bank;
  logic [2*LANES-1:0]    vr_b_lane_bank;
  logic [16*LANES-1:0]   vr_a;
  logic [16*LANES-1:0]   vr_b;

  // VX
  logic                  vx_valid;
  logic [LANES-1:0]      vx_x_from_t;
  logic [2:0]            vx_alu_op;
  logic                  vx_writes_t;
  logic                  vx_writes_acc;
  logic                  vx_acc_clear;
  logic [1:0]            vx_b_mode;
  logic                  vx_b_scalar;
  logic [3:0]            vx_b_lane;
  logic [15:0]           vx_scalar;
  logic                  vx_store;
  logic                  vx_out;
  logic                  vx_from_acc;
  logic                  vx_last;
  logic [1:0]            vx_dest_bank;
  logic [7:0]            vx_dest_row;
  logic [16*LANES-1:0]   vx_a;
  logic [16*LANES-1:0]   vx_b;
  logic [63:0]           vx_pattern;
  logic [16*LANES-1:0]   xbar_source;
  logic [15:0]           b_broadcast;
  logic                  t_write;

  // VM1, VM2 and WB
  logic                  vm1_valid;
  logic                  vm1_writes_acc;
  logic                  vm1_acc_clear;
  logic                  vm1_store;
  logic                  vm1_out;
  logic                  vm1_from_acc;
  logic                  vm1_last;
  logic [1:0]            vm1_dest_bank;
  logic [7:0]            vm1_dest_row;
  logic                  vm2_valid;
  logic                  vm2_writes_acc;
  logic                  vm2_store;
  logic                  vm2_out;
  logic                  vm2_last;
  logic [1:0]            vm2_dest_bank;
  logic [7:0]            vm2_dest_row;
  logic                  acc_write_next;
  logic                  wb_valid;
  logic                  wb_store;
  logic                  wb_out;
  logic                  wb_last;
  logic [1:0]            wb_bank;
  logic [7:0]            wb_row;
  logic [16*LANES-1:0]   wb_data;

  // Lane outputs
  logic [16*LANES-1:0]   lane_t;
  logic [32*LANES-1:0]   lane_acc_low;
  logic [16*LANES-1:0]   lane_wb;
  logic [15:0]           move_t;

  // Decode the operation in the dispatch flops
  assign va_custom1 = disp_inst[5];
  assign va_func = disp_inst[31:29];
  assign va_bsrc = disp_inst[28:27];
  assign va_asrc = disp_inst[26:25];

  assign va_uses_a = va_custom1 ? (va_func[2:1] == 2'd0) : (va_func != 3'd6);
  assign va_uses_b = va_custom1 ? (va_func[2:1] == 2'd0) : (va_func != 3'd0 && va_func != 3'd7);
  assign va_load_acc = ~va_custom1 & (va_func == 3'd7);
  assign va_writes_t = ~va_custom1 & (va_func != 3'd7);
  assign va_writes_acc = va_custom1 ? (va_func[2:1] == 2'd0) : va_load_acc;
  assign va_acc_clear = va_custom1 ? (va_func == 3'd1) : va_load_acc;
  assign va_store = va_custom1 & (va_func[2:1] == 2'd1);
  assign va_out = va_custom1 & (va_func[2:1] == 2'd2);
  assign va_from_acc = va_func[0];
  assign va_x_from_t = va_asrc == 2'd2;

  // Select operand B: vlda multiplies by one, and stores take T
  always_comb begin
    if (va_load_acc) begin
      va_b_mode = B_ONE;
    end else if (!va_uses_b) begin
      va_b_mode = B_T;
    end else if (va_bsrc == 2'd1) begin
      va_b_mode = B_ROW;
    end else if (va_bsrc[1]) begin
      va_b_mode = B_BROADCAST;
    end else begin
      va_b_mode = B_T;
    end
  end

  assign va_b_scalar = va_bsrc == 2'd3;
  assign va_b_bank_read = va_uses_b & (va_bsrc == 2'd1 || va_bsrc == 2'd2);
  assign va_b_half_only = va_bsrc == 2'd2;

  // Find the banks and halves of operand A; a window reads pair rows a and a + 1
  assign va_window = va_asrc == 2'd1;
  assign va_a_banks = va_uses_a & ~va_asrc[1];
  assign va_rotate = va_window ? disp_ea[3:0] : 4'd0;
  assign va_first = va_window ? {disp_ea[13], disp_ea[4]} : disp_ea[13:12];
  assign va_second = va_window ? {disp_ea[13], ~disp_ea[4]} : disp_ea[13:12];
  assign va_first_lo = ~va_rotate[3];
  assign va_second_lo = va_rotate != 4'd0;
  assign va_second_hi = va_rotate[3] & (va_rotate[2:0] != 3'd0);
  assign va_next_row = disp_ea[12:5] + 8'd1;

  // Steer each bank to the row of A, or of B where A does not use the bank
  for (genvar b = 0; b < 4; b++) begin : gen_steer
    logic a_lo;
    logic a_hi;
    logic b_bank;
    logic b_lo;
    logic b_hi;
    logic [7:0] a_row;

    assign a_lo = va_a_banks & ((va_first == 2'(b) & va_first_lo) | (va_second == 2'(b) & va_second_lo));
    assign a_hi = va_a_banks & ((va_first == 2'(b)) | (va_second == 2'(b) & va_second_hi));
    assign bank_a_use[b] = va_a_banks & ((va_first == 2'(b)) | (va_second == 2'(b)));
    assign b_bank = va_b_bank_read & (disp_eb[13:12] == 2'(b));
    assign b_lo = b_bank & (~va_b_half_only | ~disp_eb[3]);
    assign b_hi = b_bank & (~va_b_half_only | disp_eb[3]);

    if (b % 2 == 0) begin : gen_even
      assign a_row = va_window ? (disp_ea[4] ? va_next_row : disp_ea[12:5]) : disp_ea[11:4];
    end else begin : gen_odd
      assign a_row = va_window ? disp_ea[12:5] : disp_ea[11:4];
    end

    assign bank_read_lo[b] = disp_valid & (a_lo | b_lo);
    assign bank_read_hi[b] = disp_valid & (a_hi | b_hi);
    assign bank_use[b] = bank_read_lo[b] | bank_read_hi[b];
    assign bank_row[b] = bank_a_use[b] ? a_row : disp_eb[11:4];
  end

  // Collect the stores in VR to WB
  assign pending_store[0] = vr_valid & vr_store;
  assign pending_store[1] = vx_valid & vx_store;
  assign pending_store[2] = vm1_valid & vm1_store;
  assign pending_store[3] = vm2_valid & vm2_store;
  assign pending_store[4] = wb_valid & wb_store;
  assign pending_bank[0] = vr_dest_bank;
  assign pending_bank[1] = vx_dest_bank;
  assign pending_bank[2] = vm1_dest_bank;
  assign pending_bank[3] = vm2_dest_bank;
  assign pending_bank[4] = wb_bank;
  assign pending_row[0] = vr_dest_row;
  assign pending_row[1] = vx_dest_row;
  assign pending_row[2] = vm1_dest_row;
  assign pending_row[3] = vm2_dest_row;
  assign pending_row[4] = wb_row;

  // Hold a read of a row that a store in VR to WB will still write
  always_comb begin
    hazard = 1'b0;
    for (int s = 0; s < STORES; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (pending_store[s] && pending_bank[s] == 2'(b) && bank_use[b] && bank_row[b] == pending_row[s]) begin
          hazard = 1'b1;
        end
      end
    end
  end

  // Hold a read of a bank that write-back takes in this cycle
  assign wb_conflict = |(bank_wb_write & bank_use);

  // Hold an outbound operation until the FIFO has room for it
  assign out_count = 3'(vr_valid & vr_out) + 3'(vx_valid & vx_out) + 3'(vm1_valid & vm1_out) + 3'(vm2_valid & vm2_out) + 3'(wb_valid & wb_out);
  assign out_wait = va_out & (out_count >= 3'(ob_free));

  assign va_hold = disp_valid & (hazard | wb_conflict | out_wait);
  assign va_advance = disp_valid & ~va_hold;
  assign disp_ready = ~va_hold;

  // Write-back takes its bank first
  for (genvar b = 0; b < 4; b++) begin : gen_grant
    logic ib_grant;

    assign bank_wb_write[b] = wb_valid & wb_store & (wb_bank == 2'(b));
    assign ib_grant = ib_bank_valid & (ib_bank == 2'(b)) & ~bank_wb_write[b] & ~bank_use[b];
    assign bank_ib_write_lo[b] = ib_grant & ~ib_half;
    assign bank_ib_write_hi[b] = ib_grant & ib_half;
  end

  assign ib_bank_ready = ~bank_wb_write[ib_bank] & ~bank_use[ib_bank];

  vpe_bank u_bank0 (
    .clk         (clk_bank[0]),
    .read_lo     (bank_read_lo[0]),
    .read_hi     (bank_read_hi[0]),
    .read_use    (bank_use[0]),
    .read_row    (bank_row[0]),
    .wb_write    (bank_wb_write[0]),
    .wb_row      (wb_row),
    .wb_data     (wb_data),
    .ib_write_lo (bank_ib_write_lo[0]),
    .ib_write_hi (bank_ib_write_hi[0]),
    .ib_row      (ib_row),
    .ib_data     (ib_data),
    .rdata       (bank_rdata[0])
  );

  vpe_bank u_bank1 (
    .clk         (clk_bank[1]),
    .read_lo     (bank_read_lo[1]),
    .read_hi     (bank_read_hi[1]),
    .read_use    (bank_use[1]),
    .read_row    (bank_row[1]),
    .wb_write    (bank_wb_write[1]),
    .wb_row      (wb_row),
    .wb_data     (wb_data),
    .ib_write_lo (bank_ib_write_lo[1]),
    .ib_write_hi (bank_ib_write_hi[1]),
    .ib_row      (ib_row),
    .ib_data     (ib_data),
    .rdata       (bank_rdata[1])
  );

  vpe_bank u_bank2 (
    .clk         (clk_bank[2]),
    .read_lo     (bank_read_lo[2]),
    .read_hi     (bank_read_hi[2]),
    .read_use    (bank_use[2]),
    .read_row    (bank_row[2]),
    .wb_write    (bank_wb_write[2]),
    .wb_row      (wb_row),
    .wb_data     (wb_data),
    .ib_write_lo (bank_ib_write_lo[2]),
    .ib_write_hi (bank_ib_write_hi[2]),
    .ib_row      (ib_row),
    .ib_data     (ib_data),
    .rdata       (bank_rdata[2])
  );

  vpe_bank u_bank3 (
    .clk         (clk_bank[3]),
    .read_lo     (bank_read_lo[3]),
    .read_hi     (bank_read_hi[3]),
    .read_use    (bank_use[3]),
    .read_row    (bank_row[3]),
    .wb_write    (bank_wb_write[3]),
    .wb_row      (wb_row),
    .wb_data     (wb_data),
    .ib_write_lo (bank_ib_write_lo[3]),
    .ib_write_hi (bank_ib_write_hi[3]),
    .ib_row      (ib_row),
    .ib_data     (ib_data),
    .rdata       (bank_rdata[3])
  );

  // Read the pattern of operand A: PBASE for a row, PBASE + r for a window, EA for T
  assign va_pattern_read = disp_valid & va_uses_a;

  always_comb begin
    if (va_x_from_t) begin
      va_pattern_addr = disp_ea[6:0];
    end else if (va_window) begin
      va_pattern_addr = cfg_pbase + 7'(disp_ea[3:0]);
    end else begin
      va_pattern_addr = cfg_pbase;
    end
  end

  // Track the operand clock, which the pattern macro needs for a load
  always_ff @(posedge clk) begin
    opnd_on <= vec_en | pat_ib_en | rst;
  end

  assign ib_pat_ready = opnd_on & ~va_pattern_read;
  assign pattern_write = ib_pat_valid & ib_pat_ready;
  assign pattern_addr = va_pattern_read ? va_pattern_addr : ib_pat_index;

  vpe_sram_128x64 u_pat (
    .clk   (clk_opnd),
    .read  (va_pattern_read),
    .write (pattern_write),
    .addr  (pattern_addr),
    .wdata (ib_pat_data),
    .rdata (pattern_rdata)
  );

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      vr_valid <= 1'b0;
      vx_valid <= 1'b0;
      vm1_valid <= 1'b0;
      vm2_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      vr_valid <= va_advance;
      vx_valid <= vr_valid;
      vm1_valid <= vx_valid;
      vm2_valid <= vm1_valid;
      wb_valid <= vm2_valid;
    end
  end

  // VA to VR
  always_ff @(posedge clk_opnd) begin
    vr_x_from_t <= va_x_from_t;
    vr_alu_op <= va_func;
    vr_writes_t <= va_writes_t;
    vr_writes_acc <= va_writes_acc;
    vr_acc_clear <= va_acc_clear;
    vr_b_mode <= va_b_mode;
    vr_b_scalar <= va_b_scalar;
    vr_b_lane <= disp_eb[3:0];
    vr_b_bank <= disp_eb[13:12];
    vr_scalar <= disp_scalar;
    vr_first <= va_first;
    vr_second <= va_second;
    vr_rotate <= va_rotate;
    vr_store <= va_store;
    vr_out <= va_out;
    vr_from_acc <= va_from_acc;
    vr_last <= disp_inst[7];
    vr_dest_bank <= disp_ea[13:12];
    vr_dest_row <= disp_ea[11:4];
  end

  // VR: merge the window lane by lane, lane j from row a when j >= r
  assign vr_first_lanes = {LANES{1'b1}} << vr_rotate;

  for (genvar i = 0; i < LANES; i++) begin : gen_merge
    assign vr_a_lane_bank[2*i +: 2] = vr_first_lanes[i] ? vr_first : vr_second;
    assign vr_b_lane_bank[2*i +: 2] = vr_b_bank;
  end

  vpe_vec_select #(.LANES(LANES)) u_select_a (
    .bank0     (bank_rdata[0]),
    .bank1     (bank_rdata[1]),
    .bank2     (bank_rdata[2]),
    .bank3     (bank_rdata[3]),
    .lane_bank (vr_a_lane_bank),
    .operand   (vr_a)
  );

  vpe_vec_select #(.LANES(LANES)) u_select_b (
    .bank0     (bank_rdata[0]),
    .bank1     (bank_rdata[1]),
    .bank2     (bank_rdata[2]),
    .bank3     (bank_rdata[3]),
    .lane_bank (vr_b_lane_bank),
    .operand   (vr_b)
  );

  // VR to VX
  always_ff @(posedge clk_opnd) begin
    vx_x_from_t <= {LANES{vr_x_from_t}};
    vx_alu_op <= vr_alu_op;
    vx_writes_t <= vr_writes_t;
    vx_writes_acc <= vr_writes_acc;
    vx_acc_clear <= vr_acc_clear;
    vx_b_mode <= vr_b_mode;
    vx_b_scalar <= vr_b_scalar;
    vx_b_lane <= vr_b_lane;
    vx_scalar <= vr_scalar;
    vx_store <= vr_store;
    vx_out <= vr_out;
    vx_from_acc <= vr_from_acc;
    vx_last <= vr_last;
    vx_dest_bank <= vr_dest_bank;
    vx_dest_row <= vr_dest_row;
    vx_a <= vr_a;
    vx_b <= vr_b;
    vx_pattern <= pattern_rdata;
  end

  // VX: crossbar sources are A, or T for chained operations, with one select flop for each source lane
  for (genvar i = 0; i < LANES; i++) begin : gen_source
    assign xbar_source[16*i +: 16] = vx_x_from_t[i] ? lane_t[16*i +: 16] : vx_a[16*i +: 16];
  end
  assign b_broadcast = vx_b_scalar ? vx_scalar : vx_b[16*vx_b_lane +: 16];
  assign t_write = vx_valid & vx_writes_t;

  // VX to VM1
  always_ff @(posedge clk_wb) begin
    vm1_writes_acc <= vx_writes_acc;
    vm1_acc_clear <= vx_acc_clear;
    vm1_store <= vx_store;
    vm1_out <= vx_out;
    vm1_from_acc <= vx_from_acc;
    vm1_last <= vx_last;
    vm1_dest_bank <= vx_dest_bank;
    vm1_dest_row <= vx_dest_row;
  end

  // VM1 to VM2
  always_ff @(posedge clk_wb) begin
    vm2_writes_acc <= vm1_writes_acc;
    vm2_store <= vm1_store;
    vm2_out <= vm1_out;
    vm2_last <= vm1_last;
    vm2_dest_bank <= vm1_dest_bank;
    vm2_dest_row <= vm1_dest_row;
  end

  assign acc_write_next = vm1_valid & vm1_writes_acc;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic lane_clk;

    if (i < LANES / 2) begin : gen_lo
      assign lane_clk = clk_lane_lo;
    end else begin : gen_hi
      assign lane_clk = clk_lane_hi;
    end

    vpe_lane #(.LANES(LANES)) u_lane (
      .clk              (lane_clk),
      .rst              (rst),
      .xbar_source      (xbar_source),
      .pattern          (vx_pattern[4*i +: 4]),
      .b_row            (vx_b[16*i +: 16]),
      .b_broadcast      (b_broadcast),
      .b_mode           (vx_b_mode),
      .alu_op           (vx_alu_op),
      .t_write          (t_write),
      .acc_write_next   (acc_write_next),
      .acc_clear_next   (vm1_acc_clear),
      .wb_from_acc_next (vm1_from_acc),
      .wb_shift         (cfg_wb_shift),
      .t_value          (lane_t[16*i +: 16]),
      .acc_low          (lane_acc_low[32*i +: 32]),
      .wb_value         (lane_wb[16*i +: 16])
    );
  end

  // VM2 to WB, registered beside the bank macros
  always_ff @(posedge clk_wb) begin
    wb_store <= vm2_store;
    wb_out <= vm2_out;
    wb_last <= vm2_last;
    wb_bank <= vm2_dest_bank;
    wb_row <= vm2_dest_row;
    wb_data <= lane_wb;
  end

  // WB: push to the outbound FIFO
  assign ob_push = wb_valid & wb_out;
  assign ob_data = wb_data;
  assign ob_last = wb_last;

  // Answer moves from T or ACC of one lane
  assign move_t = lane_t[16*mv_lane +: 16];
  assign mv_data = mv_acc ? lane_acc_low[32*mv_lane +: 32] : {{16{move_t[15]}}, move_t};

  // Report the operations that will still write T or ACC
  assign t_busy = (disp_valid & va_writes_t) | (vr_valid & vr_writes_t) | (vx_valid & vx_writes_t);
  assign acc_busy = (disp_valid & va_writes_acc) | (vr_valid & vr_writes_acc) | (vx_valid & vx_writes_acc) | (vm1_valid & vm1_writes_acc) | (vm2_valid & vm2_writes_acc);
  assign vec_busy = disp_valid | vr_valid | vx_valid | vm1_valid | vm2_valid | wb_valid;
  assign vec_error = 1'b0;

  // Request the vector clocks for the edge after next
  assign vec_en = ex_vec | vec_busy;

endmodule
