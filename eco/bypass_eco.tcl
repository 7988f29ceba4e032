source eco/kit_load.tcl
source flow/route_steps.tcl
source flow/open_nets.tcl

# BYPASS ECO ON THE KIT-UPDATED TOP
# The first round makes the logic change on the top's final database after the kit update; a later round
# repairs what the last round's extraction and flat timing show (eco/bypass.mk). Start cells are never moved,
# resized or removed: they stay locked through legalization and dont_touch through repair, so that repair can
# only size the new cells and add buffers. Extraction runs in a session of its own (eco/kit_eco.tcl), as in the
# kit update's rounds.
set ::clock_tree_built 1
set round $::env(KIT_ROUND)
set start [expr {$round == 1 ? $::env(KIT_START) : "$run_dir/kit_eco_[expr {$round - 1}].odb"}]
read_db $start
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set frozen_cells [dict create]
if {[file readable $::env(BYPASS_FROZEN_CELLS)]} {
  foreach name [split [string trim [read [open $::env(BYPASS_FROZEN_CELLS)]]] \n] {
    dict set frozen_cells $name 1
  }
} elseif {$round > 1} {
  utl::error FLW 302 "bypass: no list of the start database's cells in $::env(BYPASS_FROZEN_CELLS)"
}

set_routing_rules
remove_fillers
global_route -start_incremental
read_libraries
read_constraints
source $view_dir/setRC.tcl
set listed [get_lib_cells -quiet $banned_cells]
set_dont_use [concat $listed [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}]]

if {$round == 1} {
  # LOGIC CHANGE
  set out [open $::env(BYPASS_FROZEN_CELLS) w]
  puts $out [join [dict keys $start_cells] \n]
  close $out
  dict for {name master} $start_cells {
    dict set frozen_cells $name 1
  }
  source eco/bypass_edit.tcl
} else {
  # REPAIR
  # Hold is repaired by buffers of drive 2 and up, as no delay cell is left; setup by sizing the new cells and by
  # buffers. The margins are the round verdict's.
  read_corner_spefs $run_dir/kit_round_$round
  # Repair reaches only the new cells and the nets that touch one.
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set touched_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $frozen_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      incr touched_nets
    } else {
      $net setDoNotTouch 1
    }
  }
  puts "bypass: $touched_nets nets open to repair"
  lassign [split [string trim [read [open $run_dir/kit_round_$round.verdict]]]] verdict setup_margin hold_margin
  puts "bypass: round $round repairs with setup margin $setup_margin ns and hold margin $hold_margin ns"
  report_slack
  # A fanout miss whose loads are all start cells cannot be buffered here (RSZ-3006), and the edit avoids
  # making one, so such a failure is reported and the round goes on to the timing repair.
  if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    utl::warn FLW 305 "bypass: repair_design stopped: $message"
  }
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# LEGALIZATION
# Only cells that the start of this round did not hold, or that changed size, can move. Every net that the
# logic change touched has one of the new cells on it.
set changed [legalize_changed {{inst} {
  set name [$inst getName]
  expr {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [[$inst getMaster] getName]}
}}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    utl::error FLW 303 "bypass: start cell $name was resized"
  }
}
set rerouted [unroute_nets $changed {SIGNAL CLOCK}]
global_route -end_incremental
puts "bypass: [llength $changed] cells new or changed, [llength $rerouted] nets to route again"

# DETAILED ROUTE AND ANTENNAS
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
route_changed $run_dir/kit_eco_${round}_drc.rpt 19
mend_antennas bypass_${round} $run_dir/kit_eco_${round}_antenna_drc.rpt
check_antennas -report_file $run_dir/kit_eco_${round}_antennas.rpt
check_placement -verbose
write_db $run_dir/kit_eco_$round.odb
