{
  "top": "spg_top",
  "files": [
    "rtl/spg_clock_gate.sv",
    "rtl/spg_lane_if.sv",
    "rtl/spg_pattern_gen.sv",
    "rtl/spg_phase_gen.sv",
    "rtl/spg_bit_slip.sv",
    "rtl/spg_fir.sv",
    "rtl/spg_interp.sv",
    "rtl/spg_lane.sv",
    "rtl/spg_sync.sv",
    "rtl/spg_reset_sync.sv",
    "rtl/spg_pattern_ram.sv",
    "rtl/spg_jitter_ram.sv",
    "rtl/spg_apb.sv",
    "rtl/spg_reg_bridge.sv",
    "rtl/spg_regs.sv",
    "rtl/spg_ssc.sv",
    "rtl/spg_jitter.sv",
    "rtl/spg_sequencer.sv",
    "rtl/spg_pattern_ctrl.sv",
    "rtl/spg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk0",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk1",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk2",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk3",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk4",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk5",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk6",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk7",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "apb_clk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spg_tb",
    "files": [
      "tb/spg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=prbs +apb_phase_ns=4.1",
      "+test=patterns +apb_phase_ns=7.7",
      "+test=collide +apb_phase_ns=0.6",
      "+test=ssc,rate_write +apb_phase_ns=5.5",
      "+test=gating,enable_clear +apb_phase_ns=9.2",
      "+test=trigger +apb_phase_ns=3.3",
      "+test=regs +apb_phase_ns=1.3",
      "+test=apb_reset +apb_phase_ns=6.4",
      "+test=core_reset +parity=1 +apb_phase_ns=2.2",
      "+test=core_reset +parity=0 +apb_phase_ns=8.8",
      "+test=underflow +apb_phase_ns=7.1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "spg_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spg_top/config.mk",
    "sdc": [
      "constraints/spg_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
