{
  "top": "spg_lane",
  "files": [
    "rtl/spg_clock_gate.sv",
    "rtl/spg_lane_if.sv",
    "rtl/spg_pattern_gen.sv",
    "rtl/spg_phase_gen.sv",
    "rtl/spg_bit_slip.sv",
    "rtl/spg_fir.sv",
    "rtl/spg_interp.sv",
    "rtl/spg_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spg_tb",
    "files": [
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
      "rtl/spg_top.sv",
      "tb/spg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/spg_lane/config.mk",
    "sdc": [
      "constraints/spg_lane_flow.sdc"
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
