source flow/load.tcl

# TARGETS
# These are the specification's floorplan and scan targets. The flow's own settings are held to them as well
# as the placed design.
set utilization_target 52.0
set utilization_tolerance 2.0
set halo_pin_edge_target 20.0
set halo_target 10.0
set orientations {R0 MX}
set aspect_target 1.6
if {$level eq "xeng_part"} {
  set signal_top_target Metal5
  set supply_layer_target TopMetal1
  set chain_clock_target {clk clk clk clk}
  set pin_sides {
    clk west rst_n west spine_* west scan_* west
    dump_* east
  }
} else {
  set signal_top_target TopMetal1
  set supply_layer_target TopMetal2
  set chain_clock_target {clk clk clk pclk}
  set pin_sides {
    clk south rst_n south pclk south presetn south apb_* south scan_* south
    sample_* west
    dump_* east
  }
}

set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# Box of a database object in microns.
proc microns {box} {
  return [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# STARTING UTILIZATION
# Measured on the partition's netlist as placement starts: scan flops in, no placement buffers yet. An ECO has
# no start of its own, so FLOW_CHECK_START names the frozen design's.
if {$level eq "xeng_part"} {
  set start_path $run_dir/2_2_scan.odb
  if {[info exists ::env(FLOW_CHECK_START)]} {
    set start_path $::env(FLOW_CHECK_START)
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_path
  set start_block [[$start_db getChip] getBlock]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] / 1e3 * [$master getHeight] / 1e3}]
  }
  set core [$start_block getCoreArea]
  set core_area [expr {[$core dx] / 1e3 * [$core dy] / 1e3}]
  set utilization [expr {100.0 * $used / $core_area}]
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of the core at the start of placement, target %.0f%%" $utilization $utilization_target]
}

# The design as placed, by default after global placement, which is as far as continuous integration goes.
# Cells are legal, and judged against the keep-outs, only after detailed placement. A case that is to be
# judged instead changes the design or the settings before the checks.
set stage 3_1_global_place
if {[info exists ::env(FLOW_CHECK_STAGE)]} {
  set stage $::env(FLOW_CHECK_STAGE)
}
set legal [expr {$stage in {3_2_detail_place 6_final}}]
open_stage $stage
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  source $::env(FLOW_CHECK_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# FLOW SETTINGS
if {$level eq "xeng_part"} {
  verdict [expr {abs($target_utilization * 100 - $utilization_target) < 0.01}] settings/utilization \
    "floorplan sized for [expr {$target_utilization * 100}]%"
}
verdict [expr {$macro_halo_pin_edge == $halo_pin_edge_target && $macro_halo == $halo_target}] settings/halo \
  "keep-outs $macro_halo_pin_edge um on pin edges, $macro_halo um elsewhere"
verdict [expr {[lindex [split $signal_layers -] 1] eq $signal_top_target}] settings/routing \
  "signals on $signal_layers, top layer $signal_top_target"
verdict [expr {$chain_clocks eq $chain_clock_target}] settings/scan "chains on clocks $chain_clocks"

# ROUTING LAYERS
set max_routing [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set max_name [expr {$max_routing eq "NULL" ? "none" : [$max_routing getName]}]
verdict [expr {$max_name eq $signal_top_target}] routing/database "top signal layer in the database is $max_name"
set allowed_level [[$tech findLayer $signal_top_target] getRoutingLevel]
set supply_layers {}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $allowed_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq $supply_layer_target}] routing/supply "supply pins on $supply_layers"
verdict [expr {[llength $high_pins] == 0}] routing/pins "[llength $high_pins] signal pins above $signal_top_target"

# MACROS
lassign [microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set grid [$tech getManufacturingGrid]
set rows {}
foreach row [$block getRows] {
  lappend rows [microns [$row getBBox]]
}
set cells {}
foreach inst [$block getInsts] {
  if {$legal && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    lappend cells [microns [$inst getBBox]]
  }
}
set judged [expr {$legal ? "cells" : "cells (not judged before detailed placement)"}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  verdict [expr {$orient in $orientations}] macro/$name/orientation $orient

  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  lassign [$inst getOrigin] origin_x origin_y
  set others 0
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock]} {
      incr others [overlaps [microns [$inst getBBox]] [microns [$other getBBox]]]
    }
  }
  verdict [expr {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2 \
    && $origin_x % $grid == 0 && $origin_y % $grid == 0 && $others == 0}] macro/$name/legal \
    [format "at (%.2f, %.2f), inside the core, on the %d nm grid, overlapping %d others" $x1 $y1 $grid $others]

  if {[[$inst getMaster] getName] ni $sram_masters} continue

  # The pins are on the bottom edge in R0 and on the top edge in MX.
  set below [expr {$orient eq "MX" ? $halo_target : $halo_pin_edge_target}]
  set above [expr {$orient eq "MX" ? $halo_pin_edge_target : $halo_target}]
  set keep_out [list [expr {$x1 - $halo_target + 0.01}] [expr {$y1 - $below + 0.01}] \
    [expr {$x2 + $halo_target - 0.01}] [expr {$y2 + $above - 0.01}]]
  set row_hits 0
  foreach row $rows {
    incr row_hits [overlaps $row $keep_out]
  }
  set cell_hits 0
  foreach cell $cells {
    incr cell_hits [overlaps $cell $keep_out]
  }
  verdict [expr {$row_hits == 0 && $cell_hits == 0}] macro/$name/keep-out \
    "$row_hits rows and $cell_hits $judged within $below um below, $above um above and $halo_target um beside it"
}

# FROZEN MACROS
# An ECO must leave every macro, the placed partitions included, as the frozen database that FLOW_CHECK_FROZEN
# names has it: the same master, origin, orientation and placement status.
proc macro_place {inst} {
  lassign [$inst getOrigin] x y
  return [format "%s at (%.3f, %.3f) %s %s" [[$inst getMaster] getName] [expr {$x / 1e3}] [expr {$y / 1e3}] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

if {[info exists ::env(FLOW_CHECK_FROZEN)]} {
  set frozen_path $::env(FLOW_CHECK_FROZEN)
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen_path
  set frozen_macros [dict create]
  foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set frozen_macros [$inst getName] [macro_place $inst]
    }
  }
  set frozen_count [dict size $frozen_macros]
  set kept 0
  set added {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $frozen_macros $name]} {
      lappend added $name
      continue
    }
    set place [macro_place $inst]
    set frozen_place [dict get $frozen_macros $name]
    dict unset frozen_macros $name
    incr kept [expr {$place eq $frozen_place}]
    verdict [expr {$place eq $frozen_place}] macro/$name/frozen "$place, frozen $frozen_place"
  }
  set removed [dict keys $frozen_macros]
  verdict [expr {$kept > 0 && $kept == $frozen_count && [llength $added] == 0}] macros/frozen \
    "$kept of $frozen_count macros as in $frozen_path, [llength $added] added [lrange $added 0 3],\
    [llength $removed] removed [lrange $removed 0 3]"
}

# DIE
# The block is a rectangle of 1.6:1, which the top's outline is held to within one percent.
lassign [microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
if {$level eq "xeng_top"} {
  verdict [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] die/aspect \
    [format "%.2f x %.2f um, %.3f:1 against %.1f:1" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect \
    $aspect_target]
}

# PARTITION CHANNELS
# The partitions stack south to north with plain channels of at most 40 um between them.
if {$level eq "xeng_top"} {
  set stack {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      lappend stack [microns [$inst getBBox]]
    }
  }
  set stack [lsort -real -index 1 $stack]
  for {set i 1} {$i < [llength $stack]} {incr i} {
    lassign [lindex $stack [expr {$i - 1}]] x1 - x2 y_low
    set y_high [lindex $stack $i 1]
    set channel [list $x1 [expr {$y_low + 0.01}] $x2 [expr {$y_high - 0.01}]]
    set cell_hits 0
    foreach cell $cells {
      incr cell_hits [overlaps $cell $channel]
    }
    verdict [expr {$y_high - $y_low <= 40.0 && $cell_hits == 0}] partitions/channel$i \
      [format "%.2f um between partitions, %d %s in it" [expr {$y_high - $y_low}] $cell_hits $judged]
  }
}

# PIN SIDES
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  lassign [microns [$bterm getBBox]] x1 y1 x2 y2
  set side none
  if {abs($x1 - $die_x1) < 0.01} {set side west}
  if {abs($x2 - $die_x2) < 0.01} {set side east}
  if {abs($y1 - $die_y1) < 0.01} {set side south}
  if {abs($y2 - $die_y2) < 0.01} {set side north}
  if {$level eq "xeng_top"} {
    # Sample pins at mid-height, dump pins centred, scan pins within the west strip.
    set middle [expr {($y1 + $y2) / 2 - ($die_y1 + $die_y2) / 2}]
    if {[string match sample_* $name] && abs($middle) > ($die_y2 - $die_y1) / 4} {set side "$side off mid-height"}
    if {[string match dump_* $name] && abs($middle) > ($die_y2 - $die_y1) / 4} {set side "$side off centre"}
    if {[string match scan_* $name] && $x2 > $west_strip_width} {set side "$side beyond the west strip"}
  }
  if {$side ne $expected} {
    lappend misplaced "$name ($side, not $expected)"
  }
}
verdict [expr {[llength $misplaced] == 0}] pins/sides \
  "[llength $misplaced] of [llength [$block getBTerms]] pins misplaced [lrange $misplaced 0 5]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers, scan inputs and flop outputs to a scan_out port.
set first_stages [lmap inst [synchronizer_first_stages] {$inst getName}]
set flops_by_clock [dict create]
foreach clock_name [lsort -unique $chain_clock_target] {
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    dict set flops_by_clock [[sta::sta_to_db_inst $cell] getName] $clock_name
  }
}

# The scan flops and scan_out ports that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set chained 0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp_* $master]} {incr scan_flops}
  if {[string match sg13g2_df* $master]} {incr plain_flops}
}
verdict [expr {$plain_flops == 0}] scan/replaced "$scan_flops scan flops, $plain_flops flops without scan"

for {set chain 0} {$chain < [llength $chain_clock_target]} {incr chain} {
  set clock_name [lindex $chain_clock_target $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end "nothing"
  while {$length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set end [$load getName]
      break
    }
    set last $load
    incr length
    set name [$last getName]
    lappend clocks [expr {[dict exists $flops_by_clock $name] ? [dict get $flops_by_clock $name] : "none"}]
    set net [[$last findITerm Q] getNet]
  }
  incr chained $length
  set clocks [lsort -unique $clocks]
  set tail [expr {$last eq "" ? "" : [$last getName]}]
  verdict [expr {$end eq "scan_out\[$chain\]" && $length > 0}] scan/chain$chain/ends "$length flops from scan_in\[$chain\] to $end"
  verdict [expr {$clocks eq $clock_name}] scan/chain$chain/clock "flops on [join $clocks {, }]"
  verdict [expr {$tail ni $first_stages}] scan/chain$chain/tail "last flop $tail"
}
verdict [expr {$chained == $scan_flops}] scan/coverage "$chained of $scan_flops scan flops on the chains"

# A synchronizer's first stage feeds its second stage alone, on both the data and the scan input, and no scan
# output, directly or through buffers.
set stray {}
foreach name $first_stages {
  set net [[[$block findInst $name] findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  foreach load [scan_loads $net] {
    if {[string match *BTerm* $load]} {
      lappend loads "port [$load getName]"
    }
  }
  if {[llength [lsort -unique $loads]] != 1} {
    lappend stray $name
  }
}
verdict [expr {[llength $first_stages] > 0 && [llength $stray] == 0}] scan/synchronizers \
  "[llength $stray] of [llength $first_stages] first stages feed more than their second stage [lrange $stray 0 3]"

# The top's netlist keeps its modules, so there every synchronizer wrapper must hold exactly one of the first
# stages found above. The partition's netlist is flat and has no wrappers to count.
if {$level eq "xeng_top"} {
  set wrappers 0
  set odd {}
  foreach module [$block getModules] {
    if {![string match {xeng_sync$*} [$module getName]]} continue
    incr wrappers
    set held 0
    foreach inst [$module getInsts] {
      incr held [expr {[$inst getName] in $first_stages}]
    }
    if {$held != 1} {
      lappend odd "[$module getName] ($held)"
    }
  }
  verdict [expr {$wrappers > 0 && [llength $odd] == 0 && $wrappers == [llength $first_stages]}] scan/wrappers \
    "$wrappers synchronizer wrappers, [llength $first_stages] first stages,\
    [llength $odd] wrappers without exactly one [lrange $odd 0 3]"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
