# Placement settings

export PLACE_DENSITY = 0.60

# Clone wide registers, then stitch the scan chains, from placed timing
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl

# Legalize without the placement optimizer
# On this floorplan its swaps leave cells overlapping and breaking edge spacing,
# and detailed placement then stops at its final check (DPL-0033).
export ENABLE_DPO = 0
