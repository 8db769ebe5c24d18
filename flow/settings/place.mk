# Placement settings

export PLACE_DENSITY = 0.60

# Clone wide registers, then stitch the scan chains, from placed timing
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_verdict.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl

# Legalize without the placement optimizer
# On this floorplan its swaps leave cells overlapping and breaking edge spacing,
# and detailed placement then stops at its final check (DPL-0033).
export ENABLE_DPO = 0

# Repair slew and capacitance with a margin
# Routed wires and the router's antenna diodes load nets after the last repair,
# and route-4 ended with 19 pins over the slew limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
