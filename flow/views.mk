# ============================================================================
# views.mk   Hand-off views of the hardened top
# ============================================================================

VIEWS_DIR     ?= $(or $(BUILD),build)/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_CORNERS := slow fast

views_top  := $(call flow_results,vtx_top)
views_tile := $(call flow_results,vtx_tile)

# ============================================================================
# Liberty views read with the top
# ============================================================================
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one,
# as the flow does. The tiles are timed by their views at the top's margins,
# as in the top's sign-off.
VIEWS_SRAMS      := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                    RM_IHPSG13_1P_256x16_c2_bm_bist
VIEWS_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C
VIEWS_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C
VIEWS_SRAM_slow  := slow_1p08V_125C
VIEWS_SRAM_fast  := fast_1p32V_m55C

views_kit = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(VIEWS_CELLS_$1).lib \
            $(foreach name,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_$(VIEWS_SRAM_$1).lib)

# ============================================================================
# Inputs and views
# ============================================================================
VIEWS_INPUTS := $(FLOW_BUILD)/vtx_top/final.done $(FLOW_BUILD)/vtx_top/synth.sum $(FLOW_BUILD)/vtx_top/final.sum \
                $(addprefix $(views_top)/6_final.,odb spef gds) \
                $(FLOW_BUILD)/vtx_tile/final.done $(addprefix $(views_tile)/6_final.,odb spef gds) \
                $(foreach corner,$(VIEWS_CORNERS),$(call views_kit,$(corner)))

VIEWS_TILE  := $(VIEWS_DIR)/vtx_tile.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/vtx_tile_$(corner).lib \
                 $(VIEWS_WORK)/vtx_tile_$(corner)_margins.lib)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,vtx_top.gds vtx_top.v vtx_top.lef vtx_top.spef \
                 $(foreach corner,$(VIEWS_CORNERS),vtx_top_$(corner).lib) \
                 vtx_tile.lef $(foreach corner,$(VIEWS_CORNERS),vtx_tile_$(corner).lib))

# ============================================================================
# Target
# ============================================================================
# A final result newer than its stage's done mark comes from a run that is
# still going or that failed, and a stage record newer than the top's done
# mark means that the top's layout is out of date.
#
# The tile's views are written again from its final database, as the
# abstract stage writes them (abstract.tcl), and each one must be a file
# that the top's stages recorded as an input, as must the tile's GDS. Then
# the views describe the tile that the top's layout contains.
.PHONY: views
views:
	@status=0 ; for file in $(VIEWS_INPUTS) ; do \
	  [ -f $$file ] || { echo "views: $$file is missing" ; status=1 ; } ; \
	done ; exit $$status
	@for block in vtx_top vtx_tile ; do \
	  for file in $(FLOW_BUILD)/$$block/results/ihp-sg13g2/$$block/base/6_final.{odb,spef,gds} ; do \
	    [ ! $$file -nt $(FLOW_BUILD)/$$block/final.done ] \
	      || { echo "views: $$file is newer than $$block's final.done" ; exit 1 ; } ; \
	  done ; \
	done
	@for record in synth final ; do \
	  [ ! $(FLOW_BUILD)/vtx_top/$$record.sum -nt $(FLOW_BUILD)/vtx_top/final.done ] \
	    || { echo "views: the top's $$record inputs changed after its final stage" ; exit 1 ; } ; \
	done
	@rm -rf $(VIEWS_FILES) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_WORK)
	@for corner in $(VIEWS_CORNERS) ; do for view in plain margins ; do \
	  ABSTRACT_BLOCK=vtx_tile ABSTRACT_CORNER=$$corner \
	  ABSTRACT_ODB=$(views_tile)/6_final.odb ABSTRACT_SPEF=$(views_tile)/6_final.spef \
	  ABSTRACT_OUT=$$([ $$view = margins ] && echo $(VIEWS_WORK) || echo $(VIEWS_DIR)) \
	  ABSTRACT_MARGINS=$$([ $$view = margins ] && echo 1 || echo 0) ABSTRACT_CLOCK_SLEW=$(TILE_CLOCK_SLEW) \
	    openroad -exit -no_splash -threads 2 flow/common/abstract.tcl \
	    > $(VIEWS_WORK)/vtx_tile_$${corner}_$$view.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/vtx_tile_$${corner}_$$view.log ; exit 1 ; } ; \
	done ; done
	@for file in $(VIEWS_TILE) $(views_tile)/6_final.gds ; do \
	  sum=$$(sha256sum < $$file | cut -c1-64) ; \
	  grep -qh "^$$sum " $(FLOW_BUILD)/vtx_top/*.sum \
	    || { echo "views: $$file is not the one that the top's layout was built with" ; exit 1 ; } ; \
	done
	@$(foreach corner,$(VIEWS_CORNERS),\
	  VIEWS_CORNER=$(corner) VIEWS_ODB=$(views_top)/6_final.odb VIEWS_SPEF=$(views_top)/6_final.spef \
	  VIEWS_LIBERTY="$(strip $(call views_kit,$(corner))) $(VIEWS_WORK)/vtx_tile_$(corner)_margins.lib" \
	  VIEWS_SDC=constraints/vtx_top_func.sdc VIEWS_OUT=$(VIEWS_DIR) \
	    openroad -exit -no_splash -threads 2 flow/common/views.tcl > $(VIEWS_WORK)/vtx_top_$(corner).log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/vtx_top_$(corner).log ; exit 1 ; } ; )
	@cp $(views_top)/6_final.gds $(VIEWS_DIR)/vtx_top.gds
	@cp $(views_top)/6_final.spef $(VIEWS_DIR)/vtx_top.spef
	@ls -l $(VIEWS_FILES)
