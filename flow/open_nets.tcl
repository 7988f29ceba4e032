# OPEN NETS
# The router can join a wire to the middle of another segment of its own net, which OpenRCX then reads as an
# open: sram_tie_net_184 left one SRAM input on a node of its own, and sign-off failed the top's parasitics on
# it. Routing the net again, even with its driver moved, gave the same route and the same open. A session that
# reads an extraction therefore finds the loads that the timer reports unannotated on partly annotated drivers,
# and moves each to a net of its own, driven by a new tie cell where the old driver is one, else by a buffer.
# Returns the loads.
proc open_loads {} {
  set block [ord::get_db_block]
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set counts [regexp -all -inline {Found (\d+) partially unannotated drivers} $report]
  if {[llength $counts] == 0} {
    utl::error FLW 108 "report_parasitic_annotation gave no count of partly annotated drivers"
  }
  set count [tcl::mathop::+ {*}[lmap {line number} $counts {set number}]]
  set drivers 0
  set loads {}
  set listing 0
  foreach line [split $report "\n"] {
    if {[string match "Found *" $line]} {
      set listing [string match "Found * partially unannotated drivers*" $line]
    } elseif {$listing && [regexp {^ (\S+)$} $line all driver]} {
      incr drivers
    } elseif {$listing && [regexp {^  (\S+)$} $line all load]} {
      set split [string last / $load]
      set inst [$block findInst [string range $load 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $load [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL"} {
        utl::error FLW 109 "no pin found for the unannotated load $load"
      }
      lappend loads $iterm
    }
  }
  if {$drivers != $count} {
    utl::error FLW 114 "report_parasitic_annotation counted $count partly annotated drivers and listed $drivers"
  }
  set loads [lsort -unique $loads]
  foreach iterm $loads {
    puts "open net: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not reached on [[$iterm getNet] getName]"
  }
  return $loads
}

# Moves each given load to a net of its own inside an incremental global route, legalizes the new cells and
# takes up the wires of the nets that they touch. The prefix names the new cells.
proc separate_open_loads {prefix loads} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach iterm $loads {
    set net [$iterm getNet]
    lappend nets $net
    set driver [$net getFirstOutput]
    set name ${prefix}_[llength $cells]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      set tie [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} {
          $pin connect $tie_net
        }
      }
      $iterm disconnect
      $iterm connect $tie_net
      lassign [[$driver getInst] getLocation] x y
      lassign [$iterm getAvgXY] found pin_x pin_y
      $tie setLocation $pin_x $y
      $tie setPlacementStatus PLACED
      lappend cells $tie
    } else {
      lappend cells [lindex [split_at_pin $name $iterm sg13g2_buf_2] 0]
    }
  }
  if {[llength $cells] > 0} {
    set ::open_load_cells [lmap cell $cells {$cell getName}]
    legalize_changed {{inst} {expr {[$inst getName] ni $::open_load_cells}}}
    unroute_nets $cells {SIGNAL}
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $cells
}
