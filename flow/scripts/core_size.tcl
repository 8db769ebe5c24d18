# Core outline from the synthesized area

set utilization 0.54
set margin_x 10.08
set margin_y 11.34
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

# Size a 2:1 core for the target utilization on the site and row grid
set site_width 0.48
set row_height 3.78
set core_area [expr {$placed_area / $utilization}]
set width [expr {ceil(sqrt(2.0 * $core_area) / $site_width) * $site_width}]
set height [expr {ceil($width / 2.0 / $row_height) * $row_height}]
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
set core [lmap value $core {format %.2f $value}]
set die [lmap value $die {format %.2f $value}]

# Write the outline and its derivation
set out [open $::env(RESULTS_DIR)/core_area.mk w]
puts $out "export CORE_AREA = $core"
puts $out "export DIE_AREA = $die"
close $out

set report [open $::env(REPORTS_DIR)/core_size.txt w]
puts $report [format "%-28s %8s %12s" part cells area_um2]
foreach kind {macro flop logic buffer} {
  puts $report [format "%-28s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "%-28s %8s %12.0f" "placed (buffers apart)" "" $placed_area]
puts $report [format "%-28s %8s %12.0f" "core at [expr {round($utilization * 100)}]% utilization" "" $core_area]
puts $report [format "%-28s %8s %12s" "core width x height (um)" "" [format "%.2f x %.2f" $width $height]]
puts $report "CORE_AREA $core"
puts $report "DIE_AREA $die"
close $report
puts "core_size: core [format "%.2f x %.2f" $width $height] um from [format %.0f $placed_area] um2 placed area"
