# ============================================================================
# vtx_top.toml   Sign-off configuration of the top level
# ============================================================================
include = "signoff/vtx_top.limits.toml"
design  = "designs/vtx_top.json"

# The top holds 120,000 cells and four tiles, so every tool gets four
# times its usual time.
patience = 4

# The top's flow folder, which a run of an earlier copy can name with
# -D top=FOLDER
[vars]
top = "build/flow/vtx_top"

[files]
synth = "$top/results/ihp-sg13g2/vtx_top/base/1_2_yosys.v"
odb   = "$top/results/ihp-sg13g2/vtx_top/base/6_final.odb"
gds   = "$top/results/ihp-sg13g2/vtx_top/base/6_final.gds"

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

# The fit tile is hardened in its own flow and read here by its abstract.
[[macro]]
name = "vtx_tile"
lef  = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/vtx_tile.lef"
gds  = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds"
[macro.lib]
slow    = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/vtx_tile_slow_margins.lib"
fast    = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/vtx_tile_fast_margins.lib"
typical = "build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base/vtx_tile_typ_margins.lib"

# A chain that crosses between a tile and the top passes a lockup latch,
# because the tile's registers are clocked through its own tree.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses between a tile and the top"

# Scan flops and chains are inserted by the flow after synthesis. The
# tiles' scan_in pins are held at the RTL's tie, because they carry chain
# data through the lockup latches and a tile ignores them while scan_en
# is 0 (proved by the tile's own rtl check).
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "vtx_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and a tile ignores its scan_in while scan_en is 0"

# ============================================================================
# Port budgets in shift mode
# ============================================================================
# The specification budgets the stream ports in func only. Shift keeps the
# same absolute budgets on them, which its 40 ns period meets with room.
[[timing.port]]
name      = "hit_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "trig_out_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_4"
load_ff   = 20
