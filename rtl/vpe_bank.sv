// Vector bank

module vpe_bank (
  input  logic         clk,
  input  logic         read_lo,
  input  logic         read_hi,
  input  logic         read_use,
  input  logic [7:0]   read_row,
  input  logic         wb_write,
  input  logic [7:0]   wb_row,
  input  logic [255:0] wb_data,
  input  logic         ib_write_lo,
  input  logic         ib_write_hi,
  input  logic [7:0]   ib_row,
  input  logic [127:0] ib_data,
  output logic [255:0] rdata
);

  logic         write_lo;
  logic         write_hi;
  logic [7:0]   addr_lo;
  logic [7:0]   addr_hi;
  logic [127:0] wdata_lo;
  logic [127:0] wdata_hi;

  // Give the port to write-back, then the vector read, then the inbound beat
  assign write_lo = wb_write | ib_write_lo;
  assign write_hi = wb_write | ib_write_hi;

  always_comb begin
    if (wb_write) begin
      addr_lo = wb_row;
      addr_hi = wb_row;
    end else if (read_use) begin
      addr_lo = read_row;
      addr_hi = read_row;
    end else begin
      addr_lo = ib_row;
      addr_hi = ib_row;
    end
  end

  assign wdata_lo = wb_write ? wb_data[127:0] : ib_data;
  assign wdata_hi = wb_write ? wb_data[255:128] : ib_data;

  vpe_sram_256x128 u_sram_lo (
    .clk   (clk),
    .read  (read_lo),
    .write (write_lo),
    .addr  (addr_lo),
    .wdata (wdata_lo),
    .rdata (rdata[127:0])
  );

  vpe_sram_256x128 u_sram_hi (
    .clk   (clk),
    .read  (read_hi),
    .write (write_hi),
    .addr  (addr_hi),
    .wdata (wdata_hi),
    .rdata (rdata[255:128])
  );

endmodule
