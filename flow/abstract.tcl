source flow/load.tcl
open_stage 3_2_detail_place

# TIMING VIEW AND ABSTRACT
# Placement parasitics stand in for extraction until the routed partition exists.
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corners -cell_name $level $run_dir/${level}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/$level.lef
}
