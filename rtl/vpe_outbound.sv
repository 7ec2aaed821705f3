// Outbound FIFO and port registers
module vpe_outbound (
  input  logic         clk,
  input  logic         clk_out,
  input  logic         rst,

  input  logic         ob_push,
  input  logic [255:0] ob_data,
  input  logic         ob_last,
  output logic [1:0]   ob_free,

  input  logic         out_ready,
  input  logic         out_valid,
  output logic         out_valid_next,
  output logic [127:0] out_data,
  output logic         out_last
);

  logic [255:0] slot_data [2];
  logic [1:0]   slot_last;
  logic [1:0]   slot_full;
  logic [1:0]   slot_full_next;
  logic         write_slot;
  logic         read_slot;
  logic         read_half;
  logic         read_slot_next;
  logic         read_half_next;
  logic         take;
  logic         load;
  logic         other_slot;
  logic [127:0] beat_data;
  logic         beat_last;

  // Store a whole vector per push
  always_ff @(posedge clk_out) begin
    if (ob_push) begin
      slot_data[write_slot] <= ob_data;
      slot_last[write_slot] <= ob_last;
    end
  end

  // Advance the read position when the next PE takes a beat
  assign take = out_valid && out_ready;
  assign other_slot = !read_slot;

  always_comb begin
    slot_full_next = slot_full;
    read_slot_next = read_slot;
    read_half_next = read_half;
    if (ob_push) begin
      slot_full_next[write_slot] = 1'b1;
    end
    if (take) begin
      read_half_next = !read_half;
      if (read_half) begin
        slot_full_next[read_slot] = 1'b0;
        read_slot_next = other_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_half <= 1'b0;
      ob_free <= 2'd2;
    end else begin
      slot_full <= slot_full_next;
      read_slot <= read_slot_next;
      read_half <= read_half_next;
      if (ob_push) begin
        write_slot <= !write_slot;
      end
      ob_free <= 2'(!slot_full_next[0]) + 2'(!slot_full_next[1]);
    end
  end

  assign out_valid_next = slot_full_next[read_slot_next];

  // Pick the beat that follows the one on the port, or the one a push brings
  always_comb begin
    if (out_valid && !read_half) begin
      beat_data = slot_data[read_slot][255:128];
      beat_last = slot_last[read_slot];
    end else if (out_valid && slot_full[other_slot]) begin
      beat_data = slot_data[other_slot][127:0];
      beat_last = 1'b0;
    end else if (!out_valid && slot_full[read_slot]) begin
      beat_data = read_half ? slot_data[read_slot][255:128] : slot_data[read_slot][127:0];
      beat_last = read_half && slot_last[read_slot];
    end else begin
      beat_data = ob_data[127:0];
      beat_last = 1'b0;
    end
  end

  // Load the port registers straight from out_ready
  assign load = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= beat_data;
      out_last <= beat_last;
    end
  end

endmodule
