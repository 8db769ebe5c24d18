# Extraction for the eco stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_EXTRACT_SOURCE)
set_thread_count $::env(NUM_CORES)

# Take cut resistances from the technology LEF
# setRC.tcl leaves 2 ohms a cut in the database for the flow's estimates; the
# kit's LEF gives 20 on Via1-Via4, which sign-off's extraction uses.
set tech [ord::get_db_tech]
set stream [open $::env(TECH_LEF)]
set name ""
while {[gets $stream line] >= 0} {
  regsub {#.*$} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)} $line - name]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line - ohms]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
      puts "eco_extract: $name $ohms ohms a cut"
    }
    set name ""
  }
}
close $stream

# Extract with the kit's rules
# extract_parasitics rewrites every net's wires in the database, so this
# session must never write it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set stem $::env(ECO_EXTRACT_SPEF)
write_spef $stem.spef

# Write a SPEF for each corner
# The rules are nominal. Sign-off scales capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, so the corner files carry the same C_UNIT.
set scale [dict create slow 1.12 typ 1 fast 0.88]
set stream [open $stem.spef]
set text [read $stream]
close $stream
foreach corner $::env(CORNERS) {
  set spef ${stem}_$corner.spef
  set stream [open $spef w]
  puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scale $corner] PF"]
  close $stream
  read_spef -corner $corner $spef
  puts "eco_extract: wrote $spef"
}
unset text
file delete $stem.spef

# Report the extracted block
set ::clock_tree_built 1
read_sdc $::env(OCF_SDC_FILE)
set label [file rootname [file tail $::env(ECO_EXTRACT_SOURCE)]]
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
puts [format "eco_extract: %s: setup WNS %.3f ns, TNS %.3f ns" $label $setup $setup_total]
set hold {}
foreach corner $::env(CORNERS) {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  puts [format "eco_extract: %s: hold WNS %.3f ns at the %s corner" $label $slack $corner]
  lappend hold [format {"%s": %.6f} $corner $slack]
}
report_check_types -max_slew -max_capacitance -violators

# Count fanout at the slow corner only
# The fanout check of this OpenROAD build crashes when it visits both corners.
sta::redirect_string_begin
report_check_types -max_fanout -violators -scenes slow
set fanout_report [sta::redirect_string_end]
puts $fanout_report
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]

# Count fanout without the antenna diodes
# Sign-off leaves diodes aside, and the antenna repair that follows
# repair_design in a round can take a net of eight loads over the limit with
# diodes alone.
set fanout 0
set violations [regexp -all {\(VIOLATED\)} $fanout_report]
set parsed [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+(?:\s+-?\d+)?\s+\(VIOLATED\)\s*$} $fanout_report]
if {[llength $parsed] != 3 * $violations} {
  error "eco_extract: [expr {[llength $parsed] / 3}] of $violations fanout violations parsed"
}
foreach {- name limit} $parsed {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -of_objects [get_ports $name]]
  } else {
    error "eco_extract: fanout violation at $name, which is no single pin or port"
  }
  set loads 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > $limit} {
    incr fanout
  } else {
    puts "eco_extract: $name drives $loads loads besides antenna diodes, within $limit"
  }
}
puts [format "eco_extract: %s: %d slew, %d capacitance and %d fanout violations" $label \
  $slew $capacitance $fanout]

# Count register clock pins far from their clock driver (eco_clock.tcl)
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
set far_clock 0
dict for {name terms} [ocf_far_clock_pins [ord::get_db_block] $ocf_clock_reach_um] {
  foreach term $terms {
    puts "eco_extract: [[$term getInst] getName]/[[$term getMTerm] getName] is over $ocf_clock_reach_um um from the driver of $name"
    incr far_clock
  }
}
puts "eco_extract: $label: $far_clock register clock pins over $ocf_clock_reach_um um from their clock driver"

# Count the markers of the router report that came with this block
set stream [open $::env(ECO_EXTRACT_DRC)]
set router [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco_extract: $label: $router router violations in [file tail $::env(ECO_EXTRACT_DRC)]"

# Count SRAM pins without their diode (macro_diodes.tcl)
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
set bare_pins 0
foreach entry [ocf_bare_macro_pins [ord::get_db_block]] {
  set term [lindex $entry 0]
  puts "eco_extract: [[$term getInst] getName]/[[$term getMTerm] getName] has no diode beside it"
  incr bare_pins
}
puts "eco_extract: $label: $bare_pins SRAM pins or cells driven by SRAM outputs without a diode beside them"

# Time the verify stages against the balance share (eco_balance.tcl)
source $::env(FLOW_SCRIPTS)/eco_balance.tcl
set stage_paths [ocf_stage_paths [ocf_stage_endpoints]]
lassign [ocf_balance $stage_paths $ocf_balance_share] stage_worst balance_short balance_limit
dict for {number ends} $stage_paths {
  lassign [lindex $ends 0] delay endpoint
  puts [format "eco_extract: %s: V%d worst register-to-register delay %.3f ns, to %s" $label $number $delay $endpoint]
}
puts [format "eco_extract: %s: %d verify stages under %.0f%% of the slowest" $label \
  [llength $balance_short] [expr {100 * $ocf_balance_share}]]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Write the figures for eco_rounds.py
# The file is written last, so a session that stops early leaves none.
set figures [list \
  [format {"block": "%s", "setup_wns_ns": %.6f, "setup_tns_ns": %.6f} $label $setup $setup_total] \
  "\"hold_wns_ns\": \{[join $hold {, }]\}" \
  [format {"slew": %d, "capacitance": %d, "fanout": %d, "router": %d, "far_clock": %d, "balance": %d, "bare_pins": %d} \
    $slew $capacitance $fanout $router $far_clock [llength $balance_short] $bare_pins]]
set stream [open $::env(ECO_EXTRACT_SUMMARY) w]
puts $stream "\{[join $figures {, }]\}"
close $stream
