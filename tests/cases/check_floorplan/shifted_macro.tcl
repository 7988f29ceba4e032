# A partition whose first macro sits 10 nm west of its frozen place, still on the grid, in the same orientation
# and locked again. check_floorplan against the frozen database must fail on that macro.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 10}] $y
    $inst setPlacementStatus $status
    break
  }
}
