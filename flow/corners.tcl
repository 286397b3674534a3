# ---------------------------------------------------------------
# corners.tcl  slow and fast sessions for the stages after the tree
# ---------------------------------------------------------------
set fast_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
if {$kit_update_dir ne ""} {
  set fast_liberty $kit_update_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# ---------------------------------------------------------------
# Stage with both corners
# ---------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners under
# the SDC's doubled derate. The SDC is read with the tree built, so the
# port budgets follow the registers' mean clock arrival.
proc open_corners {database} {
  set_thread_count $::thread_count
  read_db $::pnr_dir/$database
  define_corners slow fast
  read_liberty -corner slow $::cell_liberty
  read_liberty -corner fast $::fast_liberty
  foreach liberty $::sram_liberties {
    read_liberty -corner slow $liberty
    read_liberty -corner fast $liberty
  }
  set ::clock_tree_built 1
  read_constraints_strict $::sdc_file
  source $::layer_rc_file
  set_dont_use $::repair_dont_use
  set_repair_dont_use
}

# ---------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------
proc report_corner_slack {report {title ""}} {
  set output [open $report a]
  foreach channel [list stdout $output] {
    if {$title ne ""} {
      puts $channel $title
    }
    puts $channel [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
      puts $channel [format "%-6s %10.3f %12.3f %10.3f %12.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts $channel ""
  }
  close $output
}

# ---------------------------------------------------------------
# Extracted parasitics by corner
# ---------------------------------------------------------------
# Slow timing takes the maximum RC rules and fast timing the minimum,
# each read back from its own SPEF. Extraction drops the router's
# patches, so a stage writes its database first.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if {$kit_update_dir ne ""} {
  set rc_rules_dir $kit_update_dir/rcx
}
set rc_rules     [dict create slow max fast min]

proc extract_corners {prefix} {
  dict for {corner extreme} $::rc_rules {
    set rules $::rc_rules_dir/rules.openrcx.sky130A.$extreme.calibre
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.$corner.spef
    read_spef -corner $corner $prefix.$corner.spef
  }
}
