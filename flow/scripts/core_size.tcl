# Utilization of the core outline

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum cells and macros
# Buffers from synthesis are removed at the floorplan, and every flop is
# counted at the area of the scan flop that replaces it there.
set scan_area [master_area [[ord::get_db] findMaster sg13g2_sdfrbpq_1]]
set counts [dict create macro 0 flop 0 logic 0 buffer 0]
set areas [dict create macro 0.0 flop 0.0 logic 0.0 buffer 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
    set area [master_area $master]
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
    set area [master_area $master]
  } elseif {[string match sg13g2_dfrbpq_* $name]} {
    set kind flop
    set area $scan_area
  } else {
    set kind logic
    set area [master_area $master]
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set placed_area [expr {[dict get $areas macro] + [dict get $areas flop] + [dict get $areas logic]}]

# Measure the fixed outline
# The outline was frozen with the RTL, where this count at 54% gave it.
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set core_area [expr {$width * $height}]
set utilization [expr {$placed_area / $core_area}]

set report [open $::env(REPORTS_DIR)/core_size.txt w]
puts $report [format "%-28s %8s %12s" part cells area_um2]
foreach kind {macro flop logic buffer} {
  puts $report [format "%-28s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "%-28s %8s %12.0f" "placed (buffers apart)" "" $placed_area]
puts $report [format "%-28s %8s %12.0f" "core" "" $core_area]
puts $report [format "%-28s %8s %12s" "core width x height (um)" "" [format "%.2f x %.2f" $width $height]]
puts $report [format "%-28s %8s %11.2f%%" "utilization" "" [expr {100.0 * $utilization}]]
puts $report "CORE_AREA $::env(CORE_AREA)"
puts $report "DIE_AREA $::env(DIE_AREA)"
close $report
puts [format "core_size: %.0f um2 placed area fills %.2f%% of the %.2f x %.2f um core" \
  $placed_area [expr {100.0 * $utilization}] $width $height]
