{
  "top": "doha_vpe",
  "files": [
    "rtl/vpe_icg.sv",
    "rtl/vpe_clock_gates.sv",
    "rtl/vpe_sram_256x32.sv",
    "rtl/vpe_sram_256x128.sv",
    "rtl/vpe_sram_128x64.sv",
    "rtl/vpe_core_regfile.sv",
    "rtl/vpe_core_alu.sv",
    "rtl/vpe_core_decode.sv",
    "rtl/vpe_core.sv",
    "rtl/vpe_imem.sv",
    "rtl/vpe_dmem.sv",
    "rtl/vpe_lane_csa.sv",
    "rtl/vpe_lane_mul.sv",
    "rtl/vpe_lane.sv",
    "rtl/vpe_vec_select.sv",
    "rtl/vpe_bank.sv",
    "rtl/vpe_vec.sv",
    "rtl/vpe_inbound.sv",
    "rtl/vpe_outbound.sv",
    "rtl/vpe_cfg.sv",
    "rtl/vpe_cpif.sv",
    "rtl/doha_vpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "doha_vpe_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/doha_vpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=isa",
      "+test=vecops",
      "+test=hazard",
      "+test=packets +patterns",
      "+test=imemload",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=stallvr",
      "+test=idle",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/doha_vpe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_corr_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SODA: A High-Performance DSP Architecture for Software-Defined Radio",
      "Implementation of the W-CDMA Cell Search on a MPSoC Designed for Software Defined Radios"
    ]
  }
}
