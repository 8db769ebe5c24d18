# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Read the parasitics of eco_extract.tcl
# The block is extracted in a session of its own and never here, because
# extract_parasitics rewrites the wires that it reads: the router's patches go,
# and turns that end in an extended point are read back by the detailed router
# as diagonal wires (DRT-1010).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(OCF_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/eco_recover.tcl
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl

# Report what the extracted block fails
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: before: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  $setup [sta::total_negative_slack -max] $hold]
foreach corner $::env(CORNERS) {
  puts [format "eco: before: hold WNS %.3f ns at the %s corner" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] $corner]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set slew_report [sta::redirect_string_end]
puts $slew_report
# The fanout check of this OpenROAD build crashes when it visits both corners.
sta::redirect_string_begin
report_check_types -max_fanout -violators -scenes slow
set fanout_report [sta::redirect_string_end]
puts $fanout_report
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [regexp -all {\(VIOLATED\)} $fanout_report]}]
puts "eco: $electrical slew, capacitance and fanout violations"

# Find register clock pins far from their clock driver (eco_clock.tcl)
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
set far_clock [ocf_far_clock_pins [ord::get_db_block] $ocf_clock_reach_um]
set far_clock_pins 0
dict for {name terms} $far_clock { incr far_clock_pins [llength $terms] }
puts "eco: $far_clock_pins register clock pins over $ocf_clock_reach_um um from their clock driver"

# Time the verify stages against the balance share (eco_balance.tcl)
source $::env(FLOW_SCRIPTS)/eco_balance.tcl
set stage_paths [ocf_stage_paths [ocf_stage_endpoints]]
lassign [ocf_balance $stage_paths $ocf_balance_share] stage_worst balance_short balance_limit
dict for {number delay} $stage_worst {
  puts [format "eco: V%d worst register-to-register delay %.3f ns" $number $delay]
}
puts [format "eco: %d verify stages under %.0f%% of the slowest, delay limit %.3f ns" \
  [llength $balance_short] [expr {100 * $ocf_balance_share}] $balance_limit]

# Find SRAM pins without their diode (macro_diodes.tcl)
set bare_pins [llength [ocf_bare_macro_pins $block]]
puts "eco: $bare_pins SRAM pins or cells driven by SRAM outputs without a diode beside them"

# Collect the signal nets of the router's last report
# The report escapes every bracket; the database escapes those of the
# hierarchy and not a bus's own index.
if {![file exists $::env(ECO_DRC_REPORT)]} {
  error "eco: router report $::env(ECO_DRC_REPORT) is missing"
}
set drc_nets [dict create]
set stream [open $::env(ECO_DRC_REPORT)]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name in {VDD VSS}} continue
    set net "NULL"
    foreach candidate [list $name [string map {\\ {}} $name] [regsub {\\\[(\d+)\\\]$} $name {[\1]}]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} break
    }
    if {$net eq "NULL"} {
      error "eco: net $name of the router report is not in the database"
    }
    dict set drc_nets [$net getName] $net
  }
}
close $stream
puts "eco: [dict size $drc_nets] signal nets with a router violation: [dict keys $drc_nets]"

set report_stem $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set repair_setup [expr {$setup < $setup_margin}]
set repair_hold [expr {$hold < $hold_margin}]
set recover [expr {[info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)}]

# Remember every instance's master and place
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Edit with the global router following every change
remove_fillers
global_route -start_incremental

# Take out the delay cells, or the loads on them, that hold repair no longer
# needs on the extracted block (eco_recover.tcl)
set recovered_nets [dict create]
set recovered 0
if {$recover} {
  # The constraints' set_max_fanout
  lassign [ocf_recover_delay_cells $block $hold_margin $setup_margin 8 $::env(CORNERS)] counts recovered_nets
  puts [format "eco: recovery tried %d delay cells: %d removed, %d loads moved off %d more, %d moved to their endpoints, %d kept for hold, %d for setup, %d for fanout" \
    [dict get $counts tried] [dict get $counts removed] [dict get $counts moved] [dict get $counts split] \
    [dict get $counts relocated] [dict get $counts hold] [dict get $counts setup] [dict get $counts fanout]]
  set recovered [dict size $recovered_nets]
  # Read the extracted parasitics again for every net that is unchanged; the
  # SPEF's entries for the removed cells are reported as not found
  if {$recovered > 0} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
  }
  foreach corner $::env(CORNERS) {
    puts [format "eco: recovered: hold WNS %.3f ns at the %s corner" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] $corner]
  }
  puts [format "eco: recovered: setup WNS %.3f ns" [sta::worst_slack -max]]
}

# Pass an unchanged block on as it is, with its router report
if {!$repair_setup && !$repair_hold && $electrical == 0 && [dict size $drc_nets] == 0 && $recovered == 0
    && $far_clock_pins == 0 && [llength $balance_short] == 0 && $bare_pins == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(ECO_SOURCE) $::env(ECO_OUT)
  file copy -force $::env(ECO_DRC_REPORT) ${report_stem}_drc.rpt
  exit
}

# Give far register clock pins a leaf buffer beside them
# Pins of one net within 200 um of the first pin of a group share a buffer at
# the group's centre, so that each buffer drives a short net; the long wire
# from the tree's buffer then ends at one buffer input. Timing repair below
# sees the clock latency that the buffer adds.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set group_reach [expr {200 * [$block getDbUnitsPerMicron]}]
set leaf_buffers 0
dict for {name terms} $far_clock {
  set groups {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
        lset groups $index [list $seed_x $seed_y [concat $members [list $term]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $term]] }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach term $members {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set micron [$block getDbUnitsPerMicron]
    set x [expr {double($sum_x) / [llength $members] / $micron}]
    set y [expr {double($sum_y) / [llength $members] / $micron}]
    set pins [lmap term $members {get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
    insert_buffer -buffer_cell [$leaf_master getName] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clkbuf_$leaf_buffers -net_name eco_clknet_$leaf_buffers
    [[lindex $members 0] getNet] setSigType CLOCK
    incr leaf_buffers
  }
}
puts "eco: $leaf_buffers leaf buffers for $far_clock_pins far register clock pins"

# Speed up the paths that hold the verify stages out of balance
# On route-17 V1's worst path read 73.9% of V5's, the best-so-far compare into
# best_sad, which no repair touches because it has 2.3 ns of slack. Every cell
# on a path above the delay limit, registers and clock gates aside, takes the
# next larger size of its cell, once in a round.
if {[llength $balance_short] > 0} {
  set balance_sized [dict create]
  dict for {number ends} $stage_paths {
    foreach end $ends {
      lassign $end delay endpoint cells
      if {$delay <= $balance_limit} break
      foreach name $cells {
        if {[dict exists $balance_sized $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} $master]} continue
        if {![regexp {^(sg13g2_.+)_(\d+)$} $master - family size]} continue
        foreach larger {2 4 8 16} {
          if {$larger <= $size} continue
          set larger_master [[ord::get_db] findMaster ${family}_$larger]
          if {$larger_master ne "NULL"} {
            $inst swapMaster $larger_master
            dict set balance_sized $name [$larger_master getName]
            break
          }
        }
      }
    }
  }
  puts "eco: [dict size $balance_sized] cells on paths above $balance_limit ns sized up"
}

# Repair with the detailed routes in place
# No parasitics are estimated here, since that would replace the extracted
# ones; a net that the repair changes is timed without its wire until the
# extraction after the ECO.
if {$electrical > 0} {
  # Size up the driver of each slew or capacitance miss first, on the
  # extracted wires
  # On route-8, repair_design counted three slew misses at SRAM A_DIN pins,
  # each driven by an sg13g2_a21oi_1 over a long wire, and left them in two
  # rounds running, since it times the nets it changes without their wires.
  # Each such driver takes the next larger size of its cell.
  # On route-18 a hold delay cell (sg13g2_dlygate4sd3_1, which has no larger
  # size) drove an A_DIN pin 280 um away at 0.65 ns against 0.60 ns, and
  # repair_design left it for the same reason. A load pin whose driver cannot
  # grow gets an sg13g2_buf_4 placed at the pin instead.
  set upsized 0
  set buffered 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line - pin_name]} continue
    # The name is looked up as it stands, not as a pattern
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    if {![regexp {^(sg13g2_.+)_(\d+)$} [[$inst getMaster] getName] - family size]} continue
    set grown 0
    foreach larger {2 4 8 16} {
      if {$larger <= $size} continue
      set master [[ord::get_db] findMaster ${family}_$larger]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr upsized
        set grown 1
        break
      }
    }
    if {!$grown && [get_property $pin direction] eq "input"} {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$cell findITerm [get_property $pin lib_pin_name]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [ocf_pin_location $block $iterm] \
        -buffer_name eco_slew_ -net_name eco_slew_net_
      incr buffered
    }
  }
  puts "eco: $upsized drivers of slew or capacitance misses sized up, $buffered load pins buffered"

  # Keep repair_design off the nets that pass the fanout limit only by their
  # antenna diodes
  # Sign-off and this stage's verdict leave the diodes aside, but
  # repair_design counts them as loads. On route-9's first round it split the
  # core reset tree below place12508 (eight loads and three diodes) with
  # sg13g2_buf_1 fanout buffers, which it timed without wires; routed, one of
  # them drove 0.22 pF, and recovery checks fell to -1.29 ns.
  set violations [regexp -all {\(VIOLATED\)} $fanout_report]
  set parsed [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+(?:\s+-?\d+)?\s+\(VIOLATED\)\s*$} $fanout_report]
  if {[llength $parsed] != 3 * $violations} {
    error "eco: [expr {[llength $parsed] / 3}] of $violations fanout violations parsed"
  }
  set held {}
  foreach {- name limit} $parsed {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [get_nets -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -of_objects [get_ports $name]]
    } else {
      error "eco: fanout violation at $name, which is no single pin or port"
    }
    set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads <= $limit} {
      set_dont_touch $net
      lappend held $net
    }
  }
  puts "eco: [llength $held] nets over the fanout limit only by antenna diodes kept from repair_design"
  repair_design -verbose
  foreach net $held { unset_dont_touch $net }
}
if {$repair_setup} {
  # Strengthen the buffers on the failing paths first, on the extracted wires
  # On route-8 the paths from scan_en into the SCE pins of eight clock gates
  # read -0.47 ns through a string of sg13g2_buf_1 on long wires. repair_timing
  # resized two of those buffers and then timed their nets without wires, so it
  # read +0.10 ns, and the next extraction read -0.47 ns again. Route-9's first
  # round left the reset tree from u_core_reset_sync at -1.29 ns (recovery
  # checks) through sg13g2_buf_1 fanout buffers driving up to 0.22 pF. On each
  # path short of the margin, every buffer weaker than sg13g2_buf_4 becomes
  # one, and the changed cells are legalized and rerouted below.
  set buf4_master [[ord::get_db] findMaster sg13g2_buf_4]
  set strengthened 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        $inst swapMaster $buf4_master
        incr strengthened
      }
    }
  }
  puts [format "eco: %d buffers on failing paths strengthened; setup WNS %.3f ns" \
    $strengthened [sta::worst_slack -max]]
  repair_timing -setup -setup_margin $setup_margin -verbose
}
# Hold is repaired at both corners: the slow corner misses at the SRAMs'
# A_DIN pins, whose library hold time is 0.81 ns there.
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
foreach corner $::env(CORNERS) {
  puts [format "eco: repaired: hold WNS %.3f ns at the %s corner" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] $corner]
}

# Give diodes back to the SRAM pins that repair parted from theirs
set macro_diodes [ocf_add_macro_diodes $block [ocf_bare_macro_pins $block] eco_macro_diode]
global_connect
puts "eco: $macro_diodes diodes placed at SRAM pins and the cells that SRAM outputs drive"

# Legalize with only new and changed cells free
# A resized cell that was fixed (an SRAM's read register beside its pin) is
# freed too, since a wider master can leave its row.
set locked {}
set freed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unchanged [expr {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]}]
  if {$unchanged && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$unchanged && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "eco: $freed resized fixed cells freed for legalization"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set touched [dict merge $drc_nets $recovered_nets]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} { incr removed }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
puts "eco: $changed new or changed cells, $removed removed, [dict size $touched] nets touched, $rerouted wires removed"

# Route the touched nets again
# The global router sees Metal5 over the macros only with TopMetal1 as its top
# layer (fastroute.tcl); detailed routing stays below it.
global_route -end_incremental
source $::env(FLOW_SCRIPTS)/route_layers.tcl
set route_args [list -output_drc ${report_stem}_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Repair antennas on the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file ${report_stem}_antennas.log

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
