# Routing settings

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Detailed routing stays on Metal2-Metal5 (see flow/scripts/fastroute.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# Bound the detailed router's iterations. In route-4 the first pass reached
# one violation after 35 iterations and held it to the 64th, and the pass after
# antenna repair went the same way; the eco stage reroutes the nets that the
# last report names.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
