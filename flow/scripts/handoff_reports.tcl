# Hand-off timing reports

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(VIEWS_DIR)/reports
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff_reports: CORNERS must name one corner, not '$corner'"
}
if {$mode ni {func shift}} {
  error "handoff_reports: SIGNOFF_MODE must be func or shift, not '$mode'"
}
file mkdir $reports
read_db $results/6_final.odb
set_thread_count $::env(NUM_CORES)

# Scale the routed block's parasitics to the corner
# The extraction rules are nominal, and sign-off scales capacitance by 1.12 at
# the slow corner and 0.88 at the fast one, as the eco stage does.
set scale [dict create slow 1.12 typ 1 fast 0.88]
if {![dict exists $scale $corner]} {
  error "handoff_reports: no capacitance scale for corner $corner"
}
if {![file exists $results/6_final.spef]} {
  error "handoff_reports: $results/6_final.spef is missing"
}
set stream [open $results/6_final.spef]
set text [read $stream]
close $stream
if {![regexp {\*C_UNIT 1 PF} $text]} {
  error "handoff_reports: 6_final.spef does not give capacitance in 1 PF"
}
set spef $reports/.${mode}_$corner.spef
set stream [open $spef w]
puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scale $corner] PF"]
close $stream
unset text

# Read the parasitics on both sides of the constraints
# The constraints pick each port budget's reference register by its clock
# arrival, which needs the parasitics, and a load set after the SPEF is timed
# wrongly until the SPEF is read again.
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(OCF_SDC_FILE)
read_spef $spef
file delete $spef

# Write setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
set timing $reports/timing_${mode}_$corner.rpt
set stream [open $timing w]
puts $stream "Block [file normalize $results/6_final.odb], mode $mode, corner $corner"
puts $stream "Parasitics 6_final.spef with capacitance scaled by [dict get $scale $corner]"
puts $stream [format "Setup: worst slack %.3f ns, total negative slack %.3f ns, %d violating endpoints" \
  $setup [sta::total_negative_slack -max] $setup_count]
puts $stream [format "Hold: worst slack %.3f ns, total negative slack %.3f ns, %d violating endpoints" \
  $hold [sta::total_negative_slack -min] $hold_count]
close $stream
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} >> $timing
puts [format "handoff_reports: %s %s: setup %.3f ns (%d violating), hold %.3f ns (%d violating), in %s" \
  $mode $corner $setup $setup_count $hold $hold_count $timing]

# Measure insertion delay and skew at the registers
# The clock tree is the same in both modes, so the functional session writes
# it. Each register counts midway between its early and late arrival, and
# clock gates and SRAM clock pins are left out.
if {$mode eq "func"} {
  set clocks $reports/clocks_$corner.rpt
  set stream [open $clocks w]
  puts $stream "Block [file normalize $results/6_final.odb], corner $corner, clock arrival at the register clock pins (ns)"
  puts $stream [format "%-10s %9s %8s %8s %8s %8s" clock registers min mean max skew]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set master [[[$pin instance] cell] name]
      if {[string match sg13g2_slgcp* $master] || [string match RM_IHPSG13* $master]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
      error "handoff_reports: clock $name reaches no register"
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%-10s %9d %8.3f %8.3f %8.3f %8.3f" $name [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    puts $stream $line
    puts "handoff_reports: $corner: $line"
  }

  # Add the timer's own view, macros and clock gates included
  sta::redirect_string_begin
  report_clock_latency
  report_clock_skew -setup
  report_clock_skew -hold
  puts $stream "\n[sta::redirect_string_end]"
  close $stream
  puts "handoff_reports: wrote $clocks"
}
