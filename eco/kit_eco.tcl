source eco/kit_load.tcl
source flow/route_steps.tcl
source flow/extracted_slew.tcl
source flow/open_nets.tcl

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
  rename_instance_nets
  write_corner_spefs $parasitics
  write_verilog $parasitics.v

  # TIMING OF THE LAST ROUND
  # From the second round on, the last round's result is timed on its own extraction as the repair times it.
  # Rerouting the changed cells' nets can leave misses that the repair did not see, and eco/round_verdict.tcl
  # decides from these figures, with flat timing at the top, whether the round repairs.
  if {$round > 1} {
    read_constraints
    source $view_dir/setRC.tcl
    read_corner_spefs $parasitics
    set violators [expr {[limit_violators] + [llength [open_loads]]}]
    set out [open $parasitics.timing w]
    puts $out [format "setup %.4f hold %.4f violators %d" [worst_slack -max] [worst_slack -min] $violators]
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
set_routing_rules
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
set open_loads [open_loads]
report_slack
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
# margin. Setup and hold keep the margins that the round's verdict asks for, which cover the rerouted nets and,
# at the top, the difference between the partitions' views and their netlists. Sizing alone cannot mend the
# partition's worst paths, long chains of nand3_1 and nand4_1 that have no larger drive, so every round may
# buffer. On a net that an earlier round changed, rebuffering can stop with RSZ-0074, as the net's global
# route reaches only one pin, and the round then sizes only.
lassign [split [string trim [read [open $run_dir/kit_round_$round.verdict]]]] verdict setup_margin hold_margin
puts "kit: round $round repairs with setup margin $setup_margin ns and hold margin $hold_margin ns"
repair_design -slew_margin 20 -cap_margin 20
if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $setup_margin} message]} {
  puts "kit: setup repair with buffers stopped ($message), sizing only"
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin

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
separate_open_loads kit_${round}_open_load $open_loads
global_route -end_incremental
puts "kit: [llength $changed] cells swapped, new or resized, [llength $rerouted] nets and [llength $open_loads] open loads to route again"
if {[llength $changed] == 0 && [llength $open_loads] == 0} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $run_dir/kit_eco_$round.odb
  exit
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
route_changed $run_dir/kit_eco_${round}_drc.rpt 19

# ANTENNAS
mend_antennas kit_${round} $run_dir/kit_eco_${round}_antenna_drc.rpt
check_antennas -report_file $run_dir/kit_eco_${round}_antennas.rpt
check_placement -verbose
write_db $run_dir/kit_eco_$round.odb
