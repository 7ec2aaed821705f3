// Inbound port parser
module vpe_inbound (
  input  logic         clk,
  input  logic         clk_in,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  input  logic         in_ready,
  output logic         in_ready_next,

  output logic         ib_bank_valid,
  input  logic         ib_bank_ready,
  output logic [1:0]   ib_bank,
  output logic         ib_half,
  output logic [7:0]   ib_row,
  output logic [127:0] ib_data,

  output logic         ib_pat_valid,
  input  logic         ib_pat_ready,
  output logic [6:0]   ib_pat_index,
  output logic [63:0]  ib_pat_data,

  output logic         ib_imem_valid,
  output logic [7:0]   ib_imem_row,
  output logic [127:0] ib_imem_data,

  output logic         ib_cfg_valid,
  output logic [7:0]   ib_cfg_addr,
  output logic [31:0]  ib_cfg_data,

  output logic         ib_error,
  output logic [3:0]   bank_ib_en,
  output logic         pat_ib_en,
  output logic         imem_ib_en,
  output logic         in_en
);

  typedef enum logic [2:0] {
    HEADER,
    BANK,
    CONFIG,
    INSTRUCTION,
    PATTERN,
    DROP
  } parse_state_t;

  localparam logic [3:0] TYPE_BANK = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [3:0] TYPE_INSTRUCTION = 4'd3;
  localparam logic [3:0] TYPE_PATTERN = 4'd4;

  logic [127:0] entry_data [2];
  logic [1:0]   entry_last;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         accept;
  logic         pop;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [3:0]   head_type;
  logic         head_known;

  parse_state_t state;
  logic [1:0]   bank;
  logic [7:0]   row;
  logic         half;

  // Write the skid buffer of two beats straight from in_valid
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk_in) begin
    if (accept) begin
      entry_data[write_pointer] <= in_data;
      entry_last[write_pointer] <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  assign count_next = count + 2'(accept) - 2'(pop);

  // Stay ready while a beat in the next cycle still finds a free entry
  assign in_ready_next = count_next != 2'd2;

  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];

  // Decode the header at the head of the buffer
  assign head_type = head_data[3:0];
  assign head_known = head_type == TYPE_BANK
                   || head_type == TYPE_CONFIG
                   || head_type == TYPE_INSTRUCTION
                   || head_type == TYPE_PATTERN;

  // Hand each data beat to its user
  assign ib_bank_valid = head_valid && state == BANK;
  assign ib_bank = bank;
  assign ib_half = half;
  assign ib_row = row;
  assign ib_data = head_data;

  assign ib_pat_valid = head_valid && state == PATTERN;
  assign ib_pat_index = row[6:0];
  assign ib_pat_data = head_data[63:0];

  assign ib_imem_valid = head_valid && state == INSTRUCTION;
  assign ib_imem_row = row;
  assign ib_imem_data = head_data;

  assign ib_cfg_valid = head_valid && state == CONFIG;
  assign ib_cfg_addr = head_data[7:0];
  assign ib_cfg_data = head_data[63:32];

  assign ib_error = head_valid && state == HEADER && !head_known;

  // Take the head beat when its user takes it
  always_comb begin
    case (state)
      BANK: pop = head_valid && ib_bank_ready;
      PATTERN: pop = head_valid && ib_pat_ready;
      default: pop = head_valid;
    endcase
  end

  // Follow the packet, back to the header after the last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else if (pop) begin
      if (head_last) begin
        state <= HEADER;
      end else if (state == HEADER) begin
        case (head_type)
          TYPE_BANK: state <= BANK;
          TYPE_CONFIG: state <= CONFIG;
          TYPE_INSTRUCTION: state <= INSTRUCTION;
          TYPE_PATTERN: state <= PATTERN;
          default: state <= DROP;
        endcase
      end
    end
  end

  // Load the first row or index from the header, then step per beat
  always_ff @(posedge clk_in) begin
    if (pop) begin
      if (state == HEADER) begin
        bank <= head_data[9:8];
        half <= 1'b0;
        case (head_type)
          TYPE_INSTRUCTION: row <= head_data[25:18];
          TYPE_PATTERN: row <= {1'b0, head_data[22:16]};
          default: row <= head_data[23:16];
        endcase
      end else if (state == BANK) begin
        half <= !half;
        if (half) begin
          row <= row + 8'd1;
        end
      end else begin
        row <= row + 8'd1;
      end
    end
  end

  // Request clocks one cycle ahead of the beats that need them
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ib_en[b] = (state == BANK && bank == 2'(b))
                   || (head_valid && state == HEADER && head_type == TYPE_BANK
                       && head_data[9:8] == 2'(b));
    end
  end

  assign pat_ib_en = state == PATTERN
                  || (head_valid && state == HEADER && head_type == TYPE_PATTERN);

  assign imem_ib_en = state == INSTRUCTION
                   || (head_valid && state == HEADER && head_type == TYPE_INSTRUCTION);

  assign in_en = in_ready_next || count_next != 2'd0;

endmodule
