source flow/load.tcl
source flow/route_steps.tcl
source flow/xeng_top/diode_names.tcl
source flow/extracted_slew.tcl
source flow/open_nets.tcl

# ECO ON THE ROUTED DATABASE
# The last hold and slew misses are repaired on OpenRCX parasitics of the routed top. Cells already in place
# stay locked, so only new and resized cells are legalized, and only their nets are routed again. Extraction
# takes a session of its own (FLOW_ECO=extract): it reorders the stored wires, which the router then reads as
# non-orthogonal (DRT-1010) and as thousands of shorts.
set ::clock_tree_built 1
if {$::env(FLOW_ECO) eq "extract"} {
  open_stage 5_2_route
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $run_dir/5_3_eco_routed.spef
  exit
}

# PARASITICS
# The constraints follow the parasitics, since the port budgets count from the mean clock arrival that the SDC
# measures as it is read.
read_db $run_dir/5_2_route.odb
set block [ord::get_db_block]
read_corner_spefs $run_dir/5_3_eco_routed.spef
read_constraints
source $platform_dir/setRC.tcl
set_flow_dont_use
report_slack
report_check_types -max_slew -max_capacitance -violators
set open_loads [open_loads]

# ROUTING LAYERS
set_routing_rules

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# SRAM INPUT DRIVERS
size_sram_drivers
size_slow_sram_drivers 0.9 0.5952 0.38
repair_extracted_slew eco

# REPAIR
# Slew is repaired with a 20% margin, since repair_design judges new and resized cells' nets on estimates, and
# hold with 50 ps to spare.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# LEGALIZATION
# Cells in place with their master unchanged stay locked; only the nets of new and resized cells are routed
# again.
set changed [legalize_changed {{inst} {
  expr {[dict exists $::placed [$inst getName]] && [dict get $::placed [$inst getName]] eq [[$inst getMaster] getName]}
}}]
set rerouted [unroute_nets $changed SIGNAL]
separate_open_loads eco_open_load $open_loads
global_route -end_incremental
puts "eco: [llength $changed] cells new or resized, [llength $rerouted] nets and [llength $open_loads] open loads to route again"

# ROUTING
route_detail 5_3_eco {-droute_end_iter 19} {-droute_end_iter 3}
check_placement -verbose
close_diode_name_gaps
write_db $run_dir/5_3_eco.odb
