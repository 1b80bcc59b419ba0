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
include scripts/scripts.mk

bench: bench-tile bench-top

test: model-test cases-check bench

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cases
