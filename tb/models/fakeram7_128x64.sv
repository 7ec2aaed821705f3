// Pattern memory macro model
`include "tb/doha_vpe_tb_pkg.svh"

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input [6:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] memory [0:127];

  // Write through to the read port, read otherwise, hold while disabled
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // Count the cycles and clock edges inside a testbench window
  always @(doha_vpe_tb_pkg::sample_event) begin
    if (doha_vpe_tb_pkg::watch != doha_vpe_tb_pkg::WATCH_OFF) begin
      doha_vpe_tb_pkg::count_sample($sformatf("%m"), ce_in);
    end
  end

  always @(posedge clk) begin
    if (doha_vpe_tb_pkg::watch != doha_vpe_tb_pkg::WATCH_OFF) begin
      doha_vpe_tb_pkg::count_edge($sformatf("%m"));
    end
  end

endmodule
