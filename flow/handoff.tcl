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
set step       $::env(HANDOFF_STEP)
set spef       $view_dir/$design_top.$corner.spef
file mkdir $view_dir
if {$step ni {extract model}} {
  error "HANDOFF_STEP is '$step', and must be extract or model"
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
# Parasitics
# ---------------------------------------------------------------
# OpenROAD extracts the SPEF as the sign-off does: the DEF read with the
# LEFs, and the sign-off's resistance for each via cut in ohms. The
# router's own extraction of the same layout had 10% more capacitance at
# ss, and the placement RC script leaves far smaller cut values in the
# database (0.38 ohm on via3).
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set rc_extremes [dict create tt_025C_1v80 nom ss_100C_1v60 max ff_n40C_1v95 min]

if {$step eq "extract"} {
  set_thread_count $thread_count
  foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs] {
    read_lef $lef
  }
  read_def $layout_dir/final.def
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  set rules $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_extremes $corner].calibre
  puts "$corner: extraction rules $rules"
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  # Blank date, so that a rebuild gives the same checksum
  set input [open $spef r]
  set text [read $input]
  close $input
  if {![regsub -line {^\*DATE "[^"]*"$} $text {*DATE ""} text]} {
    error "$spef has no *DATE line"
  }
  set output [open $spef w]
  puts -nonewline $output $text
  close $output
  exit
}

# ---------------------------------------------------------------
# Session
# ---------------------------------------------------------------
# Each corner has a session of its own, because with several loaded the
# fast view takes the slow corner's clock-to-output. The SDC leaves out
# the driving cell, so that no outside driver enters the arcs from the
# clock and input ports.
set corner_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$kit_update_dir ne ""} {
  set corner_liberty $kit_update_dir/lib/sky130_fd_sc_hd__$corner.lib
}

set_thread_count $thread_count
read_db $layout_dir/11_final.odb
read_liberty $corner_liberty
foreach liberty $sram_liberties {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_constraints_strict $model_sdc
read_spef $spef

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
