source flow/load.tcl
source flow/route_steps.tcl
source flow/xeng_top/diode_names.tcl

set step [open_route_step]
if {$step eq "global"} {
  # CLOCK NET RULES
  # The tree builder puts non-default rules on its upper nets. The few TopMetal1 tracks beside the partition
  # stack have no room for double-width wires on all of them, so only the partition trunk keeps its rule.
  set freed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![string match partition_clock* [$net getName]]} {
      $net setNonDefaultRule NULL
      incr freed
    }
  }
  puts "route: non-default rules taken off $freed clock nets"

  # PARTITION NETS
  # The partitions' abstracts carry no antenna values, so the router sees neither the gates behind their inputs
  # nor the diffusion behind their outputs. Each partition guards its own input ports with diodes. At the top, a
  # diode goes beside every gate that a partition output drives, and beside every gate on a net into a
  # partition that stands more than 60 um from the net's driver, since the kit's deck counts a diode only below
  # the gate's metal.
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $gates} {
        continue
      }
      lappend gates [$net getName]
    }
  }
  set diodes 0
  set buffers 0
  set protected 0
  foreach name $gates {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set from_partition [[[$driver getInst] getMaster] isBlock]
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] || [$load getNet] ne $net ||
          (!$from_partition && abs($x - $driver_x) + abs($y - $driver_y) <= 60000)} {
        continue
      }
      lassign [protect_gate partition_antenna_$protected $net $load $x $y 60.0] placed split
      incr protected
      incr diodes $placed
      incr buffers $split
    }
  }
  puts "route: $diodes diodes beside gates on partition nets, $buffers buffers to make room"

  # SRAM INPUTS
  # Inputs whose nets span more than 60 um get a diode, and tied inputs a tie cell, in the row beside the pin.
  protect_sram_inputs 60.0 20.0
  global_connect
  detailed_placement
  check_placement -verbose

  # SRAM CROSSINGS
  # The SRAMs block Metal1 to Metal3 but only half of Metal4, between their upright supply pins and the vias
  # from the Metal5 straps. Nets between the logic in the corner-turn pair channel and the gap below the
  # tracker cross the macros in those Metal4 gaps, where detailed routing leaves shorts and spacing markers.
  # Metal4 is blocked over each macro, 2 um in from its edges, so crossings take Metal5 and TopMetal1.
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set sram_obstructions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2000}] \
      [expr {[$box xMax] - 2000}] [expr {[$box yMax] - 2000}]
    incr sram_obstructions
  }
  puts "route: Metal4 blocked over $sram_obstructions SRAMs"

  # GLOBAL ROUTE
  # The extra iterations against overflow are held to ten, since the router otherwise restarts them for over
  # half an hour. Slew and capacitance are repaired too, since the tree builder's clones of clock gates hang at
  # the end of their test-enable wires.
  global_route_and_repair {-congestion_iterations 10} 1 0.04

  # UPPER CLOCK NETS
  route_upper_clock_nets
  close_diode_name_gaps
  write_db $run_dir/5_1_grt.odb
} else {
  # DETAILED ROUTE
  # The route is held to 20 iterations (0 to 19), so that a route that does not converge ends and its markers
  # reach the sign-off decks. A route after antenna repair gets 3 iterations.
  route_detail 5_2_route {-droute_end_iter 19} {-droute_end_iter 3}
  close_diode_name_gaps
  write_db $run_dir/5_2_route.odb
}
