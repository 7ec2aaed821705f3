// Scan shift through every chain
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FLUSH = 1200;
  localparam int SHIFT = 2400;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic cp_event;
  logic [7:0] cp_event_code;
  logic cp_busy;
  logic cp_error;

  logic [CHAINS-1:0] sent [SHIFT];
  logic [CHAINS-1:0] seen [SHIFT];
  logic [CHAINS-1:0] settled;
  logic [31:0] lfsr [CHAINS];
  int length [CHAINS];
  int failures = 0;
  int total = 0;

  doha_vpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_last(1'b0),
    .in_data(128'b0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(1'b0),
    .cp_start(1'b0),
    .cp_halt(1'b0),
    .cp_event(cp_event),
    .cp_event_code(cp_event_code),
    .cp_busy(cp_busy),
    .cp_error(cp_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    // flush every chain with zeros
    $display("flushing %0d chains for %0d cycles", CHAINS, FLUSH);
    repeat (FLUSH) begin
      @(posedge clk);
      #1 scan_in = '0;
    end
    settled = scan_out;
    if ($isunknown(settled)) begin
      failures++;
      $display("chain outputs unknown after the flush: %b", settled);
    end

    // shift a different pseudo-random stream into each chain, leading with a one
    $display("shifting %0d cycles of test data", SHIFT);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37 * chain;
    end
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = (cycle == 0) ? 1'b1 : lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      #1 scan_in = sent[cycle];
      @(posedge clk);
      #1 seen[cycle] = scan_out;
    end

    // find each chain's length from the first change and check every later bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        if (length[chain] < 0 && seen[cycle][chain] !== settled[chain]) begin
          length[chain] = cycle + 1;
        end
      end
      if (length[chain] < 1 || length[chain] > SHIFT / 2) begin
        failures++;
        $display("chain %0d: no data came through (length %0d)", chain, length[chain]);
        continue;
      end
      for (int cycle = length[chain] - 1; cycle < SHIFT; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain] + 1][chain] ^ (length[chain] % 2 == 1))) begin
          failures++;
          $display("chain %0d: bit %0d wrong after %0d stages", chain, cycle, length[chain]);
          break;
        end
      end
      total += length[chain];
      $display("chain %0d length %0d", chain, length[chain]);
    end

    $display("FIGURE scan_flops %0d", total);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d chain faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
