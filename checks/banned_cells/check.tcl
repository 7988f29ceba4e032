# BANNED CELLS
# Counts the kit update's banned cells in a database and in its netlist, and fails on any. The list comes from
# the derived views, and an empty or missing list fails too.
set name $::env(BANNED_NAME)
set file [open $::env(BANNED_LIST)]
set banned [split [string trim [read $file]] "\n"]
close $file
if {[llength $banned] == 0} {
  puts "FAIL $name: the list of banned cells is empty"
  exit 1
}

read_db $::env(BANNED_ODB)
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  incr total
  if {$master in $banned} {
    dict incr counts "database $master"
  }
}
if {$total == 0} {
  puts "FAIL $name: $::env(BANNED_ODB) holds no instance"
  exit 1
}

set file [open $::env(BANNED_NETLIST)]
set netlist [read $file]
close $file
foreach master $banned {
  set found [regexp -all -line "^\\s*$master\\s" $netlist]
  if {$found > 0} {
    dict set counts "netlist $master" $found
  }
}
if {![regexp -line {^\s*sg13g2_\w+\s} $netlist]} {
  puts "FAIL $name: $::env(BANNED_NETLIST) instantiates no standard cell"
  exit 1
}

dict for {where count} $counts {
  puts "$name: $count $where"
}
if {[dict size $counts] > 0} {
  puts "FAIL $name: banned cells are left"
  exit 1
}
puts "PASS $name: none of [llength $banned] banned cells in $total instances of the database or in the netlist"
