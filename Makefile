# ============================================================================
# Makefile   Build, test and sign-off targets of Newberg-VTX
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
SIGNOFF      ?= signoff
BUILD        ?= build

.PHONY: all test model-test cases-check bench ci signoff clean

all: test

# ============================================================================
# Model and vectors
# ============================================================================

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# The committed case folders must equal a fresh run of their generator.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) tests/cases/gen_cases.py --out $(BUILD)/cases
	diff -r --exclude=README.txt --exclude=gen_cases.py --exclude=__pycache__ tests/cases $(BUILD)/cases

# ============================================================================
# Testbenches and flows
# ============================================================================

include tb/bench.mk
include flow/flow.mk
include flow/views.mk
include scripts/scripts.mk
include scripts/flat.mk

bench: bench-tile bench-top

test: model-test cases-check bench

# ============================================================================
# Sign-off of every level
# ============================================================================
# Rebuilds both levels to GDS, the tile first, and runs the sign-off tool
# and the project's own scripts on each. It takes hours and runs outside CI.
signoff:
	$(MAKE) final-vtx_tile
	$(MAKE) abstract-vtx_tile
	$(SIGNOFF) run signoff/vtx_tile.toml --out $(BUILD)/signoff/vtx_tile
	$(MAKE) scan-sim-vtx_tile power-vtx_tile
	$(MAKE) final-vtx_top
	$(SIGNOFF) run signoff/vtx_top.toml --out $(BUILD)/signoff/vtx_top
	$(MAKE) flat-timing clock-report
	$(MAKE) check-floorplan-vtx_top scan-sim-vtx_top power-vtx_top xcheck
	$(MAKE) views

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cases
