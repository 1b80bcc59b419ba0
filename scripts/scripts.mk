# ============================================================================
# scripts.mk   Scan shift simulation and power targets
# ============================================================================

SCRIPTS_BLOCKS  := vtx_tile vtx_top
SCRIPTS_BUILD   ?= build
SCRIPTS_FLOW    ?= $(SCRIPTS_BUILD)/flow
SCRIPTS_THREADS ?= 4

# The latest stage whose database exists, unless SCRIPTS_STAGE names one
SCRIPTS_STAGES  := 6_final 5_route 4_cts 3_place
scripts_results  = $(SCRIPTS_FLOW)/$1/results/ihp-sg13g2/$1/base
scripts_latest   = $(firstword $(wildcard $(foreach stage,$(SCRIPTS_STAGES),$1/$(stage).odb)))
scripts_odb      = $(if $(SCRIPTS_STAGE),$(call scripts_results,$1)/$(SCRIPTS_STAGE).odb,$(call \
                   scripts_latest,$(call scripts_results,$1)))

SCRIPTS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCRIPTS_SRAMS   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                   RM_IHPSG13_1P_256x16_c2_bm_bist
SCRIPTS_SRAM_V  := $(foreach name,$(SCRIPTS_SRAMS),$(SCRIPTS_KIT)/sg13g2_sram/verilog/$(name).v) \
                   $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCRIPTS_SRAM_LIB := $(foreach name,$(SCRIPTS_SRAMS),$(SCRIPTS_KIT)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)

# The tile inside the top: its database (the latest stage in the folder)
# and its typical Liberty view. The folder must hold the views that the top
# was built with, which is the tile's results folder unless the top's flow
# named another one.
SCRIPTS_TILE_DIR ?= $(call scripts_results,vtx_tile)
SCRIPTS_TILE_ODB ?= $(call scripts_latest,$(SCRIPTS_TILE_DIR))

# ============================================================================
# Cell models
# ============================================================================
# Functional models of the kit's standard cells in two states, without the
# primitive tables and timing checks of the kit's own Verilog models. The
# combinational cells are generated from the kit's typical Liberty with Yosys
# into the build tree; flops, latches and clock gates are written out in
# scripts/cells_sequential.v, and their Liberty models are left out of the
# generated file. The rule fails unless every cell of the Liberty has exactly
# one model in the two files.
SCRIPTS_LIBERTY    := $(SCRIPTS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCRIPTS_KIT_V      := $(SCRIPTS_KIT)/sg13g2_stdcell/verilog
SCRIPTS_SEQUENTIAL := scripts/cells_sequential.v
SCRIPTS_CELLS      := $(SCRIPTS_BUILD)/scripts_cells/cells_combinational.v $(SCRIPTS_SEQUENTIAL)
SCRIPTS_CHECKED    := $(SCRIPTS_BUILD)/scripts_cells/check.pass

scripts_modules = sed -nE 's/^module (sg13g2_[a-z0-9_]+).*/\1/p' $1

$(SCRIPTS_BUILD)/scripts_cells/cells_combinational.v: $(SCRIPTS_LIBERTY) $(SCRIPTS_SEQUENTIAL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -ignore_miss_func $<; \
	  delete $$($(call scripts_modules,$(SCRIPTS_SEQUENTIAL)) | tr '\n' ' '); \
	  write_verilog -noattr $@.new"
	grep -E '^\s*cell\s*\(' $< | sed -E 's/.*\("?([a-z0-9_]+)"?\).*/\1/' | sort > $(@D)/liberty_cells.txt
	$(call scripts_modules,$@.new $(SCRIPTS_SEQUENTIAL)) | sort > $(@D)/model_cells.txt
	diff $(@D)/liberty_cells.txt $(@D)/model_cells.txt
	mv $@.new $@

# Every model against the kit's own Verilog model in Icarus. The simulations
# use the models only after this check has passed on them; cells-check runs
# it again whatever the dates.
$(SCRIPTS_CHECKED): $(SCRIPTS_CELLS) scripts/cells_check.py $(SCRIPTS_KIT_V)/sg13g2_stdcell.v
	@rm -f $@
	@$(PYTHON) scripts/cells_check.py --kit $(SCRIPTS_KIT_V) --work $(SCRIPTS_BUILD)/scripts_cells/check \
	  $(SCRIPTS_CELLS)
	@touch $@

.PHONY: cells-check
cells-check:
	@rm -f $(SCRIPTS_CHECKED)
	@$(MAKE) --no-print-directory $(SCRIPTS_CHECKED)

# ============================================================================
# Scan shift simulation
# ============================================================================
# scan_run: block, database, work folder, further settings. The lines of
# the script are shown, and the run fails unless the script ends cleanly
# with the pass line last.
scan_run = status=0 ; mkdir -p $3 ; SCAN_BLOCK=$1 SCAN_ODB=$2 SCAN_DIR=$3 \
  SCAN_THREADS=$(SCRIPTS_THREADS) SCAN_CELLS="$(SCRIPTS_CELLS)" $4 \
  openroad -exit -no_splash -threads 1 scripts/scan_shift.tcl > $3.log 2>&1 || status=$$$$? ; \
  grep -E '^(scan:|SCAN )' $3.log || true ; \
  [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $3.log)" = "SCAN PASS" ]

# The top's chains run through the tiles' chains. The tile's own run on the
# database in SCRIPTS_TILE_DIR goes first, in the top's folder, and gives
# the tile's chains and netlist.
SCAN_TILE_vtx_top := $(SCRIPTS_BUILD)/scripts_scan/vtx_top/vtx_tile
SCAN_FIRST_vtx_top = @$(call scan_run,vtx_tile,$(SCRIPTS_TILE_ODB),$(SCAN_TILE_vtx_top))
SCAN_ENV_vtx_top   = SCAN_MODELS="$(SCRIPTS_SRAM_V)" SCAN_PARTS="vtx_tile $(SCAN_TILE_vtx_top)"

# ============================================================================
# Power
# ============================================================================
# The tile has no quarter-rate or idle test of its own. The idle cycles
# after the last result of the random test stand for idle, and the quarter
# rate is scaled from the gaps test, which carries more than a quarter of
# the pair rate.
POWER_ENV_vtx_tile = POWER_BENCH=tb/vtx_tile_tb.sv POWER_WINDOW=scripts/power_window_tile.sv \
                     POWER_RUNS="workload +test=random load gaps +test=gaps load idle +test=random tail" \
                     POWER_QUARTER=gaps

# The top is measured as one block with its tiles. Every tile instance is
# simulated and analysed from the netlist of the tile's database in
# SCRIPTS_TILE_DIR, with the tile's extracted parasitics, so that database
# must be final. So must the top's, unless POWER_DRY=1 asks for a dry run,
# which takes placement estimates for the top and gives no pass.
POWER_DRY          ?= 0
POWER_TILE_vtx_top := $(SCRIPTS_BUILD)/scripts_power/vtx_top/vtx_tile.v
POWER_ENV_vtx_top  = POWER_BENCH=tb/vtx_top_tb.sv POWER_WINDOW=scripts/power_window_top.sv \
                     POWER_RUNS="workload +test=workload mark quarter +test=quarter events idle +test=idle idle" \
                     POWER_MODELS="$(SCRIPTS_SRAM_V)" POWER_LIBERTY="$(SCRIPTS_SRAM_LIB)" \
                     POWER_PARTS="vtx_tile $(SCRIPTS_TILE_ODB) $(POWER_TILE_vtx_top)" \
                     $(if $(filter 1,$(POWER_DRY)),POWER_DRY=1,POWER_FINAL=1)
POWER_FIRST_vtx_top = NETLIST_ODB=$(SCRIPTS_TILE_ODB) NETLIST_FILE=$(POWER_TILE_vtx_top) \
                      openroad -exit -no_splash -threads 1 scripts/netlist.tcl \
                      > $(SCRIPTS_BUILD)/scripts_power/vtx_top/netlist.log 2>&1 \
                      || { cat $(SCRIPTS_BUILD)/scripts_power/vtx_top/netlist.log ; exit 1 ; }

# ============================================================================
# Targets
# ============================================================================
# Each target shows the script's own lines and fails unless the script ends
# cleanly with the pass line last.
define scripts_targets
.PHONY: scan-sim-$1 power-$1

scan-sim-$1: $(SCRIPTS_CHECKED)
	$(SCAN_FIRST_$1)
	@$(call scan_run,$1,$(call scripts_odb,$1),$(SCRIPTS_BUILD)/scripts_scan/$1,$(SCAN_ENV_$1))

power-$1: $(SCRIPTS_CHECKED)
	@mkdir -p $(SCRIPTS_BUILD)/scripts_power/$1
	$(POWER_FIRST_$1)
	@status=0 ; POWER_BLOCK=$1 POWER_ODB=$(call scripts_odb,$1) \
	  POWER_DIR=$(SCRIPTS_BUILD)/scripts_power/$1 POWER_SDC=constraints/$1_func.sdc \
	  POWER_CELLS="$(SCRIPTS_CELLS)" POWER_THREADS=$(SCRIPTS_THREADS) $(POWER_ENV_$1) \
	  openroad -exit -no_splash -threads 1 scripts/power.tcl \
	  > $(SCRIPTS_BUILD)/scripts_power/$1.log 2>&1 || status=$$$$? ; \
	  grep -E '^(power:|POWER )' $(SCRIPTS_BUILD)/scripts_power/$1.log || true ; \
	  [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $(SCRIPTS_BUILD)/scripts_power/$1.log)" = "POWER PASS" ]
endef

$(foreach block,$(SCRIPTS_BLOCKS),$(eval $(call scripts_targets,$(block))))
