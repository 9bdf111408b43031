{
  "top": "wbe_top",
  "files": ["rtl/wbe_pkg.sv", "rtl/lib/*.sv", "rtl/wbe_lane*.sv", "rtl/wbe_tracker*.sv", "rtl/wbe_top*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.74, "target_ns": 0.74},
    {"port": "clk_tx",   "period_ns": 1.0,  "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wbe_tb",
    "files": ["tb/wbe_model_pkg.sv", "tb/wbe_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=refault,same_page_interleave,query_after_wait,query_behind_last", "+test=errors,status_boundary,report_spacing", "+test=egress", "+test=ring_full,full_ring_resend", "+test=retransmit,resend_behind_newer", "+test=reset_core", "+test=reset_tx", "+test=reset_both,abort_marker_place", "+test=random +seed=1", "+test=random +seed=7", "+test=random,writing_order +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wbe_model_pkg.sv",
  "macros": ["wbe_lane", "wbe_tracker", "fakeregfile_64x64", "fakeram_256x128", "fakeram7_64x28", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/wbe_top.sdc"]},
  "goal": {"figure": "page_bit_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
