# Checks of the placed block

# Reads the database in CHECK_ODB with the constraints of the mode in
# SIGNOFF_MODE, and fails on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set mode $::env(SIGNOFF_MODE)
set block [ord::get_db_block]
set failures {}
puts "check_placed: [file tail $::env(CHECK_ODB)] in mode $mode"

# Read the constraints, which must match every name they give
sta::redirect_string_begin
read_sdc $::env(OCF_SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
    lappend failures "constraints: $line"
  }
}

# Find unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $messages -> count] && $count > 0} {
  lappend failures "timing: $count unconstrained endpoints"
}

# Check the macros
# Each must be placed upright, inside the core, on the manufacturing grid and
# clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R90 MXR90 R270 MYR90}} {
    lappend failures "macro: $name stands [$inst getOrient], not upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
puts "check_placed: $supply_pins supply pins checked"

# Check that each supply grid reaches its pins and every macro
# Cells are not yet legalized on the rails after global placement, so they are
# held to their supply nets above and left out of this check.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} connected] || !$connected} {
    lappend failures "supply: $net_name has shapes that its grid doesn't reach"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "check_placed: FAIL $failure"
  }
  error "check_placed: [llength $failures] failures in mode $mode"
}
puts "check_placed: PASS in mode $mode"
