// Doha-VPE top-level testbench
`include "tb/doha_vpe_tb_pkg.svh"

module doha_vpe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 8192;
  localparam logic [131:0] EMPTY_LINE = {132{1'b1}};
  localparam logic [15:0] EMPTY_EVENT = 16'hffff;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int CASE_CYCLES = 40000;
  localparam int START_GAP = 8;
  // Read cp_start into its pin register, act on it at the next edge, then raise cp_busy
  localparam int BUSY_RISE_CYCLES = 2;
  localparam int QUIET_CYCLES = 16;
  localparam int REPORT_LIMIT = 8;
  // The workload computes six blocks of 16 correlation outputs before it reads bank 3 back
  localparam int CORRELATION_BLOCKS = 6;
  localparam int LOAD_ACC_LIMIT = 7;
  localparam int SHUFFLE_ADD_LIMIT = 1;
  localparam int IDLE_CYCLES = 2000;
  localparam int STALL_HOLD_CYCLES = 100;
  localparam int MACROS = 15;
  // Wait one cycle more after the last inbound beat than the interface gives for the idle state
  localparam int SETTLE_CYCLES = 4;
  localparam int STALL_WATCH_CYCLES = 32;
  // The inbound gate stays open in an idle block while the port can take a beat
  localparam string IDLE_OPEN_GATE = "u_icg_in.";

  localparam int READY_ONE = 0;
  localparam int READY_ZERO = 1;
  localparam int READY_RANDOM = 2;
  localparam int PACE_FULL = 0;
  localparam int PACE_RANDOM = 1;
  localparam int COMPARE_OFF = 0;
  localparam int COMPARE_CASE = 1;
  localparam int COMPARE_PREFIX = 2;

  localparam logic [7:0] REG_START_PC = 8'h00;
  localparam logic [7:0] REG_ARG0 = 8'h04;
  localparam logic [7:0] REG_ARG1 = 8'h05;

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
  logic cp_start;
  logic cp_halt;
  logic cp_event;
  logic [7:0] cp_event_code;
  logic cp_busy;
  logic cp_error;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  doha_vpe dut (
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
  endclocking

  real period_ns;
  real drive_delay_ns;
  string test_name;
  int failures;
  int cycle;
  event engine_done;
  logic [31:0] random_state;

  // Hold the current case
  logic [31:0] case_meta [0:4];
  logic [131:0] case_load [0:MAX_LINES-1];
  logic [131:0] case_run [0:MAX_LINES-1];
  logic [131:0] out_expected [0:MAX_LINES-1];
  logic [15:0] event_expected [0:MAX_LINES-1];
  int load_count;
  int run_count;
  int out_count;
  int event_count;
  logic [31:0] case_flags;

  // Track the inbound driver
  logic [131:0] inbound_queue [$];
  logic [131:0] reset_queue [$];
  logic offer_valid;
  int inbound_taken;
  int pace_mode;
  int gap_left;
  logic check_full_rate;
  int full_rate_misses;
  int inbound_wait_cycles;

  // Track the outbound ready driver
  int ready_mode;
  int ready_left;
  logic ready_level;
  int stall_cycles;
  int out_hold_cycles;

  // Track control and reset requests
  logic start_request;
  logic halt_request;
  logic start_after_reset;
  int reset_request;
  int reset_left;
  logic reset_active;
  logic reset_done;
  int reset_begin_cycle;
  int first_cycle_after_reset;
  logic first_after_now;
  logic check_after_reset;
  logic low_edge_previous;
  int last_low_edge_cycle;
  int last_start_cycle;
  logic reset_in_taken;
  logic reset_out_taken;

  // Track the monitor
  int compare_mode;
  int out_index;
  int event_index;
  int out_mismatches;
  int event_mismatches;
  int event_cycles [$];
  int last_beat_cycles [$];
  real last_beat_ns [$];
  logic second_half_next;
  logic second_half_due;
  logic busy_previous;
  logic error_previous;
  int busy_rise_cycle;
  real busy_fall_ns;
  real edge_ns_previous;
  logic idle_window;

  // Select case options
  logic option_full_rate;
  logic option_hold_output;
  int gates_expected;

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

  // Step the xorshift generator of the random tests
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Compare one outbound beat with the next expected one
  task automatic take_out_beat(input logic last, input logic [127:0] data);
    logic [131:0] expected;
    if (last) begin
      last_beat_cycles.push_back(cycle - 1);
      last_beat_ns.push_back(edge_ns_previous);
    end
    if (compare_mode == COMPARE_OFF) begin
      return;
    end
    if (out_index >= out_count) begin
      fail($sformatf("unexpected outbound beat %0d: last %0d data %032h", out_index, last, data));
      out_index = out_index + 1;
      return;
    end
    expected = out_expected[out_index];
    if (last !== expected[128] || data !== expected[127:0]) begin
      out_mismatches = out_mismatches + 1;
      if (out_mismatches <= REPORT_LIMIT) begin
        fail($sformatf("outbound beat %0d mismatch: expected last %0d data %032h, got last %0d data %032h",
                       out_index, expected[128], expected[127:0], last, data));
      end
      else begin
        failures = failures + 1;
      end
    end
    out_index = out_index + 1;
  endtask

  // Compare one event code with the next expected one
  task automatic take_event(input logic [7:0] code);
    event_cycles.push_back(cycle - 1);
    if (compare_mode == COMPARE_OFF) begin
      return;
    end
    if (event_index >= event_count) begin
      fail($sformatf("unexpected event %0d: code %02h", event_index, code));
      event_index = event_index + 1;
      return;
    end
    if (code !== event_expected[event_index][7:0]) begin
      event_mismatches = event_mismatches + 1;
      if (event_mismatches <= REPORT_LIMIT) begin
        fail($sformatf("event %0d mismatch: expected %02h, got %02h", event_index, event_expected[event_index][7:0], code));
      end
      else begin
        failures = failures + 1;
      end
    end
    event_index = event_index + 1;
  endtask

  // Judge the cycle that the rising edge ends
  task automatic sample_cycle();
    logic edge_low;
    cycle = cycle + 1;
    edge_low = (sample_cb.rst_n !== 1'b1);
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end

    // Check the ports held in reset
    if (low_edge_previous) begin
      if (sample_cb.in_ready !== 1'b0) begin
        fail("in_ready is not 0 in a cycle after an edge that samples rst_n low");
      end
      if (sample_cb.out_valid !== 1'b0) begin
        fail("out_valid is not 0 in a cycle after an edge that samples rst_n low");
      end
    end

    // Check the first cycle after reset
    if (check_after_reset) begin
      check_after_reset = 1'b0;
      if (sample_cb.cp_busy !== 1'b0 || sample_cb.cp_event !== 1'b0 || sample_cb.cp_error !== 1'b0) begin
        fail($sformatf("after reset cp_busy %b cp_event %b cp_error %b, expected 0", sample_cb.cp_busy, sample_cb.cp_event,
                       sample_cb.cp_error));
      end
      if (offer_valid && sample_cb.in_ready !== 1'b1) begin
        fail("a beat offered in the first cycle after reset is not taken");
      end
      else if (offer_valid) begin
        $display("cycle %0d: the beat offered in the first cycle after reset was taken", cycle - 1);
      end
    end

    // Record the traffic at the first edge of a reset
    if (reset_active && cycle == reset_begin_cycle + 1) begin
      reset_in_taken = offer_valid && sample_cb.in_ready === 1'b1;
      reset_out_taken = sample_cb.out_valid === 1'b1 && sample_cb.out_ready === 1'b1;
    end

    // Check full rate and count stalls
    if (offer_valid && sample_cb.in_ready !== 1'b1) begin
      inbound_wait_cycles = inbound_wait_cycles + 1;
      if (check_full_rate && !low_edge_previous) begin
        full_rate_misses = full_rate_misses + 1;
        if (full_rate_misses <= REPORT_LIMIT) begin
          fail("in_ready is low during the run phase of a full-rate case");
        end
        else begin
          failures = failures + 1;
        end
      end
    end
    if (sample_cb.out_valid === 1'b1 && sample_cb.out_ready !== 1'b1) begin
      stall_cycles = stall_cycles + 1;
      out_hold_cycles = out_hold_cycles + 1;
    end

    // Check that the second beat of a vector follows the first at once
    if (second_half_due) begin
      second_half_due = 1'b0;
      if (sample_cb.out_valid !== 1'b1 && !low_edge_previous) begin
        fail("out_valid fell between the two beats of an outbound vector");
      end
    end

    // Record transfers, events and status
    if (!low_edge_previous) begin
      if (sample_cb.out_valid === 1'b1 && sample_cb.out_ready === 1'b1) begin
        take_out_beat(sample_cb.out_last, sample_cb.out_data);
        second_half_due = !second_half_next;
        second_half_next = !second_half_next;
      end
      if (sample_cb.cp_event === 1'b1) begin
        take_event(sample_cb.cp_event_code);
      end
      if (idle_window && (sample_cb.cp_busy !== 1'b0 || sample_cb.out_valid !== 1'b0 || sample_cb.cp_event !== 1'b0)) begin
        fail($sformatf("idle window: cp_busy %b out_valid %b cp_event %b", sample_cb.cp_busy, sample_cb.out_valid,
                       sample_cb.cp_event));
      end
      if (reset_done && error_previous && sample_cb.cp_error === 1'b0 && cycle - last_start_cycle > 6
          && cycle - last_low_edge_cycle > 6) begin
        fail("cp_error fell with no cp_start or reset");
      end
    end
    if (sample_cb.cp_busy === 1'b1 && !busy_previous) begin
      busy_rise_cycle = cycle - 1;
    end
    if (sample_cb.cp_busy !== 1'b1 && busy_previous) begin
      busy_fall_ns = edge_ns_previous;
    end
    busy_previous = (sample_cb.cp_busy === 1'b1);
    error_previous = (sample_cb.cp_error === 1'b1);

    // Retire a beat taken at this edge
    if (offer_valid && sample_cb.in_ready === 1'b1) begin
      void'(inbound_queue.pop_front());
      inbound_taken = inbound_taken + 1;
      offer_valid = 1'b0;
    end

    // Track the reset sequence
    first_after_now = low_edge_previous && !edge_low;
    if (edge_low) begin
      last_low_edge_cycle = cycle;
      second_half_next = 1'b0;
      second_half_due = 1'b0;
    end
    if (first_after_now) begin
      reset_done = 1'b1;
      reset_active = 1'b0;
      first_cycle_after_reset = cycle;
      check_after_reset = 1'b1;
      inbound_queue = reset_queue;
      reset_queue.delete();
      offer_valid = 1'b0;
      gap_left = 0;
    end
    low_edge_previous = edge_low;
    edge_ns_previous = $realtime;
  endtask

  // Drive the inputs of the cycle that has just begun
  task automatic drive_cycle();
    // Drive reset
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      reset_begin_cycle = cycle;
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left = reset_left - 1;
    end
    else begin
      rst_n = 1'b1;
    end

    // Drive start and halt
    cp_start = start_request || (start_after_reset && first_after_now);
    cp_halt = halt_request;
    if (cp_start) begin
      last_start_cycle = cycle;
    end
    if (first_after_now) begin
      start_after_reset = 1'b0;
    end
    start_request = 1'b0;
    halt_request = 1'b0;

    // Offer the next inbound beat
    if (!offer_valid && inbound_queue.size() > 0) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
      end
      else begin
        offer_valid = 1'b1;
        if (pace_mode == PACE_RANDOM && next_random() % 4 == 0) begin
          gap_left = 1 + next_random() % 3;
        end
      end
    end
    in_valid = offer_valid;
    if (offer_valid) begin
      in_last = inbound_queue[0][128];
      in_data = inbound_queue[0][127:0];
    end
    else begin
      in_last = 1'b0;
      in_data = '0;
    end

    // Drive out_ready
    if (ready_mode == READY_ONE) begin
      out_ready = 1'b1;
    end
    else if (ready_mode == READY_ZERO) begin
      out_ready = 1'b0;
    end
    else begin
      if (ready_left == 0) begin
        ready_level = !ready_level;
        ready_left = 1 + next_random() % 4;
      end
      out_ready = ready_level;
      ready_left = ready_left - 1;
    end
    if (out_ready) begin
      out_hold_cycles = 0;
    end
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

  // Wait for the engine to finish a cycle
  task automatic next_cycle();
    @(engine_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(engine_done);
    end
  endtask

  // Queue one inbound beat, for the first cycle after reset while one is in progress
  task automatic push_beat(input logic last, input logic [127:0] data);
    if (reset_active) begin
      reset_queue.push_back({3'b000, last, data});
    end
    else begin
      inbound_queue.push_back({3'b000, last, data});
    end
  endtask

  function automatic logic inbound_busy();
    return inbound_queue.size() > 0 || reset_queue.size() > 0 || offer_valid;
  endfunction

  task automatic wait_inbound_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (inbound_busy()) begin
      next_cycle();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: inbound beats not taken after %0d cycles (%0d left)", what, limit, inbound_queue.size()));
        finish_bench();
      end
    end
  endtask

  // Find a part of an instance name
  function automatic logic has_text(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Count what the macro models and gate watches see over a window and compare it with the interface
  task automatic watch_macros(input doha_vpe_tb_pkg::watch_t mode, input int cycles, input string what);
    int enabled;
    int clocked;
    int expected_edges;
    int failures_before;
    failures_before = failures;
    doha_vpe_tb_pkg::clear_counts();
    doha_vpe_tb_pkg::watch = mode;
    wait_cycles(cycles);
    doha_vpe_tb_pkg::watch = doha_vpe_tb_pkg::WATCH_OFF;
    if (doha_vpe_tb_pkg::samples.size() != MACROS) begin
      fail($sformatf("%s: %0d macro models reported, expected %0d", what, doha_vpe_tb_pkg::samples.size(), MACROS));
    end
    expected_edges = mode == doha_vpe_tb_pkg::WATCH_STALL ? cycles : 0;
    foreach (doha_vpe_tb_pkg::samples[name]) begin
      enabled = doha_vpe_tb_pkg::enables.exists(name) ? doha_vpe_tb_pkg::enables[name] : 0;
      clocked = doha_vpe_tb_pkg::edges.exists(name) ? doha_vpe_tb_pkg::edges[name] : 0;
      if (doha_vpe_tb_pkg::samples[name] != cycles || enabled != 0 || clocked != expected_edges) begin
        fail($sformatf("%s: %s enabled in %0d and clocked in %0d of %0d cycles, expected 0 and %0d", what, name, enabled,
                       clocked, doha_vpe_tb_pkg::samples[name], expected_edges));
      end
    end

    // Check the root clock gates where a gate watch is bound
    if (doha_vpe_tb_pkg::gate_samples.size() != gates_expected) begin
      fail($sformatf("%s: %0d clock gates watched, expected %0d", what, doha_vpe_tb_pkg::gate_samples.size(), gates_expected));
    end
    foreach (doha_vpe_tb_pkg::gate_samples[name]) begin
      clocked = doha_vpe_tb_pkg::gate_edges.exists(name) ? doha_vpe_tb_pkg::gate_edges[name] : 0;
      expected_edges = mode == doha_vpe_tb_pkg::WATCH_STALL || has_text(name, IDLE_OPEN_GATE) ? cycles : 0;
      if (doha_vpe_tb_pkg::gate_samples[name] != cycles || clocked != expected_edges) begin
        fail($sformatf("%s: %s passed %0d edges in %0d sampled cycles, expected %0d", what, name, clocked,
                       doha_vpe_tb_pkg::gate_samples[name], expected_edges));
      end
    end
    if (failures == failures_before) begin
      $display("%s: %0d macros disabled and %0d clocked, %0d clock gates watched, over %0d cycles", what, MACROS,
               mode == doha_vpe_tb_pkg::WATCH_STALL ? MACROS : 0, gates_expected, cycles);
    end
  endtask

  // Wait out the quiet cycles, and check the macros once an idle block has settled
  task automatic wait_quiet(input string what);
    if (busy_previous || inbound_busy()) begin
      wait_cycles(QUIET_CYCLES);
    end
    else begin
      wait_cycles(SETTLE_CYCLES);
      watch_macros(doha_vpe_tb_pkg::WATCH_IDLE, QUIET_CYCLES - SETTLE_CYCLES, {what, ", idle"});
    end
  endtask

  // Check the macros while the full outbound FIFO stalls the program and the inbound port is idle
  task automatic watch_stall(input string what);
    int hold_before;
    wait_cycles(SETTLE_CYCLES);
    hold_before = out_hold_cycles;
    watch_macros(doha_vpe_tb_pkg::WATCH_STALL, STALL_WATCH_CYCLES, {what, ", stalled"});
    if (out_hold_cycles - hold_before != STALL_WATCH_CYCLES || !busy_previous) begin
      fail($sformatf("%s: the program did not stay stalled behind the outbound port", what));
    end
  endtask

  // Request a reset of a number of cycles, which starts in the next cycle
  task automatic request_reset(input int cycles);
    reset_request = cycles;
    reset_active = 1'b1;
  endtask

  // Wait for the first cycle after the reset in progress
  task automatic wait_reset_end();
    while (reset_active) begin
      next_cycle();
    end
  endtask

  task automatic apply_reset(input int cycles);
    request_reset(cycles);
    wait_reset_end();
  endtask

  // Pulse cp_start in the next cycle
  task automatic pulse_start();
    start_request = 1'b1;
    next_cycle();
  endtask

  // Check that cp_busy rose a fixed number of cycles after the last cp_start
  task automatic check_busy_rise(input int rise_before);
    while (cycle <= last_start_cycle + BUSY_RISE_CYCLES + 1) begin
      next_cycle();
    end
    if (busy_rise_cycle == rise_before || busy_rise_cycle != last_start_cycle + BUSY_RISE_CYCLES) begin
      fail($sformatf("cp_busy did not rise %0d cycles after the cycle of cp_start", BUSY_RISE_CYCLES));
    end
  endtask

  task automatic start_program();
    int rise_before;
    rise_before = busy_rise_cycle;
    pulse_start();
    check_busy_rise(rise_before);
  endtask

  // Read the files of one case
  task automatic load_case(input string name);
    string base;
    string suffixes [5];
    int file;
    base = {"tests/cases/", name};
    suffixes = '{".meta.hex", ".load.hex", ".run.hex", ".out.hex", ".ev.hex"};
    foreach (case_meta[index]) begin
      case_meta[index] = '1;
    end
    foreach (case_load[index]) begin
      case_load[index] = EMPTY_LINE;
      case_run[index] = EMPTY_LINE;
      out_expected[index] = EMPTY_LINE;
      event_expected[index] = EMPTY_EVENT;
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
    $readmemh({base, ".load.hex"}, case_load);
    $readmemh({base, ".run.hex"}, case_run);
    $readmemh({base, ".out.hex"}, out_expected);
    $readmemh({base, ".ev.hex"}, event_expected);
    if (case_meta[4] === '1) begin
      fail($sformatf("case %s: the meta file has fewer than five lines", name));
      finish_bench();
    end
    load_count = case_meta[0];
    run_count = case_meta[1];
    out_count = case_meta[2];
    event_count = case_meta[3];
    case_flags = case_meta[4];
    if (load_count > MAX_LINES || run_count > MAX_LINES || out_count > MAX_LINES || event_count > MAX_LINES) begin
      fail($sformatf("case %s: a count is over %0d lines", name, MAX_LINES));
      finish_bench();
    end

    // Check that every counted line is present and well formed
    for (int index = 0; index < load_count; index++) begin
      if (case_load[index][131:129] !== 3'b000) begin
        fail($sformatf("case %s: load line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
    end
    for (int index = 0; index < run_count; index++) begin
      if (case_run[index][131:129] !== 3'b000) begin
        fail($sformatf("case %s: run line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
    end
    for (int index = 0; index < out_count; index++) begin
      if (out_expected[index][131:129] !== 3'b000) begin
        fail($sformatf("case %s: out line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
    end
    for (int index = 0; index < event_count; index++) begin
      if (event_expected[index][15:8] !== 8'h00) begin
        fail($sformatf("case %s: event line %0d is missing or malformed", name, index + 1));
        finish_bench();
      end
    end
    $display("case %s: %0d load beats, %0d run beats, %0d outbound beats, %0d events, flags %0h", name, load_count,
             run_count, out_count, event_count, case_flags);
  endtask

  // Reset the monitor for a new comparison
  task automatic begin_compare(input int mode);
    compare_mode = mode;
    out_index = 0;
    event_index = 0;
    out_mismatches = 0;
    event_mismatches = 0;
    event_cycles.delete();
    last_beat_cycles.delete();
    last_beat_ns.delete();
  endtask

  // Wait until the expected beats and events have arrived
  task automatic wait_expected(input int limit, input string what);
    int waited;
    waited = 0;
    while (out_index < out_count || event_index < event_count || inbound_busy()) begin
      next_cycle();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: time-out after %0d cycles with %0d of %0d outbound beats, %0d of %0d events, %0d inbound beats left",
                       what, limit, out_index, out_count, event_index, event_count, inbound_queue.size()));
        finish_bench();
      end
    end
  endtask

  // Wait until cp_busy has fallen
  task automatic wait_busy_low(input int limit, input string what);
    int waited;
    waited = 0;
    while (busy_previous) begin
      next_cycle();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: cp_busy still high after %0d cycles", what, limit));
        finish_bench();
      end
    end
  endtask

  // Send a case, run its program and compare every beat and event
  task automatic run_case(input string name);
    int begin_cycle;
    int rise_before;
    load_case(name);
    begin_compare(COMPARE_CASE);
    begin_cycle = cycle;

    // Send the load phase
    for (int index = 0; index < load_count; index++) begin
      push_beat(case_load[index][128], case_load[index][127:0]);
    end
    wait_reset_end();
    wait_inbound_idle(CASE_CYCLES, name);
    wait_cycles(START_GAP);

    // Start the program and send the run phase from the next cycle
    inbound_wait_cycles = 0;
    rise_before = busy_rise_cycle;
    pulse_start();
    for (int index = 0; index < run_count; index++) begin
      push_beat(case_run[index][128], case_run[index][127:0]);
    end
    check_full_rate = option_full_rate;
    check_busy_rise(rise_before);

    // Hold the outbound port until the program backs up
    if (option_hold_output) begin
      wait_inbound_idle(CASE_CYCLES, {name, " run phase with the outbound port held"});
      watch_stall(name);
      while (out_hold_cycles < STALL_HOLD_CYCLES) begin
        next_cycle();
        if (cycle - begin_cycle > CASE_CYCLES) begin
          fail($sformatf("%s: out_valid never stayed high for %0d cycles while held", name, STALL_HOLD_CYCLES));
          finish_bench();
        end
      end
      if (out_count > 4 && !busy_previous) begin
        fail($sformatf("%s: the program finished although the outbound FIFO was full", name));
      end
      $display("case %s: outbound port held for %0d cycles, %0d run beats taken, in_ready low in %0d offered cycles",
               name, out_hold_cycles, run_count, inbound_wait_cycles);
      ready_mode = READY_ONE;
    end

    wait_expected(CASE_CYCLES, name);
    check_full_rate = 1'b0;
    if (case_flags[0]) begin
      wait_busy_low(CASE_CYCLES, name);
    end
    wait_quiet({"case ", name});
    if (error_previous !== case_flags[1]) begin
      fail($sformatf("case %s: cp_error is %b at the end, expected %b", name, error_previous, case_flags[1]));
    end
    compare_mode = COMPARE_OFF;
    $display("case %s: done in %0d cycles, %0d outbound beats, %0d events compared", name, cycle - begin_cycle, out_index,
             event_index);
  endtask

  // Encode the RV32I instructions of the bench's own programs
  function automatic logic [31:0] rv_lui(input logic [4:0] rd, input logic [19:0] upper);
    return {upper, rd, 7'b0110111};
  endfunction

  function automatic logic [31:0] rv_addi(input logic [4:0] rd, input logic [4:0] rs1, input logic [11:0] immediate);
    return {immediate, rs1, 3'b000, rd, 7'b0010011};
  endfunction

  function automatic logic [31:0] rv_load(input logic [2:0] width, input logic [4:0] rd, input logic [4:0] rs1,
                                           input logic [11:0] immediate);
    return {immediate, rs1, width, rd, 7'b0000011};
  endfunction

  function automatic logic [31:0] rv_store(input logic [2:0] width, input logic [4:0] rs2, input logic [4:0] rs1,
                                            input logic [11:0] immediate);
    return {immediate[11:5], rs2, rs1, width, immediate[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] rv_lw(input logic [4:0] rd, input logic [4:0] rs1, input logic [11:0] immediate);
    return rv_load(3'b010, rd, rs1, immediate);
  endfunction

  function automatic logic [31:0] rv_sw(input logic [4:0] rs2, input logic [4:0] rs1, input logic [11:0] immediate);
    return rv_store(3'b010, rs2, rs1, immediate);
  endfunction

  function automatic logic [31:0] rv_jalr(input logic [4:0] rd, input logic [4:0] rs1, input logic [11:0] immediate);
    return {immediate, rs1, 3'b000, rd, 7'b1100111};
  endfunction

  function automatic logic [31:0] rv_jal(input logic [4:0] rd, input logic [20:0] offset);
    return {offset[20], offset[10:1], offset[11], offset[19:12], rd, 7'b1101111};
  endfunction

  function automatic logic [31:0] vector_op(input logic custom1, input logic [2:0] func, input logic [1:0] bsrc,
                                            input logic [1:0] asrc, input logic [4:0] rs2, input logic [4:0] rs1,
                                            input logic [7:0] immediate);
    return {func, bsrc, asrc, rs2, rs1, immediate[7:5], immediate[4:0], custom1 ? 7'b0101011 : 7'b0001011};
  endfunction

  localparam logic [31:0] RV_ECALL = 32'h00000073;
  localparam logic [31:0] RV_NOP = 32'h00000013;

  // Load eight instruction words at a word address
  task automatic push_program(input logic [9:0] word_address, input logic [31:0] words [8]);
    push_beat(1'b0, {102'b0, word_address, 12'b0, 4'h3});
    push_beat(1'b0, {words[3], words[2], words[1], words[0]});
    push_beat(1'b1, {words[7], words[6], words[5], words[4]});
  endtask

  task automatic push_config(input logic [7:0] address, input logic [31:0] value);
    push_beat(1'b0, {124'b0, 4'h2});
    push_beat(1'b1, {64'b0, value, 24'b0, address});
  endtask

  // Stream a long bank-3 write packet
  task automatic push_bank_stream(input int beats);
    push_beat(1'b0, {104'b0, 8'h80, 6'b0, 2'd3, 4'b0, 4'h1});
    for (int index = 0; index < beats; index++) begin
      push_beat(index == beats - 1, {4{32'hc0de0000 + index}});
    end
  endtask

  // Set the expected events of the bench's own programs
  task automatic expect_events(input int count, input logic [7:0] codes [4]);
    out_count = 0;
    event_count = count;
    for (int index = 0; index < count; index++) begin
      event_expected[index] = {8'h00, codes[index]};
    end
  endtask

  task automatic wait_events(input int limit, input string what);
    int waited;
    waited = 0;
    while (event_index < event_count) begin
      next_cycle();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d events after %0d cycles", what, event_index, event_count, limit));
        finish_bench();
      end
    end
  endtask

  // Wait a few cycles for cp_error to reach a level
  task automatic wait_error(input logic level, input string message);
    int waited;
    waited = 0;
    while (error_previous != level && waited < 10) begin
      next_cycle();
      waited = waited + 1;
    end
    if (error_previous != level) begin
      fail(message);
    end
  endtask

  // Run the correlation workload at full inbound rate
  task automatic test_workload();
    int longest;
    int gap;
    option_full_rate = 1'b1;
    run_case("workload");
    option_full_rate = 1'b0;
    if (full_rate_misses > 0) begin
      fail($sformatf("in_ready was low in %0d run-phase cycles", full_rate_misses));
    end
    if (last_beat_cycles.size() < CORRELATION_BLOCKS) begin
      fail($sformatf("only %0d out_last beats, expected %0d correlation blocks", last_beat_cycles.size(), CORRELATION_BLOCKS));
      finish_bench();
    end
    longest = 0;
    for (int index = 1; index < CORRELATION_BLOCKS; index++) begin
      gap = last_beat_cycles[index] - last_beat_cycles[index - 1];
      $display("correlation block %0d ends %0d cycles after block %0d", index, gap, index - 1);
      if (gap > longest) begin
        longest = gap;
      end
    end
    $display("FIGURE corr_cycles %0d", longest);

    // Bound the full-load power window by the first and last correlation blocks
    $display("FIGURE full_start_ns %0.3f", last_beat_ns[0]);
    $display("FIGURE full_end_ns %0.3f", last_beat_ns[CORRELATION_BLOCKS - 1]);
    $display("FIGURE workload_end_ns %0.3f", busy_fall_ns);
  endtask

  // Measure the cycles between the first two events of a latency case
  task automatic latency_case(input string name, output int cycles);
    apply_reset(4);
    run_case(name);
    if (event_cycles.size() < 2) begin
      fail($sformatf("case %s has fewer than two events", name));
      finish_bench();
    end
    cycles = event_cycles[1] - event_cycles[0];
    $display("case %s: %0d cycles between its first two events", name, cycles);
  endtask

  task automatic test_latency();
    int load_zero;
    int load_one;
    int shuffle_short;
    int shuffle_long;
    int load_acc;
    real shuffle_add;
    latency_case("lat_lda0", load_zero);
    latency_case("lat_lda1", load_one);
    latency_case("lat_sadd16", shuffle_short);
    latency_case("lat_sadd48", shuffle_long);
    load_acc = load_one - load_zero;
    shuffle_add = (shuffle_long - shuffle_short) / 32.0;
    $display("FIGURE load_acc_cycles %0d", load_acc);
    if ((shuffle_long - shuffle_short) % 32 == 0) begin
      $display("FIGURE shuffle_add_cycles %0d", (shuffle_long - shuffle_short) / 32);
    end
    else begin
      $display("FIGURE shuffle_add_cycles %0.4f", shuffle_add);
    end
    if (load_acc > LOAD_ACC_LIMIT) begin
      fail($sformatf("load_acc_cycles %0d is over the limit of %0d", load_acc, LOAD_ACC_LIMIT));
    end
    if (shuffle_add > SHUFFLE_ADD_LIMIT) begin
      fail($sformatf("shuffle_add_cycles %0.4f is over the limit of %0d", shuffle_add, SHUFFLE_ADD_LIMIT));
    end
  endtask

  // Run the vector case with random stalls on both ports
  task automatic test_backpressure();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ seed;
    void'(next_random());
    ready_mode = READY_RANDOM;
    pace_mode = PACE_RANDOM;
    stall_cycles = 0;
    run_case("vecops");
    $display("backpressure seed %0d: %0d stalled outbound cycles, %0d inbound gaps of in_ready", seed, stall_cycles,
             inbound_wait_cycles);
    if (stall_cycles == 0) begin
      fail("no outbound beat was stalled");
    end
  endtask

  // Fill the outbound FIFO and back up the vector pipeline while bank 3 is written
  task automatic test_stallvr();
    ready_mode = READY_ZERO;
    option_hold_output = 1'b1;
    run_case("stallvr");
    option_hold_output = 1'b0;
  endtask

  // Run the idle case, then keep the block idle for the power window
  task automatic test_idle();
    real idle_start_ns;
    run_case("idle");
    wait_busy_low(CASE_CYCLES, "idle");
    wait_cycles(QUIET_CYCLES);
    idle_start_ns = edge_ns_previous;
    idle_window = 1'b1;
    watch_macros(doha_vpe_tb_pkg::WATCH_IDLE, IDLE_CYCLES, "idle window");
    idle_window = 1'b0;
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", edge_ns_previous);
    if (edge_ns_previous - idle_start_ns < 2000.0) begin
      fail("the idle window is shorter than 2 us");
    end
  endtask

  // Start a program of the bench at a byte address and compare its events and cp_error
  task automatic run_program(input logic [31:0] start_pc, input int count, input logic [7:0] codes [4],
                             input logic error_expected, input string what);
    push_config(REG_START_PC, start_pc);
    wait_inbound_idle(100, what);
    wait_cycles(START_GAP);
    begin_compare(COMPARE_CASE);
    expect_events(count, codes);
    start_program();
    wait_events(200, what);
    wait_busy_low(200, what);
    wait_quiet(what);
    if (error_previous !== error_expected) begin
      fail($sformatf("%s: cp_error is %b at the end, expected %b", what, error_previous, error_expected));
    end
    compare_mode = COMPARE_OFF;
  endtask

  // Check that illegal loads, stores and fetches change no memory or register, across restarts
  task automatic test_illegal_effects();
    logic [31:0] words [8];
    logic [7:0] codes [4];
    int failures_before;

    failures_before = failures;

    // Store a marker to data word 0x200, then an illegal store (funct3 7) of 0xe9 to the same word
    words[0] = rv_lui(5'd1, 20'h00001);
    words[1] = rv_addi(5'd2, 5'd0, 12'h06d);
    words[2] = rv_sw(5'd2, 5'd0, 12'h200);
    words[3] = rv_addi(5'd3, 5'd0, 12'h0e9);
    words[4] = rv_addi(5'd7, 5'd0, 12'h04b);
    words[5] = rv_store(3'b111, 5'd3, 5'd0, 12'h200);
    words[6] = rv_sw(5'd3, 5'd1, 12'h000);
    words[7] = RV_ECALL;
    push_program(10'h100, words);

    // Report data word 0x200, then an illegal load (funct3 7) of it into x7
    words[0] = rv_lui(5'd1, 20'h00001);
    words[1] = rv_lw(5'd6, 5'd0, 12'h200);
    words[2] = rv_sw(5'd6, 5'd1, 12'h000);
    words[3] = rv_load(3'b111, 5'd7, 5'd0, 12'h200);
    words[4] = rv_sw(5'd7, 5'd1, 12'h000);
    words[5] = RV_ECALL;
    words[6] = RV_NOP;
    words[7] = RV_NOP;
    push_program(10'h140, words);

    // Report x7, then jump to byte 0x1418, whose fetch is illegal
    words[0] = rv_lui(5'd1, 20'h00001);
    words[1] = rv_sw(5'd7, 5'd1, 12'h000);
    words[2] = rv_lui(5'd9, 20'h00001);
    words[3] = rv_jalr(5'd0, 5'd9, 12'h418);
    words[4] = rv_sw(5'd3, 5'd1, 12'h000);
    words[5] = RV_ECALL;
    words[6] = RV_NOP;
    words[7] = RV_NOP;
    push_program(10'h180, words);
    wait_inbound_idle(1000, "programs at 0x400, 0x500 and 0x600");

    // Expect the illegal store to halt with 0xe1 and leave the marker
    codes[0] = 8'he1;
    run_program(32'h00000400, 1, codes, 1'b1, "illegal store");
    codes[0] = 8'h6d;
    codes[1] = 8'he1;
    run_program(32'h00000500, 2, codes, 1'b1, "data word after an illegal store, then an illegal load");

    // Expect x7 kept, and no store from the illegal fetch (byte 0x418 holds a store of 0xe9 to EVENT)
    codes[0] = 8'h4b;
    codes[1] = 8'he1;
    run_program(32'h00000600, 2, codes, 1'b1, "register after an illegal load, then an illegal fetch");
    if (failures == failures_before) begin
      $display("illegal store, load and fetch: halted with event e1 and cp_error, no memory, register or event written");
    end
  endtask

  // Pattern-load packets
  // Count the lanes from the macros: six core macros, the pattern macro and four banks of one macro per eight lanes
  localparam int LANES = 2 * (MACROS - 7);
  localparam int PATTERNS = 128;
  localparam int PATTERN_PACKETS = 8;
  localparam int PATTERN_SETTLE_CYCLES = 4;
  // From the end of the cycle in which the block takes a header of an unknown type
  localparam int HEADER_ERROR_CYCLES = 2;
  localparam logic [9:0] PATTERN_PROGRAM = 10'h100;

  // Send these packets in order: four from index 0, three of one, then after other packets
  localparam logic [6:0] PACKET_FIRST [PATTERN_PACKETS] = '{7'h00, 7'h30, 7'h31, 7'h45, 7'h7e, 7'h50, 7'h08, 7'h20};
  localparam int PACKET_COUNT [PATTERN_PACKETS] = '{4, 1, 1, 1, 4, 16, 2, 1};

  logic [63:0] pattern_model [PATTERNS];
  logic pattern_loaded [PATTERNS];

  // Give lane j of the source row a value of its own
  function automatic logic [15:0] source_value(input int lane);
    return {4'(lane), 4'(15 - lane), 8'h5a};
  endfunction

  // Make each pattern of a packet from its place in the test
  function automatic logic [63:0] pattern_value(input int packet, input int index);
    logic [63:0] value;
    value = 64'h9e3779b97f4a7c15 * 64'(16 * packet + index + 1);
    return value ^ (value >> 31);
  endfunction

  // Give lane i of the source row passed through a pattern
  function automatic logic [15:0] shuffled_lane(input logic [63:0] pattern, input int lane);
    return source_value(pattern[4 * lane +: 4] % LANES);
  endfunction

  // Queue one pattern-load packet, with the unnamed bits [127:64] filled
  task automatic push_pattern_packet(input int packet);
    logic [63:0] value;
    push_beat(1'b0, {105'b0, PACKET_FIRST[packet], 12'b0, 4'h4});
    for (int index = 0; index < PACKET_COUNT[packet]; index++) begin
      value = pattern_value(packet, index);
      push_beat(index == PACKET_COUNT[packet] - 1, {~value, value});
    end
  endtask

  // Queue a bank write of row 0 of bank 0, lanes 0 to 7 and then lanes 8 to 15
  task automatic push_source_row();
    logic [127:0] beat;
    push_beat(1'b0, {104'b0, 8'h00, 6'b0, 2'd0, 4'b0, 4'h1});
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 8; lane++) begin
        beat[16 * lane +: 16] = source_value(8 * half + lane);
      end
      push_beat(half == 1, beat);
    end
  endtask

  // Queue the program that passes row 0 through every loaded pattern to the outbound port
  task automatic push_pattern_program();
    logic [31:0] words [$];
    for (int index = 0; index < PATTERNS; index++) begin
      if (pattern_loaded[index]) begin
        words.push_back(vector_op(1'b0, 3'd6, 2'd1, 2'd0, 5'd0, 5'd0, 8'h00));
        words.push_back(vector_op(1'b0, 3'd0, 2'd0, 2'd2, 5'd0, 5'd0, 8'(index)));
        words.push_back(vector_op(1'b1, 3'd4, 2'd0, 2'd0, 5'd0, 5'd0, 8'h01));
      end
    end
    words.push_back(RV_ECALL);
    while (words.size() % 4 != 0) begin
      words.push_back(RV_NOP);
    end
    push_beat(1'b0, {102'b0, PATTERN_PROGRAM, 12'b0, 4'h3});
    for (int index = 0; index < words.size(); index += 4) begin
      push_beat(index + 4 == words.size(), {words[index + 3], words[index + 2], words[index + 1], words[index]});
    end
  endtask

  // Send the queued beats with the full-rate check on, and time the beats and the rise of cp_error
  task automatic send_full_rate(input string what, output int last_taken, output int error_rise);
    int beats;
    int first_taken;
    int taken_before;
    int misses_before;
    beats = inbound_queue.size();
    misses_before = full_rate_misses;
    first_taken = -1;
    last_taken = -1;
    error_rise = -1;
    check_full_rate = 1'b1;
    while (inbound_busy() || cycle <= last_taken + PATTERN_SETTLE_CYCLES) begin
      taken_before = inbound_taken;
      next_cycle();
      if (inbound_taken != taken_before) begin
        if (first_taken < 0) begin
          first_taken = cycle - 1;
        end
        last_taken = cycle - 1;
      end
      if (error_previous && error_rise < 0) begin
        error_rise = cycle - 1;
      end
      if (first_taken >= 0 && cycle - first_taken > 4 * beats + 100) begin
        fail($sformatf("%s: %0d inbound beats left", what, inbound_queue.size()));
        finish_bench();
      end
    end
    check_full_rate = 1'b0;

    // Check one beat a cycle from the first to the last
    if (last_taken - first_taken + 1 != beats || full_rate_misses != misses_before) begin
      fail($sformatf("%s: %0d beats took %0d cycles, in_ready low in %0d of them", what, beats, last_taken - first_taken + 1,
                     full_rate_misses - misses_before));
    end
    else begin
      $display("%s: %0d beats taken in %0d cycles, cycles %0d to %0d, in_ready high in each", what, beats, beats,
               first_taken, last_taken);
    end
  endtask

  // Check that a header of an unknown type that ends a stream set cp_error after the stated cycles
  task automatic check_header_error(input string what, input int header_cycle, input int error_rise);
    if (error_rise != header_cycle + HEADER_ERROR_CYCLES) begin
      fail($sformatf("%s: cp_error rose in cycle %0d for the unknown header taken in cycle %0d, expected %0d cycles later",
                     what, error_rise, header_cycle, HEADER_ERROR_CYCLES));
    end
    else begin
      $display("%s: cp_error rose %0d cycles after the unknown header", what, HEADER_ERROR_CYCLES);
    end
  endtask

  // Load patterns at one beat a cycle with the core halted, then pass a row through each of them
  task automatic test_patterns();
    int header_cycle;
    int error_rise;
    int vectors;
    logic [127:0] beat;
    logic [7:0] codes [4];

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
    wait_quiet("patterns: halted after reset");

    // Send four patterns from index 0, then a header of an unknown type
    push_pattern_packet(0);
    push_beat(1'b1, {124'b0, 4'h0});
    send_full_rate("patterns: four patterns and an unknown header", header_cycle, error_rise);
    check_header_error("patterns: after four patterns", header_cycle, error_rise);
    wait_quiet("patterns: four patterns");

    // Clear cp_error by a reset, which keeps the pattern memory
    apply_reset(4);
    wait_quiet("patterns: after the reset that clears cp_error");

    // Send three packets of one pattern back to back
    push_pattern_packet(1);
    push_pattern_packet(2);
    push_pattern_packet(3);
    send_full_rate("patterns: three packets of one pattern", header_cycle, error_rise);
    if (error_rise >= 0) begin
      fail($sformatf("patterns: cp_error rose in cycle %0d with no unknown header", error_rise));
    end
    wait_quiet("patterns: three packets of one pattern");

    // Send patterns after a bank write, a configuration write and an instruction load, then an unknown header
    push_source_row();
    push_pattern_packet(4);
    push_config(REG_START_PC, {20'b0, PATTERN_PROGRAM, 2'b0});
    push_pattern_packet(5);
    push_pattern_program();
    push_pattern_packet(6);
    push_pattern_packet(7);
    push_beat(1'b1, {124'b0, 4'he});
    send_full_rate("patterns: after a bank write, a configuration write and an instruction load", header_cycle, error_rise);
    check_header_error("patterns: after one pattern", header_cycle, error_rise);
    wait_quiet("patterns: after other packets");

    // Expect row 0 through every loaded pattern, one vector each
    begin_compare(COMPARE_CASE);
    codes[0] = 8'h01;
    expect_events(1, codes);
    vectors = 0;
    foreach (pattern_loaded[index]) begin
      if (!pattern_loaded[index]) begin
        continue;
      end
      for (int half = 0; half < LANES / 8; half++) begin
        for (int lane = 0; lane < 8; lane++) begin
          beat[16 * lane +: 16] = shuffled_lane(pattern_model[index], 8 * half + lane);
        end
        out_expected[out_count] = {3'b000, half == LANES / 8 - 1, beat};
        out_count = out_count + 1;
      end
      vectors = vectors + 1;
    end

    // Start the program, which also clears cp_error
    wait_cycles(START_GAP);
    start_program();
    wait_expected(4000, "pattern program");
    wait_busy_low(200, "pattern program");
    wait_quiet("pattern program");
    if (error_previous !== 1'b0) begin
      fail("patterns: cp_start did not clear cp_error");
    end
    compare_mode = COMPARE_OFF;
    $display("patterns: %0d patterns of %0d packets read back through the crossbar, %0d outbound beats compared", vectors,
             PATTERN_PACKETS, out_index);
  endtask

  // Reset in mid-traffic, restart at once, and exercise start, halt and errors
  task automatic test_reset();
    logic [31:0] words [8];
    logic [7:0] codes [4];
    int rise_before;

    // Load a program that streams vectors of 0x0021 forever
    words[0] = rv_lui(5'd1, 20'h00001);
    words[1] = rv_addi(5'd2, 5'd0, 12'h021);
    words[2] = rv_sw(5'd2, 5'd1, 12'h000);
    words[3] = vector_op(1'b0, 3'd6, 2'd3, 2'd0, 5'd2, 5'd0, 8'h00);
    words[4] = vector_op(1'b1, 3'd4, 2'd0, 2'd0, 5'd0, 5'd0, 8'h01);
    words[5] = rv_jal(5'd0, -21'sd8);
    words[6] = RV_NOP;
    words[7] = RV_NOP;
    push_program(10'h0c0, words);
    push_config(REG_START_PC, 32'h00000300);
    wait_inbound_idle(1000, "vector stream program");
    wait_cycles(START_GAP);

    // Start it with the outbound port held so that beats are pending
    begin_compare(COMPARE_PREFIX);
    codes[0] = 8'h21;
    expect_events(1, codes);
    out_count = 64;
    for (int index = 0; index < out_count; index++) begin
      out_expected[index] = {3'b000, index % 2 == 1, {8{16'h0021}}};
    end
    ready_mode = READY_ZERO;
    start_program();
    wait_cycles(40);
    if (out_index != 0 || !sample_cb.out_valid) begin
      fail("no outbound beat is pending before the reset");
    end

    // Stream bank writes, then reset while both ports move a beat
    inbound_taken = 0;
    push_bank_stream(64);
    while (inbound_taken < 8) begin
      next_cycle();
    end
    ready_mode = READY_ONE;
    request_reset(5);
    next_cycle();
    next_cycle();
    if (event_index != 1) begin
      fail($sformatf("the vector stream raised %0d events before the reset, expected 1", event_index));
    end
    if (out_index < 1) begin
      fail("no outbound beat was taken before the reset");
    end
    if (!reset_in_taken || !reset_out_taken) begin
      fail($sformatf("reset not in mid-traffic: inbound beat taken %b, outbound beat taken %b", reset_in_taken,
                     reset_out_taken));
    end
    $display("reset of 5 cycles at cycle %0d: %0d outbound beats checked before it", reset_begin_cycle, out_index);

    // Send a whole case from the first cycle after reset
    run_case("packets");

    // Load programs at word 0, 0x40 and 0x80, then move START_PC and ARG0 away from 0
    words[0] = rv_lui(5'd1, 20'h00001);
    words[1] = rv_lw(5'd3, 5'd1, 12'h110);
    words[2] = rv_sw(5'd3, 5'd1, 12'h000);
    words[3] = rv_addi(5'd2, 5'd0, 12'h05a);
    words[4] = rv_sw(5'd2, 5'd1, 12'h000);
    words[5] = RV_ECALL;
    words[6] = RV_NOP;
    words[7] = RV_NOP;
    push_program(10'h000, words);
    words[0] = rv_lui(5'd1, 20'h00001);
    words[1] = rv_addi(5'd2, 5'd0, 12'h0b0);
    words[2] = rv_sw(5'd2, 5'd1, 12'h000);
    words[3] = RV_ECALL;
    words[4] = RV_NOP;
    words[5] = RV_NOP;
    push_program(10'h040, words);
    words[0] = rv_lui(5'd1, 20'h00001);
    words[1] = rv_addi(5'd2, 5'd0, 12'h03c);
    words[2] = rv_sw(5'd2, 5'd1, 12'h000);
    words[3] = rv_jal(5'd0, 21'd0);
    push_program(10'h080, words);
    push_config(REG_START_PC, 32'h00000100);
    push_config(REG_ARG0, 32'h00000077);
    wait_inbound_idle(1000, "programs at 0, 0x100 and 0x200");
    wait_cycles(START_GAP);

    // Reset for exactly 3 cycles in mid-traffic, then start and offer a beat in the first cycle
    begin_compare(COMPARE_CASE);
    codes[0] = 8'h00;
    codes[1] = 8'h5a;
    codes[2] = 8'h01;
    expect_events(3, codes);
    inbound_taken = 0;
    push_bank_stream(64);
    while (inbound_taken < 4) begin
      next_cycle();
    end
    rise_before = busy_rise_cycle;
    start_after_reset = 1'b1;
    request_reset(3);
    push_config(REG_ARG1, 32'h00000012);
    wait_reset_end();
    if (reset_begin_cycle + 4 != first_cycle_after_reset) begin
      fail($sformatf("the reset began in cycle %0d and ended before cycle %0d, not 3 cycles", reset_begin_cycle,
                     first_cycle_after_reset));
    end
    if (!reset_in_taken) begin
      fail("reset of 3 cycles not in mid-traffic: no inbound beat at its first edge");
    end
    if (last_start_cycle != first_cycle_after_reset) begin
      fail("cp_start was not driven in the first cycle after reset");
    end
    check_busy_rise(rise_before);
    wait_events(1000, "program at START_PC 0 after reset");
    wait_busy_low(1000, "program at START_PC 0 after reset");
    wait_inbound_idle(1000, "configuration packet in the first cycle after reset");
    $display("reset of 3 cycles: cp_start and a header beat in the first cycle after it were taken");

    // Start the looping program, which raises one event
    push_config(REG_START_PC, 32'h00000200);
    wait_inbound_idle(100, "START_PC of the looping program");
    wait_cycles(START_GAP);
    begin_compare(COMPARE_CASE);
    codes[0] = 8'h3c;
    expect_events(1, codes);
    start_program();
    wait_events(200, "looping program");

    // Drop a packet of an unknown type, which sets cp_error with no event
    check_full_rate = 1'b1;
    push_beat(1'b0, {124'b0, 4'h5});
    push_beat(1'b0, {128{1'b1}});
    push_beat(1'b1, {124'b0, 4'h3});
    push_config(REG_ARG1, 32'h00000034);
    wait_inbound_idle(100, "packet of an unknown type");
    check_full_rate = 1'b0;
    wait_error(1'b1, "a header of an unknown type did not set cp_error");

    // Ignore cp_start while the program runs
    pulse_start();
    wait_cycles(40);
    if (!busy_previous) begin
      fail("the looping program stopped");
    end
    if (!error_previous) begin
      fail("cp_start while the program runs cleared cp_error");
    end

    // Halt it, with no event and cp_error kept
    halt_request = 1'b1;
    next_cycle();
    wait_busy_low(40, "cp_halt");
    wait_quiet("cp_halt");
    if (!error_previous) begin
      fail("cp_halt cleared cp_error");
    end

    // Drop a start that comes with a halt
    rise_before = busy_rise_cycle;
    start_request = 1'b1;
    halt_request = 1'b1;
    wait_cycles(30);
    if (busy_rise_cycle != rise_before || busy_previous) begin
      fail("cp_start together with cp_halt started the core");
    end
    if (!error_previous) begin
      fail("a dropped cp_start cleared cp_error");
    end

    // Start again, which clears cp_error, and halt
    codes[1] = 8'h3c;
    expect_events(2, codes);
    start_program();
    wait_error(1'b0, "cp_start did not clear cp_error");
    wait_events(200, "looping program started again");
    halt_request = 1'b1;
    next_cycle();
    wait_busy_low(40, "second cp_halt");
    wait_quiet("second cp_halt");
    compare_mode = COMPARE_OFF;
    $display("control: start while running ignored, halt stops the core, halt wins over start, cp_error kept until a start");
    test_illegal_effects();
  endtask

  // Check the ports while and after reset
  property stable_while_stalled;
    @(posedge clk) disable iff (!rst_n)
      out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last);
  endproperty

  assert property (stable_while_stalled)
    else $error("out_valid, out_data or out_last changed while out_ready was low");

  assert property (@(posedge clk) !rst_n |=> !in_ready && !out_valid)
    else $error("in_ready or out_valid high in the cycle after an edge that samples rst_n low");

  assert property (@(posedge clk) disable iff (!reset_done) !$isunknown({in_ready, out_valid, cp_busy, cp_event, cp_error}))
    else $error("a handshake or status output is unknown after reset");

  assert property (@(posedge clk) disable iff (!reset_done) out_valid |-> !$isunknown({out_last, out_data}))
    else $error("an outbound beat is unknown");

  assert property (@(posedge clk) disable iff (!reset_done) cp_event |-> !$isunknown(cp_event_code))
    else $error("cp_event_code is unknown with cp_event");

  // Start in reset and pick the test
  initial begin : test_sequence
    failures = 0;
    cycle = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    cp_start = 1'b0;
    cp_halt = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    random_state = 32'h9e3779b9;
    offer_valid = 1'b0;
    inbound_taken = 0;
    pace_mode = PACE_FULL;
    gap_left = 0;
    check_full_rate = 1'b0;
    full_rate_misses = 0;
    inbound_wait_cycles = 0;
    ready_mode = READY_ONE;
    ready_left = 0;
    ready_level = 1'b0;
    stall_cycles = 0;
    out_hold_cycles = 0;
    start_request = 1'b0;
    halt_request = 1'b0;
    start_after_reset = 1'b0;
    reset_request = 0;
    reset_left = 0;
    reset_active = 1'b0;
    reset_done = 1'b0;
    reset_begin_cycle = 0;
    first_cycle_after_reset = 0;
    first_after_now = 1'b0;
    check_after_reset = 1'b0;
    low_edge_previous = 1'b0;
    last_low_edge_cycle = 0;
    last_start_cycle = 0;
    reset_in_taken = 1'b0;
    reset_out_taken = 1'b0;
    compare_mode = COMPARE_OFF;
    out_index = 0;
    event_index = 0;
    out_mismatches = 0;
    event_mismatches = 0;
    out_count = 0;
    event_count = 0;
    second_half_next = 1'b0;
    second_half_due = 1'b0;
    busy_previous = 1'b0;
    error_previous = 1'b0;
    busy_rise_cycle = 0;
    busy_fall_ns = 0.0;
    edge_ns_previous = 0.0;
    idle_window = 1'b0;
    doha_vpe_tb_pkg::watch = doha_vpe_tb_pkg::WATCH_OFF;
    option_full_rate = 1'b0;
    option_hold_output = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("gates=%d", gates_expected)) begin
      gates_expected = 0;
    end
    $display("test %s", test_name);

    // Run the pattern-load test ahead of the named test when asked
    if ($test$plusargs("patterns")) begin
      $display("test patterns");
      apply_reset(4);
      test_patterns();
      $display("test %s", test_name);
    end

    // Hold reset for the first four cycles
    request_reset(4);
    wait_reset_end();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "isa": run_case("isa");
      "vecops": run_case("vecops");
      "hazard": run_case("hazard");
      "packets": run_case("packets");
      "imemload": run_case("imemload");
      "backpressure": test_backpressure();
      "reset": test_reset();
      "stallvr": test_stallvr();
      "idle": test_idle();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
