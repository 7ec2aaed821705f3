// Quad cluster scan shift
`timescale 1ns/1ps
module quad_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SHIFT = 2048;
  // Fewest bits that each chain must pass after its first one
  localparam int MIN_CHECKED = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic [3:0] cp_event;
  logic [31:0] cp_event_code;
  logic [3:0] cp_busy;
  logic [3:0] cp_error;

  logic [CHAINS-1:0] sent [SHIFT];
  logic [CHAINS-1:0] seen [SHIFT];
  logic [31:0] lfsr [CHAINS];
  int length [CHAINS];
  logic inversion [CHAINS];
  int failures = 0;
  int total = 0;

  doha_vpe_quad dut (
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
    .cp_start(4'b0),
    .cp_halt(4'b0),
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
    // Shift a different pseudo-random stream into each chain from the unknown start. Every
    // flop starts unknown, so the first known bit at a chain's output is its first bit in.
    $display("shifting %0d cycles into %0d chains from an unknown start", SHIFT, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37 * chain;
    end
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      #1 scan_in = sent[cycle];
      @(posedge clk);
      #1 seen[cycle] = scan_out;
      if (cycle % 512 == 511) begin
        $display("shifted %0d cycles", cycle + 1);
      end
    end

    // Find each chain's length and inversion from its first known bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int cycle = 0; cycle < SHIFT && length[chain] < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) begin
          length[chain] = cycle + 1;
        end
      end
      if (length[chain] < 0) begin
        failures++;
        $display("chain %0d: no known bit came through in %0d cycles", chain, SHIFT);
        continue;
      end
      if (length[chain] > SHIFT - MIN_CHECKED) begin
        failures++;
        $display("chain %0d: first known bit after %0d cycles leaves fewer than %0d to check", chain,
                 length[chain], MIN_CHECKED);
        continue;
      end
      inversion[chain] = seen[length[chain] - 1][chain] ^ sent[0][chain];

      // Check every later bit against the stream sent
      for (int cycle = length[chain] - 1; cycle < SHIFT; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain] + 1][chain] ^ inversion[chain])) begin
          failures++;
          $display("chain %0d: bit %0d of %0d wrong at the output (length %0d)", chain,
                   cycle - length[chain] + 1, SHIFT - length[chain] + 1, length[chain]);
          break;
        end
      end
      total += length[chain];
      $display("chain %0d length %0d inversion %0d", chain, length[chain], inversion[chain]);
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
