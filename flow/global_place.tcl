source flow/load.tcl
open_stage 2_3_pdn

# ROUTING LAYERS
# Metal2 and Metal3 carry most pin access, so the global router keeps more of them in reserve.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex [split $signal_layers -] 1] 0.15

# GLOBAL PLACEMENT
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
# Timing drives the placement, but its trial buffering is dropped. Kept, it strings buf_1 chains along the
# high-fanout lane controls, which repair_timing then cannot undo.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0

source flow/scan_stitch.tcl

# PORTS AND REPAIR
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design
repair_timing -setup
report_design_area
report_worst_slack -max
report_tns -max

# CHECKS
# The run stops on an unconstrained endpoint or on a supply pin that no supply net reaches.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
if {[string match "*unconstrained endpoint*" [utl::teeStringEnd]]} {
  utl::error FLW 102 "unconstrained endpoints"
}
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies} {
  utl::error FLW 103 "$open_supplies supply pins on no net"
}

write_db $run_dir/3_1_global_place.odb
