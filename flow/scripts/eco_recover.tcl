# Delay-cell recovery for the eco stage
#
# Hold was repaired after the clock tree and after global route against
# estimated wires and a wider margin at the SRAM clock pins, so on the
# extracted block many delay cells are not needed, and a delay cell that one
# short path needs also delays every other path through its loads.
# ocf_recover_delay_cells takes each sg13g2_dlygate cell in turn:
#   - out whole: its loads join its input net;
#   - else load by load: each load that does not need the delay joins the
#     input net, and the cell goes once no load is left on it;
#   - else, on a path within 3 ns of the setup limit, at the endpoints: where at
#     most two register or macro pins need the delay, each gets a delay cell of
#     its own and the shared one goes, so the delay stays off the longer
#     paths that pass through the shared cell's loads to other endpoints.
# A change stays only if every path through the input net's driver keeps the
# hold margin at each corner, setup through it keeps the setup margin and
# 0.5 ns more, and the input net keeps within the fanout limit; otherwise it is
# put back. The 0.5 ns stands for the wire that the estimate leaves out: on
# route-8 the first round's changes cost 0.47 ns of setup once rerouted. A changed net is timed without wire until the next extraction,
# which lowers its hold arrivals, so the estimate errs on the safe side for
# hold; nets that were changed and put back lose their parasitics too, so the
# caller reads the SPEF again afterwards.

# The centre of an instance pin, in microns
proc ocf_pin_location {block iterm} {
  set box [$iterm getBBox]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# The driver of a net as a timing pin, or "" where it has none
proc ocf_driver_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  if {[llength [$net getBTerms]] == 1} {
    return [get_ports [[lindex [$net getBTerms] 0] getName]]
  }
  return ""
}

# The worst slack through a pin, in ns: setup over the scenes, hold at each corner
proc ocf_worst_slack {pin kind corners} {
  set worst 1e9
  if {$kind eq "max"} {
    foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
  } else {
    foreach corner $corners {
      foreach path_end [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e9)}]
      }
    }
  }
  return $worst
}

# Move loads to another net and keep the move only if timing allows it
# Returns ok, hold or setup.
proc ocf_try_move {loads from_net to_net driver_pin hold_margin setup_margin corners} {
  foreach iterm $loads { $iterm disconnect; $iterm connect $to_net }
  set verdict ok
  if {[ocf_worst_slack $driver_pin min $corners] < $hold_margin} {
    set verdict hold
  } elseif {[ocf_worst_slack $driver_pin max $corners] < $setup_margin + 0.5} {
    set verdict setup
  }
  if {$verdict ne "ok"} {
    foreach iterm $loads { $iterm disconnect; $iterm connect $from_net }
  }
  return $verdict
}

# A cheap bound ahead of each try
# A try is left out where the cell's own delay already takes more than the
# hold slack through the pin, less the margin and 0.03 ns for the change in the
# driver's load, since every edit that is put back costs its nets' parasitics.
proc ocf_may_pass {pin delay hold_margin} {
  return [expr {[get_property $pin slack_min] - $delay >= $hold_margin - 0.03}]
}

# Give the endpoints that need a delay cell's delay a delay cell of their own
# Returns the nets to reroute, or an empty list where the move is put back.
proc ocf_move_to_endpoints {inst loads out_net in_net driver_pin hold_margin setup_margin corners} {
  foreach iterm $loads { $iterm disconnect; $iterm connect $in_net }

  # Find the endpoints short of the hold margin without the cell
  set endpoints [dict create]
  foreach corner $corners {
    foreach path_end [find_timing_paths -through $driver_pin -path_delay min -corner $corner \
        -slack_max $hold_margin -group_path_count 3 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  set usable [expr {[dict size $endpoints] > 0 && [dict size $endpoints] <= 2}]
  dict for {name pin} $endpoints {
    if {[get_property $pin is_port]} { set usable 0 }
  }

  # Put a delay cell before each of them
  set block [ord::get_db_block]
  set master [[$inst getMaster] getName]
  set added {}
  if {$usable} {
    dict for {name pin} $endpoints {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$cell findITerm [get_property $pin lib_pin_name]]
      # Place it at the pin, not at the cell's origin, which for a macro lies
      # hundreds of microns away
      insert_buffer -buffer_cell $master -load_pins $pin -location [ocf_pin_location $block $iterm] \
        -buffer_name eco_hold_ -net_name eco_hold_net_
      # The new cell's name carries a suffix, so it is found as the driver
      lappend added [[[$iterm getNet] getFirstOutput] getInst]
    }
  }

  # Keep the move only if hold and setup through the driver keep their margins,
  # and setup at the endpoints too, whose other paths now take the delay
  set setup_ok $usable
  dict for {name pin} $endpoints {
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end slack] * 1e9 < $setup_margin + 0.5} { set setup_ok 0 }
    }
  }
  if {$setup_ok && [ocf_worst_slack $driver_pin min $corners] >= $hold_margin
      && [ocf_worst_slack $driver_pin max $corners] >= $setup_margin + 0.5} {
    set nets [list $in_net]
    foreach buffer $added {
      lappend nets [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $nets
  }

  # Put everything back
  foreach buffer $added {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} { $iterm disconnect; $iterm connect $input }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach iterm $loads { $iterm disconnect; $iterm connect $out_net }
  return {}
}

# Recover delay cells; returns a dict of the figures and the nets to reroute
proc ocf_recover_delay_cells {block hold_margin setup_margin max_fanout corners} {
  set nets [dict create]
  set counts [dict create tried 0 removed 0 split 0 moved 0 relocated 0 hold 0 setup 0 fanout 0]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    if {[$in_net isSpecial] || [$out_net isSpecial] || [$in_net isDoNotTouch] || [$out_net isDoNotTouch]} continue
    if {[llength [$out_net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} continue
    set driver_pin [ocf_driver_pin $in_net]
    if {$driver_pin eq ""} continue
    dict incr counts tried
    set name [$inst getName]
    set delay 0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property [get_pins $name/X] arrival_min_$edge] \
        - [get_property [get_pins $name/A] arrival_min_$edge])}]
    }
    set in_loads [expr {[llength [$in_net getITerms]] + [llength [$in_net getBTerms]] - 2}]

    # The whole cell
    set verdict hold
    if {[ocf_may_pass [get_pins $name/X] $delay $hold_margin]} {
      if {$in_loads + [llength $loads] > $max_fanout} {
        set verdict fanout
      } else {
        set verdict [ocf_try_move $loads $out_net $in_net $driver_pin $hold_margin $setup_margin $corners]
      }
    }
    if {$verdict eq "ok"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      dict set nets [$in_net getName] $in_net
      dict incr counts removed
      continue
    }

    # Load by load, where the cell has more than one
    set left [llength $loads]
    if {$left > 1} {
      foreach iterm $loads {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![ocf_may_pass $pin $delay $hold_margin] || $in_loads + 1 > $max_fanout} continue
        if {[ocf_try_move [list $iterm] $out_net $in_net $driver_pin $hold_margin $setup_margin $corners] eq "ok"} {
          incr in_loads
          incr left -1
          dict incr counts moved
          dict set nets [$in_net getName] $in_net
          dict set nets [$out_net getName] $out_net
        }
      }
    }
    if {$left == 0} {
      dict unset nets [$out_net getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      dict incr counts removed
    } elseif {$left == [llength $loads]} {
      set moved {}
      if {$verdict eq "hold" && $in_loads + [llength $loads] <= $max_fanout
          && [get_property [get_pins $name/X] slack_max] < 3.0} {
        set moved [ocf_move_to_endpoints $inst $loads $out_net $in_net $driver_pin $hold_margin $setup_margin $corners]
      }
      if {[llength $moved]} {
        foreach net $moved { dict set nets [$net getName] $net }
        dict incr counts relocated
      } else {
        dict incr counts $verdict
      }
    } else {
      dict incr counts split
    }
  }
  return [list $counts $nets]
}
