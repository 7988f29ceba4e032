# INPUT CHECKS WITH DERATES
# write_timing_model sets the derates aside while it measures, so the setup and hold constraints at the inputs
# come out short by the derated share of the clock latency and data delay inside the block. Each constraint is
# measured again from its port with the derates in force and written over the model's value. The measurement
# takes the model's terms from every path end (data delay from the port, capture clock latency and library
# margin) rather than the slack, because the port's input delay has a reference pin that can't be replaced.

proc input_check_margin {port clock check transition} {
  set margin ""
  set delay_type [dict get {setup max hold min} $check]
  foreach end [find_timing_paths -${transition}_from $port -path_delay $delay_type -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
    set start [lindex [get_property $end points] 0]
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    set latency [$end target_clk_delay]
    if {$check eq "setup"} {
      set value [expr {$data - $latency + [$end margin]}]
    } else {
      set value [expr {$latency - $data + [$end margin]}]
    }
    if {$margin eq "" || $value > $margin} {
      set margin $value
    }
  }
  if {$margin eq ""} {
    return ""
  }
  return [sta::time_sta_ui $margin]
}

proc derate_view_checks {library} {
  set file [open $library]
  set text [read $file]
  close $file

  # CONSTRAINT TABLES
  set pin_starts {}
  foreach {match name} [regexp -all -inline -indices {pin\("([^"]+)"\)} $text] {
    lappend pin_starts [lindex $match 0] [string range $text {*}$name]
  }
  set block_pattern {timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;\s*(?:(?:rise|fall)_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*)+\}}
  set blocks [regexp -all -inline -indices $block_pattern $text]
  set check_count [regexp -all {timing_type : (setup|hold)_} $text]
  if {[llength $blocks] / 3 != $check_count} {
    utl::error FLW 110 "$library has [expr {$check_count - [llength $blocks] / 3}] setup or hold tables that are not scalar checks on a rising clock"
  }
  set checks {}
  foreach {block related check} $blocks {
    set pin ""
    foreach {start name} $pin_starts {
      if {$start > [lindex $block 0]} break
      set pin $name
    }
    set offset [lindex $block 0]
    set tables [string range $text {*}$block]
    foreach {match transition value} [regexp -all -inline -indices {(rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $tables] {
      lappend checks [list $pin [string range $text {*}$related] [string range $text {*}$check] \
                        [string range $tables {*}$transition] [expr {$offset + [lindex $value 0]}] \
                        [expr {$offset + [lindex $value 1]}]]
    }
  }

  # MEASURE WITH DERATES
  set derated {}
  foreach entry $checks {
    lassign $entry pin clock check transition
    lappend derated [input_check_margin [get_ports $pin] $clock $check $transition]
  }

  # MEASURE WITHOUT DERATES
  # The same measurement with the derates removed must give the model's own values, or the method has drifted
  # from the model's. The derates are put back from the constraints as the timer holds them.
  set constraints [file rootname $library]_derates.sdc
  write_sdc -no_timestamp $constraints
  unset_timing_derate
  set self_check 0.0
  foreach entry $checks {
    lassign $entry pin clock check transition first last
    set measured [input_check_margin [get_ports $pin] $clock $check $transition]
    if {$measured ne ""} {
      set self_check [expr {max($self_check, abs($measured - [string range $text $first $last]))}]
    }
  }
  set file [open $constraints]
  foreach line [split [read $file] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
    }
  }
  close $file
  file delete $constraints
  if {$self_check > 0.002} {
    utl::error FLW 111 "without derates the input checks differ from the model's by up to [format %.5f $self_check] ns"
  }

  # PATCH
  set changed 0
  set largest 0.0
  set largest_check ""
  set unmeasured {}
  foreach entry [lreverse $checks] value [lreverse $derated] {
    lassign $entry pin clock check transition first last
    if {$value eq ""} {
      lappend unmeasured "$pin $check $transition"
      continue
    }
    set old [string range $text $first $last]
    set new [format %.5f $value]
    if {$new eq $old} continue
    set text [string replace $text $first $last $new]
    incr changed
    if {abs($new - $old) >= $largest} {
      set largest [expr {abs($new - $old)}]
      set largest_check "$pin $check $transition $old -> $new"
    }
  }
  set file [open $library w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 112 "[file tail $library]: [llength $checks] input checks, $changed rewritten with derates, largest change\
    [format %.5f $largest] ns ($largest_check), model matched within [format %.5f $self_check] ns without derates"
  foreach check $unmeasured {
    utl::warn FLW 113 "[file tail $library]: no path measured for $check, model value kept"
  }
}
