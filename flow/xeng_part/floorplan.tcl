source flow/load.tcl
open_netlist

# MEASURED AREA
# Every flop is counted as the scan flop that replaces it in the next stage.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match sg13g2_dfrbp_* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2 after scan, macros %.0f um2" $cell_area $macro_area]

# OUTLINE
# The height is the plan's, since four partitions and their channels stack within the top's height. The width
# follows from the measured area at the target starting utilization.
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.48) * 0.48}]
puts [format "floorplan: partition %.2f x %.2f um" $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# TRACKS
# The kit's cells sit on a 0.48 um by 0.42 um grid, which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ACCUMULATOR MACROS
# A row along the north edge with the pins facing south, towards the adders under them. The row starts at
# about x = 700 um and moves west only if the outline is too narrow for it.
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1e3}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1e3}]
set macro_pitch [expr {$macro_width + 2 * $macro_halo}]
set row_width [expr {[llength $macros] * $macro_pitch - 2 * $macro_halo}]
set x [expr {min($macro_start_x, $core_right - $macro_halo - $row_width)}]
set y [expr {$core_top - $macro_height}]
foreach inst $macros {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $macro_pitch}]
}

# KEEP-OUTS
# Each macro keeps 20 um free on its pin edge and 10 um elsewhere. The rows under a macro and its keep-out are
# cut, so no cell can be placed there. Only the north edge, which lies on the core's edge, gets 20 um too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo_pin_edge

# PINS
# Spine, clock, reset and scan enter on the west edge by the lanes, the dump leaves on the east edge by the
# dump queue. Buses keep their bit order.
set west_pins {clk rst_n scan_en scan_mode}
foreach bus {scan_in scan_out} {
  for {set i 0} {$i < 4} {incr i} {
    lappend west_pins "$bus\[$i\]"
  }
}
lappend west_pins spine_valid spine_first spine_last spine_hold
foreach {bus width} {spine_channel 2 spine_slot 4 spine_sample 4 spine_data 96} {
  for {set i 0} {$i < $width} {incr i} {
    lappend west_pins "$bus\[$i\]"
  }
}
set east_pins {dump_valid dump_ready}
for {set i 0} {$i < 128} {incr i} {
  lappend east_pins "dump_data\[$i\]"
}
set_io_pin_constraint -region left:* -pin_names $west_pins -group -order
set_io_pin_constraint -region right:* -pin_names $east_pins -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

write_db $run_dir/2_1_floorplan.odb
