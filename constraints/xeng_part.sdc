# MODE
# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow leaves it unset and times the functional
# clock with scan_en and scan_mode free, so that the shift paths get hold repair along with the rest.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.51
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
if {$mode eq "func"} {
  # The tester holds scan_en and scan_mode low in functional mode.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {$mode eq "shift"} {
  # Shift mode runs with scan_en and scan_mode high.
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE
# The beats come from the last spine register in the top's west strip, at most 1.5 mm away, and spine_hold
# goes to the spine's return register there. Half the period is left to the top for clock-to-output and
# that wire, and the rest reaches the partition's boundary registers.
set spine_inputs [get_ports {spine_data[*] spine_valid spine_channel[*] spine_slot[*] spine_sample[*] spine_first spine_last}]
set_input_delay {*}$outside -max 4.0 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max 4.0 [get_ports spine_hold]
set_output_delay {*}$outside -min 0.0 [get_ports spine_hold]

# DUMP
# The dump merge stands in the east strip next to these pins, so the top needs only 3 ns for its side.
set_input_delay {*}$outside -max 3.0 [get_ports dump_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dump_ready]
set_output_delay {*}$outside -max 3.0 [get_ports {dump_data[*] dump_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {dump_data[*] dump_valid}]

# SCAN
# The top gives the tester 30% of the period at its own scan pins and its wiring up to this west edge 10% more.
# The two controls are static while the clock runs, and their trees to every flop and clock gate get the whole
# period from the clock edge.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asserted asynchronously and released through the partition's own synchronizer, so it has no input
# delay. Its wiring is bounded to about one functional period in every mode instead.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
