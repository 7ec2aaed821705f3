// Control processor interface
module vpe_cpif (
  input  logic       clk,
  input  logic       rst,

  input  logic       cp_start,
  input  logic       cp_halt,
  output logic       cp_event,
  output logic [7:0] cp_event_code,
  output logic       cp_busy,
  output logic       cp_error,

  output logic       core_start,
  output logic       core_stop,
  output logic       core_wake,
  input  logic       core_active,
  input  logic       core_event,
  input  logic [7:0] core_event_code,
  input  logic       core_error,
  input  logic       vec_busy,
  input  logic       ib_error
);

  logic start_request;
  logic halt_request;
  logic start_accept;

  // Sample the requests at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
      halt_request <= 1'b0;
    end else begin
      start_request <= cp_start;
      halt_request <= cp_halt;
    end
  end

  // Take a start only while halted, a halt in the same cycle drops it
  assign start_accept = start_request && !halt_request && !cp_busy;

  assign core_stop = halt_request;

  // Wake the core clock for the start and the cycle that loads the PC
  assign core_wake = start_request || core_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_start <= 1'b0;
      cp_busy <= 1'b0;
      cp_event <= 1'b0;
      cp_event_code <= '0;
      cp_error <= 1'b0;
    end else begin
      core_start <= start_accept;
      cp_busy <= start_accept || core_start || core_active || vec_busy;
      cp_event <= core_event;
      if (core_event) begin
        cp_event_code <= core_event_code;
      end

      // Keep the error until the next accepted start, a new error wins
      if (core_error || ib_error) begin
        cp_error <= 1'b1;
      end else if (start_accept) begin
        cp_error <= 1'b0;
      end
    end
  end

endmodule
