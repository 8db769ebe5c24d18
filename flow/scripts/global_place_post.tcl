# After global placement

# Free the verdict registers, fixed for global placement only
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_verdict_stage.*" [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Move the macro pins' tie cells to the pin edges
source $::env(FLOW_SCRIPTS)/place_ties.tcl

# Clone wide registers first, so that the clones join the scan chains
source $::env(FLOW_SCRIPTS)/clone_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Join the supply pins of the buffers, clones and inverters added since the floorplan
global_connect
estimate_parasitics -placement
