# ---------------------------------------------------------------
# handoff.tcl  parasitics, timing view and abstract of one corner
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl

set layout_dir $::env(VIEW_LAYOUT)
set view_dir   $::env(VIEW_DIR)
set corner     $::env(VIEW_CORNER)
set model_sdc  $::env(VIEW_SDC)
set note       $::env(VIEW_NOTE)
file mkdir $view_dir

set rc_extremes [dict create tt_025C_1v80 nom ss_100C_1v60 max ff_n40C_1v95 min]
set corner_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$kit_update_dir ne ""} {
  set corner_liberty $kit_update_dir/lib/sky130_fd_sc_hd__$corner.lib
}

# Title and generated-file note in place of the tool's own stamp
proc add_note {file title open close} {
  set input [open $file r]
  set text [read $input]
  close $input
  regsub -all -line {^(/\*|#) generated-by: [^\n]*\n} $text {} text
  set output [open $file w]
  foreach line [list $title $::note] {
    puts $output "$open $line$close"
  }
  puts -nonewline $output $text
  close $output
}

# ---------------------------------------------------------------
# Session
# ---------------------------------------------------------------
# Each corner has a session of its own, because with several loaded the
# fast view takes the slow corner's clock-to-output. The SDC leaves out
# the driving cell, so that no outside driver enters the arcs from the
# clock and input ports.
set_thread_count $thread_count
read_db $layout_dir/11_final.odb
read_liberty $corner_liberty
foreach liberty $sram_liberties {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_constraints_strict $model_sdc

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
set rules $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_extremes $corner].calibre
puts "$corner: extraction rules $rules"
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $view_dir/$design_top.$corner.spef
read_spef $view_dir/$design_top.$corner.spef

# ---------------------------------------------------------------
# Timing view and abstract
# ---------------------------------------------------------------
set liberty_view $view_dir/$design_top.$corner.lib
write_timing_model -library_name ${design_top}_$corner $liberty_view
add_note $liberty_view "$design_top timing view, $corner, func mode" "/*" " */"

if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
  add_note $view_dir/$design_top.lef "$design_top abstract" "#" ""
}
