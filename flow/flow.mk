# Occlusion filler flow

FLOW_THREADS ?= 8
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := build/flow/results/ihp-sg13g2/occlusion_filler/base
FLOW_REPORTS := build/flow/reports/ihp-sg13g2/occlusion_filler/base
FLOW_STAMPS := build/flow/stamps
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
STAGE := $(FLOW_PYTHON) flow/scripts/stage.py
TOOLS := --tools "openroad -version"

# Inputs of each stage
# A stage is redone when the content of one of its inputs changes, and each
# stage reads the database of the one before it.
RTL_FILES = $(shell $(FLOW_PYTHON) flow/scripts/design_files.py --relative .)
FLOW_COMMON = flow/config.mk constraints/occlusion_filler.sdc
SYNTH_INPUTS = $(FLOW_COMMON) $(RTL_FILES) $(wildcard design.json) flow/settings/synth.mk \
  flow/scripts/synth.tcl flow/scripts/design_files.py
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/settings/floorplan.mk $(FLOW_RESULTS)/1_synth.odb \
  $(FLOW_RESULTS)/1_synth.sdc flow/scripts/core_size.tcl flow/scripts/make_tracks.tcl \
  flow/scripts/fastroute.tcl flow/scripts/scan_insert.tcl flow/scripts/pins.tcl \
  flow/scripts/floorplan_geometry.tcl flow/scripts/macro_place.tcl flow/scripts/read_registers.tcl \
  flow/scripts/pdn.tcl flow/scripts/cut_rows.tcl
GPLACE_INPUTS = $(FLOW_COMMON) flow/settings/place.mk $(FLOW_RESULTS)/2_floorplan.odb \
  $(FLOW_RESULTS)/2_floorplan.sdc flow/scripts/place_verdict.tcl flow/scripts/global_place_post.tcl flow/scripts/place_ties.tcl flow/scripts/clone_registers.tcl \
  flow/scripts/scan_stitch.tcl
PLACE_INPUTS = $(FLOW_COMMON) flow/settings/place.mk $(FLOW_RESULTS)/3_3_place_gp.odb
CTS_INPUTS = $(FLOW_COMMON) flow/settings/cts.mk $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
  flow/scripts/cts_post.tcl flow/scripts/port_diodes.tcl flow/scripts/macro_diodes.tcl flow/scripts/floorplan_geometry.tcl
GRT_INPUTS = $(FLOW_COMMON) flow/settings/route.mk $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc
ROUTE_INPUTS = $(FLOW_COMMON) flow/settings/route.mk $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
  flow/scripts/route_layers.tcl
ECO_SETUP_MARGIN = 0.03
# The repair times its new nets without wires, and on route-4 fast-corner hold
# fell from +0.031 ns after repair to -0.047 ns once they were routed.
ECO_HOLD_MARGIN = 0.05
# route-4 needed two rounds, the third takes what the second one's routing
# breaks, and the fourth what the reroute after the first round's delay-cell
# recovery breaks; route-13 was clean only after the fourth, so two more give
# the stage room where a change moves the first round's repairs
ECO_ROUNDS = 6
ECO_INPUTS = $(FLOW_COMMON) flow/settings/route.mk $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_1_grt.sdc \
  flow/scripts/eco.tcl flow/scripts/eco_recover.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_rounds.py \
  flow/scripts/eco_clock.tcl flow/scripts/eco_balance.tcl flow/scripts/macro_diodes.tcl flow/scripts/floorplan_geometry.tcl \
  flow/scripts/route_layers.tcl \
  $(FLOW_REPORTS)/5_route_drc.rpt
FINAL_INPUTS = $(FLOW_COMMON) flow/settings/route.mk $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc

.PHONY: synth synth-count clock-gates floorplan gplace place cts grt route eco final flow-ci flow-report

# Synthesize the flat block
synth:
	@$(STAGE) synth --stamp $(FLOW_STAMPS)/synth.json --inputs $(SYNTH_INPUTS) \
	  --outputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
	  --tools "yosys -V" "openroad -version" \
	  --run '$(ORFS) do-yosys-canonicalize do-yosys do-1_synth'

# Count cells and area by unit in a hierarchical run
synth-count: synth
	@$(STAGE) synth-count --stamp $(FLOW_STAMPS)/synth_count.json \
	  --inputs flow/config.mk flow/settings/synth.mk $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  flow/scripts/synth_count.tcl flow/scripts/unit_cells.py \
	  --outputs $(FLOW_REPORTS)/unit_cells.txt --tools "yosys -V" \
	  --run '$(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/synth_count.tcl" \
	  && $(FLOW_PYTHON) flow/scripts/unit_cells.py $(FLOW_REPORTS)/unit_stat.json $(FLOW_REPORTS)/unit_cells.txt'

# Report the clock-gating share of each unit
clock-gates: synth
	@$(STAGE) clock-gates --stamp $(FLOW_STAMPS)/clock_gates.json \
	  --inputs $(FLOW_RESULTS)/1_2_yosys.v flow/scripts/clock_gates.py \
	  --outputs $(FLOW_REPORTS)/clock_gates.txt \
	  --run '$(FLOW_PYTHON) flow/scripts/clock_gates.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_REPORTS)/clock_gates.txt'

# Measure the utilization, then floorplan, scan flops, pins, macros and grid
floorplan: synth
	@$(STAGE) floorplan --stamp $(FLOW_STAMPS)/floorplan.json --inputs $(FLOORPLAN_INPUTS) \
	  --outputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(TOOLS) \
	  --run '$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_size.tcl RUN_LOG_NAME_STEM=2_0_core_size \
	  && $(ORFS) do-floorplan'

# Place globally, clone wide registers and stitch the chains
gplace: floorplan
	@$(STAGE) gplace --stamp $(FLOW_STAMPS)/gplace.json --inputs $(GPLACE_INPUTS) \
	  --outputs $(FLOW_RESULTS)/3_3_place_gp.odb $(TOOLS) \
	  --run '$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp'

# Repair and legalize the placement
place: gplace
	@$(STAGE) place --stamp $(FLOW_STAMPS)/place.json --inputs $(PLACE_INPUTS) \
	  --outputs $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(TOOLS) \
	  --run '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc'

cts: place
	@$(STAGE) cts --stamp $(FLOW_STAMPS)/cts.json --inputs $(CTS_INPUTS) \
	  --outputs $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(TOOLS) \
	  --run '$(ORFS) do-cts'

# Route globally, with repair and antenna repair at global route
grt: cts
	@$(STAGE) grt --stamp $(FLOW_STAMPS)/grt.json --inputs $(GRT_INPUTS) \
	  --outputs $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(TOOLS) \
	  --run '$(ORFS) do-5_1_grt'

# Route in detail on Metal2-Metal5 and fill the rows
route: grt
	@$(STAGE) route --stamp $(FLOW_STAMPS)/route.json --inputs $(ROUTE_INPUTS) \
	  --outputs $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_1_grt.sdc $(TOOLS) \
	  --run '$(ORFS) do-5_2_route do-5_3_fillcell'

# Repair what the extracted routed block still fails, by scripted ECO rounds
# Extraction rewrites the wires it reads, so it runs in sessions of its own.
# Each block is extracted and, while it fails, repaired by a round on its SPEF,
# up to ECO_ROUNDS rounds; 5_route.odb is written only once a block is clean.
# The first round runs in any case and also takes out the delay cells that
# hold repair no longer needs on the extracted block (eco.tcl).
ECO_EXTRACT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl
ECO_ROUND = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
eco: route
	@$(STAGE) eco --stamp $(FLOW_STAMPS)/eco.json --inputs $(ECO_INPUTS) \
	  --outputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(TOOLS) \
	  --run '$(FLOW_PYTHON) flow/scripts/eco_rounds.py --rounds $(ECO_ROUNDS) --recover \
	  --block $(FLOW_RESULTS)/5_3_fillcell.odb --router-report $(FLOW_REPORTS)/5_route_drc.rpt \
	  --results $(FLOW_RESULTS) --reports $(FLOW_REPORTS) --extract "$(ECO_EXTRACT)" --round "$(ECO_ROUND)" \
	  && $(ORFS) do-5_route.sdc'

final: eco
	@$(STAGE) final --stamp $(FLOW_STAMPS)/final.json --inputs $(FINAL_INPUTS) \
	  --outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.spef \
	  $(FLOW_RESULTS)/6_final.v $(TOOLS) \
	  --run '$(ORFS) do-finish do-gds'

# Check the globally placed block for CI in each mode
flow-ci: gplace
	@for mode in flow func shift; do \
	  SIGNOFF_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb || exit 1; \
	done

# Report placed timing, congestion and a picture of the block
flow-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report
	$(FLOW_PYTHON) flow/scripts/save_picture.py $(FLOW_REPORTS)/placed_shapes.txt $(FLOW_REPORTS)/placed.png

# Hand-off views from the routed block: GDS, LEF abstract, Liberty for each
# corner (a session each), final netlist, SPEF, an SDC for each mode, and
# timing reports for each mode and corner (a session each)
VIEWS_DIR := $(CURDIR)/build/views
VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEWS_DIR=$(VIEWS_DIR)
VIEWS_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_reports.tcl VIEWS_DIR=$(VIEWS_DIR)
VIEWS_REPORTS = $(foreach mode,func shift,$(foreach corner,slow typ fast,reports/timing_$(mode)_$(corner).rpt)) \
  $(foreach corner,slow typ fast,reports/clocks_$(corner).rpt)
.PHONY: views
views: final
	@$(STAGE) views --stamp $(FLOW_STAMPS)/views.json \
	  --inputs $(FLOW_COMMON) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  $(FLOW_RESULTS)/6_final.spef flow/scripts/write_views.tcl flow/scripts/handoff_reports.tcl \
	  --outputs $(addprefix $(VIEWS_DIR)/occlusion_filler,.gds .lef .v .spef _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc) \
	  $(addprefix $(VIEWS_DIR)/,$(VIEWS_REPORTS)) \
	  $(TOOLS) --run 'rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) \
	  && $(VIEWS_RUN) VIEWS_KIND=lib CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow \
	  && $(VIEWS_RUN) VIEWS_KIND=lib CORNERS=typ RUN_LOG_NAME_STEM=7_views_typ \
	  && $(VIEWS_RUN) VIEWS_KIND=lib CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast \
	  && $(VIEWS_RUN) VIEWS_KIND=sdc SIGNOFF_MODE=func RUN_LOG_NAME_STEM=7_views_func \
	  && $(VIEWS_RUN) VIEWS_KIND=sdc SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=7_views_shift \
	  && for corner in slow typ fast; do for mode in func shift; do \
	  $(VIEWS_REPORT) CORNERS=$$corner SIGNOFF_MODE=$$mode RUN_LOG_NAME_STEM=7_reports_$${mode}_$$corner || exit 1; \
	  done; done \
	  && cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/occlusion_filler.gds \
	  && cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/occlusion_filler.spef'

# Picture of the routed block (runs/layout.png is a copy of it)
.PHONY: layout-picture
layout-picture: final
	$(FLOW_PYTHON) flow/scripts/save_layout_picture.py $(FLOW_RESULTS)/6_final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp build/flow/layout.png 1200
