source flow/load.tcl
open_stage 2_2_scan

# The TopMetal1 straps are also the partition's supply pins, for the top to join.
set supply_pin_layer TopMetal1
source flow/grid.tcl

pdngen

write_db $run_dir/2_3_pdn.odb
