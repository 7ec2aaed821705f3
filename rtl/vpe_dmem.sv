// Scalar data memory
module vpe_dmem (
  input  logic        clk,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        read_low;
  logic        read_high;
  logic        write_low;
  logic        write_high;
  logic [31:0] read_data_low;
  logic [31:0] read_data_high;
  logic        select;

  // Split words 0 to 255 and 256 to 511 between the macros
  assign read_low = read_en && !addr[8];
  assign read_high = read_en && addr[8];
  assign write_low = write_en && !addr[8];
  assign write_high = write_en && addr[8];

  // Remember which macro the read used
  always_ff @(posedge clk) begin
    if (read_en) begin
      select <= addr[8];
    end
  end

  assign read_data = select ? read_data_high : read_data_low;

  vpe_sram_256x32 u_sram0 (
    .clk        (clk),
    .read_en    (read_low),
    .write_en   (write_low),
    .addr       (addr[7:0]),
    .write_data (write_data),
    .read_data  (read_data_low)
  );

  vpe_sram_256x32 u_sram1 (
    .clk        (clk),
    .read_en    (read_high),
    .write_en   (write_high),
    .addr       (addr[7:0]),
    .write_data (write_data),
    .read_data  (read_data_high)
  );

endmodule
