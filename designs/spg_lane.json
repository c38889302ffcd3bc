{
  "top": "spg_lane",
  "files": ["rtl/spg_clock_gate.sv", "rtl/spg_lane_if.sv", "rtl/spg_pattern_gen.sv", "rtl/spg_phase_gen.sv",
            "rtl/spg_bit_slip.sv", "rtl/spg_fir.sv", "rtl/spg_interp.sv", "rtl/spg_lane.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889},
             {"port": "lane_clk", "period_ns": 0.88889, "target_ns": 0.88889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "spg_tb",
            "files": ["rtl/spg_sync.sv", "rtl/spg_reset_sync.sv", "rtl/spg_pattern_ram.sv", "rtl/spg_jitter_ram.sv",
                      "rtl/spg_apb.sv", "rtl/spg_reg_bridge.sv", "rtl/spg_regs.sv", "rtl/spg_ssc.sv", "rtl/spg_jitter.sv",
                      "rtl/spg_sequencer.sv", "rtl/spg_pattern_ctrl.sv", "rtl/spg_top.sv", "tb/spg_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 40,
            "instance": "dut.u_lane0",
            "plusargs": []},
  "spec": "doc/spec.rst",
  "model": "model/spg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/spg_lane/config.mk", "sdc": ["constraints/spg_lane_flow.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
