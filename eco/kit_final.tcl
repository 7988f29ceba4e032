source eco/kit_load.tcl

# FINAL DATABASE
# The routed database is written out whole before extraction, as the hand-off views read it. It is the result
# of the round that the next round's verdict scored best (eco/eco.mk), since a round can lose on extraction
# what its repair gained.
set ::clock_tree_built 1
set best {}
foreach file [lsort [glob -directory $run_dir {kit_eco_[0-9].odb}]] {
  regexp {kit_eco_([0-9])\.odb$} $file all round
  set verdict $run_dir/kit_round_[expr {$round + 1}].verdict
  if {![file readable $verdict] || ![regexp {\nscore (\S+)} [read [open $verdict]] all score]} {
    utl::error FLW 205 "round $round has no scored verdict in $verdict"
  }
  puts "kit: round $round result scores $score ns"
  if {$best eq {} || $score > [lindex $best 1]} {
    set best [list $round $score]
  }
}
puts "kit: final database from round [lindex $best 0]"
open_database $run_dir/kit_eco_[lindex $best 0].odb
set renamed [write_final_database]
puts "kit: $renamed nets renamed"

# CELL COUNT
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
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
report_final
set violators [limit_violators]
if {$violators > 0} {
  utl::error FLW 204 "$violators slew, capacitance or fanout violations are left"
}
