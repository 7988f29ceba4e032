source flow/load.tcl
source flow/route_steps.tcl
source flow/eco_steps.tcl

# FLOW_ROUTE picks the step: global routing with antenna repair, or detailed routing.
set step $::env(FLOW_ROUTE)
set ::clock_tree_built 1
if {$step eq "global"} {
  open_stage 4_1_cts
} else {
  open_stage 5_1_grt
}
set_wire_rc -clock -layer Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}

# ROUTING LAYERS
# Clock nets keep to Metal5 and TopMetal1, so their north-south runs are on TopMetal1.
set_routing_rules Metal5

if {$step eq "global"} {
  # CLOCK NET RULES
  # The tree builder puts non-default rules on its upper nets. Kept on all 99 of them, they overflowed
  # TopMetal1, the clock's one vertical layer, so only the partition trunk keeps its rule.
  set freed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![string match partition_clock* [$net getName]]} {
      $net setNonDefaultRule NULL
      incr freed
    }
  }
  puts "route: non-default rules taken off $freed clock nets"

  # PARTITION ANTENNAS
  # The partitions' abstracts carry no antenna values, so the router cannot see the gates behind their inputs
  # or the diffusion behind their outputs. A diode goes beside each partition input and beside each gate that
  # a partition output drives. A spine register's scan input on a net into a partition, 325 um from the driver,
  # read a ratio of 200.5 in the kit's deck where a diode counts only below the gate's metal, so every other
  # gate on a net into a partition that stands more than 60 um from the driver gets a diode too.
  # A net that already has the fanout limit of 8 loads takes no diode. The stricter antenna check then marked a
  # hold buffer behind u_part2's scan_en pin at a ratio of 370.6 (closure rerun), so a partition input on such
  # a net gets a buffer beside its pin, and the diode goes on the buffer's short net to the pin. The router
  # sees the buffer's own gate and repairs it like any other.
  set block [ord::get_db_block]
  set diodes 0
  set splits 0
  set guarded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $net ni $guarded} {
          lappend guarded $net
          lassign [$driver getAvgXY] found driver_x driver_y
          foreach load [$net getITerms] {
            lassign [$load getAvgXY] found x y
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] &&
                abs($x - $driver_x) + abs($y - $driver_y) > 60000} {
              lappend targets $load
            }
          }
        }
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        set placed [place_diode partition_antenna_$diodes $net $x $y]
        if {!$placed && $target eq $iterm && [$iterm isInputSignal]} {
          set net [lindex [split_at_pin partition_split_$splits $iterm sg13g2_buf_2] 1]
          incr splits
          set placed [place_diode partition_antenna_$diodes $net $x $y]
        }
        incr diodes $placed
      }
    }
  }
  puts "route: $diodes diodes beside partition pins and the gates that they drive, $splits nets split at a partition input"

  # SRAM INPUTS
  # Inputs whose nets span more than 60 um get a diode, and tied inputs a tie cell, in the row beside the pin.
  protect_sram_inputs 60.0 20.0
  global_connect
  detailed_placement
  check_placement -verbose

  # SRAM CROSSINGS
  # The SRAMs block Metal1 to Metal3 but only half of Metal4, between their upright supply pins and the vias
  # from the Metal5 straps. Nets between the logic in the corner-turn pair channel and the gap below the
  # tracker crossed the macros in those Metal4 gaps, and detailed routing stopped at 146 shorts and spacing
  # markers over one macro after 22 iterations. Metal4 is blocked over each macro, 2 um in from its edges,
  # so crossings take Metal5 and TopMetal1.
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
  # Congestion is allowed here so that the map is written and read, and the stage fails on overflow below.
  # With the default number of congestion iterations the router restarted its extra iterations for over 35
  # minutes. Ten ended with no overflow.
  utl::teeStringBegin
  global_route -congestion_report_file $run_dir/5_1_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
  set routing_report [utl::teeStringEnd]

  # TIMING REPAIR
  # Setup and hold are repaired once more on global-route parasitics, and the nets of cells that moved are
  # routed again.
  # Slew and capacitance are repaired here too: the tree builder's clone of the dump gate hangs at the end of
  # the gate's test-enable wire (3.16 ns slew against 2.51), and three SRAM address pins saw 0.76 ns against
  # their 0.6 ns limit after the tree.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.04
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $run_dir/5_1_congestion_repair.rpt
  append routing_report [utl::teeStringEnd]

  # ANTENNAS
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $run_dir/5_1_antennas.rpt

  # REPORTS
  estimate_parasitics -global_routing
  report_design_area
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast

  write_guides $run_dir/5_1_route.guide
  write_db $run_dir/5_1_grt.odb
  set overflow [regexp -all -inline {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing_report]
  if {[llength $overflow] == 0 || [tcl::mathfunc::max {*}[lmap {line count} $overflow {set count}]] > 0} {
    utl::error FLW 104 "global routing overflows, see $run_dir/5_1_congestion.rpt"
  }
} else {
  # DETAILED ROUTE
  # With the blanking and input logic in one gap below the tracker and TopMetal1 on its true pitch, few nets
  # cross a macro. The route is held to 20 iterations (0 to 19), so that a route that does not converge ends
  # and its markers reach the sign-off decks; an earlier floorplan, whose crossings over one corner-turn macro
  # left 316 markers after 10 iterations of 7 to 8 minutes each, is described in runs/top_route_signoff.rst.
  # A route after antenna repair gets 3 iterations.
  route_detail 5_2_route {-droute_end_iter 19} {-droute_end_iter 3}
  write_db $run_dir/5_2_route.odb
}
