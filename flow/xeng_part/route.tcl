source flow/load.tcl
source flow/route_steps.tcl

# FLOW_ROUTE picks the step: global routing with antenna repair, or detailed routing.
set step $::env(FLOW_ROUTE)
set ::clock_tree_built 1
if {$step eq "global"} {
  open_stage 4_1_cts
} else {
  open_stage 5_1_grt
}
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}

# ROUTING LAYERS
# The clock tree was built with Metal4's wire model, so clock nets keep to Metal4 and Metal5.
set_routing_rules Metal4

if {$step eq "global"} {
  # SRAM INPUTS
  # Inputs whose nets span more than 60 um get a diode, and tied inputs a tie cell, in the row under the pin.
  protect_sram_inputs 60.0 20.0
  global_connect
  detailed_placement
  check_placement -verbose

  # GLOBAL ROUTE
  # Congestion is allowed here so that the map is written and read, and the stage fails on overflow below.
  utl::teeStringBegin
  global_route -congestion_report_file $run_dir/5_1_congestion.rpt -allow_congestion -verbose
  set routing_report [utl::teeStringEnd]

  # TIMING REPAIR
  # Setup and hold are repaired once more on global-route parasitics, and the nets of cells that moved are
  # routed again.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.04
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $run_dir/5_1_congestion_repair.rpt
  append routing_report [utl::teeStringEnd]

  # ANTENNAS
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $run_dir/5_1_antennas.rpt

  # REPORTS
  estimate_parasitics -global_routing
  report_design_area
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast

  write_guides $run_dir/5_1_route.guide
  write_db $run_dir/5_1_grt.odb
  set overflow [regexp -all -inline {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing_report]
  if {[llength $overflow] == 0 || [tcl::mathfunc::max {*}[lmap {line count} $overflow {set count}]] > 0} {
    utl::error FLW 104 "global routing overflows, see $run_dir/5_1_congestion.rpt"
  }
} else {
  route_detail 5_2_route {} {}
  write_db $run_dir/5_2_route.odb
}
