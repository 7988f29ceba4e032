source flow/load.tcl

# FINAL DATABASE
# The routed database is written out whole before extraction, as the hand-off views read it. The constraints
# are read only once the parasitics are in, because the port budgets count from the mean clock arrival that the
# SDC measures as it is read. Read before the SPEF, they put the partition's setup at 0.132 ns against
# sign-off's 0.152.
set ::clock_tree_built 1
read_db $run_dir/$::env(FLOW_FINAL_FROM).odb

# NAMES
# insert_buffer gave some clock nets the names of their buffers, which Verilog readers refuse. Those nets are
# renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_wire
    incr renamed
  }
}
puts "final: $renamed nets renamed"
write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
write_verilog $run_dir/6_final.v
write_verilog -include_pwr_gnd $run_dir/6_final_pg.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/6_final.spef
read_corner_spefs $run_dir/6_final.spef
read_constraints

# REPORTS
report_design_area
report_cell_usage
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
