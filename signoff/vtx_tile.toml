# ============================================================================
# vtx_tile.toml   Sign-off configuration of the fit tile
# ============================================================================
include = "signoff/vtx_tile.limits.toml"
design  = "designs/vtx_tile.json"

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
