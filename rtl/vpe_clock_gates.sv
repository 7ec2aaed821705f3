// Root clock gates
module vpe_clock_gates (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       vec_en,
  input  logic [3:0] bank_ib_en,
  input  logic       pat_ib_en,
  input  logic       core_en,
  input  logic       in_en,
  input  logic       out_en,

  output logic       clk_lane_lo,
  output logic       clk_lane_hi,
  output logic       clk_opnd,
  output logic       clk_wb,
  output logic [3:0] clk_bank,
  output logic       clk_core,
  output logic       clk_in,
  output logic       clk_out
);

  logic enable_lane_lo;
  logic enable_lane_hi;
  logic enable_opnd;
  logic enable_wb;
  logic enable_bank0;
  logic enable_bank1;
  logic enable_bank2;
  logic enable_bank3;
  logic enable_core;
  logic enable_in;
  logic enable_out;

  // Register each request one cycle ahead, open every gate during reset
  always_ff @(posedge clk) begin
    enable_lane_lo <= vec_en | rst;
    enable_lane_hi <= vec_en | rst;
    enable_opnd <= vec_en | pat_ib_en | rst;
    enable_wb <= vec_en | rst;
    enable_bank0 <= vec_en | bank_ib_en[0] | rst;
    enable_bank1 <= vec_en | bank_ib_en[1] | rst;
    enable_bank2 <= vec_en | bank_ib_en[2] | rst;
    enable_bank3 <= vec_en | bank_ib_en[3] | rst;
    enable_core <= core_en | rst;
    enable_in <= in_en | rst;
    enable_out <= out_en | rst;
  end

  vpe_icg u_icg_lane_lo (
    .clk       (clk),
    .enable    (enable_lane_lo),
    .scan_en   (scan_en),
    .gated_clk (clk_lane_lo)
  );

  vpe_icg u_icg_lane_hi (
    .clk       (clk),
    .enable    (enable_lane_hi),
    .scan_en   (scan_en),
    .gated_clk (clk_lane_hi)
  );

  vpe_icg u_icg_opnd (
    .clk       (clk),
    .enable    (enable_opnd),
    .scan_en   (scan_en),
    .gated_clk (clk_opnd)
  );

  vpe_icg u_icg_wb (
    .clk       (clk),
    .enable    (enable_wb),
    .scan_en   (scan_en),
    .gated_clk (clk_wb)
  );

  vpe_icg u_icg_bank0 (
    .clk       (clk),
    .enable    (enable_bank0),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[0])
  );

  vpe_icg u_icg_bank1 (
    .clk       (clk),
    .enable    (enable_bank1),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[1])
  );

  vpe_icg u_icg_bank2 (
    .clk       (clk),
    .enable    (enable_bank2),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[2])
  );

  vpe_icg u_icg_bank3 (
    .clk       (clk),
    .enable    (enable_bank3),
    .scan_en   (scan_en),
    .gated_clk (clk_bank[3])
  );

  vpe_icg u_icg_core (
    .clk       (clk),
    .enable    (enable_core),
    .scan_en   (scan_en),
    .gated_clk (clk_core)
  );

  vpe_icg u_icg_in (
    .clk       (clk),
    .enable    (enable_in),
    .scan_en   (scan_en),
    .gated_clk (clk_in)
  );

  vpe_icg u_icg_out (
    .clk       (clk),
    .enable    (enable_out),
    .scan_en   (scan_en),
    .gated_clk (clk_out)
  );

endmodule
