// Configuration registers
module vpe_cfg (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic [5:0]  read_addr,
  output logic [31:0] read_data,

  output logic [9:0]  start_pc,
  output logic [6:0]  pbase,
  output logic [4:0]  wb_shift
);

  logic [31:0] argument0;
  logic [31:0] argument1;
  logic [31:0] argument2;
  logic [31:0] argument3;

  // Write one register per configuration beat
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pc <= '0;
      pbase <= '0;
      wb_shift <= '0;
      argument0 <= '0;
      argument1 <= '0;
      argument2 <= '0;
      argument3 <= '0;
    end else if (write_valid) begin
      case (write_addr)
        8'h00: start_pc <= write_data[11:2];
        8'h01: pbase <= write_data[6:0];
        8'h02: wb_shift <= write_data[4:0];
        8'h04: argument0 <= write_data;
        8'h05: argument1 <= write_data;
        8'h06: argument2 <= write_data;
        8'h07: argument3 <= write_data;
        default: ;
      endcase
    end
  end

  // Read the window, with unnamed bits and addresses as zero
  always_comb begin
    case (read_addr)
      6'h00: read_data = {20'd0, start_pc, 2'd0};
      6'h01: read_data = {25'd0, pbase};
      6'h02: read_data = {27'd0, wb_shift};
      6'h04: read_data = argument0;
      6'h05: read_data = argument1;
      6'h06: read_data = argument2;
      6'h07: read_data = argument3;
      default: read_data = '0;
    endcase
  end

endmodule
