source flow/load.tcl
source flow/route_steps.tcl

# CLOCK WIRES BY LAYER
# The routed length of every clock net on each layer, from the final database. A clock net whose loads hold no
# register, gate or macro clock pin should keep to the level's clock layers (set_routing_rules); the others
# share the signal layers. Vias and the pin access of the lowest layers are not counted against the range.
set ::clock_tree_built 1
open_stage 6_final
set block [ord::get_db_block]
set clock_low [clock_bottom_layer]
set clock_low_level [[[ord::get_db_tech] findLayer $clock_low] getRoutingLevel]

# A clock net without a wire has no length to count, and is listed so that it is seen.
set names {}
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend names [$net getName]
  } else {
    lappend unwired "[$net getName] ([llength [$net getITerms]] pins)"
  }
}
puts "clock_layers: [llength $unwired] clock nets without a wire: [join $unwired {, }]"
set report $run_dir/6_clock_layers.csv
report_wire_length -net $names -detailed_route -verbose -file $report

set totals [dict create]
set outside {}
set file [open $report]
gets $file header
set columns [lrange [split [regsub -all {\s+} [string trim $header] " "]] 5 end]
while {[gets $file line] >= 0} {
  set fields [regsub -all {\s+} [string trim $line] " "]
  set name [lindex $fields 1]
  set low_length 0.0
  foreach column $columns length [lrange $fields 5 end] {
    set layer [string map {_wl ""} $column]
    dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level > 1 && $level < $clock_low_level} {
      set low_length [expr {$low_length + $length}]
    }
  }
  if {$low_length > 20.0 && ![drives_registers [$block findNet $name]]} {
    lappend outside [list $name $low_length]
  }
}
close $file

puts "clock_layers: [llength $names] clock nets, routed length by layer (um):"
dict for {layer length} $totals {
  puts [format "clock_layers: %-10s %10.0f" $layer $length]
}
puts "clock_layers: [llength $outside] nets that drive no register with more than 20 um below $clock_low"
foreach item [lsort -real -decreasing -index 1 $outside] {
  puts [format "clock_layers: %-40s %8.0f um" {*}$item]
}
