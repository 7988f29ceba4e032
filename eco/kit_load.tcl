# LIBRARIES
# The updated kit's views are derived into build/kit_update. The SRAMs keep the kit's Liberty, and a hardened
# block is read from its own ECO views.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view_dir $::env(KIT_VIEW_DIR)
set level $::env(FLOW_LEVEL)
set run_dir $::env(FLOW_RUN_DIR)
set rcx_rules $view_dir/rcx_patterns.rules
source flow/$level/settings.tcl

set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set cell_libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C]
set sram_libs [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set banned_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}

set_thread_count $::env(FLOW_THREADS)

# Reads the Liberty of every loaded corner. A database with banned cells is read first and the cells swapped
# before this, since swapMaster crashes the timer (signal 11 in equivCellsArcs) on a cell that a loaded Liberty
# lacks, and it does not with no Liberty loaded.
proc read_libraries {} {
  global corners cell_libs sram_libs sram_masters hard_blocks view_dir sram_dir
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $view_dir/lib/[dict get $cell_libs $corner].lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_libs $corner].lib
    }
    foreach block $hard_blocks {
      read_liberty -corner $corner $::env(FLOW_BLOCK_DIR)/${block}_$corner.lib
    }
  }
}

# Reads the level's constraints, and stops on one that names nothing.
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-[0-9]+\] [^\n]* not found} $messages unmatched]} {
    utl::error FLW 200 "constraints/$level.sdc names nothing: $unmatched"
  }
}

# Opens a database with the level's constraints and the updated wire models.
proc open_database {path} {
  global view_dir
  read_db $path
  read_libraries
  read_constraints
  source $view_dir/setRC.tcl
}

# Counts the pins and nets over their slew, capacitance or fanout limit on the loaded parasitics, with the
# report printed. The ECO's round verdict and the final stage's check read it.
proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all -line {\(VIOLATED\)$} [utl::teeStringEnd]]
}

# Extracts the routed database and writes the nominal SPEF, then copies for the slow and fast corners with 12%
# more and 12% less capacitance, as sign-off times them. Each adjust_rc scales the extracted values, not the
# last adjusted ones.
proc write_corner_spefs {prefix} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $prefix.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
}

# Reads the SPEF of each loaded corner, the nominal one where no scaled copy is wanted. Each is read through a
# copy with | as the hierarchy divider, since a cloned cell of the top holds a / in its own name
# (clone_1_u_dump_gate/u_cell), whose nets are left without parasitics when read with /.
proc read_corner_spefs {prefix} {
  global corners
  sta::set_path_divider |
  foreach corner $corners {
    set spef [expr {$corner eq "typ" ? "$prefix.spef" : "${prefix}_$corner.spef"}]
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp {\*DIVIDER /\n} $text]} {
      utl::error FLW 202 "$spef lacks the divider that its copy rewrites"
    }
    set file [open [file rootname $spef]_divider.spef w]
    puts -nonewline $file [regsub {\*DIVIDER /\n} $text "*DIVIDER |\n"]
    close $file
    read_spef -corner $corner [file rootname $spef]_divider.spef
  }
  sta::set_path_divider /
}
