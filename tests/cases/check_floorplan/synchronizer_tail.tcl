# A top whose scan_out[3] port is moved onto the output of a synchronizer's first stage, as when a chain ends
# on that stage. check_floorplan must fail on scan/synchronizers.
set block [ord::get_db_block]
set port [$block findBTerm "scan_out\[3\]"]
set first [lindex [synchronizer_first_stages] 0]
$port disconnect
$port connect [[$first findITerm Q] getNet]
puts "case: scan_out\[3\] on [$first getName]"
