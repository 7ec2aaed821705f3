// Four-state reset check
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic out_ready = 1'b0;
  logic cp_start = 1'b0;
  logic cp_halt = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic cp_event;
  logic [7:0] cp_event_code;
  logic cp_busy;
  logic cp_error;
  logic [15:0] scan_out;

  int failures = 0;

  doha_vpe dut (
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

  // check the control outputs once per cycle
  task automatic check_controls(input int cycle);
    if ($isunknown({in_ready, out_valid, cp_event, cp_busy, cp_error})) begin
      failures++;
      $display("cycle %0d: unknown control output in_ready=%b out_valid=%b cp_event=%b cp_busy=%b cp_error=%b",
               cycle, in_ready, out_valid, cp_event, cp_busy, cp_error);
    end
  endtask

  initial begin
    // hold reset for the specified minimum of three edges
    $display("reset held for 3 cycles from an unknown start");
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // the outputs must be known from the first cycle after reset
    $display("checking control outputs for 64 cycles after reset");
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge clk);
      #0.1 check_controls(cycle);
    end

    // a quiet idle block must also stay known with the ports open
    out_ready = 1'b1;
    for (int cycle = 64; cycle < 96; cycle++) begin
      @(posedge clk);
      #0.1 check_controls(cycle);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d cycles with unknown control outputs", failures);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
