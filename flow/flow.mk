# ============================================================================
# flow.mk   Block flow targets around the ORFS makefile
# ============================================================================
# Each stage keeps a content hash of its inputs in <stage>.sum under
# build/flow/B/. The hash file is rewritten only when the hash changes, so
# make reruns a stage when an input's content changes, or when the stage
# before it was run again, and never for a newer date alone. A stage's
# inputs are its scripts and the config.mk lines up to the end of its own
# section, without comments, and for the top's closure round and finishing
# the name of the stage whose database they take. The kit, the tools and
# ORFS are not hashed.

FLOW_BLOCKS := vtx_tile vtx_top
FLOW_BUILD  ?= build/flow
flow_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/base

# Threads per block, and per stage where a stage has its own. A stage's
# result repeats exactly only at the same thread count.
NUM_CORES_vtx_tile := 4
NUM_CORES_vtx_top  := 8
NUM_CORES_vtx_top_place := 6
NUM_CORES_vtx_top_cts   := 6
NUM_CORES_vtx_top_route := 12
NUM_CORES_vtx_top_eco   := 12
NUM_CORES_vtx_top_resize := 12
NUM_CORES_vtx_top_resize2 := 10
NUM_CORES_vtx_top_closure := 10
NUM_CORES_vtx_top_touchup := 10
NUM_CORES_vtx_top_wires   := 8
NUM_CORES_vtx_top_wires2  := 10
NUM_CORES_vtx_top_limits  := 8
NUM_CORES_vtx_top_mend    := 8
NUM_CORES_vtx_top_settle  := 8

SCAN_CHAINS_vtx_tile := 4
SCAN_CHAINS_vtx_top  := 8

RTL_vtx_tile ?= rtl/vtx_clock_gate.sv rtl/vtx_reset.sv $(sort $(wildcard rtl/vtx_tile*.sv))
# The top reads the tile as a hardened block, from its abstract alone
RTL_vtx_top  ?= $(filter-out rtl/vtx_tile%,$(sort $(wildcard rtl/*.sv)))

# ============================================================================
# Stage inputs
# ============================================================================
# Section title in config.mk that ends each stage's share of the file, which
# is the whole file when empty
CONFIG_END_synth     := Floorplan
CONFIG_END_floorplan := Placement
CONFIG_END_place     := Clock tree
CONFIG_END_cts       := Routing
CONFIG_END_route     :=
CONFIG_END_eco       :=
CONFIG_END_resize    :=
CONFIG_END_resize2   :=
CONFIG_END_closure   :=
CONFIG_END_touchup   :=
CONFIG_END_wires     :=
CONFIG_END_wires2    :=
CONFIG_END_limits    :=
CONFIG_END_mend      :=
CONFIG_END_settle    :=
CONFIG_END_final     :=

# The top's synthesis stores the tile's LEF, and its GDS merge takes the
# tile's GDS, so the top's stages see the tile's views as inputs.
TILE_VIEWS := $(addprefix $(FLOW_BUILD)/vtx_tile/results/ihp-sg13g2/vtx_tile/base/, \
                vtx_tile.lef vtx_tile_slow.lib vtx_tile_fast.lib vtx_tile_typ.lib)
TILE_GDS   := $(FLOW_BUILD)/vtx_tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds
# The tile's views at the top's margins (abstract.tcl), which the closure
# round and the top's sign-off read, assume at most this slew in ns at a
# tile's clock pin; the closure round stops if the top delivers more.
TILE_CLOCK_SLEW := 0.10
TILE_MARGIN_VIEWS := $(addprefix $(FLOW_BUILD)/vtx_tile/results/ihp-sg13g2/vtx_tile/base/, \
                       vtx_tile_slow_margins.lib vtx_tile_fast_margins.lib vtx_tile_typ_margins.lib)

INPUTS_synth     = $(RTL_$1) constraints/$1_flow.sdc $(wildcard constraints/$1_common.sdc) \
                   $(if $(filter vtx_top,$1),$(wildcard $(TILE_VIEWS)))
INPUTS_floorplan = flow/$1/floorplan.tcl flow/$1/pdn.tcl flow/common/scan_replace.tcl \
                   flow/common/tracks.tcl flow/common/fastroute.tcl
INPUTS_place     = flow/common/scan_stitch.tcl
INPUTS_cts       = flow/$1/clock.tcl $(wildcard flow/$1/clock_balance.tcl flow/$1/clock_tiles.tcl flow/$1/clock_fanout.tcl flow/$1/buffer_chains.tcl)
INPUTS_route     = $(wildcard flow/$1/global_route.tcl flow/$1/antenna.tcl flow/$1/grt_repair.tcl flow/$1/drt_antenna.tcl flow/$1/clock_balance.tcl) \
                   $(if $(filter vtx_top,$1),constraints/$1_func.sdc constraints/$1_shift.sdc)
INPUTS_eco       = flow/$1/eco.tcl flow/$1/hold_trim.tcl flow/$1/hold_fix.tcl flow/$1/extract.tcl flow/common/fastroute.tcl constraints/$1_func.sdc constraints/$1_shift.sdc
INPUTS_resize    = flow/$1/resize.tcl flow/$1/eco_lib.tcl flow/$1/buffer_chains.tcl flow/$1/hold_fix.tcl flow/$1/extract.tcl \
                   flow/common/fastroute.tcl constraints/$1_func.sdc constraints/$1_shift.sdc
INPUTS_resize2   = $(INPUTS_resize)
INPUTS_closure   = flow/$1/closure.tcl flow/$1/closure_lib.tcl flow/$1/eco_lib.tcl flow/$1/hold_fix.tcl \
                   flow/$1/extract.tcl flow/common/fastroute.tcl constraints/$1_func.sdc constraints/$1_shift.sdc \
                   $(wildcard $(TILE_MARGIN_VIEWS))
INPUTS_touchup   = flow/$1/touchup.tcl flow/$1/closure_lib.tcl flow/$1/eco_lib.tcl flow/$1/hold_fix.tcl \
                   flow/$1/extract.tcl flow/common/fastroute.tcl constraints/$1_func.sdc constraints/$1_shift.sdc \
                   $(wildcard $(TILE_MARGIN_VIEWS))
INPUTS_wires     = flow/$1/wires.tcl flow/$1/wires_lib.tcl flow/$1/spef_merge.py flow/$1/hold_trim.tcl flow/$1/closure_lib.tcl flow/$1/eco_lib.tcl \
                   flow/$1/buffer_chains.tcl \
                   flow/$1/hold_fix.tcl flow/$1/extract.tcl flow/common/fastroute.tcl \
                   constraints/$1_func.sdc constraints/$1_shift.sdc $(wildcard $(TILE_MARGIN_VIEWS))
INPUTS_wires2    = $(INPUTS_wires)
INPUTS_limits    = flow/$1/limits.tcl flow/$1/wires_lib.tcl flow/$1/spef_merge.py flow/$1/closure_lib.tcl flow/$1/eco_lib.tcl \
                   flow/$1/hold_fix.tcl flow/$1/extract.tcl flow/common/fastroute.tcl \
                   constraints/$1_func.sdc constraints/$1_shift.sdc $(wildcard $(TILE_MARGIN_VIEWS))
INPUTS_mend      = flow/$1/mend.tcl flow/$1/mend_lib.tcl flow/$1/wires_lib.tcl flow/$1/spef_merge.py flow/$1/hold_trim.tcl \
                   flow/$1/closure_lib.tcl flow/$1/eco_lib.tcl flow/$1/hold_fix.tcl flow/$1/extract.tcl flow/common/fastroute.tcl \
                   constraints/$1_func.sdc constraints/$1_shift.sdc $(wildcard $(TILE_MARGIN_VIEWS))
INPUTS_settle    = flow/$1/settle.tcl flow/$1/mend_lib.tcl flow/$1/wires_lib.tcl flow/$1/spef_merge.py \
                   flow/$1/closure_lib.tcl flow/$1/eco_lib.tcl flow/$1/hold_fix.tcl flow/$1/extract.tcl flow/common/fastroute.tcl \
                   constraints/$1_func.sdc constraints/$1_shift.sdc $(wildcard $(TILE_MARGIN_VIEWS))
INPUTS_final     = $(if $(filter vtx_top,$1),$(wildcard $(TILE_GDS)))

PREVIOUS_floorplan := synth
PREVIOUS_place     := floorplan
PREVIOUS_cts       := place
PREVIOUS_route     := cts
PREVIOUS_eco       := route
PREVIOUS_resize    := eco
PREVIOUS_resize2   := resize
PREVIOUS_closure   := resize2
PREVIOUS_touchup   := closure
PREVIOUS_wires     := touchup
PREVIOUS_wires2    := wires
PREVIOUS_limits    := wires
PREVIOUS_mend      := limits
PREVIOUS_settle    := mend
PREVIOUS_final     := route
# The top's routed database passes the ECO stage, the closure round (after
# two sizing rounds where CLOSURE_FROM says so) and the touch-up, and
# where TOP_LAST_STAGE says so the wire round, the limits stage, the mend
# stage and the settle stage, before it is finished.
# TOP_LAST_STAGE names the stage whose result is finished (route, eco,
# resize, resize2, closure, touchup, wires, wires2, limits, mend or
# settle). The second
# sizing round alone took setup from -1.331 to -0.695 ns at sign-off but
# fast hold from -0.025 ns on 17 endpoints to -0.083 ns on 332 and left a
# net over the antenna ratio (runs top_resize_c, top_signoff_i), which the
# closure round takes up. A second wire round (wires2) on the first one's
# result took setup from -0.588 to -0.678 ns as routed and left 9 drivers
# over the load limit (top_wires_b), when the round timed its new nets with
# no wire; the limits stage takes up the load and slew limits that the
# wire round's route leaves. The mend stage takes up what the limits
# stage's result still missed (mend.tcl), the settle stage the hold and
# limits that the mend stage's route leaves (settle.tcl), and its result
# is the one finished.
TOP_LAST_STAGE ?= settle
PREVIOUS_final_vtx_top := $(TOP_LAST_STAGE)
SUM_EXTRA_final_vtx_top := finished from $(TOP_LAST_STAGE)

# ORFS targets run without its own date checks
ORFS_synth     := do-yosys-canonicalize do-yosys do-1_synth
ORFS_floorplan := do-floorplan
ORFS_place     := do-place
ORFS_cts       := do-cts
ORFS_route     := do-route
# The top's timing repair on the routed database runs as a hook before the
# fill cells, and the fill and route copies are made again after it.
ORFS_eco       := PRE_FILLCELL_TCL=flow/vtx_top/eco.tcl ECO_SDC_DIR=constraints \
                  do-5_3_fillcell do-5_route do-5_route.sdc
# The sizing round reads the ECO stage's database, kept as 5_eco.odb, and
# writes 5_route.odb again.
POST_eco       = cp $(call flow_results,$1)/5_route.odb $(call flow_results,$1)/5_eco.odb
ORFS_resize    := ECO_SDC_DIR=constraints RUN_SCRIPT=flow/vtx_top/resize.tcl \
                  RUN_LOG_NAME_STEM=5_resize run
POST_resize    = cp $(call flow_results,$1)/5_route.odb $(call flow_results,$1)/5_resize1.odb
# A second sizing round, the same script on the first round's result, in
# a flow variant of its own (its results, logs and reports under resize2/),
# whose 5_eco.odb is that result; its 5_route.odb goes back to base/.
resize2_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/resize2
PRE_resize2    = mkdir -p $(call resize2_results,$1) && \
                 cp $(call flow_results,$1)/5_resize1.odb $(call resize2_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call resize2_results,$1)/5_1_grt.sdc
ORFS_resize2   := FLOW_VARIANT=resize2 ECO_SDC_DIR=constraints RUN_SCRIPT=flow/vtx_top/resize.tcl \
                  RUN_LOG_NAME_STEM=5_resize run
POST_resize2   = cp $(call resize2_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb
# The closure round, in a flow variant of its own, on the ECO stage's
# result, or with CLOSURE_FROM=resize or resize2 on the first or second
# sizing round's; its 5_route.odb goes back to base/. The stage named is
# part of the closure round's inputs. The sizing rounds are left out by
# default: on the RTL of commit 4b449e1 the routed results of the ECO stage
# and of the two rounds read -1.665, -1.242 and -1.691 ns (top_resize_o),
# and each round takes about half an hour.
CLOSURE_FROM      ?= eco
closure_input_eco     = $(call flow_results,$1)/5_eco.odb
closure_input_resize  = $(call flow_results,$1)/5_resize1.odb
closure_input_resize2 = $(call resize2_results,$1)/5_route.odb
PREVIOUS_closure_vtx_top := $(CLOSURE_FROM)
SUM_EXTRA_closure_vtx_top := closure from $(CLOSURE_FROM)
closure_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/closure
PRE_closure    = mkdir -p $(call closure_results,$1) && \
                 cp $(call closure_input_$(CLOSURE_FROM),$1) $(call closure_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call closure_results,$1)/5_1_grt.sdc
ORFS_closure   := FLOW_VARIANT=closure ECO_SDC_DIR=constraints TILE_CLOCK_SLEW=$(TILE_CLOCK_SLEW) \
                  RUN_SCRIPT=flow/vtx_top/closure.tcl RUN_LOG_NAME_STEM=5_closure run
POST_closure   = cp $(call closure_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb
# The touch-up, likewise, on the closure round's result
touchup_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/touchup
PRE_touchup    = mkdir -p $(call touchup_results,$1) && \
                 cp $(call closure_results,$1)/5_route.odb $(call touchup_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call touchup_results,$1)/5_1_grt.sdc
ORFS_touchup   := FLOW_VARIANT=touchup ECO_SDC_DIR=constraints \
                  RUN_SCRIPT=flow/vtx_top/touchup.tcl RUN_LOG_NAME_STEM=5_touchup run
POST_touchup   = cp $(call touchup_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb
# The wire round, likewise, on the touch-up's result
wires_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/wires
PRE_wires      = mkdir -p $(call wires_results,$1) && \
                 cp $(call touchup_results,$1)/5_route.odb $(call wires_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call wires_results,$1)/5_1_grt.sdc
ORFS_wires     := FLOW_VARIANT=wires ECO_SDC_DIR=constraints \
                  RUN_SCRIPT=flow/vtx_top/wires.tcl RUN_LOG_NAME_STEM=5_wires run
POST_wires     = cp $(call wires_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb
# The second wire round, the same script on the first round's result;
# finished only with TOP_LAST_STAGE=wires2
wires2_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/wires2
PRE_wires2     = mkdir -p $(call wires2_results,$1) && \
                 cp $(call wires_results,$1)/5_route.odb $(call wires2_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call wires2_results,$1)/5_1_grt.sdc
ORFS_wires2    := FLOW_VARIANT=wires2 ECO_SDC_DIR=constraints \
                  RUN_SCRIPT=flow/vtx_top/wires.tcl RUN_LOG_NAME_STEM=5_wires run
POST_wires2    = cp $(call wires2_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb

# The load and slew limits on the wire round's routed result
limits_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/limits
PRE_limits     = mkdir -p $(call limits_results,$1) && \
                 cp $(call wires_results,$1)/5_route.odb $(call limits_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call limits_results,$1)/5_1_grt.sdc
ORFS_limits    := FLOW_VARIANT=limits ECO_SDC_DIR=constraints \
                  RUN_SCRIPT=flow/vtx_top/limits.tcl RUN_LOG_NAME_STEM=5_limits run
POST_limits    = cp $(call limits_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb
# The last ECO on the limits stage's routed result
mend_results   = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/mend
PRE_mend       = mkdir -p $(call mend_results,$1) && \
                 cp $(call limits_results,$1)/5_route.odb $(call mend_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call mend_results,$1)/5_1_grt.sdc
ORFS_mend      := FLOW_VARIANT=mend ECO_SDC_DIR=constraints \
                  RUN_SCRIPT=flow/vtx_top/mend.tcl RUN_LOG_NAME_STEM=5_mend run
POST_mend      = cp $(call mend_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb
# Hold, limits and SRAM clocks on the mend stage's routed result
settle_results = $(FLOW_BUILD)/$1/results/ihp-sg13g2/$1/settle
PRE_settle     = mkdir -p $(call settle_results,$1) && \
                 cp $(call mend_results,$1)/5_route.odb $(call settle_results,$1)/5_eco.odb && \
                 cp $(call flow_results,$1)/5_1_grt.sdc $(call settle_results,$1)/5_1_grt.sdc
ORFS_settle    := FLOW_VARIANT=settle ECO_SDC_DIR=constraints \
                  RUN_SCRIPT=flow/vtx_top/settle.tcl RUN_LOG_NAME_STEM=5_settle run
POST_settle    = cp $(call settle_results,$1)/5_route.odb $(call flow_results,$1)/5_route.odb
ORFS_final     := do-finish do-gds

FLOW_STAGES_vtx_tile := synth floorplan place cts route final
FLOW_STAGES_vtx_top  := synth floorplan place cts route eco resize resize2 closure touchup wires wires2 limits mend settle final
comma       := ,

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/$1/config.mk \
       WORK_HOME=$(FLOW_BUILD)/$1 \
       FLOW_VARIANT=base \
       NUM_CORES=$(or $(NUM_CORES_$1_$2),$(NUM_CORES_$1)) \
       VERILOG_FILES="$(RTL_$1)"

.PHONY: flow-always
flow-always:

# ============================================================================
# Stage rules
# ============================================================================
define flow_stage
$(FLOW_BUILD)/$1/$2.sum: flow-always
	@mkdir -p $$(@D)
	@{ $(if $(strip $(INPUTS_$2)),sha256sum $(INPUTS_$2) ;) \
	   $(if $(SUM_EXTRA_$2_$1),echo '$(SUM_EXTRA_$2_$1)' ;) \
	   $(if $(CONFIG_END_$2),sed '/^# $(CONFIG_END_$2)$$$$/$(comma)$$$$d',cat) flow/$1/config.mk \
	   | grep -v '^ *#' | sha256sum ; } > $$@.new
	@cmp -s $$@.new $$@ || { mv $$@.new $$@ ; echo "$1 $2: inputs changed" ; }
	@rm -f $$@.new

$(FLOW_BUILD)/$1/$2.done: $(FLOW_BUILD)/$1/$2.sum $(if $(PREVIOUS_$2),$(FLOW_BUILD)/$1/$(or $(PREVIOUS_$2_$1),$(PREVIOUS_$2)).done)
	$(PRE_$2)
	$$(call orfs,$1,$2) $(ORFS_$2) > $(FLOW_BUILD)/$1/$2.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$1/$2.log ; exit 1 ; }
	$(POST_$2)
	@touch $$@

.PHONY: $2-$1
$2-$1: $(FLOW_BUILD)/$1/$2.done
endef

$(foreach block,$(FLOW_BLOCKS),$(foreach stage,$(FLOW_STAGES_$(block)),$(eval $(call flow_stage,$(block),$(stage)))))

# ============================================================================
# Reports and gate
# ============================================================================
REPORT_STAGE ?= 3_place
GATE_STAGE   ?= 3_3_place_gp
GATE_MODES   := func shift


define flow_checks
.PHONY: report-$1 gate-$1 chains-$1
report-$1:
	@REPORT_BLOCK=$1 REPORT_ODB=$(call flow_results,$1)/$(REPORT_STAGE).odb \
	  openroad -exit -no_splash -threads 2 flow/common/report.tcl \
	  > $(FLOW_BUILD)/$1/report_$(REPORT_STAGE).log 2>&1 ; \
	  status=$$$$? ; cat $(FLOW_BUILD)/$1/report_$(REPORT_STAGE).log ; exit $$$$status

gate-$1:
	@status=0 ; for mode in $(GATE_MODES) ; do \
	  GATE_BLOCK=$1 GATE_MODE=$$$$mode GATE_ODB=$(call flow_results,$1)/$(GATE_STAGE).odb \
	    openroad -exit -no_splash -threads 2 flow/common/check_gate.tcl \
	    > $(FLOW_BUILD)/$1/gate_$$$$mode.log 2>&1 ; \
	  grep -E "^GATE|^gate:" $(FLOW_BUILD)/$1/gate_$$$$mode.log ; \
	  grep -q "^GATE PASS" $(FLOW_BUILD)/$1/gate_$$$$mode.log || status=1 ; \
	done ; exit $$$$status

chains-$1:
	@CHAIN_ODB=$(call flow_results,$1)/$(REPORT_STAGE).odb SCAN_CHAINS=$(SCAN_CHAINS_$1) \
	  openroad -exit -no_splash flow/common/check_chains.tcl \
	  > $(FLOW_BUILD)/$1/chains_$(REPORT_STAGE).log 2>&1 ; \
	  status=$$$$? ; tail -6 $(FLOW_BUILD)/$1/chains_$(REPORT_STAGE).log ; exit $$$$status
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call flow_checks,$(block))))

# ============================================================================
# Abstract of a hardened block
# ============================================================================
# The tile's LEF and its Liberty views, one corner per session, from the
# latest stage given, into the results folder that the top reads, and its
# views at the top's margins beside them.
# The routed block (6_final) is read with the flow's extracted parasitics.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_DONE  := $(if $(filter 6_final,$(ABSTRACT_STAGE)),final,cts)
ABSTRACT_SPEF  := $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(call flow_results,vtx_tile)/6_final.spef)

.PHONY: abstract-vtx_tile
abstract-vtx_tile: $(FLOW_BUILD)/vtx_tile/$(ABSTRACT_DONE).done
	@for view in plain margins ; do for corner in slow fast typ ; do \
	  ABSTRACT_BLOCK=vtx_tile ABSTRACT_CORNER=$$corner ABSTRACT_SPEF=$(ABSTRACT_SPEF) \
	  ABSTRACT_ODB=$(call flow_results,vtx_tile)/$(ABSTRACT_STAGE).odb \
	  ABSTRACT_OUT=$(call flow_results,vtx_tile) \
	  ABSTRACT_MARGINS=$$([ $$view = margins ] && echo 1 || echo 0) ABSTRACT_CLOCK_SLEW=$(TILE_CLOCK_SLEW) \
	    openroad -exit -no_splash -threads 2 flow/common/abstract.tcl \
	    > $(FLOW_BUILD)/vtx_tile/abstract_$${corner}_$$view.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/vtx_tile/abstract_$${corner}_$$view.log ; exit 1 ; } ; \
	done ; done
	@ls $(call flow_results,vtx_tile)/vtx_tile.lef \
	  $(foreach c,slow fast typ,$(call flow_results,vtx_tile)/vtx_tile_$(c).lib $(call flow_results,vtx_tile)/vtx_tile_$(c)_margins.lib)

# ============================================================================
# Floorplan and scan targets
# ============================================================================
CHECK_STAGE_vtx_tile ?= 3_place
CHECK_STAGE_vtx_top  ?= 3_place

define floorplan_check
.PHONY: check-floorplan-$1
check-floorplan-$1:
	CHECK_ODB=$(call flow_results,$1)/$(CHECK_STAGE_$1).odb CHECK_CONFIG=flow/$1/config.mk \
	  CHECK_STAGE=$(if $(filter 2_%,$(CHECK_STAGE_$1)),floorplan,placed) \
	  openroad -no_init -exit -no_splash flow/common/check_floorplan.tcl \
	  | tee $(FLOW_BUILD)/$1/check_floorplan.log
	@grep -q "^CHECK PASS" $(FLOW_BUILD)/$1/check_floorplan.log
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call floorplan_check,$(block))))

# ============================================================================
# Layout picture
# ============================================================================
# The committed picture doc/img/vtx_top_placed.png is made by
# make picture-vtx_top from the top's placed database, and
# doc/img/vtx_top_routed.png by make picture-vtx_top PICTURE_STAGE=6_final
# PICTURE_OUT=doc/img/vtx_top_routed.png from the finished one.
PICTURE_STAGE ?= 3_place
PICTURE_OUT   ?= doc/img/vtx_top_placed.png
PICTURE_LEFS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach m,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                   RM_IHPSG13_1P_256x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) \
                 $(abspath $(call flow_results,vtx_tile))/vtx_tile.lef
space := $(subst ,, )

.PHONY: picture-vtx_top
picture-vtx_top:
	mkdir -p doc/img
	echo 'read_db $(call flow_results,vtx_top)/$(PICTURE_STAGE).odb' > $(FLOW_BUILD)/vtx_top/picture.tcl
	echo 'write_def $(FLOW_BUILD)/vtx_top/$(PICTURE_STAGE).def' >> $(FLOW_BUILD)/vtx_top/picture.tcl
	openroad -exit -no_splash $(FLOW_BUILD)/vtx_top/picture.tcl > $(FLOW_BUILD)/vtx_top/picture.log 2>&1
	klayout -zz -r flow/common/picture.py -rd def_file=$(FLOW_BUILD)/vtx_top/$(PICTURE_STAGE).def \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(PICTURE_LEFS))) -rd out=$(PICTURE_OUT) -rd width=1500
