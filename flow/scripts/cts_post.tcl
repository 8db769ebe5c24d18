# Timing repair after the clock tree

# Give far registers on trunk nets a leaf buffer
# The tree builder hangs a few registers straight on its upper branches, some
# of them hundreds of microns from the branch buffer, and their clock pins then
# exceed the clock slew limit. Those over 100 um away get a buffer of the
# tree's own size at their centroid.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {100 * $micron}]
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    continue
  }
  set branches 0
  set far {}
  lassign [$driver getLocation] driver_x driver_y
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
      incr branches
    } elseif {![$inst isBlock]} {
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $term
      }
    }
  }
  if {$branches == 0 || [llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach term $far {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $far] / $micron}]
  set y [expr {double($sum_y) / [llength $far] / $micron}]
  set pins [lmap term $far {get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_far_$leaf_buffers -net_name clknet_far_$leaf_buffers
  [[lindex $far 0] getNet] setSigType CLOCK
  incr leaf_buffers
}
puts "cts_post: $leaf_buffers leaf buffers for far registers on trunk nets"
global_connect

source $::env(FLOW_SCRIPTS)/port_diodes.tcl

# Give the SRAM pins their diodes (macro_diodes.tcl)
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
set macro_diodes [ocf_add_macro_diodes [ord::get_db_block] [ocf_bare_macro_pins [ord::get_db_block]] macro_diode]
global_connect
puts "cts_post: $macro_diodes diodes at SRAM pins and the cells that SRAM outputs drive"

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(OCF_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
