# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(FLOW_LEVEL)
set run_dir $::env(FLOW_RUN_DIR)
source flow/$level/settings.tcl

# A session that writes a block's timing view loads one corner only, since with several loaded the fast view
# gets the slow corner's clock-to-output.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set cell_libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C]
set sram_libs [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

set_thread_count $::env(FLOW_THREADS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/[dict get $cell_libs $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_libs $corner].lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $::env(FLOW_BLOCK_DIR)/${block}_$corner.lib
  }
}

# Reads the level's constraints, and stops on one that names nothing.
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-[0-9]+\] [^\n]* not found} $messages unmatched]} {
    utl::error FLW 100 "constraints/$level.sdc names nothing: $unmatched"
  }
}

# Opens the database that a stage starts from, with the level's constraints and the kit's wire models.
proc open_stage {name} {
  global run_dir platform_dir
  read_db $run_dir/$name.odb
  read_constraints
  source $platform_dir/setRC.tcl
}

# Opens the synthesized netlist on the kit's cells, the SRAMs and any hardened blocks, for the floorplan.
proc open_netlist {} {
  global platform_dir sram_dir sram_masters hard_blocks level
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach block $hard_blocks {
    read_lef $::env(FLOW_BLOCK_DIR)/$block.lef
  }
  read_verilog $::env(FLOW_SYNTH_DIR)/1_2_yosys.v
  link_design $level
  read_constraints
  source $platform_dir/setRC.tcl

  # ABC's buffers go, since placement-aware repair buffers better.
  remove_buffers
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
}

# Reads an extraction at every corner as sign-off does. The kit gives one set of extraction rules, and sign-off
# times slow at max RC and fast at min RC by scaling every capacitance of the nominal SPEF by 1.12 and 0.88. Each
# corner therefore reads a copy whose capacitance unit is scaled to match. Read as nominal at both corners, an
# SRAM data input of the top read 0.40 ns at fast where sign-off read 0.35, and 0.51 ns at slow against 0.57.
# The copies are read with | as the hierarchy divider, since a cloned cell of the top holds a / in its own name
# (clone_1_u_dump_gate/u_cell). Read with /, that name matched no instance and its nets had no parasitics.
proc read_corner_spefs {spef} {
  global corners
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp {\*DIVIDER /\n} $text] || ![regexp {\*C_UNIT 1 PF\n} $text]} {
    utl::error FLW 105 "$spef lacks the divider or the capacitance unit that its corner copies rewrite"
  }
  set text [regsub {\*DIVIDER /\n} $text "*DIVIDER |\n"]
  set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
  sta::set_path_divider |
  foreach corner $corners {
    set corner_spef "[file rootname $spef]_$corner.spef"
    set file [open $corner_spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF\n} $text "*C_UNIT [dict get $capacitance_scale $corner] PF\n"]
    close $file
    read_spef -corner $corner $corner_spef
  }
  sta::set_path_divider /
}

# SYNCHRONIZERS
# First stages are found by their connections, since the partition's flat netlist keeps no modules. A data
# synchronizer's first stage takes D from a register of another clock, or from a port that its own clock does
# not time. A reset synchronizer's first stage holds a constant and is reset straight from a port. Buffers in
# between, which repair and hold fixing add, are passed over.
proc signal_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

proc synchronizer_first_stages {} {
  set clocks_of [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend clocks_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  set found {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -data_pins] {
      set data [sta::sta_to_db_pin $pin]
      if {[[$data getMTerm] getName] ne "D"} continue
      set inst [$data getInst]
      set source [signal_source [$data getNet]]
      if {$source eq "NULL"} continue
      if {[string match *dbBTerm* $source]} {
        set timed 0
        foreach path [find_timing_paths -to $pin -group_path_count 4 -endpoint_path_count 4] {
          set launch [get_property $path startpoint_clock]
          if {$launch ne "NULL" && [get_name $launch] eq $clock_name} {
            set timed 1
          }
        }
        set first [expr {!$timed}]
      } else {
        set driver [$source getInst]
        set reset [$inst findITerm RESET_B]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          set first [expr {$reset ne "NULL" && [string match *dbBTerm* [signal_source [$reset getNet]]]}]
        } elseif {[dict exists $clocks_of [$driver getName]]} {
          set first [expr {$clock_name ni [dict get $clocks_of [$driver getName]]}]
        } else {
          set first 0
        }
      }
      if {$first && $inst ni $found} {
        lappend found $inst
      }
    }
  }
  return $found
}
