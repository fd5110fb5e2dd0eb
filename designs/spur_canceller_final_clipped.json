{
  "top": "spur_canceller",
  "files": [
    "build/clipped/final/src/rtl/axi_slave.v",
    "build/clipped/final/src/rtl/chain_bridge.v",
    "build/clipped/final/src/rtl/chain_config.v",
    "build/clipped/final/src/rtl/chain_lane.v",
    "build/clipped/final/src/rtl/chain_sequencer.v",
    "build/clipped/final/src/rtl/clock_gate.v",
    "build/clipped/final/src/rtl/clock_mux.v",
    "build/clipped/final/src/rtl/gain_port_regs.v",
    "build/clipped/final/src/rtl/global_regs.v",
    "build/clipped/final/src/rtl/lms_lane.v",
    "build/clipped/final/src/rtl/nco_lane.v",
    "build/clipped/final/src/rtl/reset_sync.v",
    "build/clipped/final/src/rtl/sample_path.v",
    "build/clipped/final/src/rtl/sample_port_regs.v",
    "build/clipped/final/src/rtl/sine_rom.v",
    "build/clipped/final/src/rtl/spur_canceller.v",
    "build/clipped/final/src/rtl/spur_chain.v",
    "build/clipped/final/src/rtl/sram_1r1w_32x46.v",
    "build/clipped/final/src/rtl/sram_1r1w_64x64.v",
    "build/clipped/final/src/rtl/tone_lookup.v",
    "build/clipped/final/src/rtl/tone_sum.v",
    "build/clipped/final/src/rtl/track_lane.v",
    "build/clipped/final/src/rtl/weight_lane.v",
    "build/clipped/final/src/rtl/weight_valid.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spur_canceller_tb",
    "files": [
      "build/clipped/final/src/tb/spur_bench_pkg.sv",
      "build/clipped/final/src/tb/spur_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/clipped/final/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=model_vectors,track_basic",
      "+test=gain,track_gain",
      "+test=plan_swap,track_swap",
      "+test=lane_gating,track_lane_gating",
      "+test=host_writes,track_host_writes,track_host_reads",
      "+test=axi,track_registers",
      "+test=overrun,track_overrun,track_saturate,clipped",
      "+test=core_reset,track_reset",
      "+test=reg_reset,track_shift,reg_reset_old_response,reg_reset_old_request,reg_reset_old_read",
      "+test=both_resets,track_disabled",
      "+test=test_clock"
    ]
  },
  "spec": "build/clipped/final/src/doc/plan.rst",
  "model": "build/clipped/final/src/model/spur_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": "build/clipped/final/src/models/fakeregfile_32x46.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/clipped/final/src/models/fakeregfile_64x64.v"
    },
    {
      "name": "spur_chain",
      "model": "build/clipped/final/src/rtl/spur_chain.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spur_canceller/config.mk",
    "sdc": [
      "constraints/spur_canceller_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chain_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
