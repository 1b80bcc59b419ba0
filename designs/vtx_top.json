{
  "top": "vtx_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.3, "target_ns": 7.3}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vtx_top_tb",
    "files": ["tb/vtx_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=quarter", "+test=idle", "+test=sorted", "+test=limits",
                 "+test=config", "+test=backpressure", "+test=reset", "+test=random +seed=1",
                 "+test=random +seed=2", "+test=reset_wait"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vtx_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
             "RM_IHPSG13_1P_256x16_c2_bm_bist", "vtx_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/vtx_top/config.mk",
           "sdc": ["constraints/vtx_top_func.sdc", "constraints/vtx_top_shift.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
