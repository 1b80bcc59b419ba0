{
  "top": "vtx_tile",
  "files": ["rtl/vtx_clock_gate.sv", "rtl/vtx_reset.sv", "rtl/vtx_tile*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.3, "target_ns": 7.3}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vtx_tile_tb",
    "files": ["tb/vtx_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=random", "+test=gaps", "+test=reset"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vtx_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/vtx_tile/config.mk",
           "sdc": ["constraints/vtx_tile_func.sdc", "constraints/vtx_tile_shift.sdc"]},
  "goal": {"figure": "bench_tile_latency", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
