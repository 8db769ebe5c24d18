# Macro placement

source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl
set plan [floorplan_geometry]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the macros by master and instance path
# Window bank N is the one under the N-th bank wrapper, and a patch buffer is
# named by its slot and frame (buffer_a or buffer_b). Instance names keep the
# escaped brackets of the netlist.
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    if {![regexp {bank\w*\\?\[(\d+)\\?\]} $name -> index]} {
      error "macro_place: no bank index in $name"
    }
    dict set macros bank$index $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {![regexp {slot\w*\\?\[(\d+)\\?\].*buffer_(a|b)} $name -> slot frame]} {
      error "macro_place: no slot and frame in $name"
    }
    dict set macros $frame$slot $inst
  }
}
set expected {bank0 bank1 bank2 bank3 a0 b0 a1 b1}
if {[lsort [dict keys $macros]] ne [lsort $expected]} {
  error "macro_place: found [dict keys $macros], expected $expected"
}

# Place every macro upright
# R90 turns the pin edge east and MXR90 west, both with bit 0 at the south end,
# so facing macros have their bits at the same heights.
set places {}
foreach index {0 1 2 3} {
  dict set places bank$index [dict get $plan bank $index]
}
foreach buffer {a0 b0 a1 b1} {
  dict set places $buffer [dict get $plan buffer $buffer]
}
proc microns_to_dbu {micron value} {
  return [expr {round($value * $micron)}]
}
dict for {key place} $places {
  lassign $place x y side
  set orientation [expr {$side eq "east" ? "R90" : "MXR90"}]
  set inst [dict get $macros $key]
  $inst setOrient $orientation
  $inst setLocation [microns_to_dbu $micron $x] [microns_to_dbu $micron $y]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-6s %s at %.2f %.2f %s, pins %s" $key [$inst getName] $x $y $orientation $side]
}

# Keep cells out of the halos on the pin edges
set halo [microns_to_dbu $micron [dict get $plan halo]]
set keepouts {}
dict for {key place} $places {
  set box [[dict get $macros $key] getBBox]
  set side [lindex $place 2]
  if {$side eq "east"} {
    set halo_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    lappend keepouts [list [$box xMin] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  } else {
    set halo_box [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBlockage_create $block {*}$halo_box
}

# Block rows under 14 um beside a macro
# Such rows get no taps and hold cells that can't be reached well, so every gap
# under 14 um between a macro's keep-out and the core edge or another keep-out is blocked.
set narrow [microns_to_dbu $micron 14.0]
set core [$block getCoreArea]
set gaps {}
foreach box $keepouts {
  lassign $box left bottom right top
  foreach {gap_box width} [list \
      [list [$core xMin] $bottom $left $top] [expr {$left - [$core xMin]}] \
      [list $right $bottom [$core xMax] $top] [expr {[$core xMax] - $right}] \
      [list $left [$core yMin] $right $bottom] [expr {$bottom - [$core yMin]}] \
      [list $left $top $right [$core yMax]] [expr {[$core yMax] - $top}]] {
    if {$width > 0 && $width < $narrow} {
      lappend gaps $gap_box
    }
  }
  foreach other $keepouts {
    lassign $other other_left other_bottom other_right other_top
    set overlap_bottom [expr {max($bottom, $other_bottom)}]
    set overlap_top [expr {min($top, $other_top)}]
    set width [expr {$other_left - $right}]
    if {$overlap_top > $overlap_bottom && $width > 0 && $width < $narrow} {
      lappend gaps [list $right $overlap_bottom $other_left $overlap_top]
    }
    set overlap_left [expr {max($left, $other_left)}]
    set overlap_right [expr {min($right, $other_right)}]
    set height [expr {$other_bottom - $top}]
    if {$overlap_right > $overlap_left && $height > 0 && $height < $narrow} {
      lappend gaps [list $overlap_left $top $overlap_right $other_bottom]
    }
  }
}
foreach gap_box $gaps {
  odb::dbBlockage_create $block {*}$gap_box
  puts "macro_place: narrow gap blocked at [lmap value $gap_box {expr {$value / double($micron)}}]"
}
puts "macro_place: lane channels [format %.2f [dict get $plan lane_channel_width]] um wide, halos included"
