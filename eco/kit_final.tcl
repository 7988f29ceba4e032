source eco/kit_load.tcl

# FINAL DATABASE
# The routed database is written out whole before extraction, as the hand-off views read it.
# It starts from the last round that repaired (eco/eco.mk).
set ::clock_tree_built 1
set rounds [lsort -integer [lmap file [glob -directory $run_dir {kit_eco_[0-9].odb}] {
  regsub {^.*kit_eco_([0-9])\.odb$} $file {\1}
}]]
puts "kit: final database from round [lindex $rounds end]"
open_database $run_dir/kit_eco_[lindex $rounds end].odb

# NAMES
# insert_buffer gives some nets the names of their buffers, which Verilog readers refuse. Those nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_wire
    incr renamed
  }
}
puts "kit: $renamed nets renamed"
write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
write_verilog $run_dir/6_final.v
write_verilog -include_pwr_gnd $run_dir/6_final_pg.v

# CELL COUNT
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach master $banned_cells {
  if {[dict exists $counts $master]} {
    utl::error FLW 201 "[dict get $counts $master] cells of the banned $master are left"
  }
}
puts "kit: no banned cell is left"

# EXTRACTION
# 6_final.spef is the nominal hand-off view. The scaled copies time the slow and fast corners.
write_corner_spefs $run_dir/6_final
read_corner_spefs $run_dir/6_final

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
set violators [limit_violators]
if {$violators > 0} {
  utl::error FLW 204 "$violators slew, capacitance or fanout violations are left"
}
