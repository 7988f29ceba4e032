# ROUTING LAYERS
# Metal2 and Metal3 carry most pin access and keep more in reserve. Clock nets start at the layer whose wire
# model the tree was built with.
proc set_routing_rules {clock_layer} {
  global signal_layers
  set top_layer [lindex [split $signal_layers -] 1]
  set_routing_layers -signal $signal_layers -clock $clock_layer-$top_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# DIODES
# A diode is placed at the given point and connected, and the legalizer then moves it to the nearest free site.
# A diode counts as a load, so none goes on a net that already has the kit's fanout limit of 8. Repair would
# split such a net and leave the diode on the driver's side.
proc place_diode {name net x y} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 8} {
    return 0
  }
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  return 1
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
# min_length gets a diode in the row beyond its pin.
# Synthesis gives each tied input a tie cell of its own, and placement left them up to 390 um away. All six
# partition gates that the deck marked were on such tie nets, with 165 to 330 um on Metal4 each. The tied
# inputs of each value within group_width along the pin edge share one new tie cell in that row instead.
proc protect_sram_inputs {min_length group_width} {
  global sram_masters
  set block [ord::get_db_block]
  set diode_height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set diodes 0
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
        incr diodes [place_diode sram_antenna_$diodes $net {*}[beyond_pin_edge $macro $iterm $diode_height]]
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
  puts "route: $diodes diodes beside SRAM inputs, $ties tie cells beside tied SRAM inputs in place of $ties_removed"
}

# DETAILED ROUTE
# Filler goes in before detailed routing, which then routes around it. The kit's decap cells are left out.
# Routed wires run longer than their guides and can leave a net just over the ratio of 200 after the repair at
# global routing. The filler then comes out while diodes go in, and the router mends the nets that it touched.
# The options limit the iterations of the first route and of the route after antenna repair.
proc route_detail {name options antenna_options} {
  global run_dir
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $run_dir/${name}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$options

  if {[check_antennas]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $run_dir/${name}_antenna_drc.rpt -drc_report_iter_step 1 -verbose 1 \
      {*}$antenna_options
  }
  check_antennas -report_file $run_dir/${name}_antennas.rpt
}

# SRAM INPUT DRIVERS
# Sign-off times the slow corner with 12% more capacitance than the extraction rules' nominal. That took a
# partition SRAM address pin at the end of 555 um of wire, and two of the top's at the end of 1.3 mm from a
# buf_4, over their slew limit, where the flow's own timing read them within it. Every buffer of drive 4 or
# less that drives an SRAM input over more than 400 um, the repair's wire length, is sized up to sg13g2_buf_8.
proc size_sram_drivers {} {
  global sram_masters
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set resized {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      set span [$net getTermBBox]
      if {[regexp {^sg13g2_buf_[124]$} $master] && ([$span dx] + [$span dy]) / 1e3 > 400.0} {
        puts "eco: [$driver_inst getName] $master to sg13g2_buf_8"
        $driver_inst swapMaster $strong
        lappend resized $driver_inst
      }
    }
  }
  return $resized
}

# SRAM INPUT SLEW
# The SRAM inputs' slew limits (0.38 ns at fast, 0.595 ns at slow) are the tightest of the design, and
# repair_design judges them on estimated wires. After the top's ECO a corner-turn data input, 0.27 pF of wire
# round its macro, was at 93% of its limit on sign-off's extraction. On extracted parasitics, the driver of any
# SRAM input above the given share of its limit at slow (the largest slew of max analysis) or at fast (the
# smallest of min analysis) goes up one drive strength.
proc size_slow_sram_drivers {share slow_limit fast_limit} {
  global sram_masters
  set stronger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set resized {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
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
  }
  return $resized
}
