# ============================================================================
# config.mk   Fit tile settings for the ORFS flow
# ============================================================================

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME        = vtx_tile
export DESIGN_NICKNAME    = vtx_tile
export PLATFORM           = ihp-sg13g2
export BLOCK_DIR          = flow/vtx_tile
export VERILOG_FILES     ?= $(sort $(wildcard rtl/vtx_clock_gate.sv rtl/vtx_reset.sv rtl/vtx_tile*.sv))
export SYNTH_HDL_FRONTEND = slang

# The flow times a single mode with the scan inputs free, and sign-off splits
# it into func and shift. SDC_FILE is unset after the tree, so the tree hook
# reads BLOCK_SDC instead.
export SDC_FILE           = constraints/vtx_tile_flow.sdc
export BLOCK_SDC          = $(SDC_FILE)
export CORNERS            = slow fast
export SCAN_CHAINS        = 4

# ============================================================================
# Synthesis
# ============================================================================
# ABC's area script maps for delay on this kit, and its buffers are removed
# at the floorplan, so cell counts leave them out.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 1

# ============================================================================
# Floorplan
# ============================================================================
# Four tiles stand in two columns of two beside the hit SRAM spine, and the
# two tile rows with the south band set the die height. The top's own cells
# reach their 52% start only when the die is no wider than 3:2 of that
# height allows, which asks for a nearly square tile: about 907 x 956 um of
# core for the first synthesis's 503,000 um2 of cells at 58%, an aspect
# (height over width) of 1.05. The floorplan hook sizes the core from the
# synthesized cell area at this aspect.
export CORE_UTILIZATION   = 58
export CORE_ASPECT_RATIO  = 1.05
export CORE_MARGIN        = 10
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export MAKE_TRACKS        = flow/common/tracks.tcl
export FASTROUTE_TCL      = flow/common/fastroute.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal4

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.64
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 binds the tree, so leaves take at most eight
# sinks and the root is buffered every 100 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
# Hold is repaired to 0.10 ns. With 0.03 ns the tile's own sign-off left
# +0.0004 ns, and flat timing with the top's clock feed read -0.023 ns at
# the fast corner inside the tile, from the label delay line into the
# agreement cut, where the launch branch passes two clock gates and the
# capture branch a chain of delay buffers (run top_flat_m).
export HOLD_SLACK_MARGIN      = 0.10
export TNS_END_PERCENT        = 100

# ============================================================================
# Routing
# ============================================================================
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
