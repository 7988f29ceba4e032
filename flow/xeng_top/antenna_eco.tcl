source flow/load.tcl
source flow/route_steps.tcl

# ANTENNA ECO (trial, `make antenna-eco-top-trial`)
# Reads the gates that the stricter antenna check marked (its antenna.rpt, from ANTENNA_REPORT) and mends each on
# a copy of the top's ECO database: a top gate gets a diode beside its input, or, on a net at the fanout limit, a
# buffer beside the pin with the diode on the buffer's net. A gate inside a partition is an input buffer of the
# partition, found by name in the partition's netlist; its partition pin gets a buffer beside it, a diode on the
# buffer's short net to the pin and one beside the buffer's input, so the long top wire ends at a top gate.
# Only the new cells are legalized, and only their nets are routed again. The release run's two gates (322.5
# and 200.4) were cleared so: the check then found no marker on the whole top (run record Release run).
# split_at_pin differs from the route step's only in returning the buffer too.
proc split_at_pin {name iterm master} {
  set block [ord::get_db_block]
  set old_net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $old_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $new_net
    }
  }
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $new_net]
}

set ::clock_tree_built 1
read_db $run_dir/5_3_eco.odb
set block [ord::get_db_block]
set_routing_rules Metal5

# The partition's netlist names the port behind each of its input buffers.
set part_ports [dict create]
set netlist [read [open $::env(FLOW_BLOCK_DIR)/6_final.v]]
foreach {line inst port} [regexp -all -inline {\s(input\d+) \(\.X\([^)]*\),\s*\.A\(([^)]*)\)\);} $netlist] {
  dict set part_ports $inst [string trim $port]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

set report [read [open $::env(ANTENNA_REPORT)]]
set mended 0
foreach {line ratio path pin} [regexp -all -inline -line {^\s*([0-9.]+)\s+\d+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+[0-9.]+\s+[0-9.]+\s*$} $report] {
  if {[regexp {^([^.]+)\.(.+)$} $path all part inner]} {
    if {![dict exists $part_ports $inner]} {
      utl::error FLW 206 "antenna: $path is no input buffer of the partition"
    }
    set port [dict get $part_ports $inner]
    set iterm [[$block findInst $part] findITerm $port]
    lassign [split_at_pin antenna_split_$mended $iterm sg13g2_buf_2] buffer net
    lassign [$iterm getAvgXY] found x y
    place_diode antenna_eco_pin_$mended $net $x $y
    foreach p [$buffer getITerms] {
      if {[$p isInputSignal]} {
        place_diode antenna_eco_buffer_$mended [$p getNet] $x $y
      }
    }
    puts "antenna: $path at $ratio, buffer and diodes beside $part/$port"
  } else {
    set inst [$block findInst $path]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if {![place_diode antenna_eco_$mended [$iterm getNet] $x $y]} {
      lassign [split_at_pin antenna_split_$mended $iterm sg13g2_buf_2] buffer net
      place_diode antenna_eco_$mended $net $x $y
    }
    puts "antenna: $path/$pin at $ratio, diode beside it"
  }
  incr mended
}
if {$mended == 0} {
  utl::error FLW 207 "antenna: the report names no gate"
}
global_connect

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "antenna: [llength $changed] cells new, [llength $rerouted] nets to route again"
route_detail 5_4_antenna {-droute_end_iter 19} {-droute_end_iter 3}
check_placement -verbose
write_db $run_dir/5_4_antenna.odb
