// Doha-VPE vector processing element
module doha_vpe #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic         out_ready,

  input  logic         cp_start,
  input  logic         cp_halt,
  output logic         cp_event,
  output logic [7:0]   cp_event_code,
  output logic         cp_busy,
  output logic         cp_error,

  input  logic         scan_en,
  // Leave scan_in open until the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                rst;

  // Gated clocks and their requests
  logic                clk_lane_lo;
  logic                clk_lane_hi;
  logic                clk_opnd;
  logic                clk_wb;
  logic [3:0]          clk_bank;
  logic                clk_core;
  logic                clk_in;
  logic                clk_out;
  logic                vec_en;
  logic [3:0]          bank_ib_en;
  logic                pat_ib_en;
  logic                core_en;
  logic                in_en;
  logic                out_en;
  logic                imem_ib_en;

  // Port handshakes
  logic                in_ready_next;
  logic                out_valid_next;

  // Control processor interface and core
  logic                core_start;
  logic                core_stop;
  logic                core_wake;
  logic                core_active;
  logic                core_event;
  logic [7:0]          core_event_code;
  logic                core_error;

  // Scalar memories
  logic                fetch_en;
  logic [9:0]          fetch_addr;
  logic [31:0]         fetch_inst;
  logic                dmem_read;
  logic                dmem_write;
  logic [8:0]          dmem_addr;
  logic [31:0]         dmem_write_data;
  logic [31:0]         dmem_read_data;

  // Configuration
  logic [5:0]          cfg_read_addr;
  logic [31:0]         cfg_read_data;
  logic [9:0]          cfg_start_pc;
  logic [6:0]          cfg_pbase;
  logic [4:0]          cfg_wb_shift;

  // Core to vector unit
  logic                disp_valid;
  logic [31:0]         disp_inst;
  logic [13:0]         disp_ea;
  logic [13:0]         disp_eb;
  logic [15:0]         disp_scalar;
  logic                disp_ready;
  logic                ex_vec;
  logic [3:0]          mv_lane;
  logic                mv_acc;
  logic [31:0]         mv_data;
  logic                t_busy;
  logic                acc_busy;
  logic                vec_busy;

  // Inbound beats
  logic                ib_bank_valid;
  logic                ib_bank_ready;
  logic [1:0]          ib_bank;
  logic                ib_half;
  logic [7:0]          ib_row;
  logic [127:0]        ib_data;
  logic                ib_pat_valid;
  logic                ib_pat_ready;
  logic [6:0]          ib_pat_index;
  logic [63:0]         ib_pat_data;
  logic                ib_imem_valid;
  logic [7:0]          ib_imem_row;
  logic [127:0]        ib_imem_data;
  logic                ib_cfg_valid;
  logic [7:0]          ib_cfg_addr;
  logic [31:0]         ib_cfg_data;
  logic                ib_error;

  // Outbound vectors
  logic                ob_push;
  logic [16*LANES-1:0] ob_data;
  logic                ob_last;
  logic [1:0]          ob_free;

  // Register the reset
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Drop the handshakes on the first edge that samples the reset pin
  always_ff @(posedge clk) begin
    in_ready <= rst_n && in_ready_next;
    out_valid <= rst_n && out_valid_next;
  end

  assign scan_out = '0;

  // Request the core and outbound clocks
  assign core_en = core_wake || core_active || imem_ib_en;
  assign out_en = vec_busy;

  vpe_clock_gates u_clock_gates (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .vec_en      (vec_en),
    .bank_ib_en  (bank_ib_en),
    .pat_ib_en   (pat_ib_en),
    .core_en     (core_en),
    .in_en       (in_en),
    .out_en      (out_en),
    .clk_lane_lo (clk_lane_lo),
    .clk_lane_hi (clk_lane_hi),
    .clk_opnd    (clk_opnd),
    .clk_wb      (clk_wb),
    .clk_bank    (clk_bank),
    .clk_core    (clk_core),
    .clk_in      (clk_in),
    .clk_out     (clk_out)
  );

  vpe_cpif u_cpif (
    .clk             (clk),
    .rst             (rst),
    .cp_start        (cp_start),
    .cp_halt         (cp_halt),
    .cp_event        (cp_event),
    .cp_event_code   (cp_event_code),
    .cp_busy         (cp_busy),
    .cp_error        (cp_error),
    .core_start      (core_start),
    .core_stop       (core_stop),
    .core_wake       (core_wake),
    .core_active     (core_active),
    .core_event      (core_event),
    .core_event_code (core_event_code),
    .core_error      (core_error),
    .vec_busy        (vec_busy),
    .ib_error        (ib_error)
  );

  vpe_cfg u_cfg (
    .clk         (clk),
    .rst         (rst),
    .write_valid (ib_cfg_valid),
    .write_addr  (ib_cfg_addr),
    .write_data  (ib_cfg_data),
    .read_addr   (cfg_read_addr),
    .read_data   (cfg_read_data),
    .start_pc    (cfg_start_pc),
    .pbase       (cfg_pbase),
    .wb_shift    (cfg_wb_shift)
  );

  vpe_core u_core (
    .clk             (clk_core),
    .rst             (rst),
    .core_start      (core_start),
    .core_stop       (core_stop),
    .start_pc        (cfg_start_pc),
    .core_active     (core_active),
    .core_event      (core_event),
    .core_event_code (core_event_code),
    .core_error      (core_error),
    .fetch_en        (fetch_en),
    .fetch_addr      (fetch_addr),
    .fetch_inst      (fetch_inst),
    .imem_write      (ib_imem_valid),
    .dmem_read       (dmem_read),
    .dmem_write      (dmem_write),
    .dmem_addr       (dmem_addr),
    .dmem_write_data (dmem_write_data),
    .dmem_read_data  (dmem_read_data),
    .cfg_read_addr   (cfg_read_addr),
    .cfg_read_data   (cfg_read_data),
    .disp_valid      (disp_valid),
    .disp_inst       (disp_inst),
    .disp_ea         (disp_ea),
    .disp_eb         (disp_eb),
    .disp_scalar     (disp_scalar),
    .disp_ready      (disp_ready),
    .ex_vec          (ex_vec),
    .mv_lane         (mv_lane),
    .mv_acc          (mv_acc),
    .mv_data         (mv_data),
    .t_busy          (t_busy),
    .acc_busy        (acc_busy)
  );

  vpe_imem u_imem (
    .clk        (clk_core),
    .fetch_en   (fetch_en),
    .fetch_addr (fetch_addr),
    .fetch_inst (fetch_inst),
    .write_en   (ib_imem_valid),
    .write_row  (ib_imem_row),
    .write_data (ib_imem_data)
  );

  vpe_dmem u_dmem (
    .clk        (clk_core),
    .read_en    (dmem_read),
    .write_en   (dmem_write),
    .addr       (dmem_addr),
    .write_data (dmem_write_data),
    .read_data  (dmem_read_data)
  );

  vpe_vec #(
    .LANES (LANES)
  ) u_vec (
    .clk           (clk),
    .clk_opnd      (clk_opnd),
    .clk_lane_lo   (clk_lane_lo),
    .clk_lane_hi   (clk_lane_hi),
    .clk_wb        (clk_wb),
    .clk_bank      (clk_bank),
    .rst           (rst),
    .vec_en        (vec_en),
    .disp_valid    (disp_valid),
    .disp_inst     (disp_inst),
    .disp_ea       (disp_ea),
    .disp_eb       (disp_eb),
    .disp_scalar   (disp_scalar),
    .disp_ready    (disp_ready),
    .ex_vec        (ex_vec),
    .mv_lane       (mv_lane),
    .mv_acc        (mv_acc),
    .mv_data       (mv_data),
    .t_busy        (t_busy),
    .acc_busy      (acc_busy),
    .vec_busy      (vec_busy),
    // Illegal vector encodings stop in the core's decode, so the flag stays unused
    /* verilator lint_off PINCONNECTEMPTY */
    .vec_error     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ib_bank_valid (ib_bank_valid),
    .ib_bank_ready (ib_bank_ready),
    .ib_bank       (ib_bank),
    .ib_half       (ib_half),
    .ib_row        (ib_row),
    .ib_data       (ib_data),
    .ib_pat_valid  (ib_pat_valid),
    .pat_ib_en     (pat_ib_en),
    .ib_pat_ready  (ib_pat_ready),
    .ib_pat_index  (ib_pat_index),
    .ib_pat_data   (ib_pat_data),
    .ob_push       (ob_push),
    .ob_data       (ob_data),
    .ob_last       (ob_last),
    .ob_free       (ob_free),
    .cfg_pbase     (cfg_pbase),
    .cfg_wb_shift  (cfg_wb_shift)
  );

  vpe_inbound u_inbound (
    .clk           (clk),
    .clk_in        (clk_in),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_last       (in_last),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .in_ready_next (in_ready_next),
    .ib_bank_valid (ib_bank_valid),
    .ib_bank_ready (ib_bank_ready),
    .ib_bank       (ib_bank),
    .ib_half       (ib_half),
    .ib_row        (ib_row),
    .ib_data       (ib_data),
    .ib_pat_valid  (ib_pat_valid),
    .ib_pat_ready  (ib_pat_ready),
    .ib_pat_index  (ib_pat_index),
    .ib_pat_data   (ib_pat_data),
    .ib_imem_valid (ib_imem_valid),
    .ib_imem_row   (ib_imem_row),
    .ib_imem_data  (ib_imem_data),
    .ib_cfg_valid  (ib_cfg_valid),
    .ib_cfg_addr   (ib_cfg_addr),
    .ib_cfg_data   (ib_cfg_data),
    .ib_error      (ib_error),
    .bank_ib_en    (bank_ib_en),
    .pat_ib_en     (pat_ib_en),
    .imem_ib_en    (imem_ib_en),
    .in_en         (in_en)
  );

  vpe_outbound u_outbound (
    .clk            (clk),
    .clk_out        (clk_out),
    .rst            (rst),
    .ob_push        (ob_push),
    .ob_data        (ob_data),
    .ob_last        (ob_last),
    .ob_free        (ob_free),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_valid_next (out_valid_next),
    .out_data       (out_data),
    .out_last       (out_last)
  );

endmodule
