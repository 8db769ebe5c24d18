# Verify stage balance for the eco stage

# The stage-balance target holds every verify stage's worst register-to-register
# delay to at least 75% of the slowest stage's. The eco stage aims at
# ocf_balance_share, which leaves room for the final extraction.
set ocf_balance_share 0.77

# Sort the data pins of the verify registers by stage
# Synthesis renames the verdict registers after the ports they drive, so every
# register of verdict_stage counts as V5.
proc ocf_stage_endpoints {} {
  set endpoints [dict create 1 {} 2 {} 3 {} 4 {} 5 {}]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set number ""
    if {[regexp {(^|\.)v([1-5])_} $name - - number]} {
    } elseif {[string match "u_verdict_stage.*" $name]} {
      set number 5
    }
    if {$number eq ""} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict lappend endpoints $number $pin
      }
    }
  }
  return $endpoints
}

# Time each stage's paths at the slow corner
# A path's delay runs from the launching register's clock pin to the data pin,
# without the clock tree's latency or the capture setup time. The result maps
# each stage to its paths, worst first, each as its delay in ns, its endpoint
# and the cells along it. Names are kept rather than path ends, because the
# next search frees the path ends of the last one.
proc ocf_stage_paths {endpoints} {
  set paths [dict create]
  dict for {number pins} $endpoints {
    if {![llength $pins]} {
      error "eco_balance: no V$number registers found"
    }
    set ends {}
    foreach path_end [find_timing_paths -to $pins -path_delay max -corner slow \
        -group_path_count [llength $pins] -endpoint_path_count 1] {
      set delay [expr {([$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]) * 1e9}]
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {![get_property $pin is_port]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend ends [list $delay [get_full_name [get_property $path_end endpoint]] [lsort -unique $cells]]
    }
    if {![llength $ends]} {
      error "eco_balance: no timed path ends at a V$number register"
    }
    dict set paths $number [lsort -real -decreasing -index 0 $ends]
  }
  return $paths
}

# Name the stages that fall short of the share, and the delay limit that
# would bring the slowest stage back within it
proc ocf_balance {paths share} {
  set worst [dict create]
  dict for {number ends} $paths {
    dict set worst $number [lindex $ends 0 0]
  }
  set delays [dict values $worst]
  set slowest [tcl::mathfunc::max {*}$delays]
  set lowest [tcl::mathfunc::min {*}$delays]
  set short {}
  dict for {number delay} $worst {
    if {$delay < $share * $slowest} {
      lappend short $number
    }
  }
  return [list $worst $short [expr {$lowest / $share}]]
}
