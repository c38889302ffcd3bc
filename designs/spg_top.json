{
  "top": "spg_top",
  "files": ["rtl/spg_clock_gate.sv", "rtl/spg_lane_if.sv", "rtl/spg_pattern_gen.sv", "rtl/spg_phase_gen.sv",
            "rtl/spg_bit_slip.sv", "rtl/spg_fir.sv", "rtl/spg_interp.sv", "rtl/spg_lane.sv",
            "rtl/spg_sync.sv", "rtl/spg_reset_sync.sv", "rtl/spg_pattern_ram.sv", "rtl/spg_jitter_ram.sv",
            "rtl/spg_apb.sv", "rtl/spg_reg_bridge.sv", "rtl/spg_regs.sv", "rtl/spg_ssc.sv", "rtl/spg_jitter.sv",
            "rtl/spg_sequencer.sv", "rtl/spg_pattern_ctrl.sv", "rtl/spg_top.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk",  "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk0", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk1", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk2", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk3", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk4", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk5", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk6", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk7", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "apb_clk",   "period_ns": 10.0,    "target_ns": 10.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {"top": "spg_tb", "files": ["tb/spg_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": []},
  "spec": "doc/spec.rst",
  "model": "model/spg_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "spg_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/spg_top/config.mk", "sdc": ["constraints/spg_top_flow.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
