# Verdict anchor

# Fix the verdict registers midway between the two slots for global placement
# The verdict takes the SAD and flags of both slots' accumulators. Left free,
# the placer put it beside slot 1, and slot 0's row sum then ran round the
# patch buffers into V4 registers there, about 1.2 mm of wire. Fixed here, the
# registers draw both accumulators' logic towards the middle. They are freed
# again after global placement (global_place_post.tcl).
source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl
set plan [floorplan_geometry]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [dict get $plan buffer b0] b0_left buffer_bottom
lassign [dict get $plan buffer a1] a1_left
set middle [expr {($b0_left + [dict get $plan macro_width] + $a1_left) / 2.0}]
set top [expr {$buffer_bottom - [dict get $plan halo] - 10.0}]

# Collect the placed cells that the anchors must not overlap
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {box taken} {
  lassign $box left bottom right top
  foreach other $taken {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      return 1
    }
  }
  return 0
}

# Put the registers on the rows below the patch buffers, five to a row
set registers {}
foreach inst [$block getInsts] {
  if {[string match "u_verdict_stage.*" [$inst getName]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "place_verdict: no verdict registers found"
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($top * $micron) && [$box xMin] <= round(($middle - 60.0) * $micron)
      && [$box xMax] >= round(($middle + 60.0) * $micron)} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set site [expr {round(0.48 * $micron)}]
set index 0
foreach inst $registers {
  set row [lindex $rows [expr {2 * ($index / 5)}] 1]
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set x [expr {round(($middle - 50.0 + 20.0 * ($index % 5)) * $micron / $site) * $site}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  while {[overlaps [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $taken]} {
    incr x $site
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  incr index
}
set first_row [lindex $rows 0 1]
puts [format "place_verdict: %d verdict registers fixed around %.1f %.1f um" [llength $registers] \
  $middle [expr {double([[$first_row getBBox] yMin]) / $micron}]]
