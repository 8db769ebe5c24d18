# Floorplan settings

# Outline, fixed at RTL freeze
# A 2:1 core sized for 54% utilization on the frozen RTL, in whole sites and rows,
# with margins of 21 sites and 3 rows to the die edge.
export DIE_AREA = 0 0 2375.04 1202.04
export CORE_AREA = 10.08 11.34 2364.96 1190.70

# Remove the buffers from synthesis and let placement buffer by distance
export REMOVE_ABC_BUFFERS = 1

# Routing tracks and global-route capacities
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan flops and clock-gate test enables, before the grid
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl

# Pins, macros and the power grid
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/read_registers.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
