# ROUTING LAYERS
# Metal2 and Metal3 carry most pin access and keep more in reserve. Clock nets keep to the level's clock layers
# and those above them, but the global router holds a clock net to that range only while none of its loads is a
# register, gate or macro clock pin.
proc clock_bottom_layer {} {
  global clock_layers
  set clock_levels [lmap layer $clock_layers {[[ord::get_db_tech] findLayer $layer] getRoutingLevel}]
  return [[[ord::get_db_tech] findRoutingLayer [tcl::mathfunc::min {*}$clock_levels]] getName]
}

proc set_routing_rules {} {
  global signal_layers
  set top_layer [lindex [split $signal_layers -] 1]
  set_routing_layers -signal $signal_layers -clock [clock_bottom_layer]-$top_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# UPPER CLOCK NETS
# A net drives registers when any of its pins is a register, gate or macro clock, or a partition's clock pin.
proc drives_registers {net} {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# The detailed router leaves a guide wherever that costs less than the vias up to the guide's layer and back, so
# clock nets that drive no register took Metal2 and Metal3 between pins one or two GCells apart. These nets are
# therefore routed on their own before any other, with the lowest clock layer as the bottom routing layer, so
# that their pins are reached by via stacks. Every other net is held meanwhile as a special net without guides,
# and gets both back afterwards. The detailed route then keeps these wires as it finds them. The step must end
# its session, since the router keeps its own view of the design and would still see the held nets as special.
proc route_upper_clock_nets {} {
  global signal_layers run_dir
  set held [dict create]
  set upper 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![drives_registers $net]} {
      incr upper
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set held $net $guides
    $net clearGuides
    $net setSpecial
  }
  puts "route: $upper clock nets that drive no register routed first, [dict size $held] nets held"

  set upper_layers [clock_bottom_layer]-[lindex [split $signal_layers -] 1]
  set_routing_layers -signal $upper_layers -clock $upper_layers
  detailed_route -output_drc $run_dir/5_1_clock_drc.rpt -verbose 1 -droute_end_iter 10

  dict for {net guides} $held {
    $net clearSpecial
    foreach item $guides {
      lassign $item layer via_layer x_min y_min x_max y_max congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
  }
  set_routing_rules
}

# ROUTING STAGES
# One script at each level serves both routing stages: FLOW_ROUTE picks global routing, which starts from the
# tree, or detailed routing, which starts from the global route. Returns the step.
proc open_route_step {} {
  global clock_layers
  set step $::env(FLOW_ROUTE)
  set ::clock_tree_built 1
  open_stage [expr {$step eq "global" ? "4_1_cts" : "5_1_grt"}]
  set_wire_rc -clock -layers $clock_layers
  set_flow_dont_use
  set_routing_rules
  return $step
}

# BUFFERS
# A buffer of the given master takes over the given loads of one net on a new net, placed at their mean position
# for the legalizer to move to the nearest free site. Returns the buffer and the new net.
proc split_loads {name iterms master} {
  set block [ord::get_db_block]
  set old_net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$buffer eq "NULL" || $new_net eq "NULL"} {
    utl::error FLW 113 "cannot create buffer $name or net ${name}_net, the name is taken"
  }
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $old_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $new_net
    }
  }
  $buffer setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $new_net]
}

proc split_at_pin {name iterm master} {
  return [split_loads $name [list $iterm] $master]
}

# Every placed cell for which the test (a lambda of one instance) holds stays locked while the legalizer places
# the others, so that only new, resized and swapped cells move. Returns the cells that the test did not hold.
proc legalize_changed {unchanged} {
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[apply $unchanged $inst]} {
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
  return $changed
}

# The nets of the given cells whose type is in sig_types lose their wires, so that the incremental global route
# and the detailed route that follow route them again. Returns those nets, each once.
proc unroute_nets {insts sig_types} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in $sig_types} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

# DIODES
# A diode counts as a load against the kit's fanout limit of 8, so none goes on a net that already has 8. A net
# that needs one is first given room by make_room.
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A diode is placed at the given point and connected, and the legalizer then moves it to the nearest free site.
proc place_diode {name net x y} {
  if {[input_loads $net] >= 8} {
    return 0
  }
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 112 "cannot create diode $name, the name is taken"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  return 1
}

# The input of the net nearest to the point (x, y), leaving out those for which the command prefix skip holds
# when called with the input, or NULL.
proc nearest_input {net x y skip} {
  set nearest NULL
  set best {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [{*}$skip $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $iterm
    }
  }
  return $nearest
}

# The gate to protect and the load nearest to it move behind a new buffer beside the gate, which leaves the net
# one load short of the limit. The long wire then ends at the buffer's input, which takes the diode. Returns the
# buffer and the new net.
proc make_room {name target master} {
  lassign [$target getAvgXY] found x y
  set partner [nearest_input [$target getNet] $x $y [list apply {{target iterm} {expr {$iterm eq $target}}} $target]]
  return [split_loads $name [list $target $partner] $master]
}

# A diode on the given net beside the given gate, with room made first on a full net. A gate left on a new net
# longer than min_length gets a diode there too. Returns the number of diodes and of buffers placed.
proc protect_gate {name net target x y min_length} {
  if {[place_diode ${name}_diode $net $x $y]} {
    return {1 0}
  }
  lassign [make_room ${name}_room $target sg13g2_buf_4] buffer new_net
  $buffer setLocation $x $y
  set diodes [place_diode ${name}_diode $net $x $y]
  set span [$new_net getTermBBox]
  if {([$span dx] + [$span dy]) / 1e3 > $min_length} {
    lassign [$target getAvgXY] found target_x target_y
    incr diodes [place_diode ${name}_gate_diode $new_net $target_x $target_y]
  }
  return [list $diodes 1]
}

# PORTS
# A wire of any length at the level above can end at an input port, so the net of every input port that is not a
# clock gets a diode beside its load nearest to the port.
proc protect_input_ports {} {
  set block [ord::get_db_block]
  set clock_ports [get_full_name [get_property [get_clocks *] sources]]
  set diodes 0
  set buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [nearest_input $net $port_x $port_y {apply {{iterm} {return 0}}}]
    if {$target eq "NULL"} {
      continue
    }
    lassign [$target getAvgXY] found x y
    lassign [protect_gate port_antenna_[$bterm getId] $net $target $x $y 60.0] placed split
    incr diodes $placed
    incr buffers $split
  }
  puts "route: $diodes diodes at input ports, $buffers buffers to make room"
}

# The first row beyond a macro's pin edge, under or over the pin, for a cell of the given height.
proc beyond_pin_edge {macro iterm height} {
  global macro_halo_pin_edge
  set box [$macro getBBox]
  set halo [expr {round($macro_halo_pin_edge * 1000)}]
  lassign [$iterm getAvgXY] found x y
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [list $x [expr {[$box yMin] - $halo - $height}]]
  }
  return [list $x [expr {[$box yMax] + $halo}]]
}

# SRAM INPUTS
# An SRAM input has 0.2 um2 of gate and brings up to 16.4 um2 of the macro's own Metal2 (ADDR[7]), so the
# kit's cumulative ratio of 200 leaves about 118 um of 0.2 um wire that no diffusion protects. The router
# may join the driver only above the layer of the long run, and the kit's deck, with a diode counted only from
# the layer where it joins, then counts that run against the gate. So every input whose net spans more than
# min_length gets a diode in the row beyond its pin (protect_gate).
# Synthesis gives each tied input a tie cell of its own, which placement can leave hundreds of um away, with the
# whole run on Metal4 against the gate. The tied inputs of each value within group_width along the pin edge
# share one new tie cell in that row instead.
proc protect_sram_inputs {min_length group_width} {
  global sram_masters
  set block [ord::get_db_block]
  set diode_height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set protected 0
  set diodes 0
  set buffers 0
  set ties 0
  set ties_removed 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $sram_masters} {
      continue
    }
    set x_min [[$macro getBBox] xMin]
    set groups [dict create]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        set group [expr {int(($x - $x_min) / ($group_width * 1000))}]
        dict lappend groups [list [[[$driver getInst] getMaster] getName] $group] $iterm
        continue
      }
      set span [$net getTermBBox]
      if {([$span dx] + [$span dy]) / 1e3 > $min_length} {
        lassign [protect_gate sram_antenna_$protected $net $iterm {*}[beyond_pin_edge $macro $iterm $diode_height] \
          $min_length] placed split
        incr protected
        incr diodes $placed
        incr buffers $split
      }
    }

    # A tie drives at most 8 inputs, the kit's fanout limit.
    dict for {key iterms} $groups {
      set master [[ord::get_db] findMaster [lindex $key 0]]
      set iterms [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $iterms]
      for {set first 0} {$first < [llength $iterms]} {incr first 8} {
        set tie [odb::dbInst_create $block $master sram_tie_$ties]
        set tie_net [odb::dbNet_create $block sram_tie_net_$ties]
        foreach pin [$tie getITerms] {
          if {[$pin isOutputSignal]} {
            $pin connect $tie_net
          }
        }
        set loads [lrange $iterms $first [expr {$first + 7}]]
        set x_sum 0
        foreach iterm $loads {
          set old_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $tie_net
          incr x_sum [lindex [$iterm getAvgXY] 1]
          if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
            odb::dbNet_destroy $old_net
            incr ties_removed
          }
        }
        lassign [beyond_pin_edge $macro [lindex $loads 0] [$master getHeight]] x y
        $tie setLocation [expr {$x_sum / [llength $loads] - [$master getWidth] / 2}] $y
        $tie setPlacementStatus PLACED
        incr ties
      }
    }
  }
  puts "route: $diodes diodes beside SRAM inputs, $buffers buffers to make room, $ties tie cells beside tied SRAM inputs in place of $ties_removed"
}

# ANTENNA REPAIR
# repair_antennas judges with a 30% margin, since the kit's deck counts a diode only from the layer where it
# joins the net and so reads some gates higher than OpenROAD's check. It knows no load limit, so a new diode
# that takes its net over 8 loads is taken out again, and the gate beside it, the net's input nearest to the
# diode, is split off the net by a sg13g2_buf_8. The gate is then on a short net that the buffer's output
# protects, and the long wire ends at the buffer's input, whose gate area (0.7254 um2) is over three times a
# flip-flop's D or SCD. A buffer made so is not split again. The new buffers are legalized and their nets routed
# by the incremental global route. The prefix, which ends in "antenna", names them. Returns the number of diodes
# that repair_antennas placed, the number left after that, and the buffers.
proc diodes {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc repair_antennas_within_fanout {prefix} {
  set block [ord::get_db_block]
  set before [diodes]
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  set placed [expr {[dict size [diodes]] - [dict size $before]}]
  set buffers {}
  set started 0
  foreach name [dict keys [diodes]] {
    if {[dict exists $before $name]} {
      continue
    }
    set diode [$block findInst $name]
    set net [[$diode findITerm A] getNet]
    set loads [input_loads $net]
    if {$loads <= 8} {
      continue
    }
    lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
    set gate [nearest_input $net $diode_x $diode_y {apply {{iterm} {
      set master [[$iterm getInst] getMaster]
      expr {[$master getName] eq "sg13g2_antennanp" || [$master isBlock]}
    }}}]
    if {!$started} {
      global_route -start_incremental
      set started 1
    }
    puts "$prefix: diode $name taken off [$net getName], which it took to $loads loads"
    odb::dbInst_destroy $diode
    if {$gate eq "NULL" || [string match *antenna_split_* [[$gate getInst] getName]]} {
      continue
    }
    set buffer_name ${prefix}_split_[llength $buffers]
    lappend buffers [lindex [split_at_pin $buffer_name $gate sg13g2_buf_8] 0]
    puts "$prefix: [[$gate getInst] getName]/[[$gate getMTerm] getName] split off [$net getName] by $buffer_name"
  }
  if {$started} {
    set ::antenna_buffers [lmap buffer $buffers {$buffer getName}]
    legalize_changed {{inst} {expr {[$inst getName] ni $::antenna_buffers}}}
    unroute_nets $buffers {SIGNAL CLOCK}
    global_route -end_incremental
  }
  lassign [protect_far_gates $prefix 150.0] far_diodes far_buffers
  incr placed $far_diodes
  lappend buffers {*}$far_buffers
  set added [expr {[dict size [diodes]] - [dict size $before]}]
  puts "$prefix: $placed diodes placed, $added kept, [llength $buffers] buffers added"
  return [list $placed $added $buffers]
}

# GATES FAR FROM THEIR DRIVER
# OpenROAD's check credits the driver's diffusion on every layer of a net. The kit's deck, counted strictly,
# credits it only on layers through which the driver already joins the gate, so a long run that reaches the
# driver only through a higher layer counts against the gate alone (202 against 200 on 257 um of Metal4, which
# OpenROAD read as 228 and allowed). A gate on a signal net without a diode whose cumulative ratio on Metal1 to
# Metal5 exceeds the limit therefore gets a diode beside it, whatever the driver. The new cells are legalized
# and their nets routed again. Returns the diodes and the buffers placed.
proc protect_far_gates {prefix limit} {
  global run_dir
  set block [ord::get_db_block]
  set protected_nets [dict create]
  foreach name [dict keys [diodes]] {
    set net [[[$block findInst $name] findITerm A] getNet]
    if {$net ne "NULL"} {
      dict set protected_nets [$net getName] 1
    }
  }
  set report $run_dir/${prefix}_ratios.rpt
  utl::redirectStringBegin
  check_antennas -verbose -report_file $report
  utl::redirectStringEnd
  set file [open $report]
  set gates [dict create]
  set net_name ""
  set pin ""
  set metal 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[string match "Net: *" $line]} {
      set net_name [string range $line 5 end]
    } elseif {[regexp {^Pin:\s+(\S+)} $line all name]} {
      set pin $name
    } elseif {[string match "Layer: *" $line]} {
      set metal [regexp {^Layer: Metal[1-5]$} $line]
    } elseif {$metal && [regexp {^Cumulative area ratio:\s+(\S+)$} $line all ratio]} {
      set metal 0
      if {$ratio > $limit && ![dict exists $protected_nets $net_name]} {
        dict set gates $pin $net_name
      }
    }
  }
  close $file
  set diodes 0
  set count 0
  set cells {}
  dict for {pin net_name} $gates {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      utl::error FLW 107 "$prefix: no pin $pin on net $net_name, as check_antennas reported"
    }
    if {[llength $cells] == 0} {
      global_route -start_incremental
    }
    set name ${prefix}_far_[incr count]
    lassign [$iterm getAvgXY] found x y
    lassign [protect_gate $name $net $iterm $x $y 60.0] placed room
    incr diodes $placed
    foreach cell [list ${name}_diode ${name}_room ${name}_gate_diode] {
      if {[set inst [$block findInst $cell]] ne "NULL"} {
        lappend cells $inst
      }
    }
  }
  set buffers {}
  set ::far_gate_cells [dict create]
  foreach cell $cells {
    dict set ::far_gate_cells [$cell getName] 1
    if {[[$cell getMaster] getName] ne "sg13g2_antennanp"} {
      lappend buffers $cell
    }
  }
  if {[llength $cells] > 0} {
    legalize_changed {{inst} {expr {![dict exists $::far_gate_cells [$inst getName]]}}}
    unroute_nets $cells {SIGNAL}
    global_route -end_incremental
  }
  puts "$prefix: [dict size $gates] gates over a ratio of $limit without their driver, $diodes diodes and [llength $buffers] buffers placed"
  return [list $diodes $buffers]
}

# GLOBAL ROUTE
# Congestion is allowed in the first route so that the map is written and read, and the stage fails on
# overflow at its end. Setup and hold are then repaired once more on global-route parasitics, with slew and
# capacitance where repair_design is set, and the nets of cells that moved are routed again.
proc global_route_and_repair {route_options repair_design hold_margin} {
  global run_dir
  utl::teeStringBegin
  global_route -congestion_report_file $run_dir/5_1_congestion.rpt -allow_congestion -verbose {*}$route_options
  set routing_report [utl::teeStringEnd]

  # TIMING REPAIR
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$repair_design} {
    repair_design
  }
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $run_dir/5_1_congestion_repair.rpt
  append routing_report [utl::teeStringEnd]

  # ANTENNAS
  repair_antennas_within_fanout grt_antenna
  check_placement -verbose
  check_antennas -report_file $run_dir/5_1_antennas.rpt

  # REPORTS
  estimate_parasitics -global_routing
  report_design_area
  report_slack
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
}

# DETAILED ROUTE
# Filler goes in before detailed routing, which then routes around it. The kit's decap cells are left out.
# Routed wires run longer than their guides and can take a net over the ratio again, so antennas are repaired
# once more on the routed wires. The filler comes out while diodes go in, and the router mends the nets that
# the repair touched. The options limit the iterations of the first route and of the route after the repair.
proc route_detail {name options antenna_options} {
  global run_dir
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $run_dir/${name}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$options

  remove_fillers
  lassign [repair_antennas_within_fanout [lindex [split $name _] end]_antenna] placed added buffers
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  if {$placed > 0} {
    detailed_route -output_drc $run_dir/${name}_antenna_drc.rpt -drc_report_iter_step 1 -verbose 1 \
      {*}$antenna_options
  }
  check_antennas -report_file $run_dir/${name}_antennas.rpt
}

# SRAM INPUT DRIVERS
# Each SRAM input with a net and a driver, as a list of the macro, the input, its net and the driving cell.
proc sram_input_drivers {} {
  global sram_masters
  set found {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [set driver [$net getFirstOutput]] ne "NULL"} {
        lappend found [list $macro $iterm $net [$driver getInst]]
      }
    }
  }
  return $found
}

# Sign-off times the slow corner with 12% more capacitance than the extraction rules' nominal, which can take an
# SRAM input at the end of a long wire over its slew limit where the flow's own timing reads it within. Every
# buffer of drive 4 or less that drives an SRAM input over more than 400 um, the repair's wire length, is sized
# up to sg13g2_buf_8.
proc size_sram_drivers {} {
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set resized {}
  foreach item [sram_input_drivers] {
    lassign $item macro iterm net driver_inst
    set master [[$driver_inst getMaster] getName]
    set span [$net getTermBBox]
    if {[regexp {^sg13g2_buf_[124]$} $master] && ([$span dx] + [$span dy]) / 1e3 > 400.0} {
      puts "eco: [$driver_inst getName] $master to sg13g2_buf_8"
      $driver_inst swapMaster $strong
      lappend resized $driver_inst
    }
  }
  return $resized
}

# SRAM INPUT SLEW
# The SRAM inputs' slew limits (0.38 ns at fast, 0.595 ns at slow) are the tightest of the design, and
# repair_design judges them on estimated wires. On extracted parasitics, the driver of any SRAM input above the
# given share of its limit at slow (the largest slew of max analysis) or at fast (the smallest of min analysis)
# goes up one drive strength.
proc size_slow_sram_drivers {share slow_limit fast_limit} {
  set stronger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set resized {}
  foreach item [sram_input_drivers] {
    lassign $item macro iterm net driver_inst
    set master [[$driver_inst getMaster] getName]
    if {![dict exists $stronger $master] || $driver_inst in $resized} {
      continue
    }
    set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    set slow_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set fast_slew [expr {max([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
    if {$slow_slew > $share * $slow_limit || $fast_slew > $share * $fast_limit} {
      puts [format "eco: %s %s to %s, %s at %.3f / %.3f ns" [$driver_inst getName] $master \
        [dict get $stronger $master] [get_full_name $pin] $slow_slew $fast_slew]
      $driver_inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      lappend resized $driver_inst
    }
  }
  return $resized
}

# DETAILED ROUTE OF AN ECO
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
        error "eco: no net at $pin: $message"
      }
      puts "eco: DRT-1231 at $pin, net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -start_incremental
    global_route -end_incremental
  }
  error "eco: detailed route failed four times"
}

# ANTENNAS ON REROUTED NETS
# Rerouted nets can break the antenna ratio again. Diodes go in and the router mends the nets that they touched
# (repair_antennas_within_fanout). On the routed database repair_antennas takes up the wires of the nets that it
# works on, so every pass that places a diode is routed, even where the diode was taken out again; an unrouted
# pass would leave such a net open. The passes end at one that places no diode.
proc mend_antennas {prefix report} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    remove_fillers

    # Later passes add their number to the names of the cells that they place, since a name that an earlier
    # pass took cannot be created again.
    set pass_prefix [expr {$pass == 1 ? "${prefix}_antenna" : "${prefix}_antenna_$pass"}]
    lassign [repair_antennas_within_fanout $pass_prefix] placed added buffers
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    if {$placed == 0} {
      break
    }
    puts "eco: antenna pass $pass, $added diodes and [llength $buffers] buffers added"
    route_changed $report 3
  }
}
