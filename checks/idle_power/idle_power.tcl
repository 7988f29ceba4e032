# LIBRARIES
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(IDLE_POWER_CELL_LIB)
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${master}_typ_1p20V_25C.lib
}

# DESIGN
# The partition's netlist is linked under u_part0 to u_part3, so its cells count as the top's standard cells.
read_verilog $::env(IDLE_POWER_PART_NETLIST)
read_verilog $::env(IDLE_POWER_TOP_NETLIST)
link_design xeng_top
set ::env(SIGNOFF_MODE) func
read_sdc constraints/xeng_top.sdc

# PARASITICS
set partitions [get_cells {u_part0 u_part1 u_part2 u_part3}]
if {[llength $partitions] != 4} {
  puts "IDLE POWER ERROR: the top has [llength $partitions] of the four partitions"
  exit 1
}
set top_spef $::env(IDLE_POWER_TOP_SPEF)
set part_spef $::env(IDLE_POWER_PART_SPEF)
if {$top_spef ne ""} {
  read_spef $top_spef
  puts "PARASITICS top $top_spef"
} else {
  puts "PARASITICS top none"
}
if {$part_spef ne ""} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $part_spef
  }
  puts "PARASITICS partition $part_spef"
} else {
  puts "PARASITICS partition none"
}

# ACTIVITY
read_saif -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_ACTIVITY)

# Cells whose flat names hold the divider are kept out of the SAIF, so their pins are set one by one.
set pin_file [open $::env(IDLE_POWER_PIN_ACTIVITY)]
set pins_set 0
set pins_missing 0
while {[gets $pin_file line] >= 0} {
  lassign [split $line "\t"] instance port duty density
  set pin [sta::find_pin $instance/$port]
  if {$pin eq "NULL" || $pin eq ""} {
    incr pins_missing
    continue
  }
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  sta::set_power_pin_activity $pin $density $duty
  incr pins_set
}
close $pin_file
puts "PIN_ACTIVITY $pins_set $pins_missing"

set reports $::env(IDLE_POWER_REPORTS)
report_activity_annotation -report_annotated > $reports.annotation.rpt
array set annotated {}
set annotation [open $reports.annotation.rpt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^\s*(saif|vcd|user|input)\s+(\S+)$} $line -> origin pin_name]} {
    set annotated($pin_name) 1
  }
}
close $annotation

# POWER
report_power -digits 4 > $reports.power.rpt

# Standard cells are every leaf instance but the SRAM macros, summed by level of the hierarchy.
set scene [sta::cmd_scene]
set total 0.0
set ranked {}
array set by_level {}
array set outputs {}
array set covered {}
set uncovered_count 0
set uncovered {}
foreach instance [sta::network_leaf_instances] {
  set master [get_property $instance ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    continue
  }
  set path [get_full_name $instance]
  set level top
  if {[regexp {^(u_part[0-3])/} $path -> partition]} {
    set level $partition
  }

  # Coverage counts the outputs of every functional cell, since the cell models trace their outputs only.
  if {![regexp {^sg13g2_(fill|decap)_|^sg13g2_antennanp} $master]} {
    set pin_iterator [$instance pin_iterator]
    while {[$pin_iterator has_next]} {
      set pin [$pin_iterator next]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      incr outputs($level)
      if {[info exists annotated([get_full_name $pin])]} {
        incr covered($level)
      } elseif {[incr uncovered_count] <= 200} {
        lappend uncovered "$master [get_full_name $pin]"
      }
    }
    $pin_iterator finish
  }

  set power [lindex [sta::instance_power $instance $scene] 3]
  if {![info exists by_level($level)]} {
    set by_level($level) 0.0
  }
  set by_level($level) [expr {$by_level($level) + $power}]
  set total [expr {$total + $power}]
  lappend ranked [list $power $path $master]
}
set report [open $reports.instances.rpt w]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 39] {
  lassign $entry power path master
  puts $report [format "%10.2f uW  %-18s %s" [expr {$power * 1e6}] $master $path]
}
close $report
foreach level [lsort [array names by_level]] {
  puts [format "LEVEL %s %.1f" $level [expr {$by_level($level) * 1e6}]]
}
foreach line [split [read [open $reports.power.rpt]] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group power]} {
    puts [format "GROUP %s %.1f" $group [expr {$power * 1e6}]]
  }
}
set report [open $reports.unannotated.rpt w]
puts $report [join $uncovered "\n"]
close $report
foreach level [lsort [array names outputs]] {
  set count 0
  if {[info exists covered($level)]} {
    set count $covered($level)
  }
  puts "COVERAGE $level $count $outputs($level)"
}
puts [format "STANDARD_CELL_UW %.1f" [expr {$total * 1e6}]]
