source flow/load.tcl

# PROPAGATED CLOCKS
# The constraints are read again with the tree in place, so that port budgets count from the registers' mean
# clock arrival. This takes a session of its own, since reading them again in the session that built the tree
# crashes the timer (signal 11 in delaysInvalidFromFanin).
set ::clock_tree_built 1
open_stage 4_1_cts_tree

# WIRE MODEL AND CELLS
set_wire_rc -clock -layers $clock_layers
set_flow_dont_use

# TIMING WITH THE TREE
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_slack

# TIMING REPAIR
# Slew, capacitance and long wires come first. The tree stage moves unit gates and the enables that feed them,
# and a top input such as dump_ready then drove 1.6 ns of unbuffered wire, which only global route's repair
# mended. Hold is repaired with 40 ps to spare at both corners, from buffers of drive 2 and up.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.04
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_slack
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"]] \
    -group_path_count 3 -format full_clock_expanded
}

# HOLD BUFFERS
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "cts: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

write_db $run_dir/4_1_cts.odb
