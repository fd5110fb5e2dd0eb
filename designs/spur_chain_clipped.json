{
  "top": "spur_chain",
  "files": [
    "build/clipped/base/src/rtl/spur_chain.v",
    "build/clipped/base/src/rtl/chain_sequencer.v",
    "build/clipped/base/src/rtl/sample_path.v",
    "build/clipped/base/src/rtl/tone_sum.v",
    "build/clipped/base/src/rtl/chain_config.v",
    "build/clipped/base/src/rtl/chain_lane.v",
    "build/clipped/base/src/rtl/nco_lane.v",
    "build/clipped/base/src/rtl/tone_lookup.v",
    "build/clipped/base/src/rtl/sine_rom.v",
    "build/clipped/base/src/rtl/lms_lane.v",
    "build/clipped/base/src/rtl/weight_lane.v",
    "build/clipped/base/src/rtl/weight_valid.v",
    "build/clipped/base/src/rtl/clock_gate.v",
    "build/clipped/base/src/rtl/sram_1r1w_32x46.v",
    "build/clipped/base/src/rtl/sram_1r1w_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spur_canceller_tb",
    "files": [
      "build/clipped/base/src/rtl/spur_canceller.v",
      "build/clipped/base/src/rtl/axi_slave.v",
      "build/clipped/base/src/rtl/chain_bridge.v",
      "build/clipped/base/src/rtl/global_regs.v",
      "build/clipped/base/src/rtl/gain_port_regs.v",
      "build/clipped/base/src/rtl/sample_port_regs.v",
      "build/clipped/base/src/rtl/reset_sync.v",
      "build/clipped/base/src/rtl/clock_mux.v",
      "build/clipped/base/src/tb/spur_bench_pkg.sv",
      "build/clipped/base/src/tb/spur_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/clipped/base/src/tests/cases"
    ],
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=model_vectors",
      "+test=gain",
      "+test=plan_swap",
      "+test=lane_gating",
      "+test=host_writes",
      "+test=axi",
      "+test=overrun,clipped",
      "+test=core_reset",
      "+test=reg_reset,reg_reset_old_response,reg_reset_old_request,reg_reset_old_read",
      "+test=both_resets",
      "+test=test_clock"
    ]
  },
  "spec": [
    "build/clipped/base/src/doc/plan.rst",
    "build/clipped/base/src/doc/interface.rst"
  ],
  "model": "build/clipped/base/src/model/spur_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spur_chain/config.mk",
    "sdc": [
      "constraints/spur_chain_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
