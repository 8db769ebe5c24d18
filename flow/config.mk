# Occlusion filler flow configuration

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = occlusion_filler
export DESIGN_NICKNAME = occlusion_filler
export PLATFORM = ihp-sg13g2

# RTL and constraints
# design.json names the RTL once it exists; until then every file in rtl/ is read.
export VERILOG_FILES = $(shell $(PYTHON_EXE) $(FLOW_SCRIPTS)/design_files.py $(PROJECT_DIR))
export SDC_FILE = $(PROJECT_DIR)/constraints/occlusion_filler.sdc
export OCF_SDC_FILE = $(SDC_FILE)

# SRAM macros
# The 512x32 views are only in the kit's SRAM library, so both macros are taken from there.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep the pad views out
export LOAD_ADDITIONAL_FILES = 0

# Map every flop to sg13g2_dfrbpq_1, which the scan step swaps for sg13g2_sdfrbpq_1
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2

include $(PROJECT_DIR)/flow/settings/synth.mk
include $(PROJECT_DIR)/flow/settings/floorplan.mk
include $(PROJECT_DIR)/flow/settings/place.mk
include $(PROJECT_DIR)/flow/settings/cts.mk
include $(PROJECT_DIR)/flow/settings/route.mk
