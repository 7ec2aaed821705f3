// Instruction memory
module vpe_imem (
  input  logic         clk,

  input  logic         fetch_en,
  input  logic [9:0]   fetch_addr,
  output logic [31:0]  fetch_inst,

  input  logic         write_en,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data
);

  logic [3:0]  read_en;
  logic [7:0]  row;
  logic [31:0] read_data [4];
  logic [1:0]  select;

  // Give a load beat the macros, otherwise read the word of the fetch
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_en[i] = fetch_en && !write_en && fetch_addr[1:0] == 2'(i);
    end
  end

  assign row = write_en ? write_row : fetch_addr[9:2];

  // Remember which macro the fetch read
  always_ff @(posedge clk) begin
    if (fetch_en && !write_en) begin
      select <= fetch_addr[1:0];
    end
  end

  assign fetch_inst = read_data[select];

  vpe_sram_256x32 u_sram0 (
    .clk        (clk),
    .read_en    (read_en[0]),
    .write_en   (write_en),
    .addr       (row),
    .write_data (write_data[31:0]),
    .read_data  (read_data[0])
  );

  vpe_sram_256x32 u_sram1 (
    .clk        (clk),
    .read_en    (read_en[1]),
    .write_en   (write_en),
    .addr       (row),
    .write_data (write_data[63:32]),
    .read_data  (read_data[1])
  );

  vpe_sram_256x32 u_sram2 (
    .clk        (clk),
    .read_en    (read_en[2]),
    .write_en   (write_en),
    .addr       (row),
    .write_data (write_data[95:64]),
    .read_data  (read_data[2])
  );

  vpe_sram_256x32 u_sram3 (
    .clk        (clk),
    .read_en    (read_en[3]),
    .write_en   (write_en),
    .addr       (row),
    .write_data (write_data[127:96]),
    .read_data  (read_data[3])
  );

endmodule
