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
scripts_odb      = $(if $(SCRIPTS_STAGE),$(call scripts_results,$1)/$(SCRIPTS_STAGE).odb,$(firstword \
                   $(wildcard $(foreach stage,$(SCRIPTS_STAGES),$(call scripts_results,$1)/$(stage).odb))))

SCRIPTS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCRIPTS_SRAMS   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                   RM_IHPSG13_1P_256x16_c2_bm_bist
SCRIPTS_SRAM_V  := $(foreach name,$(SCRIPTS_SRAMS),$(SCRIPTS_KIT)/sg13g2_sram/verilog/$(name).v) \
                   $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCRIPTS_SRAM_LIB := $(foreach name,$(SCRIPTS_SRAMS),$(SCRIPTS_KIT)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
SCRIPTS_TILE_DIR ?= $(call scripts_results,vtx_tile)

# ============================================================================
# Cell models
# ============================================================================
# Verilator assigns the delayed nets of $setuphold but not those of $recrem,
# so the reset of every kit flop would stay asserted. The models are copied
# into the build tree with $recrem read as $setuphold, which has the same
# arguments and assigns both nets. Flop and latch outputs also get 0.1 ns,
# so that a flop behind a clock gate never sees data of the same edge.
SCRIPTS_CELLS := $(SCRIPTS_BUILD)/scripts_cells/sg13g2_stdcell.v \
                 $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

$(SCRIPTS_BUILD)/scripts_cells/sg13g2_stdcell.v: $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E -e 's/\$$recrem \(/$$setuphold (/' \
	  -e '/^module sg13g2_(s?df|dl[hl])/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #0.1 (\2,/' \
	  $< > $@.new
	grep -q 'buf #0.1 (Q,' $@.new && ! grep -q '\$$recrem' $@.new
	mv $@.new $@

# ============================================================================
# Scan shift simulation
# ============================================================================
SCAN_ENV_vtx_tile = SCAN_CELLS="$(SCRIPTS_CELLS)"
# The tile's chains and netlist come from its own run, which goes first.
SCAN_ENV_vtx_top  = SCAN_CELLS="$(SCRIPTS_CELLS)" SCAN_MODELS="$(SCRIPTS_SRAM_V)" \
                    SCAN_PARTS="vtx_tile $(SCRIPTS_BUILD)/scripts_scan/vtx_tile"
SCAN_AFTER_vtx_top := scan-sim-vtx_tile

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

# The tiles are simulated from the tile's netlist. Without the tile's
# typical Liberty view their input pins load the top's nets with nothing.
POWER_ENV_vtx_top  = POWER_BENCH=tb/vtx_top_tb.sv POWER_WINDOW=scripts/power_window_top.sv \
                     POWER_RUNS="workload +test=workload mark quarter +test=quarter events idle +test=idle idle" \
                     POWER_MODELS="$(SCRIPTS_SRAM_V)" POWER_PARTS=$(SCRIPTS_BUILD)/scripts_power/vtx_top/vtx_tile.v \
                     POWER_LIBERTY="$(SCRIPTS_SRAM_LIB) $(wildcard $(SCRIPTS_TILE_DIR)/vtx_tile_typ.lib)"
POWER_BEFORE_vtx_top = NETLIST_ODB=$(call scripts_odb,vtx_tile) \
                       NETLIST_FILE=$(SCRIPTS_BUILD)/scripts_power/vtx_top/vtx_tile.v \
                       openroad -exit -no_splash -threads 1 scripts/netlist.tcl \
                       > $(SCRIPTS_BUILD)/scripts_power/vtx_top/netlist.log 2>&1

# ============================================================================
# Targets
# ============================================================================
# Each target shows the script's own lines and fails unless the script ends
# cleanly with the pass line last.
define scripts_targets
.PHONY: scan-sim-$1 power-$1

scan-sim-$1: $(SCRIPTS_CELLS) $(SCAN_AFTER_$1)
	@mkdir -p $(SCRIPTS_BUILD)/scripts_scan/$1
	@status=0 ; SCAN_BLOCK=$1 SCAN_ODB=$(call scripts_odb,$1) \
	  SCAN_DIR=$(SCRIPTS_BUILD)/scripts_scan/$1 SCAN_THREADS=$(SCRIPTS_THREADS) $(SCAN_ENV_$1) \
	  openroad -exit -no_splash -threads 1 scripts/scan_shift.tcl \
	  > $(SCRIPTS_BUILD)/scripts_scan/$1.log 2>&1 || status=$$$$? ; \
	  grep -E '^(scan:|SCAN )' $(SCRIPTS_BUILD)/scripts_scan/$1.log || true ; \
	  [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $(SCRIPTS_BUILD)/scripts_scan/$1.log)" = "SCAN PASS" ]

power-$1: $(SCRIPTS_CELLS)
	@mkdir -p $(SCRIPTS_BUILD)/scripts_power/$1
	$(POWER_BEFORE_$1)
	@status=0 ; POWER_BLOCK=$1 POWER_ODB=$(call scripts_odb,$1) \
	  POWER_DIR=$(SCRIPTS_BUILD)/scripts_power/$1 POWER_SDC=constraints/$1_func.sdc \
	  POWER_CELLS="$(SCRIPTS_CELLS)" POWER_THREADS=$(SCRIPTS_THREADS) $(POWER_ENV_$1) \
	  openroad -exit -no_splash -threads 1 scripts/power.tcl \
	  > $(SCRIPTS_BUILD)/scripts_power/$1.log 2>&1 || status=$$$$? ; \
	  grep -E '^(power:|POWER )' $(SCRIPTS_BUILD)/scripts_power/$1.log || true ; \
	  [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $(SCRIPTS_BUILD)/scripts_power/$1.log)" = "POWER PASS" ]
endef

$(foreach block,$(SCRIPTS_BLOCKS),$(eval $(call scripts_targets,$(block))))
