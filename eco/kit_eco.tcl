source eco/kit_load.tcl
source flow/route_steps.tcl
source flow/extracted_slew.tcl
source flow/eco_steps.tcl

# KIT UPDATE ECO ON THE SIGNED-OFF DATABASE
# The first round starts from the signed-off database and each later one from the last one's result, since the
# rerouted nets of the changed cells leave a few misses that only their extraction shows (eco/eco.mk runs up to
# four, and a later round repairs only where its extraction shows a miss). Extraction
# takes a session of its own (KIT_ECO=extract), since it reorders the stored wires, which the router would then
# read as non-orthogonal (DRT-1010) and as thousands of shorts.
set ::clock_tree_built 1
set round $::env(KIT_ROUND)
if {$round == 1} {
  set start $::env(KIT_START)
} else {
  set start $run_dir/kit_eco_[expr {$round - 1}].odb
}
set parasitics $run_dir/kit_round_$round
if {$::env(KIT_ECO) eq "extract"} {
  read_db $start
  read_libraries
  write_corner_spefs $parasitics
  # VERDICT
  # From the second round on, the last round's result is timed on its own extraction as the repair would time
  # it, and the round repairs only if it misses: negative setup or hold slack, or any slew, capacitance or fanout
  # violation. In the release 1.0 run the top's second round left setup at -0.08 ns after its rerouting, where
  # its repair had judged +0.05 ns, and the final stage stopped on it.
  if {$round > 1} {
    read_constraints
    source $view_dir/setRC.tcl
    read_corner_spefs $parasitics
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set violators [limit_violators]
    set verdict [expr {$setup >= 0 && $hold >= 0 && $violators == 0 ? "clean" : "repair"}]
    puts [format "kit: round %d starts at setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations: %s" \
      $round $setup $hold $violators $verdict]
    set out [open $parasitics.verdict w]
    puts $out $verdict
    close $out
  }
  exit
}

# START
# The banned cells are swapped first, before the incremental global route, the libraries and the constraints.
# Any of them makes the swaps crash the timer (signal 11 in equivCellsArcs or delaysInvalidFromFanin).
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
set banned [dict create]
foreach master [dict values $placed] {
  if {$master in $banned_cells} {
    dict incr banned $master
  }
}
foreach master $banned_cells {
  puts [format "kit: %-22s %6d in the start database" $master [expr {[dict exists $banned $master] ? [dict get $banned $master] : 0}]]
}

# BANNED CELLS
set replacement [dict create \
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2 \
  sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_buf_2]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $replacement $master]} {
    $inst swapMaster [$db findMaster [dict get $replacement $master]]
    incr swapped
  }
}
puts "kit: $swapped banned cells swapped"

# ROUTING LAYERS
if {$level eq "xeng_part"} {
  set_routing_rules Metal4
} else {
  set_routing_rules Metal5
}
remove_fillers
global_route -start_incremental

# TIMING
read_libraries
read_constraints
source $view_dir/setRC.tcl
read_corner_spefs $parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set listed [get_lib_cells -quiet $banned_cells]
if {[llength $listed] > 0} {
  set_dont_use $listed
}
puts "kit: timing before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM INPUT DRIVERS
# The frozen flow's sizing of long SRAM-input drivers, then one drive step more where an input is above 90% of
# its slew limit on the extracted parasitics.
size_sram_drivers
size_slow_sram_drivers 0.9 0.5952 0.38

# SLEW ON EXTRACTED WIRES
# repair_design judges slew on estimated wires and left pins over their limit that the extraction shows, such
# as a spine gate's 418 um net at 2.66 ns against 2.507 (flow/extracted_slew.tcl).
repair_extracted_slew kit

# Pin swaps keep an instance's master, so each instance's connections are kept to find them.
proc connections {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }
}
set connected [dict create]
foreach inst [$block getInsts] {
  dict set connected [$inst getName] [connections $inst]
}

# REPAIR
# Hold is repaired by buffers of drive 2 and up, as no delay cell is left. Slew and capacitance keep a 20%
# margin, and setup 50 ps for the nets that are routed again. Setup is repaired without new buffers: on a net
# that the first round changed, rebuffering stops with RSZ-0074, as the net's global route reaches only one pin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffering
repair_timing -hold -hold_margin 0.04

# LEGALIZATION
# Cells that are unchanged, in master and connections, stay locked, so only swapped, new and resized cells move.
set changed [legalize_changed {{inst} {
  set name [$inst getName]
  expr {[dict exists $::placed $name] && [dict get $::placed $name] eq [[$inst getMaster] getName]
    && [dict get $::connected $name] eq [connections $inst]}
}}]
set added [dict create]
foreach inst $changed {
  if {![dict exists $placed [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
dict for {master count} $added {
  puts [format "kit: %-22s %6d added" $master $count]
}
set rerouted [unroute_nets $changed {SIGNAL CLOCK}]
global_route -end_incremental
puts "kit: [llength $changed] cells swapped, new or resized, [llength $rerouted] nets to route again"
if {[llength $changed] == 0} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $run_dir/kit_eco_$round.odb
  exit
}

# DETAILED ROUTE
# On a routed database the router can stop with DRT-1231 on a pin of an untouched net that has no access point
# left. That net loses its wires too, and the route is run again.
proc route_changed {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $iterations} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        error "kit: no net at $pin: $message"
      }
      puts "kit: DRT-1231 at $pin, net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -start_incremental
    global_route -end_incremental
  }
  error "kit: detailed route failed four times"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
route_changed $run_dir/kit_eco_${round}_drc.rpt 19

# ANTENNAS
# Rerouted nets can break the antenna ratio again. Diodes go in and the router mends the nets that they touched.
# repair_antennas knows no load limit: in the release 1.0 run it put a diode on one spine net in each of the top's
# passes without clearing it, and the net ended with ten loads against the fanout limit of 8, on which the final
# stage stopped. A new diode that takes its net over 8 input loads is taken out again, and the gate beside which
# repair_antennas put it, the net's input nearest to the diode, is split off the net at its pin by a sg13g2_buf_8
# (split_at_pin). The gate is then on a short net that the buffer's output diffusion protects, and the long wire
# ends at the buffer's input, whose gate area in the kit's LEF is 0.7254 um2 against 0.2262 um2 for a scan
# flip-flop's D or SCD, so the wire's ratio there falls to under a third; the net keeps its load count. A trial
# that only took the diode out left u_spine/half_latest[132] SCD at 319.59 against 200 in sign-off. A gate that is
# itself such a buffer is not split again. The passes end once one adds neither a diode nor a buffer. Each pass
# is routed: on the routed database repair_antennas takes up the wires of the nets that it works on, and a trial
# that skipped the route after a pass whose one diode was taken out left that net open (sign-off routing, opens).
proc diodes {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}
# The new diodes (not in before) that take their net over 8 input loads, each with the net's input nearest to
# it that is neither a diode nor a macro pin, or NULL.
proc overloading_diodes {before} {
  set block [ord::get_db_block]
  set found {}
  foreach name [dict keys [diodes]] {
    if {[dict exists $before $name]} {
      continue
    }
    set inst [$block findInst $name]
    lassign [[$inst findITerm A] getAvgXY] ok diode_x diode_y
    set loads 0
    set gate NULL
    set nearest {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp" || [$master isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set gate $iterm
      }
    }
    if {$loads > 8} {
      lappend found [list $inst $gate $loads]
    }
  }
  return $found
}
set antenna_splits 0
proc split_overloaded_gates {overloading} {
  global antenna_splits round
  set buffers {}
  foreach item $overloading {
    lassign $item inst gate
    set net [[$inst findITerm A] getNet]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads <= 8} {
      continue
    }
    puts "kit: diode [$inst getName] taken off [$net getName], which it took to $loads loads"
    odb::dbInst_destroy $inst
    if {$gate eq "NULL" || [$gate getNet] ne $net || [string match kit_*_antenna_split_* [[$gate getInst] getName]]} {
      continue
    }
    set name kit_${round}_antenna_split_$antenna_splits
    incr antenna_splits
    lappend buffers [lindex [split_at_pin $name $gate sg13g2_buf_8] 0]
    puts "kit: [[$gate getInst] getName]/[[$gate getMTerm] getName] split off [$net getName] by $name"
  }
  return $buffers
}
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  remove_fillers
  set before [diodes]
  repair_antennas sg13g2_antennanp -iterations 5
  set overloading [overloading_diodes $before]
  set buffers {}
  if {[llength $overloading] > 0} {
    global_route -start_incremental
    set buffers [split_overloaded_gates $overloading]
    set ::antenna_buffers [lmap buffer $buffers {$buffer getName}]
    legalize_changed {{inst} {expr {[$inst getName] ni $::antenna_buffers}}}
    unroute_nets $buffers {SIGNAL CLOCK}
    global_route -end_incremental
  }
  set added [expr {[dict size [diodes]] - [dict size $before]}]
  puts "kit: antenna pass $pass, $added diodes and [llength $buffers] buffers added"
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_changed $run_dir/kit_eco_${round}_antenna_drc.rpt 3
  if {$added == 0 && [llength $buffers] == 0} {
    break
  }
}
check_antennas -report_file $run_dir/kit_eco_${round}_antennas.rpt
check_placement -verbose
write_db $run_dir/kit_eco_$round.odb
