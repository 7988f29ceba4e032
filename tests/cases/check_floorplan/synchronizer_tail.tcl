# A top whose scan_out[3] port is moved onto the output of a synchronizer's first stage, as when a chain ends
# on that stage. check_floorplan must fail on scan/synchronizers.
set block [ord::get_db_block]
set port [$block findBTerm "scan_out\[3\]"]
foreach inst [$block getInsts] {
  if {[string match {*sync*stage1*} [$inst getName]] && [string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    $port disconnect
    $port connect [[$inst findITerm Q] getNet]
    puts "case: scan_out\[3\] on [$inst getName]"
    break
  }
}
