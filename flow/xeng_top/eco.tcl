source flow/load.tcl

# ECO ON THE ROUTED DATABASE
# The last hold and slew misses are repaired on OpenRCX parasitics of the routed top. Cells already in place
# stay locked, so only new and resized cells are legalized, and only their nets are routed again. Extraction
# takes a session of its own (FLOW_ECO=extract): it reorders the stored wires, which the router then reads as
# non-orthogonal (DRT-1010) and as thousands of shorts.
set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]
if {$::env(FLOW_ECO) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $run_dir/5_3_eco_routed.spef
  exit
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $run_dir/5_3_eco_routed.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Sign-off's extraction gives more capacitance at the slow corner than OpenRCX's nominal: it read SRAM inputs
# 10% over their slew limit where this session read them just within it. Slew is repaired with a 20% margin and
# hold with 50 ps to spare.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# LEGALIZATION
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] cells new or resized, [llength [lsort -unique $rerouted]] nets to route again"

# ROUTING
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $run_dir/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 19
check_antennas -report_file $run_dir/5_3_eco_antennas.rpt
check_placement -verbose
write_db $run_dir/5_3_eco.odb
