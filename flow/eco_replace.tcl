# ---------------------------------------------------------------
# eco_replace.tcl  banned cells swapped for allowed ones
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_common.tcl

set_thread_count $thread_count
read_db $pnr_dir/0_start.odb
set report $pnr_dir/1_replace.rpt
set block  [ord::get_db_block]

# ---------------------------------------------------------------
# Start records
# ---------------------------------------------------------------
write_start_records $pnr_dir/start_cells.txt $pnr_dir/start_nets.txt $pnr_dir/start_fillers.txt
read_start_records $pnr_dir/start_cells.txt $pnr_dir/start_nets.txt

# ---------------------------------------------------------------
# Parasitics of the start
# ---------------------------------------------------------------
# The start is extracted with the updated rules while every wire still
# reaches its pins, and the repair stage reads these files.
foreach {corner extreme} $rc_rules {
  set rules $rc_rules_dir/rules.openrcx.sky130A.$extreme.calibre
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $pnr_dir/0_start.$corner.spef
}

# Fillers are taken out for the ECO, and the routing stage puts back
# those that still fit, under their own names.
remove_fillers

# ---------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------
# Each banned master and the allowed master of like function that takes
# its place. The delay cells' X pins take 0.20 to 0.21 pF at ff, above
# buf_1's 0.17, so buf_2 takes their place; it is also narrower, so the
# swap stays in place.
set replacements {
  sky130_fd_sc_hd__mux2i_1        sky130_fd_sc_hd__mux2i_2
  sky130_fd_sc_hd__mux4_1         sky130_fd_sc_hd__mux4_2
  sky130_fd_sc_hd__dlygate4sd1_1  sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dlygate4sd2_1  sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dlygate4sd3_1  sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__buf_2
}

set db       [ord::get_db]
set counts   [dict create]
set replaced {}
set grown    {}
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $replacements $old]} {
    continue
  }
  set master [$db findMaster [dict get $replacements $old]]
  set width  [[$inst getMaster] getWidth]
  if {![$inst swapMaster $master]} {
    utl::error FLW 802 "[$inst getName]: $old could not be swapped for [$master getName]"
  }
  dict incr counts $old
  lappend replaced "[$inst getName] $old [$master getName]"
  if {[$master getWidth] > $width} {
    lappend grown $inst
  }
}

# ---------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------
set held 0
if {[llength $grown] > 0} {
  set held [legalize_only $grown]
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set moved 0
foreach inst $grown {
  set start [dict get $::start_cells [$inst getName]]
  if {[lrange $start 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}

set output [open $report w]
foreach channel [list stdout $output] {
  puts $channel "Replacement of banned cells"
  dict for {old new} $replacements {
    set count [expr {[dict exists $counts $old] ? [dict get $counts $old] : 0}]
    puts $channel [format "  %-34s -> %-30s %6d" $old $new $count]
  }
  puts $channel [format "  %-34s    %-30s %6d" "replaced" "" [llength $replaced]]
  puts $channel [format "  %-34s    %-30s %6d" "grown, legalised" "" [llength $grown]]
  puts $channel [format "  %-34s    %-30s %6d" "moved by legalisation" "" $moved]
  puts $channel [format "  %-34s    %-30s %6d" "held during legalisation" "" $held]
}
puts $output "\nReplaced instances"
foreach line $replaced {
  puts $output "  $line"
}
close $output

close_stage 1_replace
write_def $pnr_dir/1_replace.def
source $flow_dir/report_eco.tcl

set left [llength $eco_banned]
if {$left > 0} {
  utl::error FLW 803 "$left banned instances left after replacement"
}
