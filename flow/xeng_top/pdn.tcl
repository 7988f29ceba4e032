source flow/load.tcl
open_stage 2_2_scan

set supply_pin_layer TopMetal2
source flow/grid.tcl

# TOP STRAPS
# TopMetal2 straps run across the whole die, partitions included, and end in the supply pins on the west and
# east edges.
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 12.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps, which the TopMetal2 straps above join by vias alone.
define_pdn_grid -name partition -macro -cells $hard_blocks
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

write_db $run_dir/2_3_pdn.odb
