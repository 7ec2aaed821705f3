// Scalar memory macro wrapper
module vpe_sram_256x32 (
  input  logic        clk,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic chip_enable;

  // Enable the macro only for an access
  assign chip_enable = read_en | write_en;

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
