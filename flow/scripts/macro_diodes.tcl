# Antenna diodes at the SRAM pins

# The kit's SRAM abstracts give each input's gate area and the Metal2 inside
# the macro, but check_antennas counts neither, and measured on the GDS an
# address route of about 130 um takes a macro input over the ratio of 200.
# Every macro input that a cell drives therefore gets a diode just outside
# the halo, level with its pin, and every cell input that a macro output
# drives gets one beside its cell, where the macro's own driver joins the
# route only at the pin. A tie cell's output is a diode of its own and sits
# there already (place_ties.tcl). Timing repair can put a buffer between a
# pin and its diode, so the eco stage looks again after every round.
source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl

# Count a diode as beside its pin within 60 um of its place
# Legalization among the read registers and tie cells at the pin edges moved
# diodes up to 53 um from the places given them.
set ::ocf_diode_pin_reach_um 60.0
set ::ocf_diode_load_reach_um 60.0

# The diodes on a net, as instances
proc ocf_net_diodes {net} {
  set diodes {}
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$term getInst]
    }
  }
  return $diodes
}

# The place just outside the halo, level with a macro pin, in database units
proc ocf_outside_halo {block term width height} {
  set halo [expr {round([dict get [floorplan_geometry] halo] * [$block getDbUnitsPerMicron])}]
  set macro [[$term getInst] getBBox]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  if {[$box xMin] <= [$macro xMin]} {
    set x [expr {[$macro xMin] - $halo - $width}]
  } elseif {[$box xMax] >= [$macro xMax]} {
    set x [expr {[$macro xMax] + $halo}]
  } elseif {[$box yMin] <= [$macro yMin]} {
    set y [expr {[$macro yMin] - $halo - $height}]
  } else {
    set y [expr {[$macro yMax] + $halo}]
  }
  return [list $x $y]
}

# Macro inputs and macro-driven cell inputs with no diode beside them
# Returns a list of {term x y}, where x and y is the place for its diode.
proc ocf_bare_macro_pins {block} {
  set micron [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]
  set pin_reach [expr {$::ocf_diode_pin_reach_um * $micron}]
  set load_reach [expr {$::ocf_diode_load_reach_um * $micron}]
  set bare {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue

      # Look beside each macro input
      if {[$term isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [ocf_outside_halo $block $term $width $height] x y
        if {![ocf_diode_within $net $x $y $pin_reach]} {
          lappend bare [list $term $x $y]
        }
        continue
      }

      # Look beside each cell that a macro output drives
      if {![$term isOutputSignal]} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [$cell isBlock]
            || [[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [$cell getLocation] x y
        if {![ocf_diode_within $net $x $y $load_reach]} {
          lappend bare [list $load $x $y]
        }
      }
    }
  }
  return $bare
}

# Whether a diode on the net lies within reach of a point
proc ocf_diode_within {net x y reach} {
  foreach diode [ocf_net_diodes $net] {
    lassign [$diode getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Place a diode for each bare pin, for detailed placement to legalize
proc ocf_add_macro_diodes {block bare prefix} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  foreach entry $bare {
    lassign $entry term x y
    while {[$block findInst "${prefix}_$index"] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $diode_master "${prefix}_$index"]
    [$diode findITerm A] connect [$term getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
  return [llength $bare]
}
