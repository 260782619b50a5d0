# =============================================================================
# Makefile : build, test, flow and hand-off targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS      := taa_slice taa_reproj taa_top
PYTHON      ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all check cases model-test unit bench lint signoff handoff clean

all: check

# -----------------------------------------------------------------------------
# Reference model and test cases
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/taa_model.py --self-test
	for case in tests/cases/*/; do $(PYTHON) model/taa_model.py --case $$case; done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall --top-module taa_top rtl/common/*.sv rtl/slice/*.sv rtl/reproj/*.sv rtl/top/*.sv tb/models/*.sv

unit:
	for runner in tests/unit/run_*.sh; do bash $$runner; done

bench:
	bash tests/run_bench.sh

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

include flow/partitions.mk
include flow/top.mk

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

check:
	bash scripts/ci_check.sh

signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf build/*
