# Register cloning in the verify pipeline

# The loads of a register are the cell inputs that its output reaches through
# buffers and inverters. A register with more than 32 loads is cloned, and its
# loads are split by lane and then by location so that no copy drives more than
# 32. Repair then builds a buffer tree under each copy for the fanout limit of 8.
set clone_limit 32
set clone_scope {
  u_patch_buffer.*
  *u_verify_lane.*
  *u_sad_accumulator.*
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
    return 1
  }
  return 0
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_(inv|clkinv)} [[$inst getMaster] getName]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Collect the leaf loads behind a net as {term inverted}
proc leaf_loads {net inverted} {
  set leaves {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      set next [[output_term $inst] getNet]
      if {$next ne "NULL"} {
        lappend leaves {*}[leaf_loads $next [expr {$inverted ^ [is_inverter $inst]}]]
      }
    } else {
      lappend leaves [list $term $inverted]
    }
  }
  return $leaves
}

proc term_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split leaves by location until every group holds the limit or fewer
proc split_leaves {leaves limit} {
  if {[llength $leaves] <= $limit} {
    return [list $leaves]
  }
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign [term_location [lindex $leaf 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed {}
  foreach leaf $leaves {
    lappend keyed [list [lindex [term_location [lindex $leaf 0]] $axis] $leaf]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set groups [expr {int(ceil([llength $leaves] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $leaves] / $groups}]
  return [concat [split_leaves [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_leaves [lrange $sorted $half end] $limit]]
}

# Find the lane whose registers a load cell feeds
# Gates keep no module name in the flat netlist, so the cone is walked forward
# to the first registers. A cone that reaches no lane, or several, is shared.
proc load_lane {inst} {
  set lanes {}
  set visited [dict create [$inst getName] 1]
  set frontier [list $inst]
  while {[llength $frontier] && [dict size $visited] < 400} {
    set next {}
    foreach cell $frontier {
      if {[string match sg13g2_sdfrbpq_* [[$cell getMaster] getName]]} {
        if {[regexp {g_lane\\?\[(\d+)\\?\]} [$cell getName] -> lane]} {
          lappend lanes $lane
        } else {
          lappend lanes shared
        }
        continue
      }
      set out [output_term $cell]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      foreach term [[$out getNet] getITerms] {
        set load [$term getInst]
        if {[$term isInputSignal] && ![dict exists $visited [$load getName]] && ![$load isBlock]} {
          dict set visited [$load getName] 1
          lappend next $load
        }
      }
    }
    set frontier $next
  }
  set lanes [lsort -unique $lanes]
  return [expr {[llength $lanes] == 1 ? [lindex $lanes 0] : "shared"}]
}

proc centroid {leaves} {
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [term_location [lindex $leaf 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
}

# Remove repeaters left without loads
proc remove_dead_repeaters {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    return
  }
  set inst [$driver getInst]
  set input_net NULL
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input_net [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_dead_repeaters $input_net
}

set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set report [open $::env(REPORTS_DIR)/clones.txt w]
puts $report [format "%-60s %6s %7s %s" register loads copies "loads per copy"]
set cloned 0
set checked 0

foreach flop [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$flop getMaster] getName]]} {
    continue
  }
  set name [$flop getName]
  set in_scope 0
  foreach pattern $clone_scope {
    if {[string match $pattern $name]} {
      set in_scope 1
    }
  }
  if {!$in_scope} {
    continue
  }
  incr checked
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} {
    continue
  }
  set leaves [leaf_loads $q_net 0]
  if {[llength $leaves] <= $clone_limit} {
    continue
  }

  # Split the loads by lane, then by location
  # A register that synthesis shares between the lanes of a slot gets a copy in
  # each lane, so that no copy's buffer tree reaches across lanes.
  set by_lane [dict create]
  foreach leaf $leaves {
    dict lappend by_lane [load_lane [[lindex $leaf 0] getInst]] $leaf
  }
  set groups {}
  dict for {lane lane_leaves} $by_lane {
    lappend groups {*}[split_leaves $lane_leaves $clone_limit]
  }

  # Keep the group nearest to the register on the register itself
  lassign [term_location [$flop findITerm Q]] flop_x flop_y
  set nearest 0
  set best -1
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  # Give each other group a copy of the register at its centroid
  set copy 0
  set old_nets {}
  set index 0
  foreach group $groups {
    if {$index == $nearest} {
      incr index
      continue
    }
    incr copy
    set clone [odb::dbInst_create $block [$flop getMaster] "${name}_clone$copy"]
    foreach pin {D CLK RESET_B SCE} {
      set net [[$flop findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set clone_net [odb::dbNet_create $block "[$q_net getName]_clone$copy"]
    [$clone findITerm Q] connect $clone_net
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set inverted_net NULL
    foreach leaf $group {
      lassign $leaf term inverted
      lappend old_nets [$term getNet]
      $term disconnect
      if {!$inverted} {
        $term connect $clone_net
        continue
      }
      if {$inverted_net eq "NULL"} {
        set inverter [odb::dbInst_create $block $inverter_master "${name}_clone${copy}_inv"]
        set inverted_net [odb::dbNet_create $block "[$q_net getName]_clone${copy}_n"]
        [$inverter findITerm A] connect $clone_net
        [$inverter findITerm Y] connect $inverted_net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      $term connect $inverted_net
    }
    incr index
  }
  # In name order, not in the order of the handles' memory addresses, so that
  # the database comes out the same in every run; a net that an earlier call
  # took away is no longer found
  foreach net_name [lsort -unique [lmap net $old_nets {$net getName}]] {
    remove_dead_repeaters [$block findNet $net_name]
  }
  set sizes [lmap group $groups {llength $group}]
  puts $report [format "%-60s %6d %7d %s" $name [llength $leaves] [llength $groups] [join $sizes " "]]
  incr cloned
}
close $report
puts "clone_registers: $checked verify pipeline registers checked, $cloned cloned"
