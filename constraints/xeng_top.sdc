# MODE
# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow leaves it unset and times the functional
# clocks with scan_en and scan_mode free, so that the shift paths get hold repair along with the rest.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
} else {
  set clk_period 8.51
  set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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
set outside_clk [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# SAMPLES
set sample_inputs [get_ports {sample_data[*] sample_valid sample_first}]
set_input_delay {*}$outside_clk -max 3.8 $sample_inputs
set_input_delay {*}$outside_clk -min 0.0 $sample_inputs
set_output_delay {*}$outside_clk -max 3.4 [get_ports sample_ready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports sample_ready]

# DUMP
set_input_delay {*}$outside_clk -max 3.8 [get_ports dump_ready]
set_input_delay {*}$outside_clk -min 0.0 [get_ports dump_ready]
set dump_outputs [get_ports {dump_data[*] dump_valid dump_last}]
set_output_delay {*}$outside_clk -max 3.4 $dump_outputs
set_output_delay {*}$outside_clk -min 0.0 $dump_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$outside_pclk -max 10.0 $apb_inputs
set_input_delay {*}$outside_pclk -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside_pclk -max 10.0 $apb_outputs
set_output_delay {*}$outside_pclk -min 0.0 $apb_outputs

# SCAN
# The tester gets 30% of the period at the scan pins. Chain 3 shifts on pclk and every other chain on clk.
# The two controls reach registers of both clocks, are static while the clocks run, and their trees get the
# whole period from the clock edge.
set clk_scan_budget [expr {0.3 * $clk_period}]
set pclk_scan_budget [expr {0.3 * $pclk_period}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != 3} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$outside_clk -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$outside_clk -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside_clk -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$outside_clk -min 0.0 $clk_scan_outputs
set_input_delay {*}$outside_pclk -max $pclk_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$outside_pclk -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside_pclk -max $pclk_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$outside_pclk -min 0.0 [get_ports {scan_out[3]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside_clk -max 0.0 $scan_controls
set_input_delay {*}$outside_clk -min 0.0 $scan_controls
set_input_delay {*}$outside_pclk -max 0.0 -add_delay $scan_controls
set_input_delay {*}$outside_pclk -min 0.0 -add_delay $scan_controls

# RESETS
# rst_n and presetn are asserted asynchronously and released through synchronizers. Their wiring is bounded to
# about one clk period in every mode instead of a port budget.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# presetn also enters the core's synchronizer as data, an endpoint that counts as constrained only from a
# clock. It starts at the pclk edge, and the bound above still decides its timing.
set_input_delay {*}$outside_pclk 0.0 [get_ports presetn]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
# Each partition takes the top's core reset asynchronously into its own synchronizer. The wire to the
# partitions is bounded like the reset ports, and hold stays timed.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins u_part*/rst_n]

# CLOCK CROSSINGS
# The configuration handshake, the synchronized presetn level and the status and integration number cross
# between the unrelated clocks. Bounding every crossing to less than one clk period keeps the held bus settled
# before its synchronized request is seen, and a Gray-coded count moving by one code at a time.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status, acknowledge and integration number back to pclk, bounded as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
