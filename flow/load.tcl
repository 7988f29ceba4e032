# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(FLOW_LEVEL)
set run_dir $::env(FLOW_RUN_DIR)
source flow/$level/settings.tcl

# A session that writes a block's timing view loads one corner only, since with several loaded the fast view
# gets the slow corner's clock-to-output.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set cell_libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C]
set sram_libs [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

set_thread_count $::env(FLOW_THREADS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/[dict get $cell_libs $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_libs $corner].lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $::env(FLOW_BLOCK_DIR)/${block}_$corner.lib
  }
}

# Reads the level's constraints, and stops on one that names nothing.
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-[0-9]+\] [^\n]* not found} $messages unmatched]} {
    utl::error FLW 100 "constraints/$level.sdc names nothing: $unmatched"
  }
}

# Opens the database that a stage starts from, with the level's constraints and the kit's wire models.
proc open_stage {name} {
  global run_dir platform_dir
  read_db $run_dir/$name.odb
  read_constraints
  source $platform_dir/setRC.tcl
}
