# STEPS SHARED BY THE CHANGES TO A PLACED OR ROUTED DATABASE
# The top's route step and its ECO, the top's antenna ECO and the kit-update ECO of both levels use them. The
# partition's own flow does not read this file.

# A buffer of the given master beside a pin takes over the pin from its net, so that the pin's new net has one
# load. The buffer is placed at the pin and the legalizer moves it to the nearest free site. Returns the buffer
# and the new net.
proc split_at_pin {name iterm master} {
  set block [ord::get_db_block]
  set old_net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $old_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $new_net
    }
  }
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $new_net]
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
