# DIODE NAMES
# repair_antennas names its diodes ANTENNA_<n>. Each session counts n up from 1 to the first name not taken, and
# the next diode after that gap takes a name that is taken: the cell is not made and the command stops on a
# segmentation fault (in setDiodeLoc). A diode taken out again by repair_antennas_within_fanout leaves such a
# gap. Before each repair, and before the database is written, the highest-numbered diodes take the free numbers,
# so that the names run from 1 without a gap.
proc close_diode_name_gaps {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([1-9][0-9]*)$} [$inst getName] -> number]} {
      dict set taken $number $inst
    }
  }
  set count [dict size $taken]
  set free {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $taken $number]} {
      lappend free $number
    }
  }
  set high [lsort -integer -decreasing [lmap number [dict keys $taken] {
    if {$number <= $count} continue
    set number
  }]]
  foreach number $free from $high {
    [dict get $taken $from] rename ANTENNA_$number
    puts "diode_names: ANTENNA_$from renamed ANTENNA_$number"
  }
}

if {[info commands stock_repair_antennas] eq ""} {
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    close_diode_name_gaps
    uplevel 1 [list stock_repair_antennas {*}$args]
  }
}
