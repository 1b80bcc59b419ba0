# ============================================================================
# config.mk   Top-level settings for the ORFS flow
# ============================================================================

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME        = vtx_top
export DESIGN_NICKNAME    = vtx_top
export PLATFORM           = ihp-sg13g2
export BLOCK_DIR          = flow/vtx_top
export VERILOG_FILES     ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = vtx_tile
export VERILOG_TOP_PARAMS = N_TILES 4

# The flow times one mode with the scan inputs free; sign-off splits it into
# func and shift. SDC_FILE is unset after the tree, so the hook reads its own.
export SDC_FILE           = constraints/vtx_top_flow.sdc
export BLOCK_SDC          = $(SDC_FILE)
export CORNERS            = slow fast
export SCAN_CHAINS        = 8

# ============================================================================
# Macros
# ============================================================================
# The tile is read as an abstract of its own flow's database: a LEF and one
# Liberty view per corner, all in TILE_DIR. Synthesis stores the LEF in its
# database, so TILE_DIR must name the right views from synthesis on.
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist
export TILE_DIR ?= build/flow/vtx_tile/results/ihp-sg13g2/vtx_tile/base

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef) \
                              $(TILE_DIR)/vtx_tile.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(TILE_DIR)/vtx_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(TILE_DIR)/vtx_tile_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(TILE_DIR)/vtx_tile_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(m).gds) \
                              $(wildcard $(TILE_DIR)/6_final.gds)

# ============================================================================
# Synthesis
# ============================================================================
# Mapped against the slow corner, where the top's timing binds. ABC's area
# script maps for delay on this kit, and its buffers are removed at the
# floorplan, so cell counts leave them out.
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS     = 1

# ============================================================================
# Floorplan
# ============================================================================
# Outline, macros, tiles, keep-outs and pins come from the block's
# floorplan.tcl, sourced as the footprint script so that the pins stay where
# it puts them. The pad files that the platform adds for a footprint are not
# wanted.
# 3:2 outline from the synthesized top (1.78 mm2 of cells after the scan
# swap) at a 52% start: 3.42 mm2 free beside the macros, tiles and keep-outs.
export DIE_AREA              = 0 0 3568.80 2379.26
export CORE_AREA             = 20.16 22.68 3548.64 2370.06
export FOOTPRINT_TCL         = $(BLOCK_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS           = flow/common/tracks.tcl
export FASTROUTE_TCL         = flow/common/fastroute.tcl
export PDN_TCL               = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# Every macro is fixed by floorplan.tcl, so the macro placer finds nothing
# to do. The halo is the keep-out that floorplan.tcl cuts out of the rows.
export MACRO_PLACE_HALO      = 10 10

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# Global placement can leave a cell deep inside a tile, more than 240 um
# from the nearest row, so legalization may search further than its default.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 binds the tree, so leaves take at most eight
# sinks. The stock tree of sg13g2_buf_16 every 100 um took 55% of the power
# with 7,174 buffers and 15 to 17 levels. Trunks of sg13g2_buf_8 every
# 200 um and leaves of sg13g2_buf_4 halve its estimated power, with 10 to
# 11 levels. Setup after the tree's repair spread from -0.02 to -0.86 ns
# over the trees tried, and is repaired again on the global routes. With
# 400 um between buffers, tile feeds of their own and the latency buffers
# trimmed (clock.tcl), the registers' mean arrival fell from 4.56 to
# 3.41 ns on placement estimates (run clock_latency_study). The flags
# replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 400 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 0.05
export TNS_END_PERCENT        = 100

# ============================================================================
# Routing
# ============================================================================
# Routing capacity and the diodes beside the tiles' pins are set before
# global routing (global_route.tcl). Slew, load and timing are repaired again
# on the global routes as detailed routing opens (grt_repair.tcl): the
# flow's own repair after global routing legalizes with the default search,
# which fails on buffers placed over a tile.
export PRE_GLOBAL_ROUTE_TCL    = $(BLOCK_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL    = $(BLOCK_DIR)/grt_repair.tcl
# The antenna rounds after detailed routing are the block's own
# (drt_antenna.tcl), which carry on where the flow's stopped on congested
# route guides (DRT-0352).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL   = $(BLOCK_DIR)/drt_antenna.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2

# ============================================================================
# Finishing
# ============================================================================
# The metrics reports took about eight minutes a stage at the top and are
# not read.
export SKIP_REPORT_METRICS = 1
