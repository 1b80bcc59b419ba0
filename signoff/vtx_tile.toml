# ============================================================================
# vtx_tile.toml   Sign-off configuration of the fit tile
# ============================================================================
include = "signoff/vtx_tile.limits.toml"
design  = "designs/vtx_tile.json"

[files]
synth = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/1_2_yosys.v"
odb   = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/6_final.odb"
gds   = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vtx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vtx_tile_shift.sdc"]

# Scan flops and chains are inserted by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ============================================================================
# Port budgets
# ============================================================================
# Every tile port is registered at the tile edge, and the top owns 60% of the
# period outside it (4.38 ns of 7.30 ns, 24.0 ns of 40.0 ns in shift).
[[timing.port]]
name      = "clk"
modes     = ["func", "shift"]
driver    = "sg13g2_buf_8"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.38]
output_ns = [0.0, 4.38]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
