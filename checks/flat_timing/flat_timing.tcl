source checks/flat_timing/load.tcl
set report_dir $::env(FLAT_REPORT_DIR)

# SLACK
# Setup counts recovery and hold counts removal, as both are timed by default.
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set worst_paths {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    dict set worst_paths $delay [format "%s to %s" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# UNCONSTRAINED ENDPOINTS
set unconstrained_report [capture {check_setup -verbose -unconstrained_endpoints}]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_report -> unconstrained
set unconstrained_file [open $report_dir/unconstrained.rpt w]
puts -nonewline $unconstrained_file $unconstrained_report
close $unconstrained_file

# PATHS ACROSS THE BOUNDARY
# Paths that start and end inside one partition belong to the partition's own closure, so the worst slack of
# the others is given apart for the top's closure to judge.
set crossing_setup_wns $setup_wns
set crossing_hold_wns $hold_wns
set partitions [get_cells -quiet u_part*]
if {[llength $partitions] > 0} {
  foreach partition $partitions {
    set inside [get_cells [get_full_name $partition]/*]
    set_false_path -from $inside -to $inside
  }
  set crossing_setup_wns [worst_slack -max]
  set crossing_hold_wns [worst_slack -min]
}

# RESULT
set result [dict create mode $mode corner $corner parasitics $parasitics \
  unannotated [llength $unannotated] unconstrained $unconstrained \
  setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns worst_paths $worst_paths \
  crossing_setup_wns $crossing_setup_wns crossing_hold_wns $crossing_hold_wns]
puts "flat: $result"
set result_file [open $report_dir/result.txt w]
puts $result_file $result
close $result_file
