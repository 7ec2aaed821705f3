// Doha-VPE quad cluster testbench
`include "tb/doha_vpe_tb_pkg.svh"

module doha_vpe_quad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PES = 4;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_OUT = 256;
  localparam int MAX_EVENTS = 4096;
  localparam int META_LINES = 10;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int WAIT_LIMIT = 8000;
  localparam int REPORT_LIMIT = 8;
  localparam logic [131:0] EMPTY_LINE = {132{1'b1}};
  localparam logic [15:0] EMPTY_EVENT = 16'hffff;

  // Latencies at the cluster's ports: the PE's own and two cycles of the cluster's registers
  localparam int BUSY_RISE_CYCLES = 4;
  localparam int FIRST_EVENT_CYCLES = 11;
  // A halt of a loop over stores ends a cycle sooner at one phase of the loop
  localparam int HALT_FALL_MIN = 7;
  localparam int HALT_FALL_MAX = 8;
  // From the end of the cycle in which PE 0 takes a header of an unknown type
  localparam int HEADER_ERROR_CYCLES = 3;
  // Cycles after cp_busy of a PE falls at the port by which its last packet is in the next PE
  localparam int LINK_MARGIN = 8;
  // Cycles after the last beat of a program's packets before its cp_start
  localparam int START_GAP = 4;
  localparam int BOOT_RESET_CYCLES = 4;
  // Cycles after the first edge that samples rst_n high during which every control output stays 0
  localparam int RESET_QUIET_CYCLES = 3;

  localparam int STALL_CYCLES = 1500;
  localparam int ERROR_HOLD_CYCLES = 400;
  localparam int CORRELATION_LIMIT = 270;
  localparam int CONTROL_GAP = 40;
  // The macro models of all four PEs, and the windows in which they are counted
  localparam int MACROS = 60;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_WATCH_CYCLES = 32;
  localparam int SCAN_WATCH_CYCLES = 16;
  // The PE that the error case stops once
  localparam int ERROR_PE = 2;

  localparam logic [7:0] EVENT_HALT = 8'h01;
  localparam logic [7:0] EVENT_ACCESS = 8'he2;
  localparam logic [7:0] EVENT_TAKEN = 8'h30;

  localparam int PHASE_BOOT = 0;
  localparam int PHASE_MAIN = 1;
  localparam int PHASE_AFTER_RESET = 2;
  localparam int PHASE_EACH_START = 3;
  localparam int PHASES = 4;

  localparam int KIND_PIPELINE = 1;
  localparam int KIND_WORKLOAD = 2;
  localparam int KIND_CONTROL = 3;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_last;
  logic [127:0] in_data;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic out_ready;
  logic [3:0] cp_start;
  logic [3:0] cp_halt;
  logic [3:0] cp_event;
  logic [31:0] cp_event_code;
  logic [3:0] cp_busy;
  logic [3:0] cp_error;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  doha_vpe_quad dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .cp_start(cp_start),
    .cp_halt(cp_halt),
    .cp_event(cp_event),
    .cp_event_code(cp_event_code),
    .cp_busy(cp_busy),
    .cp_error(cp_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Sample every port just before the rising edge
  clocking sample_cb @(posedge clk);
    default input #1step;
    input rst_n;
    input in_valid;
    input in_ready;
    input out_valid;
    input out_last;
    input out_data;
    input out_ready;
    input cp_event;
    input cp_event_code;
    input cp_busy;
    input cp_error;
    input scan_out;
  endclocking

  real period_ns;
  real drive_delay_ns;
  real edge_ns;
  string test_name;
  int failures;
  int cycle;
  event engine_done;

  // Hold the current case
  string case_name;
  logic [31:0] case_meta [0:META_LINES-1];
  logic [131:0] boot_beats [0:MAX_BEATS-1];
  logic [131:0] main_beats [0:MAX_BEATS-1];
  logic [131:0] out_expected [0:MAX_OUT-1];
  logic [15:0] event_lines [0:MAX_EVENTS-1];
  int case_kind;
  int boot_count;
  int main_count;
  int out_count;
  int event_line_count;
  int case_blocks;
  int block_beats;
  int reset_block;
  int out_before_reset;
  int error_halts;

  // Expected events of each PE, in order, with the phase of each
  logic [7:0] expected_code [PES][$];
  int expected_phase [PES][$];
  int event_index [PES];
  int phase;
  logic compare_events;

  // Track the west port
  logic [131:0] west_queue [$];
  logic [131:0] after_reset_queue [$];
  logic offer_valid;
  int west_taken;
  int west_last_taken_cycle;
  logic check_full_rate;
  int full_rate_misses;

  // Track the east port
  logic ready_level;
  logic compare_east;
  int out_index;
  int out_mismatches;
  int east_taken;
  int out_hold_cycles;

  // Track the control ports
  logic [3:0] start_request;
  logic [3:0] halt_request;
  logic [3:0] start_after_reset;
  int start_cycle [PES];
  logic [3:0] busy_previous;
  logic [3:0] error_previous;
  logic [31:0] code_previous;
  int busy_rise_cycle [PES];
  int busy_fall_cycle [PES];
  real busy_fall_ns [PES];
  int halt_cycle [PES];
  int error_rise_cycle [PES];
  int error_fall_cycle [PES];
  int event_count [PES];
  int end_count [PES];
  int taken_count [PES];
  int access_count [PES];
  int first_event_cycle [PES];
  logic [7:0] first_event_code [PES];
  int event_cycles [PES][$];
  real event_ns [PES][$];
  logic [7:0] event_codes [PES][$];

  // Track resets
  int reset_request;
  int reset_left;
  logic reset_active;
  logic reset_low_previous;
  int reset_low_edge;
  int reset_high_edge;
  int resets_seen;
  logic reset_in_taken;
  logic reset_out_taken;
  logic reset_on_traffic;
  logic monitor_paused;
  int first_reset_edge;
  int first_take_after_reset;

  // Report a failure and stop after too many
  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      finish_bench();
    end
  endtask

  // Print the verdict and end the run
  task automatic finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  // Compare one east beat with the next expected one
  task automatic take_east_beat(input logic last, input logic [127:0] data);
    logic [131:0] expected;
    // The first reset reaches the streaming ports in the second cycle after edge L, through the
    // cluster's reset flop: a beat before then comes from the power-up state
    if (cycle <= first_reset_edge + 1) begin
      return;
    end
    east_taken = east_taken + 1;
    if (phase == PHASE_BOOT) begin
      fail($sformatf("east beat during the boot: last %0d data %032h", last, data));
      return;
    end
    if (!compare_east) begin
      return;
    end
    if (out_index >= out_count) begin
      fail($sformatf("unexpected east beat %0d: last %0d data %032h", out_index, last, data));
      out_index = out_index + 1;
      return;
    end
    expected = out_expected[out_index];
    if (last !== expected[128] || data !== expected[127:0]) begin
      out_mismatches = out_mismatches + 1;
      if (out_mismatches <= REPORT_LIMIT) begin
        fail($sformatf("east beat %0d: expected last %0d data %032h, got last %0d data %032h", out_index, expected[128],
                       expected[127:0], last, data));
      end
      else begin
        failures = failures + 1;
      end
    end
    out_index = out_index + 1;
  endtask

  // Give the index past the last expected event of PE k in a phase
  function automatic int phase_end(input int k, input int which);
    int index;
    index = 0;
    while (index < expected_phase[k].size() && expected_phase[k][index] <= which) begin
      index = index + 1;
    end
    return index;
  endfunction

  function automatic int phase_begin(input int k, input int which);
    int index;
    index = 0;
    while (index < expected_phase[k].size() && expected_phase[k][index] < which) begin
      index = index + 1;
    end
    return index;
  endfunction

  // Compare one event of PE k with the next expected one of the current phase
  task automatic take_event(input int k, input logic [7:0] code);
    event_count[k] = event_count[k] + 1;
    event_cycles[k].push_back(cycle);
    event_ns[k].push_back(edge_ns);
    event_codes[k].push_back(code);
    if (event_count[k] == 1) begin
      first_event_cycle[k] = cycle;
      first_event_code[k] = code;
    end
    if (code == EVENT_HALT) begin
      end_count[k] = end_count[k] + 1;
    end
    if (code == EVENT_TAKEN) begin
      taken_count[k] = taken_count[k] + 1;
    end
    if (code == EVENT_ACCESS) begin
      access_count[k] = access_count[k] + 1;
    end
    if (!compare_events) begin
      return;
    end
    if (event_index[k] >= phase_end(k, phase) || expected_phase[k][event_index[k]] != phase) begin
      fail($sformatf("PE %0d: unexpected event %02h in phase %0d (%0d expected events used)", k, code, phase,
                     event_index[k]));
      return;
    end
    if (code !== expected_code[k][event_index[k]]) begin
      fail($sformatf("PE %0d: event %0d is %02h, expected %02h", k, event_index[k], code, expected_code[k][event_index[k]]));
    end
    event_index[k] = event_index[k] + 1;
  endtask

  // Clear the per-start counts of the control ports
  task automatic clear_counts();
    for (int k = 0; k < PES; k++) begin
      event_count[k] = 0;
      event_cycles[k].delete();
      event_ns[k].delete();
      event_codes[k].delete();
      first_event_cycle[k] = -1;
    end
  endtask

  // Check the ports against the reset rules of the cluster
  task automatic check_reset_window(input logic low_now);
    logic in_window;
    logic ports_window;
    if (resets_seen == 0) begin
      return;
    end

    // Control outputs from the cycle after edge L to the third cycle after edge H
    in_window = cycle > reset_low_edge && (reset_high_edge < reset_low_edge || cycle <= reset_high_edge + RESET_QUIET_CYCLES);
    if (in_window && (sample_cb.cp_event !== 4'b0 || sample_cb.cp_event_code !== 32'b0 || sample_cb.cp_busy !== 4'b0
                      || sample_cb.cp_error !== 4'b0)) begin
      fail($sformatf("reset: cp_event %b cp_event_code %h cp_busy %b cp_error %b, expected 0 (edge L %0d)",
                     sample_cb.cp_event, sample_cb.cp_event_code, sample_cb.cp_busy, sample_cb.cp_error, reset_low_edge));
    end

    // Streaming ports from the second cycle after edge L to the first cycle after edge H
    ports_window = cycle > reset_low_edge + 1 && (reset_high_edge < reset_low_edge || cycle <= reset_high_edge + 1);
    if (ports_window && (sample_cb.in_ready !== 1'b0 || sample_cb.out_valid !== 1'b0)) begin
      fail($sformatf("reset: in_ready %b out_valid %b, expected 0 (edge L %0d)", sample_cb.in_ready, sample_cb.out_valid,
                     reset_low_edge));
    end
    if (reset_high_edge > reset_low_edge && cycle == reset_high_edge + 2 && sample_cb.in_ready !== 1'b1) begin
      fail("in_ready is not 1 in the second cycle after the reset");
    end
  endtask

  // Judge the cycle that the rising edge ends
  task automatic sample_cycle();
    logic low_now;
    logic [7:0] code;
    cycle = cycle + 1;
    edge_ns = $realtime;
    low_now = (sample_cb.rst_n !== 1'b1);
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end

    // Find the edges that begin and end a reset
    if (low_now && !reset_low_previous) begin
      reset_low_edge = cycle;
      resets_seen = resets_seen + 1;
      reset_active = 1'b1;
      if (resets_seen == 1) begin
        first_reset_edge = cycle;
      end
      reset_in_taken = offer_valid && sample_cb.in_ready === 1'b1;
      reset_out_taken = sample_cb.out_valid === 1'b1 && sample_cb.out_ready === 1'b1;
    end
    if (!low_now && reset_low_previous) begin
      reset_high_edge = cycle;
    end

    // Judge no output before the first reset has acted
    if (resets_seen == 0 || cycle <= first_reset_edge) begin
      reset_low_previous = low_now;
      return;
    end
    check_reset_window(low_now);
    // Leave scan_out unjudged: the layout joins it to the chains' tails, which carry the cluster's
    // flops in functional mode too

    // Check full rate on the west port
    if (offer_valid && sample_cb.in_ready !== 1'b1 && check_full_rate) begin
      full_rate_misses = full_rate_misses + 1;
      if (full_rate_misses <= REPORT_LIMIT) begin
        fail("in_ready is low while the west port writes at full rate");
      end
    end

    // Record east beats, events and status
    if (sample_cb.out_valid === 1'b1 && sample_cb.out_ready === 1'b1) begin
      take_east_beat(sample_cb.out_last, sample_cb.out_data);
    end
    if (sample_cb.out_valid === 1'b1 && sample_cb.out_ready !== 1'b1) begin
      out_hold_cycles = out_hold_cycles + 1;
    end
    for (int k = 0; k < PES; k++) begin
      code = sample_cb.cp_event_code[8 * k +: 8];
      if (monitor_paused) begin
        continue;
      end
      if (sample_cb.cp_event[k] === 1'b1) begin
        take_event(k, code);
      end
      else if (sample_cb.cp_event[k] !== 1'b0) begin
        fail($sformatf("cp_event[%0d] is %b", k, sample_cb.cp_event[k]));
      end

      // A PE's code changes only with its event, or in reset
      if (!low_now && !reset_low_previous && code !== code_previous[8 * k +: 8] && sample_cb.cp_event[k] !== 1'b1) begin
        fail($sformatf("cp_event_code of PE %0d changed from %02h to %02h with no event", k, code_previous[8 * k +: 8], code));
      end
      if (sample_cb.cp_busy[k] === 1'b1 && !busy_previous[k]) begin
        busy_rise_cycle[k] = cycle;
      end
      if (sample_cb.cp_busy[k] !== 1'b1 && busy_previous[k]) begin
        busy_fall_cycle[k] = cycle;
        busy_fall_ns[k] = edge_ns;
      end
      if (sample_cb.cp_error[k] === 1'b1 && !error_previous[k]) begin
        error_rise_cycle[k] = cycle;
      end
      if (sample_cb.cp_error[k] !== 1'b1 && error_previous[k]) begin
        error_fall_cycle[k] = cycle;
      end
    end
    busy_previous = sample_cb.cp_busy;
    error_previous = sample_cb.cp_error;
    code_previous = sample_cb.cp_event_code;

    // Retire a west beat taken at this edge
    if (offer_valid && sample_cb.in_ready === 1'b1) begin
      void'(west_queue.pop_front());
      west_taken = west_taken + 1;
      west_last_taken_cycle = cycle;
      if (first_take_after_reset < reset_high_edge && reset_high_edge > reset_low_edge) begin
        first_take_after_reset = cycle;
      end
      offer_valid = 1'b0;
    end

    // Drop what a reset cuts off, and offer the queued beats from the first cycle after it
    if (low_now && !reset_low_previous) begin
      west_queue.delete();
      offer_valid = 1'b0;
    end
    if (!low_now && reset_low_previous) begin
      west_queue = after_reset_queue;
      after_reset_queue.delete();
      reset_active = 1'b0;
    end
    reset_low_previous = low_now;
  endtask

  // Drive the inputs of the cycle that has just begun
  task automatic drive_cycle();
    logic first_after;
    first_after = !reset_low_previous && reset_high_edge == cycle && resets_seen > 0;

    // Offer the next west beat
    if (!offer_valid && west_queue.size() > 0) begin
      offer_valid = 1'b1;
    end
    in_valid = offer_valid;
    if (offer_valid) begin
      in_last = west_queue[0][128];
      in_data = west_queue[0][127:0];
    end
    else begin
      in_last = 1'b0;
      in_data = '0;
    end

    // Drive reset, where asked in a cycle in which both ports move a beat
    if (reset_on_traffic) begin
      if (offer_valid && in_ready === 1'b1 && out_valid === 1'b1) begin
        reset_on_traffic = 1'b0;
        ready_level = 1'b1;
        reset_left = reset_request;
        reset_request = 0;
      end
    end
    else if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left = reset_left - 1;
    end
    else begin
      rst_n = 1'b1;
    end

    // Drive start and halt
    cp_start = start_request | (first_after ? start_after_reset : 4'b0);
    cp_halt = halt_request;
    for (int k = 0; k < PES; k++) begin
      if (cp_start[k]) begin
        start_cycle[k] = cycle + 1;
      end
      if (cp_halt[k]) begin
        halt_cycle[k] = cycle + 1;
      end
    end
    if (first_after) begin
      start_after_reset = 4'b0;
    end
    start_request = 4'b0;
    halt_request = 4'b0;
    out_ready = ready_level;
  endtask

  // Run the clock
  initial begin : clock_generator
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    drive_delay_ns = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // Give the macro models their sample point, where every input is settled
  always @(negedge clk) begin
    -> doha_vpe_tb_pkg::sample_event;
  end

  // Sample at each rising edge, then drive a fifth of a period later
  initial begin : engine
    forever begin
      @(sample_cb);
      sample_cycle();
      #(drive_delay_ns);
      drive_cycle();
      -> engine_done;
    end
  end

  task automatic next_cycle();
    @(engine_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(engine_done);
    end
  endtask

  // Wait until a cycle number has been sampled
  task automatic wait_until(input int target);
    while (cycle < target) begin
      next_cycle();
    end
  endtask

  // Queue beats on the west port, for the first cycle after a reset while one is in progress
  task automatic push_beat(input logic [131:0] line);
    if (reset_active) begin
      after_reset_queue.push_back(line);
    end
    else begin
      west_queue.push_back(line);
    end
  endtask

  function automatic logic west_busy();
    return west_queue.size() > 0 || after_reset_queue.size() > 0 || offer_valid;
  endfunction

  task automatic wait_west_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (west_busy()) begin
      next_cycle();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: west beats not taken after %0d cycles (%0d left)", what, limit, west_queue.size()));
        finish_bench();
      end
    end
  endtask

  // Apply a reset of a number of cycles and wait for the first cycle after it
  task automatic apply_reset(input int cycles);
    int seen_before;
    seen_before = resets_seen;
    reset_request = cycles;
    next_cycle();
    while (resets_seen == seen_before || reset_high_edge <= reset_low_edge) begin
      next_cycle();
    end
  endtask

  // Pulse cp_start and cp_halt in the next cycle
  task automatic pulse(input logic [3:0] start, input logic [3:0] halt);
    start_request = start;
    halt_request = halt;
    next_cycle();
  endtask

  // Wait until PE k has raised its n-th halt event and cp_busy has fallen, then the link margin
  task automatic wait_end(input int k, input int count, input string what);
    int waited;
    waited = 0;
    while (end_count[k] < count || busy_previous[k] || cycle < start_cycle[k] + BUSY_RISE_CYCLES) begin
      next_cycle();
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: PE %0d has %0d of %0d halt events after %0d cycles", what, k, end_count[k], count, WAIT_LIMIT));
        finish_bench();
      end
    end
    wait_until(busy_fall_cycle[k] + LINK_MARGIN);
  endtask

  // Check that PE k raised every expected event of a phase
  task automatic check_phase_done(input int which, input string what);
    for (int k = 0; k < PES; k++) begin
      if (event_index[k] != phase_end(k, which)) begin
        fail($sformatf("%s: PE %0d raised %0d of the %0d expected events", what, k, event_index[k] - phase_begin(k, which),
                       phase_end(k, which) - phase_begin(k, which)));
      end
    end
  endtask

  // Move every PE's expected events to a phase, past any that a reset cut off
  task automatic enter_phase(input int which);
    phase = which;
    for (int k = 0; k < PES; k++) begin
      event_index[k] = phase_begin(k, which);
    end
  endtask

  // Read the files of one case
  task automatic load_case(input string name);
    string base;
    string suffixes [5];
    int file;
    int k;
    case_name = name;
    base = {"quad/tests/cases/", name};
    suffixes = '{".meta.hex", ".boot.hex", ".in.hex", ".out.hex", ".ev.hex"};
    foreach (case_meta[index]) begin
      case_meta[index] = '1;
    end
    foreach (boot_beats[index]) begin
      boot_beats[index] = EMPTY_LINE;
      main_beats[index] = EMPTY_LINE;
    end
    foreach (out_expected[index]) begin
      out_expected[index] = EMPTY_LINE;
    end
    foreach (event_lines[index]) begin
      event_lines[index] = EMPTY_EVENT;
    end
    foreach (suffixes[index]) begin
      file = $fopen({base, suffixes[index]}, "r");
      if (file == 0) begin
        fail($sformatf("case %s: %s%s is missing", name, base, suffixes[index]));
        finish_bench();
      end
      $fclose(file);
    end
    $readmemh({base, ".meta.hex"}, case_meta);
    $readmemh({base, ".boot.hex"}, boot_beats);
    $readmemh({base, ".in.hex"}, main_beats);
    $readmemh({base, ".out.hex"}, out_expected);
    $readmemh({base, ".ev.hex"}, event_lines);
    if (case_meta[META_LINES - 1] === '1) begin
      fail($sformatf("case %s: the meta file has fewer than %0d lines", name, META_LINES));
      finish_bench();
    end
    case_kind = case_meta[0];
    boot_count = case_meta[1];
    main_count = case_meta[2];
    out_count = case_meta[3];
    event_line_count = case_meta[4];
    case_blocks = case_meta[5];
    block_beats = case_meta[6];
    reset_block = case_meta[7];
    out_before_reset = case_meta[8];
    error_halts = case_meta[9];
    if (boot_count > MAX_BEATS || main_count > MAX_BEATS || out_count > MAX_OUT || event_line_count > MAX_EVENTS) begin
      fail($sformatf("case %s: a count is over the testbench's arrays", name));
      finish_bench();
    end

    // Check that every counted line is present and well formed
    for (int index = 0; index < boot_count; index++) begin
      if (boot_beats[index][131:129] !== 3'b000) begin
        fail($sformatf("case %s: boot line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
    end
    for (int index = 0; index < main_count; index++) begin
      if (main_beats[index][131:129] !== 3'b000) begin
        fail($sformatf("case %s: main line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
    end
    for (int index = 0; index < out_count; index++) begin
      if (out_expected[index][131:129] !== 3'b000) begin
        fail($sformatf("case %s: out line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
    end
    for (k = 0; k < PES; k++) begin
      expected_code[k].delete();
      expected_phase[k].delete();
    end
    for (int index = 0; index < event_line_count; index++) begin
      if (event_lines[index] === EMPTY_EVENT || event_lines[index][11:8] >= PES || event_lines[index][15:12] >= PHASES) begin
        fail($sformatf("case %s: event line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
      k = event_lines[index][11:8];
      expected_code[k].push_back(event_lines[index][7:0]);
      expected_phase[k].push_back(event_lines[index][15:12]);
    end
    $display("case %s: kind %0d, %0d boot beats, %0d main beats, %0d east beats, %0d events, %0d blocks", name, case_kind,
             boot_count, main_count, out_count, event_line_count, case_blocks);
  endtask

  // Load all four PEs through the chain, then reset the cluster
  task automatic boot_cluster();
    int begin_cycle;
    begin_cycle = cycle;
    enter_phase(PHASE_BOOT);
    compare_events = 1'b1;
    for (int index = 0; index < boot_count; index++) begin
      push_beat(boot_beats[index]);
    end
    wait_west_idle(4 * boot_count + 100, "boot");
    wait_until(west_last_taken_cycle + START_GAP);
    for (int k = 0; k < PES - 1; k++) begin
      pulse(4'b1 << k, 4'b0);
      wait_end(k, 1, "boot");
      $display("boot: PE %0d forwarded the next PE's load, ending at cycle %0d", k, busy_fall_cycle[k]);
    end
    check_phase_done(PHASE_BOOT, "boot");
    apply_reset(BOOT_RESET_CYCLES);
    wait_cycles(RESET_QUIET_CYCLES + 2);
    enter_phase(PHASE_MAIN);
    for (int k = 0; k < PES; k++) begin
      end_count[k] = 0;
      taken_count[k] = 0;
      access_count[k] = 0;
    end
    clear_counts();
    $display("boot: four PEs loaded through the chain and reset in %0d cycles", cycle - begin_cycle);
  endtask

  // Run blocks through the pipeline by the chain protocol
  task automatic run_pipeline(input int first, input int count, input int stall_after, input logic reset_on_stall);
    int done [PES];
    int sent;
    logic running [PES];
    logic seen_busy [PES];
    int ends_before [PES];
    int access_before [PES];
    int error_halt_cycle [PES];
    logic error_pending [PES];
    int held_by_target [PES];
    int stall_begin;
    logic stalled;
    logic [3:0] mask;
    int begin_cycle;
    int waited;
    logic hold_last_block;
    int resets_before;
    logic restarted [PES];

    begin_cycle = cycle;
    resets_before = resets_seen;
    sent = 0;
    stalled = 1'b0;
    stall_begin = -1;
    hold_last_block = reset_on_stall;
    for (int k = 0; k < PES; k++) begin
      done[k] = 0;
      running[k] = 1'b0;
      seen_busy[k] = 1'b0;
      error_pending[k] = 1'b0;
      held_by_target[k] = 0;
      error_halt_cycle[k] = 0;
      restarted[k] = 1'b0;
    end
    waited = 0;
    while (done[PES - 1] < count) begin
      // Write PE 0's next block once PE 0 has taken the last one
      if (sent < count && taken_count[0] >= sent && !west_busy()
          && !(hold_last_block && sent == count - 1 && sample_cb.out_valid !== 1'b1)) begin
        for (int index = 0; index < block_beats; index++) begin
          push_beat(main_beats[block_beats * (first + sent) + index]);
        end
        if (hold_last_block && sent == count - 1) begin
          reset_on_traffic = 1'b1;
          reset_request = 5;
        end
        sent = sent + 1;
      end

      // Stop the east port after the first east beat, for a long stretch
      if (stall_after >= 0 && stall_begin < 0 && east_taken > stall_after) begin
        stall_begin = cycle;
        stalled = 1'b1;
        ready_level = 1'b0;
        $display("stall: out_ready held low from cycle %0d", cycle);
      end
      if (stalled && !reset_on_stall && cycle >= stall_begin + STALL_CYCLES) begin
        stalled = 1'b0;
        ready_level = 1'b1;
        $display("stall: out_ready high again at cycle %0d, %0d cycles with out_valid held", cycle, out_hold_cycles);
      end
      if (reset_on_stall && resets_seen > resets_before && cycle > reset_low_edge) begin
        return;
      end

      // Note each run's end: a halt event, or an error with cp_error
      for (int k = 0; k < PES; k++) begin
        if (running[k] && busy_previous[k] && !seen_busy[k]) begin
          seen_busy[k] = 1'b1;

          // A start clears cp_error in the cycle in which cp_busy rises
          if (restarted[k]) begin
            restarted[k] = 1'b0;
            if (error_previous[k] !== 1'b0 || error_fall_cycle[k] != busy_rise_cycle[k]) begin
              fail($sformatf("PE %0d: cp_error fell in cycle %0d, not with cp_busy in cycle %0d", k, error_fall_cycle[k],
                             busy_rise_cycle[k]));
            end
          end
        end
        if (running[k] && seen_busy[k] && !busy_previous[k]) begin
          running[k] = 1'b0;
          seen_busy[k] = 1'b0;
          if (end_count[k] == ends_before[k] + 1) begin
            done[k] = done[k] + 1;
          end
          else if (access_count[k] == access_before[k] + 1 && error_previous[k]) begin
            error_pending[k] = 1'b1;
            error_halt_cycle[k] = cycle;
            $display("error: PE %0d stopped on block %0d with cp_error at cycle %0d", k, done[k], cycle);
          end
          else begin
            fail($sformatf("PE %0d halted on block %0d with neither its halt event nor an access error", k, done[k]));
            finish_bench();
          end
        end
      end

      // Start each PE whose input is in place and whose next PE has taken its last block
      mask = 4'b0;
      for (int k = PES - 1; k >= 0; k--) begin
        logic input_ready;
        logic target_free;
        if (running[k] || done[k] >= count) begin
          continue;
        end
        if (k == 0) begin
          input_ready = sent > done[0] && !west_busy() && cycle >= west_last_taken_cycle + START_GAP;
        end
        else begin
          input_ready = done[k - 1] > done[k] && !running[k - 1] && cycle >= busy_fall_cycle[k - 1] + LINK_MARGIN;
        end
        target_free = k == PES - 1 || taken_count[k + 1] >= done[k];
        if (error_pending[k] && cycle < error_halt_cycle[k] + ERROR_HOLD_CYCLES) begin
          continue;
        end
        if (input_ready && !target_free) begin
          held_by_target[k] = held_by_target[k] + 1;
        end
        if (input_ready && target_free) begin
          mask[k] = 1'b1;
          running[k] = 1'b1;
          ends_before[k] = end_count[k];
          access_before[k] = access_count[k];
          if (error_pending[k]) begin
            error_pending[k] = 1'b0;
            restarted[k] = 1'b1;
            $display("error: PE %0d started again on block %0d at cycle %0d, with the chain held for %0d cycles", k,
                     done[k], cycle + 1, cycle - error_halt_cycle[k]);
          end
        end
      end
      start_request = mask;
      next_cycle();
      waited = waited + 1;
      if (waited > 4 * WAIT_LIMIT) begin
        fail($sformatf("pipeline: blocks done %0d %0d %0d %0d of %0d after %0d cycles", done[0], done[1], done[2], done[3],
                       count, waited));
        finish_bench();
      end
    end
    wait_until(busy_fall_cycle[PES - 1] + LINK_MARGIN);
    $display("pipeline: %0d blocks through four PEs in %0d cycles, the next PE not yet free in %0d %0d %0d cycles", count,
             cycle - begin_cycle, held_by_target[0], held_by_target[1], held_by_target[2]);
    if (stall_after >= 0 && held_by_target[PES - 2] == 0) begin
      fail("stall: PE 2 was never held back by PE 3");
    end
    if (error_halts > 0 && held_by_target[ERROR_PE - 1] == 0) begin
      fail($sformatf("error: PE %0d was never held back by PE %0d", ERROR_PE - 1, ERROR_PE));
    end
  endtask

  // Begin comparing the east beats of the case from an index
  task automatic begin_east(input int index);
    compare_east = 1'b1;
    out_index = index;
    out_mismatches = 0;
  endtask

  task automatic check_east_done(input int count, input string what);
    if (out_index != count) begin
      fail($sformatf("%s: %0d east beats, expected %0d", what, out_index, count));
    end
  endtask

  // Pipeline runs: chain, stall, error
  task automatic test_pipeline(input string name, input int stall_after);
    load_case(name);
    boot_cluster();
    begin_east(0);
    run_pipeline(0, case_blocks, stall_after, 1'b0);
    check_east_done(out_count, name);
    check_phase_done(PHASE_MAIN, name);
    for (int k = 0; k < PES; k++) begin
      if (error_previous[k] !== 1'b0) begin
        fail($sformatf("%s: cp_error of PE %0d is set at the end", name, k));
      end
    end
    if (error_halts != access_count[ERROR_PE]) begin
      fail($sformatf("%s: PE %0d stopped %0d times with an error, expected %0d", name, ERROR_PE, access_count[ERROR_PE],
                     error_halts));
    end
    $display("%s: %0d east beats and every PE's events compared", name, out_index);
  endtask

  // Reset while both ports move beats, take a beat in the first cycle that can, and run on
  task automatic test_reset();
    load_case("reset");
    boot_cluster();
    begin_east(0);
    ready_level = 1'b0;
    run_pipeline(0, reset_block, -1, 1'b1);
    if (out_index > out_before_reset) begin
      fail($sformatf("reset: %0d east beats before the reset, more than the %0d of its blocks", out_index, out_before_reset));
    end
    if (!reset_in_taken || !reset_out_taken) begin
      fail($sformatf("reset not in mid-traffic: west beat taken %b, east beat taken %b", reset_in_taken, reset_out_taken));
    end
    $display("reset: from edge %0d, with a west and an east beat at that edge and %0d east beats before it", reset_low_edge,
             out_index);

    // Queue the next block during the reset, so that it is offered from the first cycle after it
    enter_phase(PHASE_AFTER_RESET);
    for (int k = 0; k < PES; k++) begin
      end_count[k] = 0;
      taken_count[k] = 0;
      access_count[k] = 0;
    end
    begin_east(out_before_reset);
    run_pipeline(reset_block, case_blocks - reset_block, -1, 1'b0);
    if (first_take_after_reset != reset_high_edge + 2) begin
      fail($sformatf("reset: the first west beat after the reset was taken in cycle %0d, not %0d", first_take_after_reset,
                     reset_high_edge + 2));
    end
    check_east_done(out_count, "reset");
    check_phase_done(PHASE_AFTER_RESET, "reset");
    $display("reset: the first west beat after it taken in the second cycle after edge H, %0d blocks after it compared",
             case_blocks - reset_block);
  endtask

  // The correlation in every PE, with the west port writing bank 3 of PE 0 at full rate
  task automatic test_workload();
    int longest;
    int worst_pe;
    int gap;
    int blocks_seen;
    real full_start_ns;
    real full_end_ns;
    real workload_end_ns;
    int begin_cycle;
    load_case("workload");
    boot_cluster();
    begin_east(0);
    begin_cycle = cycle;
    pulse(4'b1111, 4'b0);
    check_full_rate = 1'b1;
    for (int index = 0; index < main_count; index++) begin
      push_beat(main_beats[index]);
    end
    for (int k = 0; k < PES; k++) begin
      wait_end(k, 1, "workload");
    end
    check_full_rate = 1'b0;
    if (west_busy()) begin
      fail("workload: the bank 3 stream was not taken by the end");
    end
    if (full_rate_misses > 0) begin
      fail($sformatf("workload: in_ready was low in %0d cycles of the bank 3 stream", full_rate_misses));
    end
    check_east_done(out_count, "workload");
    check_phase_done(PHASE_MAIN, "workload");

    // Take the figure from the events that end the blocks of each PE
    longest = 0;
    worst_pe = 0;
    full_start_ns = 0.0;
    full_end_ns = 1.0e12;
    workload_end_ns = 0.0;
    for (int k = 0; k < PES; k++) begin
      int last_block_cycle;
      int first_index;
      blocks_seen = 0;
      last_block_cycle = 0;
      first_index = -1;
      for (int index = 0; index < event_codes[k].size(); index++) begin
        if (event_codes[k][index] == EVENT_HALT) begin
          continue;
        end
        if (blocks_seen > 0) begin
          gap = event_cycles[k][index] - last_block_cycle;
          $display("PE %0d: correlation block %0d ends %0d cycles after block %0d", k, blocks_seen, gap, blocks_seen - 1);
          if (gap > longest) begin
            longest = gap;
            worst_pe = k;
          end
        end
        else begin
          first_index = index;
        end
        last_block_cycle = event_cycles[k][index];
        blocks_seen = blocks_seen + 1;
        if (blocks_seen == case_blocks && event_ns[k][index] < full_end_ns) begin
          full_end_ns = event_ns[k][index];
        end
      end
      if (blocks_seen != case_blocks || first_index < 0) begin
        fail($sformatf("workload: PE %0d ended %0d correlation blocks, expected %0d", k, blocks_seen, case_blocks));
        finish_bench();
      end
      if (event_ns[k][first_index] > full_start_ns) begin
        full_start_ns = event_ns[k][first_index];
      end
      if (busy_fall_ns[k] > workload_end_ns) begin
        workload_end_ns = busy_fall_ns[k];
      end
    end
    $display("workload: %0d cycles, worst block gap %0d cycles in PE %0d", cycle - begin_cycle, longest, worst_pe);
    $display("FIGURE corr_cycles %0d", longest);
    if (longest > CORRELATION_LIMIT) begin
      fail($sformatf("corr_cycles %0d is over the limit of %0d", longest, CORRELATION_LIMIT));
    end

    // Bound the full-load window by the blocks in which all four PEs compute
    $display("FIGURE full_start_ns %0.3f", full_start_ns);
    $display("FIGURE full_end_ns %0.3f", full_end_ns);
    $display("FIGURE workload_end_ns %0.3f", workload_end_ns);
    if (full_end_ns <= full_start_ns) begin
      fail("workload: the full-load window is empty");
    end
  endtask

  // Start PE k alone and check its busy rise, its first event and that no other PE moves
  task automatic start_alone(input int k, input logic [3:0] busy_expected);
    int rise_before;
    rise_before = busy_rise_cycle[k];
    event_index[k] = phase_begin(k, PHASE_EACH_START);
    event_count[k] = 0;
    first_event_cycle[k] = -1;
    pulse(4'b1 << k, 4'b0);
    wait_until(start_cycle[k] + FIRST_EVENT_CYCLES + 1);
    if (busy_rise_cycle[k] != start_cycle[k] + BUSY_RISE_CYCLES) begin
      fail($sformatf("PE %0d: cp_busy rose in cycle %0d after cp_start in cycle %0d, expected %0d cycles", k,
                     busy_rise_cycle[k], start_cycle[k], BUSY_RISE_CYCLES));
    end
    if (first_event_cycle[k] != start_cycle[k] + FIRST_EVENT_CYCLES) begin
      fail($sformatf("PE %0d: first event in cycle %0d after cp_start in cycle %0d, expected %0d cycles", k,
                     first_event_cycle[k], start_cycle[k], FIRST_EVENT_CYCLES));
    end
    if (busy_previous !== (busy_expected | (4'b1 << k))) begin
      fail($sformatf("PE %0d started: cp_busy %b, expected %b", k, busy_previous, busy_expected | (4'b1 << k)));
    end
  endtask

  // Halt PE k alone and check its busy fall and that the others keep running
  task automatic halt_alone(input int k, input logic [3:0] busy_expected);
    logic [3:0] error_before;
    error_before = error_previous;
    pulse(4'b0, 4'b1 << k);
    wait_until(halt_cycle[k] + HALT_FALL_MAX + 1);
    if (busy_fall_cycle[k] < halt_cycle[k] + HALT_FALL_MIN || busy_fall_cycle[k] > halt_cycle[k] + HALT_FALL_MAX) begin
      fail($sformatf("PE %0d: cp_busy fell in cycle %0d, expected %0d to %0d cycles after cp_halt in cycle %0d", k,
                     busy_fall_cycle[k], HALT_FALL_MIN, HALT_FALL_MAX, halt_cycle[k]));
    end
    $display("PE %0d: cp_busy fell %0d cycles after cp_halt", k, busy_fall_cycle[k] - halt_cycle[k]);
    if (busy_previous !== (busy_expected & ~(4'b1 << k))) begin
      fail($sformatf("PE %0d halted: cp_busy %b, expected %b", k, busy_previous, busy_expected & ~(4'b1 << k)));
    end
    if (error_previous !== error_before) begin
      fail($sformatf("PE %0d halted: cp_error went from %b to %b", k, error_before, error_previous));
    end
  endtask

  // Count every macro of the four PEs over a window: its cycles, chip enables and clock edges
  task automatic watch_macros(input doha_vpe_tb_pkg::watch_t mode, input int cycles, input int edges_expected,
                              input logic check_enables, input string what);
    int enabled;
    int clocked;
    int failures_before;
    failures_before = failures;
    doha_vpe_tb_pkg::clear_counts();
    doha_vpe_tb_pkg::watch = mode;
    wait_cycles(cycles);
    doha_vpe_tb_pkg::watch = doha_vpe_tb_pkg::WATCH_OFF;
    if (doha_vpe_tb_pkg::samples.size() != MACROS) begin
      fail($sformatf("%s: %0d macro models reported, expected %0d", what, doha_vpe_tb_pkg::samples.size(), MACROS));
    end
    foreach (doha_vpe_tb_pkg::samples[name]) begin
      enabled = doha_vpe_tb_pkg::enables.exists(name) ? doha_vpe_tb_pkg::enables[name] : 0;
      clocked = doha_vpe_tb_pkg::edges.exists(name) ? doha_vpe_tb_pkg::edges[name] : 0;
      if (doha_vpe_tb_pkg::samples[name] != cycles || (check_enables && enabled != 0) || clocked != edges_expected) begin
        fail($sformatf("%s: %s enabled in %0d and clocked in %0d of %0d cycles, expected 0 and %0d", what, name, enabled,
                       clocked, doha_vpe_tb_pkg::samples[name], edges_expected));
      end
    end
    if (failures == failures_before) begin
      $display("%s: %0d macros, each clocked in %0d of %0d cycles", what, MACROS, edges_expected, cycles);
    end
  endtask

  // With every PE idle, see each PE's macros quiet, then clocked in every cycle while scan_en opens the gates
  task automatic test_scan_enable();
    wait_cycles(SETTLE_CYCLES);
    watch_macros(doha_vpe_tb_pkg::WATCH_IDLE, IDLE_WATCH_CYCLES, 0, 1'b1, "idle with scan_en low");

    // Scan flops of a netlist shift while scan_en is high, so judge only the clocks, then reset
    monitor_paused = 1'b1;
    compare_events = 1'b0;
    scan_en = 1'b1;
    wait_cycles(2);
    watch_macros(doha_vpe_tb_pkg::WATCH_STALL, SCAN_WATCH_CYCLES, SCAN_WATCH_CYCLES, 1'b0, "idle with scan_en high");
    scan_en = 1'b0;
    wait_cycles(2);
    monitor_paused = 1'b0;
    apply_reset(BOOT_RESET_CYCLES);
    wait_cycles(RESET_QUIET_CYCLES + 2);
  endtask

  // Every control latency for each PE alone, every control output through a reset, halts and restarts
  task automatic test_control();
    logic [3:0] busy_expected;
    int header_cycle;
    int rise_before;
    load_case("control");
    boot_cluster();
    enter_phase(PHASE_EACH_START);

    // Start the PEs one at a time from the east, so that each PE's unknown packet meets a running PE
    busy_expected = 4'b0;
    for (int k = PES - 1; k >= 0; k--) begin
      start_alone(k, busy_expected);
      busy_expected[k] = 1'b1;
      wait_cycles(CONTROL_GAP);
      if (k < PES - 1 && (error_previous[k + 1] !== 1'b1 || error_rise_cycle[k + 1] <= start_cycle[k])) begin
        fail($sformatf("PE %0d's packet of an unknown type did not set cp_error of PE %0d", k, k + 1));
      end
      if (error_previous[k] !== 1'b0) begin
        fail($sformatf("PE %0d: cp_error set before any packet of an unknown type reached it", k));
      end
    end

    // Send PE 0 a header of an unknown type and time its cp_error
    push_beat({3'b000, 1'b1, 124'h0, 4'h5});
    wait_west_idle(20, "unknown header");
    header_cycle = west_last_taken_cycle;
    wait_cycles(HEADER_ERROR_CYCLES + 2);
    if (error_rise_cycle[0] != header_cycle + HEADER_ERROR_CYCLES) begin
      fail($sformatf("PE 0: cp_error rose in cycle %0d for a header taken in cycle %0d, expected %0d cycles",
                     error_rise_cycle[0], header_cycle, HEADER_ERROR_CYCLES));
    end
    if (busy_previous !== 4'b1111 || error_previous !== 4'b1111) begin
      fail($sformatf("before the reset: cp_busy %b cp_error %b, expected all 1", busy_previous, error_previous));
    end
    $display("control: each PE started alone, busy after %0d cycles, first event after %0d, cp_error after %0d",
             BUSY_RISE_CYCLES, FIRST_EVENT_CYCLES, HEADER_ERROR_CYCLES);

    // Reset for the shortest time with every PE busy, in error and raising events, and start all at once after it
    while (sample_cb.cp_event === 4'b0) begin
      next_cycle();
    end
    start_after_reset = 4'b1111;
    apply_reset(3);
    for (int k = 0; k < PES; k++) begin
      event_index[k] = phase_begin(k, PHASE_EACH_START);
      event_count[k] = 0;
      first_event_cycle[k] = -1;
    end
    wait_until(reset_high_edge + 1 + FIRST_EVENT_CYCLES + 1);
    for (int k = 0; k < PES; k++) begin
      if (start_cycle[k] != reset_high_edge + 1) begin
        fail($sformatf("PE %0d: cp_start not driven in the first cycle after the reset", k));
      end
      if (busy_rise_cycle[k] != reset_high_edge + 1 + BUSY_RISE_CYCLES) begin
        fail($sformatf("PE %0d: cp_busy rose in cycle %0d after a start in the first cycle after the reset (%0d)", k,
                       busy_rise_cycle[k], reset_high_edge + 1));
      end
      if (first_event_cycle[k] != reset_high_edge + 1 + FIRST_EVENT_CYCLES) begin
        fail($sformatf("PE %0d: first event in cycle %0d after a start in the first cycle after the reset (%0d)", k,
                       first_event_cycle[k], reset_high_edge + 1));
      end
    end
    $display("control: reset of 3 cycles with every PE busy and in error, all four started in the first cycle after it");
    wait_cycles(CONTROL_GAP);

    // Halt the PEs one at a time
    busy_expected = 4'b1111;
    for (int k = 0; k < PES; k++) begin
      halt_alone(k, busy_expected);
      busy_expected[k] = 1'b0;
    end

    // Drop a start that comes with a halt
    rise_before = busy_rise_cycle[0];
    pulse(4'b0001, 4'b0001);
    wait_cycles(BUSY_RISE_CYCLES + 16);
    if (busy_rise_cycle[0] != rise_before || busy_previous !== 4'b0) begin
      fail("PE 0: cp_start together with cp_halt started the core");
    end

    // Start PE 1, which has cp_error set, and see the start clear it with the busy rise
    if (error_previous[1] !== 1'b1) begin
      fail("PE 1: cp_error not set before the restart");
    end
    start_alone(1, 4'b0);
    if (error_fall_cycle[1] != start_cycle[1] + BUSY_RISE_CYCLES) begin
      fail($sformatf("PE 1: cp_error fell in cycle %0d after cp_start in cycle %0d, expected %0d cycles", error_fall_cycle[1],
                     start_cycle[1], BUSY_RISE_CYCLES));
    end
    halt_alone(1, 4'b0010);
    if (busy_previous !== 4'b0) begin
      fail($sformatf("control: cp_busy %b at the end, expected 0", busy_previous));
    end
    $display("control: halts after %0d to %0d cycles, each PE alone, start with halt dropped, restart clears cp_error",
             HALT_FALL_MIN, HALT_FALL_MAX);
    test_scan_enable();
  endtask

  // Pattern-load packets on the west port
  localparam int LANES = 16;
  localparam int PATTERNS = 128;
  localparam int PATTERN_PACKETS = 6;
  localparam int PATTERN_SETTLE_CYCLES = 5;
  localparam logic [9:0] PATTERN_PROGRAM = 10'h100;

  // Send these packets in order: four from index 0, three of one, then after other packets
  localparam logic [6:0] PACKET_FIRST [PATTERN_PACKETS] = '{7'h00, 7'h30, 7'h31, 7'h45, 7'h7f, 7'h20};
  localparam int PACKET_COUNT [PATTERN_PACKETS] = '{4, 1, 1, 1, 3, 1};

  logic [63:0] pattern_model [PATTERNS];
  logic pattern_loaded [PATTERNS];

  // Encode the instructions of the pattern program
  function automatic logic [31:0] vector_op(input logic custom1, input logic [2:0] func, input logic [1:0] bsrc,
                                            input logic [1:0] asrc, input logic [4:0] rs2, input logic [4:0] rs1,
                                            input logic [7:0] immediate);
    return {func, bsrc, asrc, rs2, rs1, immediate[7:5], immediate[4:0], custom1 ? 7'b0101011 : 7'b0001011};
  endfunction

  localparam logic [31:0] RV_LUI_X1_EVENT = {20'h00001, 5'd1, 7'b0110111};
  localparam logic [31:0] RV_SW_X2_EVENT = {7'b0, 5'd2, 5'd1, 3'b010, 5'b0, 7'b0100011};
  localparam logic [31:0] RV_ECALL = 32'h00000073;
  localparam logic [31:0] RV_NOP = 32'h00000013;

  // Give lane j of the source row a value whose low byte names it
  function automatic logic [15:0] source_value(input int lane);
    return {8'h5a, 4'(lane), 4'(15 - lane)};
  endfunction

  // Make each pattern of a packet from its place in the test
  function automatic logic [63:0] pattern_value(input int packet, input int index);
    logic [63:0] value;
    value = 64'h9e3779b97f4a7c15 * 64'(16 * packet + index + 1);
    return value ^ (value >> 31);
  endfunction

  // Queue one pattern-load packet, with the unnamed bits [127:64] filled
  task automatic push_pattern_packet(input int packet);
    logic [63:0] value;
    push_beat({3'b000, 1'b0, 105'b0, PACKET_FIRST[packet], 12'b0, 4'h4});
    for (int index = 0; index < PACKET_COUNT[packet]; index++) begin
      value = pattern_value(packet, index);
      push_beat({3'b000, index == PACKET_COUNT[packet] - 1, ~value, value});
    end
  endtask

  // Queue a bank write of row 0 of bank 0 in PE 0
  task automatic push_source_row();
    logic [127:0] data;
    push_beat({3'b000, 1'b0, 104'b0, 8'h00, 6'b0, 2'd0, 4'b0, 4'h1});
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 8; lane++) begin
        data[16 * lane +: 16] = source_value(8 * half + lane);
      end
      push_beat({3'b000, half == 1, data});
    end
  endtask

  // Queue the program that passes row 0 through every loaded pattern and raises each lane as an event
  task automatic push_pattern_program();
    logic [31:0] words [$];
    words.push_back(RV_LUI_X1_EVENT);
    for (int index = 0; index < PATTERNS; index++) begin
      if (!pattern_loaded[index]) begin
        continue;
      end
      words.push_back(vector_op(1'b0, 3'd6, 2'd1, 2'd0, 5'd0, 5'd0, 8'h00));
      words.push_back(vector_op(1'b0, 3'd0, 2'd0, 2'd2, 5'd0, 5'd0, 8'(index)));
      for (int lane = 0; lane < LANES; lane++) begin
        words.push_back(vector_op(1'b1, 3'd6, 2'd0, 2'd0, 5'(lane), 5'd0, 8'd2));
        words.push_back(RV_SW_X2_EVENT);
      end
    end
    words.push_back(RV_ECALL);
    while (words.size() % 4 != 0) begin
      words.push_back(RV_NOP);
    end
    push_beat({3'b000, 1'b0, 102'b0, PATTERN_PROGRAM, 12'b0, 4'h3});
    for (int index = 0; index < words.size(); index += 4) begin
      push_beat({3'b000, index + 4 == words.size(), words[index + 3], words[index + 2], words[index + 1], words[index]});
    end
  endtask

  // Send the queued beats with the full-rate check on, and check one beat a cycle
  task automatic send_full_rate(input string what);
    int beats;
    int first_taken;
    int taken_before;
    int misses_before;
    beats = west_queue.size();
    misses_before = full_rate_misses;
    first_taken = -1;
    check_full_rate = 1'b1;
    while (west_busy()) begin
      taken_before = west_taken;
      next_cycle();
      if (west_taken != taken_before && first_taken < 0) begin
        first_taken = cycle;
      end
      if (first_taken >= 0 && cycle - first_taken > 4 * beats + 100) begin
        fail($sformatf("%s: %0d west beats left", what, west_queue.size()));
        finish_bench();
      end
    end
    check_full_rate = 1'b0;
    wait_cycles(PATTERN_SETTLE_CYCLES);
    if (west_last_taken_cycle - first_taken + 1 != beats || full_rate_misses != misses_before) begin
      fail($sformatf("%s: %0d beats took %0d cycles, in_ready low in %0d of them", what, beats,
                     west_last_taken_cycle - first_taken + 1, full_rate_misses - misses_before));
    end
    else begin
      $display("%s: %0d beats taken in %0d cycles, in_ready high in each", what, beats, beats);
    end
  endtask

  // Check that a header of an unknown type that ends a stream set PE 0's cp_error after the stated cycles
  task automatic check_header_error(input string what);
    if (error_rise_cycle[0] != west_last_taken_cycle + HEADER_ERROR_CYCLES || error_previous[0] !== 1'b1) begin
      fail($sformatf("%s: cp_error of PE 0 rose in cycle %0d for the unknown header taken in cycle %0d, expected %0d later", what,
                     error_rise_cycle[0], west_last_taken_cycle, HEADER_ERROR_CYCLES));
    end
    else begin
      $display("%s: cp_error of PE 0 rose %0d cycles after the unknown header", what, HEADER_ERROR_CYCLES);
    end
  endtask

  // Load PE 0's patterns at one beat a cycle with every PE halted, then read each one back as events
  task automatic test_patterns();
    logic [7:0] expected [$];
    logic [15:0] value;
    int rise_before;
    int mismatches;

    // Record what each packet leaves in the pattern memory, the later beat winning
    foreach (pattern_loaded[index]) begin
      pattern_loaded[index] = 1'b0;
    end
    for (int packet = 0; packet < PATTERN_PACKETS; packet++) begin
      for (int index = 0; index < PACKET_COUNT[packet]; index++) begin
        pattern_model[7'(PACKET_FIRST[packet] + index)] = pattern_value(packet, index);
        pattern_loaded[7'(PACKET_FIRST[packet] + index)] = 1'b1;
      end
    end
    wait_cycles(SETTLE_CYCLES);

    // Send four patterns from index 0, then a header of an unknown type
    push_pattern_packet(0);
    push_beat({3'b000, 1'b1, 124'b0, 4'h0});
    send_full_rate("patterns: four patterns and an unknown header");
    check_header_error("patterns: after four patterns");

    // Clear cp_error by a reset, which keeps the pattern memory
    apply_reset(BOOT_RESET_CYCLES);
    wait_cycles(RESET_QUIET_CYCLES + 2);

    // Send three packets of one pattern back to back
    rise_before = error_rise_cycle[0];
    push_pattern_packet(1);
    push_pattern_packet(2);
    push_pattern_packet(3);
    send_full_rate("patterns: three packets of one pattern");
    if (error_rise_cycle[0] != rise_before || error_previous !== 4'b0) begin
      fail($sformatf("patterns: cp_error %b with no unknown header", error_previous));
    end

    // Send patterns after a bank write, a configuration write and an instruction load, then an unknown header
    push_source_row();
    push_pattern_packet(4);
    push_beat({3'b000, 1'b0, 124'b0, 4'h2});
    push_beat({3'b000, 1'b1, 64'b0, 20'b0, PATTERN_PROGRAM, 2'b0, 24'b0, 8'h00});
    push_pattern_program();
    push_pattern_packet(5);
    push_beat({3'b000, 1'b1, 124'b0, 4'he});
    send_full_rate("patterns: after a bank write, a configuration write and an instruction load");
    check_header_error("patterns: after one pattern");

    // Check that every macro of the four PEs is idle again
    wait_cycles(SETTLE_CYCLES);
    watch_macros(doha_vpe_tb_pkg::WATCH_IDLE, IDLE_WATCH_CYCLES, 0, 1'b1, "patterns: idle after the packets");

    // Expect each lane of row 0 through every loaded pattern, then the halt
    foreach (pattern_loaded[index]) begin
      if (!pattern_loaded[index]) begin
        continue;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        value = source_value(pattern_model[index][4 * lane +: 4]);
        expected.push_back(value[7:0]);
      end
    end
    expected.push_back(EVENT_HALT);

    // Start PE 0, which also clears its cp_error, and compare its events
    clear_counts();
    wait_until(west_last_taken_cycle + START_GAP);
    pulse(4'b0001, 4'b0);
    wait_end(0, 1, "pattern program");
    mismatches = 0;
    for (int index = 0; index < expected.size() || index < event_codes[0].size(); index++) begin
      if (index >= expected.size() || index >= event_codes[0].size() || event_codes[0][index] !== expected[index]) begin
        mismatches = mismatches + 1;
        if (mismatches <= REPORT_LIMIT) begin
          fail($sformatf("patterns: PE 0 event %0d is %s, expected %s", index,
                         index < event_codes[0].size() ? $sformatf("%02h", event_codes[0][index]) : "missing",
                         index < expected.size() ? $sformatf("%02h", expected[index]) : "none"));
        end
      end
    end
    if (error_previous !== 4'b0 || busy_previous !== 4'b0) begin
      fail($sformatf("patterns: cp_error %b cp_busy %b at the end, expected 0", error_previous, busy_previous));
    end
    $display("patterns: %0d events of PE 0 compared, %0d lanes through %0d patterns", event_codes[0].size(),
             expected.size() - 1, (expected.size() - 1) / LANES);
  endtask

  // Choose the run
  initial begin : main
    failures = 0;
    cycle = 0;
    edge_ns = 0.0;
    phase = PHASE_BOOT;
    compare_events = 1'b0;
    compare_east = 1'b0;
    offer_valid = 1'b0;
    west_taken = 0;
    west_last_taken_cycle = -100;
    check_full_rate = 1'b0;
    full_rate_misses = 0;
    ready_level = 1'b1;
    out_index = 0;
    out_count = 0;
    east_taken = 0;
    out_hold_cycles = 0;
    start_request = 4'b0;
    halt_request = 4'b0;
    start_after_reset = 4'b0;
    busy_previous = 4'b0;
    error_previous = 4'b0;
    code_previous = 32'b0;
    reset_request = 0;
    reset_left = 0;
    reset_active = 1'b0;
    reset_low_previous = 1'b0;
    reset_low_edge = -100;
    reset_high_edge = -200;
    resets_seen = 0;
    reset_in_taken = 1'b0;
    reset_out_taken = 1'b0;
    reset_on_traffic = 1'b0;
    monitor_paused = 1'b0;
    first_reset_edge = -100;
    first_take_after_reset = -100;
    for (int k = 0; k < PES; k++) begin
      start_cycle[k] = -100;
      halt_cycle[k] = -100;
      busy_fall_ns[k] = 0.0;
      busy_rise_cycle[k] = -100;
      busy_fall_cycle[k] = -100;
      error_rise_cycle[k] = -100;
      error_fall_cycle[k] = -100;
      end_count[k] = 0;
      taken_count[k] = 0;
      access_count[k] = 0;
      event_index[k] = 0;
    end
    clear_counts();
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    cp_start = 4'b0;
    cp_halt = 4'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "chain";
    end

    // Reset at power-up, with the port checks of any reset
    apply_reset(4);
    wait_cycles(RESET_QUIET_CYCLES + 2);
    case (test_name)
      "workload": test_workload();
      "chain": test_pipeline("pipeline", -1);
      "stall": test_pipeline("pipeline", 0);
      "error": test_pipeline("error", -1);
      "reset": test_reset();
      "control": test_control();
      "patterns": test_patterns();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
