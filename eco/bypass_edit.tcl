# BYPASS LOGIC CHANGE
# Cell and net edits that add CTRL.bypass to the loaded top, as the patched RTL has it. Registers take the
# names that synthesis gives the patched RTL. Each new cell is put at the mean of the existing cells that it
# serves, for the legalizer to move to the nearest free site. Every object is found by name or through its
# pins, and a lookup that does not find exactly what it expects stops the session.
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8
set added_cells {}

proc fail {message} {
  utl::error FLW 301 "bypass: $message"
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc loads {net} {
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
}

# The net that a port drives through its input buffer.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    fail "port $name does not drive a single input buffer"
  }
  return [pin_net [[lindex $iterms 0] getInst] X]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  return $net
}

# A new cell of the given master, connected pin by pin, at the mean place of the anchor cells.
proc add_cell {name master connections anchors} {
  global added_cells
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set x_sum 0
  set y_sum 0
  foreach anchor $anchors {
    lassign [$anchor getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  $inst setLocation [expr {$x_sum / [llength $anchors]}] [expr {$y_sum / [llength $anchors]}]
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  return $inst
}

# A new gate driving a new net of its own, which takes the gate's name without _gate.
proc add_gate {name master inputs anchors} {
  set output [new_net $name]
  set name ${name}_gate
  set pin [expr {[string match sg13g2_mux2* $master] || [string match sg13g2_a21o_* $master]
    || [string match sg13g2_buf_* $master] || [string match sg13g2_and* $master] ? "X" : "Y"}]
  add_cell $name $master [concat $inputs [list $pin $output]] $anchors
  return $output
}

# The nets up the buffer tree that feeds a net, from the net itself to the input of its first buffer, inverter
# pairs left out.
proc buffer_tree_nets {net} {
  set nets [list $net]
  while {[set driver [$net getFirstOutput]] ne "NULL"
      && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set net [pin_net [$driver getInst] A]
    lappend nets $net
  }
  return $nets
}

# The root of a buffered net: the last net of its buffer tree.
proc root_net {net} {
  lindex [buffer_tree_nets $net] end
}

# The net that the given pin of the template cell has, or, where that net has its fanout limit, the nearest
# such net of a cell within 150 um that comes from the same root and has room, or else the first net with room
# up the buffer tree that feeds it. Where none has, the net is taken all the same: repair cannot buffer a net
# whose other loads are all start cells, so the fanout miss then stops the final stage's limit check.
proc shared_net {template pin anchor} {
  global max_fanout
  set net [pin_net $template $pin]
  if {[loads $net] < $max_fanout} {
    return $net
  }
  set root [root_net $net]
  lassign [$anchor getLocation] x0 y0
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set candidate [$iterm getNet]] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > 150000 || [loads $candidate] >= $max_fanout || [root_net $candidate] ne $root} {
      continue
    }
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  if {$best ne {}} {
    return [lindex $best 0]
  }
  foreach upper [lrange [buffer_tree_nets $net] 1 end] {
    if {[loads $upper] < $max_fanout} {
      return $upper
    }
  }
  utl::warn FLW 304 "bypass: no net of the root of [$net getName] within 150 um has room for another load"
  return $net
}

# The select of a register that loads a source register's output while its select is 0 and holds its own
# output while it is 1, as a cell and the pin that carries the select. Synthesis maps such a load to a mux
# (A0 the source, S the select) or to an or-and-invert gate: o21ai with A1 the inverted source, A2 the select and
# B1 a nand2 of the select and the register's own output, which gives the source for a select of 0 and the
# register's output for 1. Returns NULL and an empty pin for any other shape.
proc hold_select {register source} {
  set driver [[pin_net $register D] getFirstOutput]
  if {$driver eq "NULL"} {
    return {NULL {}}
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  set source_net [pin_net $source Q]
  if {[string match sg13g2_mux2_* $master] && [pin_net $gate A0] eq $source_net} {
    return [list $gate S]
  }
  if {![string match sg13g2_o21ai_* $master]} {
    return {NULL {}}
  }
  set inverter [[pin_net $gate A1] getFirstOutput]
  set nand [[pin_net $gate B1] getFirstOutput]
  if {$inverter eq "NULL" || $nand eq "NULL"
      || ![string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]]
      || [pin_net [$inverter getInst] A] ne $source_net
      || ![string match sg13g2_nand2_* [[[$nand getInst] getMaster] getName]]} {
    return {NULL {}}
  }
  set select [pin_net $gate A2]
  set inputs [list [pin_net [$nand getInst] A] [pin_net [$nand getInst] B]]
  set own [pin_net $register Q]
  if {[lsearch -exact $inputs $own] < 0} {
    return {NULL {}}
  }
  set other [lindex $inputs [expr {1 - [lsearch -exact $inputs $own]}]]
  if {[root_net $other] ne [root_net $select]} {
    return {NULL {}}
  }
  return [list $gate A2]
}

# The scan inputs that a flop's output reaches directly or through buffers (hold buffers on a scan hop, or
# fanout buffers that the output shares with its function).
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_inputs [pin_net $inst X]]
    }
  }
  return $found
}

# A scan flop that follows the given one on its chain, with its clock, scan enable and reset taken from it.
# reset is a net, or "tie" for a flop without reset, which gets a tie cell of its own as the others have.
# The next flop's scan input moves to the new flop's output, with the buffers that serve that hop alone, so a
# buffer that also drives the old flop's functional loads keeps them.
proc add_flop {name data reset after anchors} {
  set scan_out [pin_net $after Q]
  set next [lsearch -all -inline -not -exact [scan_inputs $scan_out] [$after findITerm SCD]]
  if {[llength $next] != 1} {
    fail "[$after getName] does not lead to exactly one scan input"
  }
  set cut [lindex $next 0]
  while {[set hop [$cut getNet]] ne $scan_out && [loads $hop] == 1} {
    set cut [[[$hop getFirstOutput] getInst] findITerm A]
  }
  set q [new_net [regsub {\$.*} $name ""]]
  if {$reset eq "tie"} {
    set reset [new_net ${name}_high]
    add_cell ${name}_tie sg13g2_tiehi [list L_HI $reset] $anchors
  }
  add_cell $name sg13g2_sdfrbp_1 [list D $data Q $q RESET_B $reset SCD $scan_out \
    CLK [shared_net $after CLK $after] SCE [shared_net $after SCE $after]] $anchors
  $cut disconnect
  $cut connect $q
  return $q
}

# The existing registers that the change reads. Database names escape the brackets of a bus bit.
set enable_apb [cell {u_apb/enable$_DFFE_PN0P_}]
set held_enable [cell {u_apb/held_enable$_DFFE_PN0P_}]
set ready [cell {u_apb/pready$_DFF_PN0_}]
set read_bit [cell {u_apb/prdata\[1\]$_DFF_PN0_}]
set request_seen [cell {u_config/u_sync_request/q$_DFF_PN0_}]
set apb_released [cell {u_config/u_sync_presetn/q$_DFF_PN0_}]
set capturing [cell {u_config/capturing$_DFF_PN0_}]
set acknowledge [cell {u_config/acknowledge$_DFF_PN0_}]
set wait_low [cell {u_config/wait_count\[0\]$_DFF_PN0_}]
set wait_high [cell {u_config/wait_count\[1\]$_DFF_PN0_}]
set staged_enable [cell {u_config/staged_enable$_DFFE_PP_}]
set enable_core [cell {u_config/enable$_DFFE_PN0P_}]

# CTRL ADDRESS DECODE
# CTRL is the only register at address 0, so a selected access to it is psel with all twelve address bits low,
# and a write to it also needs penable, pwrite and pready.
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [port_net "apb_paddr\[$bit\]"]
}
set apb_anchors [list $enable_apb $read_bit]
set zero_low [add_gate u_apb/bypass_address_low sg13g2_nor4_1 [list A [lindex $address 0] B [lindex $address 1] \
  C [lindex $address 2] D [lindex $address 3]] $apb_anchors]
set zero_middle [add_gate u_apb/bypass_address_middle sg13g2_nor4_1 [list A [lindex $address 4] B [lindex $address 5] \
  C [lindex $address 6] D [lindex $address 7]] $apb_anchors]
set zero_high [add_gate u_apb/bypass_address_high sg13g2_nor4_1 [list A [lindex $address 8] B [lindex $address 9] \
  C [lindex $address 10] D [lindex $address 11]] $apb_anchors]
set control_selected [add_gate u_apb/bypass_selected sg13g2_and4_1 [list A $zero_low B $zero_middle C $zero_high \
  D [port_net apb_psel]] $apb_anchors]
set control_write [add_gate u_apb/bypass_write sg13g2_and4_1 [list A $control_selected B [port_net apb_penable] \
  C [port_net apb_pwrite] D [pin_net $ready Q]] $apb_anchors]

# CTRL.BYPASS AND ITS HELD COPY
# The held copy loads on the same select as held_enable (hold_select).
set bypass_next [new_net u_apb/bypass_next]
set bypass [add_flop {u_apb/bypass$_DFFE_PN0P_} $bypass_next [shared_net $enable_apb RESET_B $enable_apb] $enable_apb \
  $apb_anchors]
add_cell u_apb/bypass_mux sg13g2_mux2_1 [list A0 $bypass A1 [port_net "apb_pwdata\[1\]"] S $control_write \
  X $bypass_next] $apb_anchors

lassign [hold_select $held_enable $enable_apb] held_gate held_pin
if {$held_gate eq "NULL"} {
  fail "held_enable is loaded from CTRL.enable neither by a mux nor by an or-and-invert gate"
}
set held_next [new_net u_apb/held_bypass_next]
set held_bypass [add_flop {u_apb/held_bypass$_DFFE_PN0P_} $held_next [shared_net $held_enable RESET_B $held_enable] \
  [cell {u_apb/bypass$_DFFE_PN0P_}] [list $held_enable]]
add_cell u_apb/held_bypass_mux sg13g2_mux2_1 [list A0 $bypass A1 $held_bypass S [shared_net $held_gate $held_pin $held_enable] \
  X $held_next] [list $held_enable]

# CTRL READ
# Read data bit 1 is 0 for CTRL in the frozen decode, so CTRL.bypass is ORed in where CTRL is selected.
set read_frozen [pin_net $read_bit D]
set read_iterm [$read_bit findITerm D]
$read_iterm disconnect
set read_next [new_net u_apb/bypass_read]
add_cell u_apb/bypass_read_gate sg13g2_a21o_1 [list A1 $control_selected A2 $bypass B1 $read_frozen X $read_next] \
  [list $read_bit]
$read_iterm connect $read_next

# CAPTURE AND COMMIT
# capture = request seen, presetn released, not capturing and no acknowledge up; commit = capturing with the
# wait count at 3 and the request and presetn still up.
set config_anchors [list $staged_enable $enable_core]
set not_valid [add_gate u_config/bypass_not_valid sg13g2_nand2_1 [list A [pin_net $request_seen Q] \
  B [pin_net $apb_released Q]] $config_anchors]
set capture [add_gate u_config/bypass_capture sg13g2_nor3_1 [list A [pin_net $capturing Q] \
  B [pin_net $acknowledge Q] C $not_valid] $config_anchors]
set not_due [add_gate u_config/bypass_not_due sg13g2_nand3_1 [list A [pin_net $capturing Q] \
  B [pin_net $wait_low Q] C [pin_net $wait_high Q]] $config_anchors]
set commit [add_gate u_config/bypass_commit sg13g2_nor2_1 [list A $not_due B $not_valid] $config_anchors]

# STAGED AND COMMITTED BYPASS
set staged_next [new_net u_config/staged_bypass_next]
set staged [add_flop {u_config/staged_bypass$_DFFE_PP_} $staged_next tie $staged_enable [list $staged_enable]]
add_cell u_config/staged_bypass_mux sg13g2_mux2_1 [list A0 $staged A1 $held_bypass S $capture X $staged_next] \
  [list $staged_enable]
set committed_next [new_net u_config/bypass_next]
set committed [add_flop {u_config/bypass$_DFFE_PN0P_} $committed_next [shared_net $enable_core RESET_B $enable_core] $enable_core \
  [list $enable_core]]
add_cell u_config/bypass_mux sg13g2_mux2_1 [list A0 $committed A1 $staged S $commit X $committed_next] \
  [list $enable_core]

# BLOCK-SET HOLD
# bypass is held at word 0 of a block-set on the select of the THRESHOLD hold, and carried with the word from
# stage 2 to the weight gate of stage 3, as THRESHOLD is. Synthesis maps some bits of the hold to a mux and
# others to and-or gates, so the select is taken from the first bit whose mux takes the committed bit on A0.
set threshold_mux NULL
foreach bit {0 1 2 3 4 5 6 7} {
  set threshold_held [cell "u_blank/threshold_held\\\[$bit\\\]\$_DFFE_PP_"]
  set driver [[pin_net $threshold_held D] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]
      && [[[pin_net [$driver getInst] A0] getFirstOutput] getInst] eq [cell "u_config/threshold\\\[$bit\\\]\$_DFFE_PN0P_"]} {
    set threshold_mux $driver
    break
  }
}
if {$threshold_mux eq "NULL"} {
  fail "no bit of threshold_held is loaded by a mux from the committed THRESHOLD"
}
set hold_next [new_net u_blank/bypass_held_next]
set held [add_flop {u_blank/bypass_held$_DFFE_PP_} $hold_next tie $threshold_held [list $threshold_held]]
add_cell u_blank/bypass_held_mux sg13g2_mux2_1 [list A0 $committed A1 $held \
  S [shared_net [$threshold_mux getInst] S $threshold_held] \
  X $hold_next] [list $threshold_held]

# WEIGHT GATE
# Each weight bit of out_data takes data3's bit, as the frozen gate gives it when the sample is not blanked,
# ORed in while bypass3 is set. bypass3 drives its sixteen gates through two buffers, as the fanout limit is 8.
set weight_bits {}
foreach sample {0 1 2 3} {
  foreach bit {8 9 10 11} {
    lappend weight_bits [expr {12 * $sample + $bit}]
  }
}
set gate_flops [lmap bit $weight_bits {cell "u_blank/out_data\\\[$bit\\\]\$_SDFF_PN0_"}]
set stage3 [cell {u_blank/data3\[8\]$_DFF_P_}]
set carried [add_flop {u_blank/bypass3$_DFF_P_} $held tie $stage3 $gate_flops]
foreach half {0 1} {
  set flops [lrange $gate_flops [expr {8 * $half}] [expr {8 * $half + 7}]]
  set bypass_copy [add_gate u_blank/bypass3_buffer_$half sg13g2_buf_2 [list A $carried] $flops]
  foreach flop $flops bit [lrange $weight_bits [expr {8 * $half}] [expr {8 * $half + 7}]] {
    set data_bit [pin_net [cell "u_blank/data3\\\[$bit\\\]\$_DFF_P_"] Q]
    set gate_frozen [pin_net $flop D]
    set gate_iterm [$flop findITerm D]
    $gate_iterm disconnect
    set gate_next [new_net "u_blank/bypass_weight_$bit"]
    add_cell "u_blank/bypass_weight_${bit}_gate" sg13g2_a21o_1 [list A1 $bypass_copy A2 $data_bit B1 $gate_frozen \
      X $gate_next] [list $flop [cell "u_blank/data3\\\[$bit\\\]\$_DFF_P_"]]
    $gate_iterm connect $gate_next
  }
}

puts "bypass: [llength $added_cells] cells added"
