source flow/load.tcl
open_stage 2_1_floorplan

# SCAN FLOPS
# Every flop becomes sg13g2_sdfrbp_1 with its scan pins still open. This runs before the power grid, because
# scan_replace crashes on this kit once the grid is built.
scan_replace
set scan_flops [get_cells -filter "ref_name == sg13g2_sdfrbp_1" *]
set plain_flops [get_cells -filter "ref_name =~ sg13g2_df*" *]
puts "scan: [llength $scan_flops] scan flops, [llength $plain_flops] flops left without scan"

write_db $run_dir/2_2_scan.odb
