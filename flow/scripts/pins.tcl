# Pin placement

source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl
set plan [floorplan_geometry]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $micron}]
set die_bottom [expr {double([$die yMin]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]
set die_box [list $die_left $die_bottom $die_right $die_top]
lassign [dict get $plan core] core_left core_bottom core_right core_top

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place pins in the order given on a fixed pitch, centred in a span of one edge
# West and east pins are on Metal3, north and south pins on Metal2. The pitch
# is the widest whole number of routing tracks that fits, so every pin sits on
# a track, and the first pin of the list is at the west or south end.
proc place_edge {die edge pins from to} {
  lassign $die die_left die_bottom die_right die_top
  if {$edge in {west east}} {
    set track 0.42
    set layer Metal3
    set size {0.8 0.2}
  } else {
    set track 0.48
    set layer Metal2
    set size {0.2 0.8}
  }
  set count [llength $pins]
  set tracks [expr {int(floor(($to - $from) / $count / $track + 1e-6))}]
  set pitch [expr {$tracks * $track}]
  set first [expr {round(($from + ($to - $from - ($count - 1) * $pitch) / 2.0) / $track)}]
  set index 0
  foreach pin $pins {
    set position [format %.2f [expr {($first + $index * $tracks) * $track}]]
    switch $edge {
      west { set location [list $die_left $position] }
      east { set location [list $die_right $position] }
      north { set location [list $position $die_top] }
      south { set location [list $position $die_bottom] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %-18s %-5s %s %3d pins from %.2f um at a %.2f um pitch" \
    [lindex $pins 0] $edge $layer $count [expr {$first * $track}] $pitch]
}

set margin 20.0

# Place the vector input and ring input west, above the window
set vector_in [concat [bus_bits vec_in_data 32] vec_in_valid vec_in_row_start vec_in_ready]
set ring_in [concat [bus_bits ring_in_data 8] ring_in_valid]
set west_bottom [expr {[dict get $plan window_top] + $margin}]
set west_split [expr {$west_bottom + 0.75 * ($core_top - $margin - $west_bottom)}]
place_edge $die_box west $vector_in $west_bottom $west_split
place_edge $die_box west $ring_in $west_split [expr {$core_top - $margin}]

# Place the filled output and ring output east, below the patch buffers
set vector_out [concat [bus_bits vec_out_data 32] vec_out_valid]
set ring_out [concat [bus_bits ring_out_data 8] ring_out_valid]
set east_top [expr {[dict get $plan buffer_bottom] - $margin}]
set east_split [expr {$core_bottom + $margin + 0.75 * ($east_top - $core_bottom - $margin)}]
place_edge $die_box east $vector_out [expr {$core_bottom + $margin}] $east_split
place_edge $die_box east $ring_out $east_split $east_top

# Place the patch request north, above the queue and the window
set request [concat [bus_bits patch_req_data 48] patch_req_valid patch_req_ready]
place_edge $die_box north $request [expr {$core_left + $margin}] [expr {[dict get $plan window_east] - $margin}]

# Place the patch response north, above the lane channels
# Frame a's row enters above lane channel 0 and frame b's above lane channel 1.
set halo [dict get $plan halo]
set response_a [concat patch_rsp_valid patch_rsp_credit [lrange [bus_bits patch_rsp_data 144] 0 71]]
set response_b [lrange [bus_bits patch_rsp_data 144] 72 143]
foreach channel {0 1} pins [list $response_a $response_b] {
  lassign [dict get $plan lane_channel $channel] left bottom right top
  place_edge $die_box north $pins [expr {$left + $halo + $margin}] [expr {$right - $halo - $margin}]
}

# Place clocks, resets and scan ports south
# Each chain's scan_in and scan_out pair sits under its eighth of the core, and
# the clocks and resets sit in the middle.
set core_width [expr {$core_right - $core_left}]
for {set chain 0} {$chain < 8} {incr chain} {
  set middle [expr {$core_left + ($chain + 0.5) * $core_width / 8.0}]
  place_edge $die_box south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$middle - 10.0}] [expr {$middle + 10.0}]
}
set middle [expr {$core_left + $core_width / 2.0}]
set control {ring_rst_n ring_clk scan_mode scan_en core_clk core_rst_n}
place_edge $die_box south $control [expr {$middle - 30.0}] [expr {$middle + 30.0}]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
