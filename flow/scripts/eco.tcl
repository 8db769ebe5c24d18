# Timing ECO on the routed block
#
# Reads the routed and filled database ECO_SOURCE, extracts it with the flow's
# rules, and repairs what still fails: setup at the slow corner, hold at the
# fast corner, slew, capacitance and fanout, and the nets that the detailed
# router's report ECO_DRC_REPORT names. Only new and changed cells move; the
# nets whose pins changed and the nets in the report lose their wires and are
# routed again on the old routing. Writes ECO_OUT, which the flow's final stage fills, reports
# and streams. With nothing to repair the database is written unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(OCF_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_extracted.spef]
  write_spef $spef
  read_spef $spef
}

proc eco_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "eco: %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $setup $tns $hold]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  puts $text
  return [list $setup $hold]
}

# Signal nets that the detailed router left with a violation
proc eco_drc_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    error "eco: router report $report is missing"
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name in {VDD VSS}} continue
      dict set nets $name 1
    }
  }
  close $stream
  return [dict keys $nets]
}

eco_extract
lassign [eco_report "before"] setup hold
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set drc_nets [eco_drc_nets $::env(ECO_DRC_REPORT)]
puts "eco: [llength $drc_nets] signal nets with a router violation: [lrange $drc_nets 0 19]"
set repair_timing [expr {$setup < $setup_margin || $hold < $hold_margin}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "eco: $electrical slew, capacitance and fanout violations"
# extract_parasitics drops the detailed router's patches from the wires, so
# an unchanged block is passed on as the file it came from, not rewritten.
if {!$repair_timing && $electrical == 0 && [llength $drc_nets] == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(ECO_SOURCE) $::env(ECO_OUT)
  exit
}
if {!$::env(ECO_APPLY)} {
  puts "eco: ECO_APPLY is 0, so the block is reported and passed on unchanged"
  file copy -force $::env(ECO_SOURCE) $::env(ECO_OUT)
  exit
}

# Remember every instance's master and place
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the detailed routes in place
remove_fillers
global_route -start_incremental
if {$repair_timing || $electrical > 0} {
  repair_design -verbose
}
if {$repair_timing} {
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize with only new and changed cells free
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} { puts "eco: removed $name" }
}
# The report escapes every bracket; the database escapes those of the
# hierarchy and not a bus's own index.
foreach name $drc_nets {
  set net "NULL"
  foreach candidate [list $name [string map {\\ {}} $name] \
                       [regsub {\\\[(\d+)\\\]$} $name {[\1]}]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} break
  }
  if {$net eq "NULL"} {
    error "eco: net $name of the router report is not in the database"
  }
  dict set touched [$net getName] $net
}
# The detailed router cannot read back some wires of the port nets once the
# block has been edited (DRT-1010, a non-orthogonal segment from the port to
# the core edge), so every port net is routed again as well.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

# Route again: the global router sees Metal5 over the macros only with
# TopMetal1 as its top layer (fastroute.tcl); detailed routing stays below it.
global_route -end_incremental
source $::env(FLOW_SCRIPTS)/route_layers.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract
eco_report "after"
write_db $::env(ECO_OUT)
