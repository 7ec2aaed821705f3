// Scalar register file
module vpe_core_regfile (
  input  logic        clk,
  input  logic [4:0]  read_addr1,
  input  logic [4:0]  read_addr2,
  output logic [31:0] read_data1,
  output logic [31:0] read_data2,
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] registers [32];

  always_ff @(posedge clk) begin
    if (write_en && write_addr != 5'd0) begin
      registers[write_addr] <= write_data;
    end
  end

  // Read x0 as zero, pass a write of the same cycle through
  always_comb begin
    if (read_addr1 == 5'd0) begin
      read_data1 = '0;
    end else if (write_en && write_addr == read_addr1) begin
      read_data1 = write_data;
    end else begin
      read_data1 = registers[read_addr1];
    end

    if (read_addr2 == 5'd0) begin
      read_data2 = '0;
    end else if (write_en && write_addr == read_addr2) begin
      read_data2 = write_data;
    end else begin
      read_data2 = registers[read_addr2];
    end
  end

endmodule
