// Quad cluster reset check
`timescale 1ns/1ps
module quad_reset_xcheck_tb;

  localparam int IDLE_CYCLES = 48;
  localparam int OPEN_CYCLES = 16;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic out_ready = 1'b0;
  logic [3:0] cp_start = '0;
  logic [3:0] cp_halt = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic [3:0] cp_event;
  logic [31:0] cp_event_code;
  logic [3:0] cp_busy;
  logic [3:0] cp_error;
  logic [15:0] scan_out;

  int reset_cycles = 3;
  int failures = 0;
  int payload_unknown = 0;

  doha_vpe_quad dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .cp_start(cp_start),
    .cp_halt(cp_halt),
    .cp_event(cp_event),
    .cp_event_code(cp_event_code),
    .cp_busy(cp_busy),
    .cp_error(cp_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;

  // Check the control outputs, which reset clears by its second cycle
  function automatic string unknown_controls();
    string unknown = "";
    if ($isunknown(in_ready)) unknown = {unknown, " in_ready"};
    if ($isunknown(out_valid)) unknown = {unknown, " out_valid"};
    if ($isunknown(cp_event)) unknown = {unknown, $sformatf(" cp_event=%b", cp_event)};
    if ($isunknown(cp_event_code)) unknown = {unknown, $sformatf(" cp_event_code=%h", cp_event_code)};
    if ($isunknown(cp_busy)) unknown = {unknown, $sformatf(" cp_busy=%b", cp_busy)};
    if ($isunknown(cp_error)) unknown = {unknown, $sformatf(" cp_error=%b", cp_error)};
    return unknown;
  endfunction

  // Check every other output port too. The PE loads its out_data register from FIFO slots that
  // reset leaves unwritten, so the payload must be known only with out_valid high, and its other
  // cycles are counted apart.
  function automatic string unknown_outputs();
    string unknown = unknown_controls();
    if ($isunknown(out_last)) unknown = {unknown, " out_last"};
    if ($isunknown(scan_out)) unknown = {unknown, $sformatf(" scan_out=%b", scan_out)};
    if ($isunknown(out_data) && out_valid !== 1'b0) unknown = {unknown, $sformatf(" out_data=%h", out_data)};
    if ($isunknown(out_data) && out_valid === 1'b0) payload_unknown++;
    return unknown;
  endfunction

  // Count a failing cycle and name its ports
  task automatic report(input string phase, input int cycle, input string unknown);
    if (unknown != "") begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("%s cycle %0d: unknown output%s", phase, cycle, unknown);
      end
    end
  endtask

  initial begin
    // Take a shorter reset from the command line to see the check fail
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Hold reset from an unknown start; each PE sees it one edge later
    $display("reset held for %0d cycles from an unknown start", reset_cycles);
    @(posedge clk);
    for (int cycle = 1; cycle < reset_cycles; cycle++) begin
      @(posedge clk);
      #0.1 report("reset", cycle, unknown_controls());
    end
    rst_n = 1'b1;

    // Check every port from the first cycle after reset, with every input idle
    $display("checking every output port for %0d idle cycles after reset", IDLE_CYCLES);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1 report("idle", cycle, unknown_outputs());
    end

    // Open the outbound port and check again
    $display("checking %0d more cycles with out_ready high", OPEN_CYCLES);
    out_ready = 1'b1;
    for (int cycle = IDLE_CYCLES; cycle < IDLE_CYCLES + OPEN_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1 report("open", cycle, unknown_outputs());
    end

    $display("out_data unknown with out_valid low in %0d of %0d cycles", payload_unknown, IDLE_CYCLES + OPEN_CYCLES);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d cycles with unknown outputs", failures);
      $error("unknown output port after reset");
    end
    $finish;
  end

endmodule
