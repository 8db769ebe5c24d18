# Placed timing and congestion report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/placed_timing.txt w]

proc say {report text} {
  puts $report $text
  puts $text
}

# Name the unit of a pin by the first u_ instance on its path
proc unit_of {pin_name} {
  set path [string map {\\ ""} $pin_name]
  if {![string match */* $path]} {
    return port
  }
  foreach part [split [file dirname [string map {. /} $path]] /] {
    if {[regexp {^u_(\w+)} $part -> unit]} {
      return $unit
    }
  }
  return top
}

# Count the cells of a path, and how many of them are buffers or inverters
proc path_depth {path_end} {
  set cells 0
  set repeaters 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(sg13g2_s?dfrb|sg13g2_slgcp|RM_IHPSG13)} $master]} {
      continue
    }
    incr cells
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      incr repeaters
    }
  }
  return [list $cells $repeaters]
}

# Report setup at the slow corner and hold at the fast corner
say $report "Placed timing, [file tail $::env(RESULTS_DIR)/3_place.odb], placement parasitics"
proc slack_summary {check corner} {
  set worst [sta::worst_slack -$check -corner $corner]
  set total [sta::total_negative_slack -$check -corner $corner]
  return [format "WNS %.3f ns, TNS %.3f ns" $worst $total]
}
say $report "setup (slow): [slack_summary max slow]"
say $report "hold (fast): [slack_summary min fast]"

# Gather the worst path to each endpoint and sort them by unit
# Paths from the test controls and resets are listed apart, since functional
# operation holds scan_en and scan_mode low.
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set test_ports {scan_en scan_mode core_rst_n ring_rst_n}
set failing 0
set worst {}
set counts {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
  if {$start in $test_ports || [string match scan_in* $start]} {
    set unit "test: $start"
  }
  if {$slack < 0} {
    incr failing
    dict incr counts $unit
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit $path_end
  }
}
say $report "setup endpoints: [llength $ends] timed, $failing failing"
say $report ""
say $report [format "%-20s %7s %8s %6s %s" unit failing slack depth "start -> end"]
foreach unit [lsort [dict keys $worst]] {
  set path_end [dict get $worst $unit]
  lassign [path_depth $path_end] cells repeaters
  set failing_here [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  say $report [format "%-20s %7d %8.3f %3d/%-2d %s -> %s" $unit $failing_here \
    [get_property $path_end slack] $cells $repeaters \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
say $report "depth is cells/of which buffers or inverters, between the launching and capturing register"

# Show the worst paths in full
say $report ""
close $report
set details [open $::env(REPORTS_DIR)/placed_paths.txt w]
close $details
sta::redirect_file_begin $::env(REPORTS_DIR)/placed_paths.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3
sta::redirect_file_end

# Write the shapes of the placed block for its picture
proc micron_box {box micron} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set shapes [open $::env(REPORTS_DIR)/placed_shapes.txt w]
puts $shapes "die [micron_box [$block getDieArea] $micron]"
puts $shapes "core [micron_box [$block getCoreArea] $micron]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set layer macro
  } else {
    set layer [unit_of "[$inst getName]/Z"]
  }
  if {$layer eq "top"} {
    set layer logic
  }
  puts $shapes "$layer [micron_box [$inst getBBox] $micron]"
}
foreach blockage [$block getBlockages] {
  puts $shapes "halo [micron_box [$blockage getBBox] $micron]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    puts $shapes [format "pin %.3f %.3f %.3f %.3f" [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}]]
  }
}

# Route globally to measure congestion, and time with its parasitics
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
set routing [utl::teeStringEnd]
estimate_parasitics -global_routing

# Add the congested global-route cells to the picture
set congestion [open $::env(REPORTS_DIR)/placed_congestion.rpt]
while {[gets $congestion line] >= 0} {
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    puts $shapes "congestion $x1 $y1 $x2 $y2"
  }
}
close $congestion
close $shapes
set report [open $::env(REPORTS_DIR)/placed_timing.txt a]
say $report "Global route"
foreach line [split $routing "\n"] {
  if {[regexp {^\s*(Metal\d|Total)\s} $line] || [string match "*overflow*" $line]} {
    say $report $line
  }
}
say $report "setup (slow) with global-route parasitics: [slack_summary max slow]"
set routed_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $routed_ends 0 9] {
  lassign [path_depth $path_end] cells repeaters
  say $report [format "  %8.3f %3d/%-2d %s -> %s" [get_property $path_end slack] $cells $repeaters \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
