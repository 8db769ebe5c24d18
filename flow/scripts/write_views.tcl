# Hand-off views of the routed block, one session each
#
# VIEWS_KIND selects what this session writes into VIEWS_DIR:
#   lib  occlusion_filler_CORNER.lib for the one corner in CORNERS. Each corner
#        gets a session of its own: with several corners loaded, the fast
#        model takes the slow corner's clock-to-output and hides hold misses.
#   sdc  occlusion_filler_MODE.sdc for the mode in SIGNOFF_MODE, written from
#        the constraints as read after the clock tree; in mode func also the
#        LEF abstract and the netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set kind $::env(VIEWS_KIND)
file mkdir $views
read_db $results/6_final.odb
set ::clock_tree_built 1

if {$kind eq "lib"} {
  set corner $::env(CORNERS)
  if {[llength $corner] != 1} {
    error "write_views: CORNERS must name one corner, not '$corner'"
  }
  # Functional constraints without the driving cell, which the model would
  # otherwise count into every arc
  set ::SIGNOFF_MODE func
  rename set_driving_cell ocf_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(OCF_SDC_FILE)
  rename set_driving_cell {}
  rename ocf_set_driving_cell set_driving_cell
  if {![file exists $results/6_final.spef]} {
    error "write_views: $results/6_final.spef is missing"
  }
  read_spef $results/6_final.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $views/${design}_$corner.lib
  puts "write_views: wrote $views/${design}_$corner.lib"
} elseif {$kind eq "sdc"} {
  set mode $::env(SIGNOFF_MODE)
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(OCF_SDC_FILE)
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "write_views: wrote $views/${design}_$mode.sdc"
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    puts "write_views: wrote $views/$design.lef and $views/$design.v"
  }
} else {
  error "write_views: unknown VIEWS_KIND '$kind'"
}
