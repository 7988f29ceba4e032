# SCAN CHAINS
# Chains are stitched here, by location, once global placement has given the flops their places. Each clock
# gets its own chains, so no chain mixes clocks and no lockup latch is needed. The flops of a chain's band are
# visited eastwards along its lower half and back westwards along its upper half, so both ends lie by the
# scan pins. A synchronizer's second stage always follows its first stage, so that the first stage feeds
# nothing but the next flop and no chain ends on it. Timing-driven placement may already have sized some scan
# flops up to sg13g2_sdfrbp_2.
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Sorts instances by their location along x or y.
proc sort_by_location {insts axis {order -increasing}} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $order $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Synchronizer pairs: the flop on each first stage's output follows it.
set second_stage [dict create]
foreach flop [synchronizer_first_stages] {
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set next [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_sdfrbp_* [[$next getMaster] getName]] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    utl::error FLW 101 "scan: [$flop getName] does not drive exactly one flop's D pin"
  }
  dict set second_stage [$flop getName] $next
}
set followers [lmap next [dict values $second_stage] {$next getName}]
puts "scan: [dict size $second_stage] synchronizer first stages"

set chain 0
foreach clock_name [lsort -unique $chain_clocks] {
  set chain_count [llength [lsearch -all $chain_clocks $clock_name]]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] && [$inst getName] ni $followers} {
      lappend flops $inst
    }
  }
  set flops [sort_by_location $flops y]
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

  for {set band 0} {$band < $chain_count} {incr band} {
    set members [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [sort_by_location [lrange $members 0 [expr {$half - 1}]] x] \
      [sort_by_location [lrange $members $half end] x -decreasing]]
    set stitched {}
    foreach flop $order {
      lappend stitched $flop
      if {[dict exists $second_stage [$flop getName]]} {
        lappend stitched [dict get $second_stage [$flop getName]]
      }
    }

    # Head on scan_in, every flop on the one before, tail on scan_out, whose tie-off goes.
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $stitched {
      [$flop findITerm SCE] connect $scan_en_net
      [$flop findITerm SCD] connect $previous_net
      set previous_net [[$flop findITerm Q] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
        [$flop findITerm Q] connect $previous_net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous_net
    puts "scan: chain $chain on $clock_name has [llength $stitched] flops"
    incr chain
  }
}
