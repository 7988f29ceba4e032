source eco/kit_load.tcl
source flow/view_checks.tcl

# TIMING VIEW AND ABSTRACT
# One corner is loaded in each session, with that corner's scaled SPEF. The constraints' driving cell is left
# out, since write_timing_model would count it into every arc.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
open_database $run_dir/6_final.odb
read_corner_spefs $run_dir/6_final
if {[info exists clock_pin_slew]} {
  set_input_transition [dict get $clock_pin_slew $corners] [get_ports clk]
}
write_timing_model -library_name ${level}_$corners -cell_name $level $run_dir/${level}_$corners.lib
derate_view_checks $run_dir/${level}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/$level.lef
}
