# Clock tree settings

# The kit's fanout limit of 8 binds the clock tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair after the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05
