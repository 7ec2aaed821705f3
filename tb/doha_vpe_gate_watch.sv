// Root clock gate watch
`include "tb/doha_vpe_tb_pkg.svh"

module doha_vpe_gate_watch (
  input logic gated_clock
);

  // Count the cycles and edges of the gated clock inside a testbench window
  always @(doha_vpe_tb_pkg::sample_event) begin
    if (doha_vpe_tb_pkg::watch != doha_vpe_tb_pkg::WATCH_OFF) begin
      doha_vpe_tb_pkg::count_gate_sample($sformatf("%m"));
    end
  end

  always @(posedge gated_clock) begin
    if (doha_vpe_tb_pkg::watch != doha_vpe_tb_pkg::WATCH_OFF) begin
      doha_vpe_tb_pkg::count_gate_edge($sformatf("%m"));
    end
  end

endmodule

// Watch every root clock gate. The lane gates drive no macro, so only a bind into the gate
// cell sees them. The cell stands in the RTL and in a flattened netlist alike, but the
// design's testbench must not reach inside the block, so this file goes into a testbench
// run of its own.
bind ICGx1_ASAP7_75t_R doha_vpe_gate_watch u_gate_watch (
  .gated_clock (GCLK)
);
