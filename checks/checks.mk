# Project checks

CHECKS_WORK := build/checks
CHECKS_THREADS ?= 4
CHECKS_PYTHON ?= $(or $(PYTHON),python3)
CHECKS_RESULTS := $(CURDIR)/$(FLOW_RESULTS)
PLACED_ODB ?= $(CHECKS_RESULTS)/3_3_place_gp.odb

# Run a script in openroad with the flow's settings, logging into build/checks
CHECKS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(CHECKS_THREADS) LOG_DIR=$(CURDIR)/$(CHECKS_WORK)/logs run

# Give a check a time limit and a verdict even when its tool dies
# $(1) name, $(2) seconds, $(3) command
define check_run
	@mkdir -p $(CHECKS_WORK)/logs
	@timeout $(2) $(3); status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL (time-out after $(2) s)"; exit 1; \
	elif [ $$status -ne 0 ]; then echo "$(1): FAIL (exit status $$status)"; exit 1; fi
endef

.PHONY: four-state scan-shift latency balance fanout abstract antenna-gds handoff mutant-proofs rtl-compare

# Hold the placed block and the flow's settings to the floorplan and scan targets
placed-check:
	$(call check_run,placed-check,120,$(CHECKS_ORFS) RUN_SCRIPT=$(CURDIR)/checks/placed_check.py \
	  RUN_LOG_NAME_STEM=placed_check CHECK_ODB=$(PLACED_ODB))

# Simulate the RTL in four states with traffic after reset
four-state:
	$(call check_run,four-state,900,$(CHECKS_PYTHON) checks/four_state.py --work $(CHECKS_WORK)/four_state)

# Shift a pattern through every chain of the latest stitched netlist
scan-shift:
	$(call check_run,scan-shift,3600,$(CHECKS_PYTHON) checks/scan_shift.py --results $(CHECKS_RESULTS) \
	  --work $(CHECKS_WORK)/scan_shift --threads $(CHECKS_THREADS))

# Count the registers from the patch-buffer reads to the verdict
latency:
	$(call check_run,latency,1800,$(CHECKS_PYTHON) checks/latency.py --results $(CHECKS_RESULTS) \
	  --work $(CHECKS_WORK)/latency --threads $(CHECKS_THREADS))

# Compare the verify stages' worst delays at the slow corner
balance:
	$(call check_run,balance,1800,$(CHECKS_ORFS) RUN_SCRIPT=$(CURDIR)/checks/balance.tcl \
	  RUN_LOG_NAME_STEM=balance)

# Count the loads of the verify pipeline's registers
fanout:
	$(call check_run,fanout,600,$(CHECKS_ORFS) RUN_SCRIPT=$(CURDIR)/checks/fanout.py \
	  RUN_LOG_NAME_STEM=fanout)

# Hold the LEF abstract and the Liberty views to the pin map of the integration notes
ABSTRACT_LEF ?= $(VIEWS_DIR)/occlusion_filler.lef
ABSTRACT_LIBERTY ?= $(foreach corner,slow typ fast,$(VIEWS_DIR)/occlusion_filler_$(corner).lib)
ABSTRACT_TECH_LEF ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef)
abstract:
	$(call check_run,abstract,120,$(CHECKS_PYTHON) checks/abstract_check.py --notes doc/integration.rst \
	  --lef $(ABSTRACT_LEF) --tech-lef $(ABSTRACT_TECH_LEF) --liberty $(ABSTRACT_LIBERTY))

# Measure the antenna ratios on the GDS with the macros' own metal and gates
ANTENNA_GDS ?= $(CHECKS_RESULTS)/6_final.gds
antenna-gds:
	$(call check_run,antenna-gds,5700,$(CHECKS_PYTHON) checks/antenna_gds.py --gds $(ANTENNA_GDS) \
	  --work $(CHECKS_WORK)/antenna_gds --threads $(CHECKS_THREADS) --timeout 5400)

# Copy the latency, balance and fanout logs beside the hand-off views
# A log older than the routed database comes from an earlier stage and is refused.
HANDOFF_LOGS = $(CHECKS_WORK)/latency/stages.log:latency_stages.log $(CHECKS_WORK)/latency/bench.log:latency_bench.log \
  $(CHECKS_WORK)/logs/balance.log:balance.log $(CHECKS_WORK)/logs/fanout.log:fanout.log
handoff:
	@mkdir -p $(VIEWS_DIR)/reports
	@for pair in $(HANDOFF_LOGS); do \
	  log=$${pair%%:*}; name=$${pair##*:}; \
	  if [ ! -f $$log ]; then echo "handoff: FAIL no $$log, run make checks first"; exit 1; fi; \
	  if [ ! $$log -nt $(FLOW_RESULTS)/6_final.odb ]; then echo "handoff: FAIL $$log is older than 6_final.odb"; exit 1; fi; \
	  cp $$log $(VIEWS_DIR)/reports/$$name && echo "handoff: copied $$log to reports/$$name"; \
	done

# Prove the surviving mutants equivalent to the RTL, beside controls that must differ
# Each proof has 600 s, and an undecided one fails the target.
mutant-proofs:
	$(call check_run,mutant-proofs,3600,$(CHECKS_PYTHON) checks/mutant_equivalence/prove.py \
	  --work $(CHECKS_WORK)/mutant_proofs --timeout 600)

# Hold every unit's RTL to an earlier commit's by sequential equivalence
# The default base is the last commit before the clock gates moved into the RTL.
RTL_COMPARE_BASE ?= 85a69b1
rtl-compare:
	$(call check_run,rtl-compare,7200,$(CHECKS_PYTHON) checks/rtl_compare/compare.py $(RTL_COMPARE_BASE) \
	  --work $(CHECKS_WORK)/rtl_compare --jobs $(CHECKS_THREADS) --timeout 600)

# Everything that needs the routed block, and the four-state run
# Each check also runs on an earlier stage while you work, so this target
# insists on the final database.
checks: antenna-gds four-state scan-shift latency balance fanout abstract
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "checks: FAIL no routed database, the checks ran on an earlier stage"; exit 1; }
	@echo "checks: PASS"
