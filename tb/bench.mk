# ============================================================================
# bench.mk   Testbench builds and runs
# ============================================================================

# ============================================================================
# Runs
# ============================================================================
# One entry per run, test name and seed separated by a colon.
BENCH_TOP_RUNS  := workload:1 quarter:1 idle:1 sorted:1 limits:1 config:1 \
                   backpressure:1 reset:1 random:1 random:2 \
                   reset_wait:1
BENCH_TILE_RUNS := random:1 gaps:1 reset:1

BENCH_DIR       := build/bench
BENCH_TIMEOUT   := 300

# ============================================================================
# Sources
# ============================================================================
# The RTL list comes from the design descriptions, whose file entries may be
# glob patterns.
bench_rtl = $(sort $(wildcard $(if $(wildcard designs/$(1).json),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/$(1).json),rtl/*.sv)))

BENCH_TOP_RTL   := $(call bench_rtl,vtx_top)
BENCH_TILE_RTL  := $(call bench_rtl,vtx_tile)

BENCH_CELL_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS     := $(BENCH_CELL_DIR)/sg13g2_stdcell.v \
                   $(BENCH_CELL_DIR)/sg13g2_udp.v
BENCH_SRAMS     := $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                   $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                   $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The memory models need FUNCTIONAL, because their timing views take the
# clock from delayed specify nets.
BENCH_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps -DFUNCTIONAL

# ============================================================================
# Builds
# ============================================================================
$(BENCH_DIR)/top/Vvtx_top_tb: tb/vtx_top_tb.sv $(BENCH_TOP_RTL)
	@mkdir -p $(BENCH_DIR)/top
	$(BENCH_VERILATOR) --top-module vtx_top_tb -Mdir $(BENCH_DIR)/top -o Vvtx_top_tb \
	  tb/vtx_top_tb.sv $(BENCH_TOP_RTL) $(BENCH_CELLS) $(BENCH_SRAMS) \
	  > $(BENCH_DIR)/top_build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/top_build.log; false)

$(BENCH_DIR)/tile/Vvtx_tile_tb: tb/vtx_tile_tb.sv $(BENCH_TILE_RTL)
	@mkdir -p $(BENCH_DIR)/tile
	$(BENCH_VERILATOR) --top-module vtx_tile_tb -Mdir $(BENCH_DIR)/tile -o Vvtx_tile_tb \
	  tb/vtx_tile_tb.sv $(BENCH_TILE_RTL) $(BENCH_CELLS) \
	  > $(BENCH_DIR)/tile_build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/tile_build.log; false)

# ============================================================================
# Run lists
# ============================================================================
# Every run is started, then the target fails if any last line is not
# BENCH PASS. Each summary line shows the verdict and the figures.
define bench_runs
	@fail=0; for run in $(2); do \
	  test=$${run%%:*}; seed=$${run#*:}; \
	  log=$(BENCH_DIR)/$(1)_$${test}_$${seed}.log; \
	  timeout $(BENCH_TIMEOUT) $(3) +test=$$test +seed=$$seed +verilator+quiet > $$log 2>&1 || true; \
	  verdict=$$(tail -n 1 $$log); \
	  figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ' || true); \
	  printf '%-5s %-20s %-28s %s\n' $(1) "$$run" "$$verdict" "$$figures"; \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail
endef

.PHONY: bench-top bench-tile xcheck

bench-top: $(BENCH_DIR)/top/Vvtx_top_tb
	$(call bench_runs,top,$(BENCH_TOP_RUNS),$<)

bench-tile: $(BENCH_DIR)/tile/Vvtx_tile_tb
	$(call bench_runs,tile,$(BENCH_TILE_RUNS),$<)

# ============================================================================
# Four-state reset check
# ============================================================================
xcheck: tb/icarus_x.sv $(BENCH_TOP_RTL)
	@mkdir -p $(BENCH_DIR)
	@rm -f $(BENCH_DIR)/icarus_x.vvp
	iverilog -g2012 -DFUNCTIONAL -s icarus_x -o $(BENCH_DIR)/icarus_x.vvp \
	  tb/icarus_x.sv $(BENCH_TOP_RTL) $(BENCH_CELLS) $(BENCH_SRAMS) \
	  > $(BENCH_DIR)/icarus_x_build.log 2>&1 || (grep -v 'sorry:' $(BENCH_DIR)/icarus_x_build.log; false)
	vvp -n $(BENCH_DIR)/icarus_x.vvp > $(BENCH_DIR)/icarus_x.log 2>&1 || true
	@tail -n 12 $(BENCH_DIR)/icarus_x.log
	@[ "$$(tail -n 1 $(BENCH_DIR)/icarus_x.log)" = "XCHECK PASS" ]
