// Doha-VPE quad cluster
module doha_vpe_quad (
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

  // PE k in bit k, and in bits 8k+7 to 8k of the event code
  input  logic [3:0]   cp_start,
  input  logic [3:0]   cp_halt,
  output logic [3:0]   cp_event,
  output logic [31:0]  cp_event_code,
  output logic [3:0]   cp_busy,
  output logic [3:0]   cp_error,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int PES = 4;

  // The links between the PEs: link k feeds PE k, link 4 is the outbound port
  logic         link_valid [PES+1];
  logic         link_last  [PES+1];
  logic [127:0] link_data  [PES+1];
  logic         link_ready [PES+1];
  logic [15:0]  link_scan  [PES+1];

  // Each PE's reset and control inputs, one register after the ports, clocked with the PEs' internal
  // registers so that the port budgets count from there (review finding Q1)
  logic [PES-1:0] pe_rst_n;
  logic [PES-1:0] start_q;
  logic [PES-1:0] halt_q;

  // Each PE's control outputs before their registers
  logic [PES-1:0] pe_event;
  logic [31:0]    pe_event_code;
  logic [PES-1:0] pe_busy;
  logic [PES-1:0] pe_error;

  assign link_valid[0] = in_valid;
  assign link_last[0]  = in_last;
  assign link_data[0]  = in_data;
  assign in_ready      = link_ready[0];
  assign link_scan[0]  = scan_in;

  assign out_valid        = link_valid[PES];
  assign out_last         = link_last[PES];
  assign out_data         = link_data[PES];
  assign link_ready[PES]  = out_ready;
  assign scan_out         = link_scan[PES];

  // One reset flop for each PE, beside its reset pin
  always_ff @(posedge clk) pe_rst_n <= {PES{rst_n}};

  // Control inputs: cleared while the cluster's reset is low, so that no request reaches a PE
  // in the cycle after its own reset ends unless the port asked for it in the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= '0;
      halt_q  <= '0;
    end else begin
      start_q <= cp_start;
      halt_q  <= cp_halt;
    end
  end

  // Control outputs: cleared while the cluster's reset is low, as the PEs' own outputs are
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_event      <= '0;
      cp_event_code <= '0;
      cp_busy       <= '0;
      cp_error      <= '0;
    end else begin
      cp_event      <= pe_event;
      cp_event_code <= pe_event_code;
      cp_busy       <= pe_busy;
      cp_error      <= pe_error;
    end
  end

  // The four PEs, west to east
  doha_vpe_compact u_pe0 (
    .clk           (clk),
    .rst_n         (pe_rst_n[0]),
    .in_valid      (link_valid[0]),
    .in_last       (link_last[0]),
    .in_data       (link_data[0]),
    .in_ready      (link_ready[0]),
    .out_valid     (link_valid[1]),
    .out_last      (link_last[1]),
    .out_data      (link_data[1]),
    .out_ready     (link_ready[1]),
    .cp_start      (start_q[0]),
    .cp_halt       (halt_q[0]),
    .cp_event      (pe_event[0]),
    .cp_event_code (pe_event_code[7:0]),
    .cp_busy       (pe_busy[0]),
    .cp_error      (pe_error[0]),
    .scan_en       (scan_en),
    .scan_in       (link_scan[0]),
    .scan_out      (link_scan[1])
  );

  doha_vpe_compact u_pe1 (
    .clk           (clk),
    .rst_n         (pe_rst_n[1]),
    .in_valid      (link_valid[1]),
    .in_last       (link_last[1]),
    .in_data       (link_data[1]),
    .in_ready      (link_ready[1]),
    .out_valid     (link_valid[2]),
    .out_last      (link_last[2]),
    .out_data      (link_data[2]),
    .out_ready     (link_ready[2]),
    .cp_start      (start_q[1]),
    .cp_halt       (halt_q[1]),
    .cp_event      (pe_event[1]),
    .cp_event_code (pe_event_code[15:8]),
    .cp_busy       (pe_busy[1]),
    .cp_error      (pe_error[1]),
    .scan_en       (scan_en),
    .scan_in       (link_scan[1]),
    .scan_out      (link_scan[2])
  );

  doha_vpe_compact u_pe2 (
    .clk           (clk),
    .rst_n         (pe_rst_n[2]),
    .in_valid      (link_valid[2]),
    .in_last       (link_last[2]),
    .in_data       (link_data[2]),
    .in_ready      (link_ready[2]),
    .out_valid     (link_valid[3]),
    .out_last      (link_last[3]),
    .out_data      (link_data[3]),
    .out_ready     (link_ready[3]),
    .cp_start      (start_q[2]),
    .cp_halt       (halt_q[2]),
    .cp_event      (pe_event[2]),
    .cp_event_code (pe_event_code[23:16]),
    .cp_busy       (pe_busy[2]),
    .cp_error      (pe_error[2]),
    .scan_en       (scan_en),
    .scan_in       (link_scan[2]),
    .scan_out      (link_scan[3])
  );

  doha_vpe_compact u_pe3 (
    .clk           (clk),
    .rst_n         (pe_rst_n[3]),
    .in_valid      (link_valid[3]),
    .in_last       (link_last[3]),
    .in_data       (link_data[3]),
    .in_ready      (link_ready[3]),
    .out_valid     (link_valid[4]),
    .out_last      (link_last[4]),
    .out_data      (link_data[4]),
    .out_ready     (link_ready[4]),
    .cp_start      (start_q[3]),
    .cp_halt       (halt_q[3]),
    .cp_event      (pe_event[3]),
    .cp_event_code (pe_event_code[31:24]),
    .cp_busy       (pe_busy[3]),
    .cp_error      (pe_error[3]),
    .scan_en       (scan_en),
    .scan_in       (link_scan[3]),
    .scan_out      (link_scan[4])
  );

endmodule
