# A partition whose first accumulator macro is turned upside down, with its pins on the north edge, and whose
# flow settings let signals climb to TopMetal1. check_floorplan must fail on both.
set signal_layers Metal2-TopMetal1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
