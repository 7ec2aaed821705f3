// Testbench state shared with the macro models
`ifndef DOHA_VPE_TB_PKG_SVH
`define DOHA_VPE_TB_PKG_SVH

package doha_vpe_tb_pkg;

  typedef enum int {
    WATCH_OFF,
    WATCH_IDLE,
    WATCH_STALL
  } watch_t;

  // Window that the testbench is in, and its sample point at each falling edge of clk
  watch_t watch = WATCH_OFF;
  event sample_event;

  // Cycles, chip enables and clock edges of each macro inside the window
  int samples [string];
  int enables [string];
  int edges [string];

  // Cycles and edges of each root clock gate, where a gate watch is bound
  int gate_samples [string];
  int gate_edges [string];

  function automatic void clear_counts();
    samples.delete();
    enables.delete();
    edges.delete();
    gate_samples.delete();
    gate_edges.delete();
  endfunction

  function automatic void count_sample(input string name, input logic enable);
    samples[name] = samples.exists(name) ? samples[name] + 1 : 1;
    if (enable !== 1'b0) begin
      enables[name] = enables.exists(name) ? enables[name] + 1 : 1;
    end
  endfunction

  function automatic void count_edge(input string name);
    edges[name] = edges.exists(name) ? edges[name] + 1 : 1;
  endfunction

  function automatic void count_gate_sample(input string name);
    gate_samples[name] = gate_samples.exists(name) ? gate_samples[name] + 1 : 1;
  endfunction

  function automatic void count_gate_edge(input string name);
    gate_edges[name] = gate_edges.exists(name) ? gate_edges[name] + 1 : 1;
  endfunction

endpackage

`endif
