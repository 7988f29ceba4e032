source flow/load.tcl
source flow/route_steps.tcl

set step [open_route_step]
if {$step eq "global"} {
  # DIODES
  # Every input port gets a diode, inputs of SRAMs whose nets span more than 60 um get one too, and tied inputs
  # a tie cell, in the row under the pin.
  protect_input_ports
  protect_sram_inputs 60.0 20.0
  global_connect
  detailed_placement
  check_placement -verbose

  # GLOBAL ROUTE
  # Hold is repaired with 70 ps to spare. Flat timing across both levels reads the partition's scan hops 10 to
  # 15 ps below the partition's own sign-off, and extraction takes about 12 ps more.
  global_route_and_repair {} 0 0.07
} else {
  route_detail 5_2_route {} {}
  write_db $run_dir/5_2_route.odb
}
