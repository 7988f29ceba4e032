# insert_buffer numbers the names that it is given, so each new buffer is found as the driver of its loads.
proc driver_of {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  return [[[[$iterm getNet] getFirstOutput] getInst] getName]
}

# Manhattan distance in um
proc pin_distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found ax ay
  lassign [$iterm_b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1e3}]
}

# Liberty's fanout limit of 8 holds on clock nets too. Where the tree builder leaves out a level, one buffer
# drives 16 others. Each such net is split between buffers of eight loads each, grouped from west to east,
# which adds one level to every path through it. Returns the number of buffers added.
proc split_clock_fanout {} {
  set splits 0
  foreach driver [get_pins -of_objects [get_cells clkbuf_*] -filter "direction == output"] {
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] <= 8} {
      continue
    }
    set placed {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend placed [list $x $y $pin]
    }
    set placed [lsort -integer -index 0 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first 8} {
      set group [lrange $placed $first [expr {$first + 7}]]
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2e3}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2e3}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group {lindex $load 2}] -location [list $x $y] \
        -buffer_name clock_split -net_name clock_split_wire
      incr splits
    }
  }
  return $splits
}
