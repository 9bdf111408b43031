{
  "top": "wbe_tracker",
  "files": ["rtl/wbe_pkg.sv", "rtl/lib/wbe_clock_gate.sv", "rtl/lib/wbe_ram_64x28.sv", "rtl/lib/wbe_ram_256x32.sv",
            "rtl/wbe_tracker*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.74, "target_ns": 0.74}
  ],
  "reset": {"port": "reset", "active": "high", "sync": true},
  "more_resets": [
    {"port": "reset_early", "active": "high", "sync": true}
  ],
  "bench": {
    "top": "wbe_tb",
    "files": ["rtl/lib/wbe_ram_256x128.sv", "rtl/lib/wbe_regfile_64x64.sv", "rtl/lib/wbe_reset_sync.sv",
              "rtl/lib/wbe_sync.sv", "rtl/wbe_lane*.sv", "rtl/wbe_top*.sv", "tb/wbe_model_pkg.sv", "tb/wbe_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_tracker",
    "plusargs": ["+test=workload", "+test=refault,same_page_interleave,query_after_wait,query_behind_last", "+test=errors,status_boundary,report_spacing", "+test=egress", "+test=ring_full,full_ring_resend", "+test=retransmit,resend_behind_newer", "+test=reset_core", "+test=reset_tx", "+test=reset_both,abort_marker_place", "+test=random +seed=1", "+test=random +seed=7", "+test=random,writing_order +seed=3"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wbe_model_pkg.sv",
  "macros": ["fakeram7_64x28", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/wbe_tracker.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
