source flow/load.tcl
source flow/route_steps.tcl

# ECO ON THE ROUTED DATABASE
# Only the buffers that drive long SRAM input nets are sized up, and only their nets are routed again.
set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]

# RESIZING
# Only the resized buffers may move while they are legalized. Their nets lose their wires and are routed again.
remove_fillers
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set resized [size_sram_drivers]
foreach inst $resized {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "eco: [llength $resized] buffers resized"

# ROUTING
route_detail 5_3_eco {} {}
check_placement -verbose
write_db $run_dir/5_3_eco.odb
