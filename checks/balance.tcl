# Verify stage balance

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set share_limit 0.75
set failures {}
set started [clock seconds]

proc say {text} {
  puts "balance: $text"
}

proc finish {failures started} {
  set seconds [expr {[clock seconds] - $started}]
  if {[llength $failures]} {
    foreach failure $failures {
      puts "balance: FAIL $failure"
    }
    puts "balance: FAIL ([llength $failures] failures, $seconds s)"
    exit 1
  }
  puts "balance: PASS ($seconds s)"
}

# Take the latest placed or routed database
set database ""
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
} else {
  foreach stage {6_final 5_route 4_cts 3_place 3_3_place_gp} {
    if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
      set database $::env(RESULTS_DIR)/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  finish [list "no placed or routed database in $::env(RESULTS_DIR)"] $started
}
set stage [file rootname [file tail $database]]
say "reading $database"
read_db $database

# Read the functional constraints
# The clock tree is propagated once it is built.
set ::env(SIGNOFF_MODE) func
if {$stage in {4_cts 5_route 6_final}} {
  set ::clock_tree_built 1
}
read_sdc $::env(OCF_SDC_FILE)

# Annotate parasitics
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  read_spef $spef
  set parasitics "the flow's extracted parasitics ([file tail $spef])"
} elseif {$stage in {5_route 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir [file dirname $::env(LOG_DIR)]/balance
  set spef [file dirname $::env(LOG_DIR)]/balance/$stage.spef
  write_spef $spef
  read_spef $spef
  set parasitics "parasitics extracted here with the kit's rules"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated parasitics, because $stage is not routed"
}
say "$stage with $parasitics, slow corner, clocks [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}]"

# Sort the stage registers by name
# Synthesis renames the verdict registers after the ports they drive, so every
# register of verdict_stage counts as V5.
foreach number {1 2 3 4 5} {
  set endpoints($number) {}
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set number ""
  if {[regexp {(^|\.)v([1-5])_} $name -> - number]} {
  } elseif {[string match "u_verdict_stage.*" $name]} {
    set number 5
  }
  if {$number eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend endpoints($number) $pin
    }
  }
}

# Find each stage's worst register-to-register delay
# The delay runs from the launching register's output to the data pin, so
# clock latency, clock-to-output and the capture setup time are left out.
# The path end's source latency is zero with a propagated tree, so the
# arrival at the start of the data path is taken from the path itself.
set slowest 0.0
foreach number {1 2 3 4 5} {
  if {![llength $endpoints($number)]} {
    lappend failures "no V$number registers found"
    set worst($number) 0.0
    continue
  }
  set ends [find_timing_paths -to $endpoints($number) -path_delay max -corner slow \
    -group_path_count [llength $endpoints($number)] -endpoint_path_count 1]
  set worst($number) 0.0
  set start($number) ""
  set end($number) ""
  set slack($number) ""
  foreach path_end $ends {
    set delay [expr {([$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]) * 1e9}]
    if {$delay > $worst($number)} {
      set worst($number) $delay
      set start($number) [get_full_name [get_property $path_end startpoint]]
      set end($number) [get_full_name [get_property $path_end endpoint]]
      set slack($number) [format %.3f [expr {[$path_end slack] * 1e9}]]
    }
  }
  if {$start($number) eq ""} {
    lappend failures "no timed path ends at a V$number register"
  }
  set slowest [expr {max($slowest, $worst($number))}]
}

# Report the stages against the slowest
puts [format "%-6s %9s %9s %7s %9s  %s" stage endpoints delay_ns share slack_ns "worst path"]
foreach number {1 2 3 4 5} {
  set share [expr {$slowest > 0 ? $worst($number) / $slowest : 0.0}]
  puts [format "%-6s %9d %9.3f %6.1f%% %9s  %s -> %s" V$number [llength $endpoints($number)] $worst($number) \
    [expr {100.0 * $share}] $slack($number) $start($number) $end($number)]
  if {$share < $share_limit} {
    lappend failures [format "V%d worst delay %.3f ns is %.1f%% of the slowest stage's %.3f ns, under %.0f%%" \
      $number $worst($number) [expr {100.0 * $share}] $slowest [expr {100.0 * $share_limit}]]
  }
}
finish $failures $started
