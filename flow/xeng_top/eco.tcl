source flow/load.tcl

# ECO ON THE ROUTED DATABASE
# The last hold and slew misses are repaired on OpenRCX parasitics of the routed top. Cells already in place
# stay locked, so only new and resized cells are legalized, and only their nets are routed again. Extraction
# takes a session of its own (FLOW_ECO=extract): it reorders the stored wires, which the router then reads as
# non-orthogonal (DRT-1010) and as thousands of shorts.
set ::clock_tree_built 1
open_stage 5_2_route
set block [ord::get_db_block]
if {$::env(FLOW_ECO) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $run_dir/5_3_eco_routed.spef
  exit
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $run_dir/5_3_eco_routed.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock Metal5-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# The tree builder left a few registers on a clock net whose buffer stands more than 500 um away, and one of
# them saw 290 ps of clock slew at typical against 150 ps. Each such register moves to the nearest leaf net of
# the same clock, and both nets are routed again.
proc pin_distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found ax ay
  lassign [$iterm_b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1e3}]
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root] && [$net getFirstOutput] ne "NULL"} {
    dict lappend leaves $root $net
  }
}
set clock_nets {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clknet_.*leaf_(.+)$} [$net getName] -> root] || ![dict exists $leaves $root]} {
    continue
  }
  set distance [pin_distance $clock_pin $driver]
  if {$distance <= 500.0} {
    continue
  }
  set best $net
  set best_distance $distance
  foreach leaf [dict get $leaves $root] {
    set leaf_distance [pin_distance $clock_pin [$leaf getFirstOutput]]
    if {$leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best ne $net} {
    $clock_pin disconnect
    $clock_pin connect $best
    lappend clock_nets $net $best
    puts [format "eco: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$net getName] $distance \
      [$best getName] $best_distance]
  }
}

# SRAM INPUT DRIVERS
# Sign-off's extraction gives more capacitance at the slow corner than OpenRCX's nominal, and read two SRAM
# address pins 10% over their slew limit at the end of 1.3 mm of wire from a buf_4, where this session read them
# within it. A buffer of drive 4 or less that drives an SRAM input over more than 400 um is sized up to
# sg13g2_buf_8, as at the partition.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set box [$net getTermBBox]
    if {[regexp {^sg13g2_buf_[124]$} [[$driver_inst getMaster] getName]] && ([$box dx] + [$box dy]) / 1e3 > 400.0} {
      puts "eco: [$driver_inst getName] [[$driver_inst getMaster] getName] to sg13g2_buf_8"
      $driver_inst swapMaster $strong
    }
  }
}

# REPAIR
# Slew is repaired with a 20% margin, for the same reason, and hold with 50 ps to spare.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# LEGALIZATION
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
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
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
puts "eco: [llength $changed] cells new or resized, [llength [lsort -unique $rerouted]] nets to route again"

# ROUTING
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $run_dir/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 19
# ANTENNAS
# Rerouted nets can break the antenna ratio again (three did in the first run of this stage). Diodes go in and
# the router mends the nets that they touched.
if {[check_antennas]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $run_dir/5_3_eco_antenna_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 3
}
check_antennas -report_file $run_dir/5_3_eco_antennas.rpt
check_placement -verbose
write_db $run_dir/5_3_eco.odb
