# ============================================================================
# vtx_top.toml   Sign-off configuration of the top level
# ============================================================================
include = "signoff/vtx_top.limits.toml"
design  = "designs/vtx_top.json"

[[mode]]
name = "func"
sdc  = ["constraints/vtx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vtx_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan flops and chains are inserted by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
