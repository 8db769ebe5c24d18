# After global placement

# Clone wide registers first, so that the clones join the scan chains
source $::env(FLOW_SCRIPTS)/clone_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement
