# The partition's hardened view has no parameters, and OpenROAD's netlist reader takes none on its instances.
setparam -unset LANES t:xeng_part
setparam -unset k t:xeng_part
