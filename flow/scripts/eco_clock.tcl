# Register clock pins hung far from their clock driver
#
# The tree builder can leave a register on an upper net of a small gated
# tree, far from that net's buffer. On route-10,
# u_candidate_queue.issue_pointer[0]_reg hung 1,165 um from its buffer, and
# its clock pin reached 202 ps at the typical corner, against sign-off's
# 150 ps; the next farthest register, 888 um away, stayed under the limit.
# The eco stage counts pins over 800 um away, below the farthest that passed,
# and gives them a leaf buffer beside them. On route-10 that takes five pins
# on two nets; a reach of 500 um would have taken 58 pins on 14 nets, all of
# them within the limit, and moved their clock arrival for nothing.

# Return a dict from clock net name to the far register clock pins (dbITerm)
# of that net: every register or latch input on a clock net that a buffer or
# clock gate drives, more than reach_um (Manhattan) from the driver.
proc ocf_far_clock_pins {block reach_um} {
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set far [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    lassign [[$output getInst] getLocation] driver_x driver_y
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[$inst isBlock]} continue
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|antenna|lgcp|slgcp)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        dict lappend far [$net getName] $term
      }
    }
  }
  return $far
}

# The farthest reach that a register clock pin may have from its driver
set ocf_clock_reach_um 800
