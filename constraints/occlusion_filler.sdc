# Occlusion filler constraints

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# runs in mode flow, the functional figures with scan_en and scan_mode free,
# so that shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
  error "occlusion_filler.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.333
}
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Leave the flow a margin at the SRAM clock pins
# Extraction of the routed block read the SRAM inputs up to 0.18 ns worse in
# hold and 0.15 ns worse in setup than the flow's estimate after global route,
# so the flow repairs them against 0.2 ns more uncertainty than sign-off uses.
if {$sdc_mode eq "flow"} {
  set sram_clock_pins [get_pins */A_CLK]
  set_clock_uncertainty -setup 0.45 $sram_clock_pins
  set_clock_uncertainty -hold 0.25 $sram_clock_pins
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls
# Functional operation keeps scan_en and scan_mode low.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
# Shift mode routes the resets around their synchronizers and leaves scan_en free.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Edges at most 1.0 ns, 12% of core_clk's period, at every corner
# The kit's cells allow 2.5 ns. On route-10, 126 nets of weak cells on long
# wires switched in 1.0 to 1.8 ns at the slow corner, on paths with slack to
# spare that no timing repair touches; such edges cost power and make the
# delay of a pipeline stage depend on where placement put its cells.
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Vector input, west
set vector_inputs [get_ports {vec_in_data[*] vec_in_valid vec_in_row_start}]
if {$sdc_mode eq "shift"} {
  set vector_budget 10.0
} else {
  set vector_budget 3.3
}
set_input_delay {*}$core_outside -max $vector_budget $vector_inputs
set_input_delay {*}$core_outside -min 0.0 $vector_inputs
set_output_delay {*}$core_outside -max $vector_budget [get_ports vec_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports vec_in_ready]

# Filled output, east
set filled_outputs [get_ports {vec_out_data[*] vec_out_valid}]
if {$sdc_mode eq "shift"} {
  set filled_budget 10.0
} else {
  set filled_budget 3.8
}
set_output_delay {*}$core_outside -max $filled_budget $filled_outputs
set_output_delay {*}$core_outside -min 0.0 $filled_outputs

# Patch request and response, north
set patch_inputs [get_ports {patch_req_ready patch_rsp_data[*] patch_rsp_valid}]
set patch_outputs [get_ports {patch_req_data[*] patch_req_valid patch_rsp_credit}]
if {$sdc_mode eq "shift"} {
  set patch_budget 10.0
} else {
  set patch_budget 4.2
}
set_input_delay {*}$core_outside -max $patch_budget $patch_inputs
set_input_delay {*}$core_outside -min 0.0 $patch_inputs
set_output_delay {*}$core_outside -max $patch_budget $patch_outputs
set_output_delay {*}$core_outside -min 0.0 $patch_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
if {$sdc_mode eq "shift"} {
  set ring_budget 10.0
} else {
  set ring_budget 16.0
}
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports
# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk. Each scan port gets
# the share of its clock's period that shift mode gives it (10 of 40 ns) in every
# mode, so the flow repairs its hold without a setup target that the functional
# period can't meet. In functional operation scan_out is not sampled, and this
# budget keeps its paths timed rather than cut.
set core_scan_budget [expr {10.0 / 40.0 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Time scan_en against the clocks it enables
# In the flow it has an input delay on each clock, and a path that pairs the
# delay of one clock with a register of the other is not a path of the tester,
# so its setup is not timed; its hold falls under the crossing rule below. In
# shift mode the clocks are related and one delay serves both.
if {$sdc_mode ne "func"} {
  set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$ring_outside -max 10.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
  set_false_path -setup -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# Bound the crossings between core_clk and ring_clk
# The clocks are asynchronous in functional operation. Every crossing is
# synchronized in the RTL, so its data delay is held to 8.0 ns and it has no
# hold check. In scan shift the tester drives both clocks from its one shift
# clock in phase, so shift mode times them as related clocks with no crossing.
if {$sdc_mode ne "shift"} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}

# Capture one clock at a time in scan test
# The tester pulses core_clk and ring_clk in separate capture cycles, so a
# register of one clock never captures in the cycle in which a register of the
# other launches. Those paths keep their setup check and have no hold check.
if {$sdc_mode eq "shift"} {
  set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock ring_clk]
  set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]
}

# Bound the asynchronous reset inputs
# Each reset is asserted asynchronously and released through its own
# synchronizer, so it gets the crossing bound and no hold check.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Bound scan_mode in the flow
# The tester changes scan_mode only while both clocks are stopped, so the flow
# treats it as an asynchronous static input.
if {$sdc_mode eq "flow"} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_mode]
  set_false_path -hold -from [get_ports scan_mode]
}
