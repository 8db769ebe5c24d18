# Occlusion filler

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/occlusion_filler.toml
SIGNOFF_THREADS ?= 8
RTL_FILES = $(shell $(PYTHON) flow/scripts/design_files.py --relative .)
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: all lint model-test cases cases-check bench mutants coverage ci early placed-check checks signoff views clean

all: final views

include flow/flow.mk
include checks/checks.mk

# Lint the RTL
lint:
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal --top-module occlusion_filler $(RTL_FILES) \
	  checks/models/sg13g2_slgcp_1.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -DFUNCTIONAL -Wno-DECLFILENAME 2>&1 | grep -v "sg13g2_sram" | tee build/lint/verilator.log

# Test the reference model
model-test:
	$(PYTHON) -m pytest -q tests

# Regenerate the bench cases
cases:
	$(PYTHON) tests/gen_cases.py

# Run the testbench on the RTL through sign-off
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/coverage

# Judge the constraints on the placed block
early: gplace
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Everything that runs on every landing
ci: model-test
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) early
	$(MAKE) placed-check

# Whole sign-off from a clean checkout
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
# The own checks run beside sign-off, with their output kept for the end, and
# a failing one fails the target after sign-off has run too.
signoff: final views
	@mkdir -p build/checks; \
	$(MAKE) -k checks > build/checks/checks.log 2>&1 & checks=$$!; \
	status=0; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	wait $$checks || status=1; cat build/checks/checks.log; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
