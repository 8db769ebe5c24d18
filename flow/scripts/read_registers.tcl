# Read registers beside the macros

# A read register stands just outside the halo, level with its macro's data
# pin, and is fixed there, so the logic that it feeds is drawn to the macro's
# pin edge and the macro's output wire stays under 100 um. It runs once the
# rows are cut at the macros, because a row that starts at a macro edge has its
# own site grid, and the macro placer takes no fixed cells.
source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl
set block [ord::get_db_block]
set halo [expr {round([dict get [floorplan_geometry] halo] * [$block getDbUnitsPerMicron])}]

proc read_register {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

# Reserve the width of the widest scan flop for each register
# Repair may size a fixed register up, and a larger cell on the same origin
# would reach into the halo or over its neighbour.
set slot 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_sdfrbpq_* [$master getName]] && [$master getWidth] > $slot} {
      set slot [$master getWidth]
    }
  }
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the row segment under a point
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Place the register of each data pin on the row level with the pin
set anchored 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set taken {}
  foreach term [$macro getITerms] {
    if {![string match {A_DOUT*} [[$term getMTerm] getName]]} {
      continue
    }
    set flop [read_register $term]
    if {$flop eq "NULL"} {
      continue
    }
    set pin [$term getBBox]
    set row_index [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $row_index * $row_height}]
    if {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $halo}]
      set step $slot
    } else {
      set x [expr {[$box xMin] - $halo - $slot}]
      set step [expr {-$slot}]
    }
    while {[dict exists $taken "$row_index $x"]} {
      set x [expr {$x + $step}]
    }
    dict set taken "$row_index $x" 1
    set row [row_at $block $x $y]
    if {$row eq "NULL"} {
      error "read_registers: no row under [$flop getName]"
    }
    set origin [lindex [$row getOrigin] 0]
    set site_width [[$row getSite] getWidth]
    set sites [expr {double($x - $origin) / $site_width}]
    set sites [expr {$step > 0 ? int(ceil($sites)) : int(floor($sites))}]
    $flop setOrient [$row getOrient]
    $flop setLocation [expr {$origin + $sites * $site_width}] $y
    $flop setPlacementStatus FIRM
    incr anchored
  }
}
puts "read_registers: $anchored read registers fixed beside their macro pins"
