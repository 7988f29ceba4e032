# Usage: tclsh eco/round_verdict.tcl TIMING SETUP_TARGET HOLD_TARGET VERDICT [FLAT_DIR]
# Decides whether a kit-update ECO round repairs, from the last round's timing on its own extraction and, at the
# top, from flat timing of the same result with the partitions' netlists and parasitics. Writes "clean", or
# "repair" with the setup and hold margins for the repair, and on a second line the score of the last round's
# result, its least slack over the targets, by which the final stage picks the best round.
lassign $argv timing_file setup_target hold_target verdict_file flat_dir

proc fail {message} {
  puts stderr "round_verdict: $message"
  exit 1
}

if {![file readable $timing_file]} {
  fail "no timing file $timing_file"
}
set text [string trim [read [open $timing_file]]]
if {![regexp {^setup (-?[0-9.]+) hold (-?[0-9.]+) violators ([0-9]+)$} $text all setup hold violators]} {
  fail "cannot read $timing_file: $text"
}

# FLAT TIMING
# Every session of the flat check must have ended and written its figures; the worst of each over all modes and
# corners counts. Paths inside one partition are left to the partition's own ECO, since the top cannot mend
# them.
set flat_setup $setup
set flat_hold $hold
if {$flat_dir ne ""} {
  set sessions [glob -nocomplain -directory $flat_dir */*/result.txt]
  if {[llength $sessions] == 0} {
    fail "no flat timing results in $flat_dir"
  }
  foreach result $sessions {
    set status_file [file join [file dirname $result] status]
    if {![file readable $status_file] || [string trim [read [open $status_file]]] ne "0"} {
      fail "flat session [file dirname $result] did not end cleanly"
    }
    set line [string trim [read [open $result]]]
    if {[catch {dict get $line crossing_setup_wns} session_setup] || [catch {dict get $line crossing_hold_wns} session_hold]
        || ![string is double -strict $session_setup] || ![string is double -strict $session_hold]} {
      fail "cannot read $result"
    }
    set flat_setup [expr {min($flat_setup, $session_setup)}]
    set flat_hold [expr {min($flat_hold, $session_hold)}]
  }
}

# VERDICT
# The margins cover the targets plus what the repair's own timing reads above flat timing, within limits that
# keep the repair from sizing the whole design.
set clean [expr {$violators == 0 && $setup >= 0 && $hold >= 0 && $flat_setup >= $setup_target
  && $flat_hold >= $hold_target}]
set setup_margin [expr {min(0.2, max(0.1, $setup_target - $flat_setup + $setup + 0.02))}]
set hold_margin 0.04
if {$flat_hold < $hold_target} {
  set hold_margin [expr {min(0.1, max(0.04, $hold_target - $flat_hold + $hold + 0.01))}]
}
set verdict [expr {$clean ? "clean" : [format "repair %.3f %.3f" $setup_margin $hold_margin]}]
set score [expr {min($setup, $hold, $flat_setup - $setup_target, $flat_hold - $hold_target) - ($violators > 0 ? 1 : 0)}]
puts [format "round_verdict: setup %.3f ns, hold %.3f ns, %d violations; flat setup %.3f ns, hold %.3f ns; %s; score %.4f" \
  $setup $hold $violators $flat_setup $flat_hold $verdict $score]
set out [open $verdict_file w]
puts $out $verdict
puts $out [format "score %.4f" $score]
close $out
