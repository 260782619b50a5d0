# =============================================================================
# Makefile : build, test, flow and hand-off targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS      := taa_slice taa_reproj taa_top
PYTHON      ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all check cases model-test unit bench lint signoff handoff clean own-checks \
        floorplan-checks slvt-share scan-balance scan-shift four-state bist-cells latency review-tests \
        flat-timing pin-orders dft-tables bist-gates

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

# Every runner runs, and the target fails at the end if any failed
unit:
	status=0; \
	for runner in tests/unit/run_*.sh; do bash $$runner || { echo "FAIL $$runner"; status=1; }; done; \
	exit $$status

bench:
	bash tests/run_bench.sh

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

include flow/partitions.mk
include flow/top.mk

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

include flow/handoff.mk

# Pin tables of the integration notes, committed under doc/pins
pin-orders:
	status=0; \
	for level in $(LEVELS); do \
	    TAA_LEVEL=$$level openroad -no_splash -no_init -threads 1 -exit scripts/pin_order.tcl || status=1; \
	done; \
	exit $$status

# Chain, clock gate and BIST flag tables of the DFT notes, committed under doc/dft
dft-tables:
	status=0; \
	for level in $(LEVELS); do \
	    TAA_LEVEL=$$level openroad -no_splash -no_init -threads 1 -exit scripts/dft_tables.tcl || status=1; \
	done; \
	$(PYTHON) scripts/dft_doc_tables.py || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

check:
	bash scripts/ci_check.sh

signoff:
	bash scripts/signoff_all.sh

# -----------------------------------------------------------------------------
# Own checks on the finished levels
# -----------------------------------------------------------------------------

# Each runs every item and fails at the end, so one miss hides no other
own-checks:
	status=0; \
	for target in floorplan-checks slvt-share scan-balance scan-shift four-state bist-cells latency review-tests \
	              flat-timing; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

floorplan-checks:
	status=0; \
	for level in $(LEVELS); do \
	    TAA_LEVEL=$$level TAA_ODB=build/$$level/final.odb \
	        openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

slvt-share:
	status=0; \
	for level in $(LEVELS); do \
	    TAA_LEVEL=$$level openroad -no_splash -no_init -threads 1 -exit scripts/slvt_share.tcl || status=1; \
	done; \
	exit $$status

scan-balance:
	$(PYTHON) scripts/check_chains.py build/taa_top/scan_chains.tsv

scan-shift:
	status=0; \
	for level in $(LEVELS); do \
	    bash scripts/scan_shift.sh $$level || status=1; \
	done; \
	exit $$status

flat-timing:
	status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        TAA_MODE=$$mode TAA_CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	    done; \
	done; \
	exit $$status

four-state:
	bash scripts/four_state.sh

bist-cells:
	status=0; \
	for level in taa_slice taa_reproj; do \
	    bash scripts/bist_cells.sh $$level build/$$level/final.v || status=1; \
	done; \
	exit $$status

latency:
	bash scripts/latency.sh

# BIST fault runs of the system testbench on the final netlists (BIST_TOP=rtl
# puts the top's RTL over the partitions' netlists)
bist-gates:
	bash scripts/bist_gates.sh

review-tests: bench
	bash scripts/review_tests.sh build/bench

clean:
	rm -rf build/*
