# Placement settings

export PLACE_DENSITY = 0.60

# Clone wide registers, then stitch the scan chains, from placed timing
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
