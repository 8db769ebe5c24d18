# Routing settings

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Detailed routing stays on Metal2-Metal5 (see flow/scripts/fastroute.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
