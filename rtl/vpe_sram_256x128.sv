// Vector bank macro wrapper

module vpe_sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic enable;

  // Enable the macro only for an access
  assign enable = read | write;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
