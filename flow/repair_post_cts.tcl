# ---------------------------------------------------------------
# repair_post_cts.tcl  setup and hold repair behind the tree
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl

open_corners 7_cts.odb
set report $pnr_dir/8_repair.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
file delete $report

estimate_parasitics -placement
report_corner_slack $report "after the tree"

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
# Sign-off wants a buffer at every port that switches, and setup repair
# takes out a buffer that does not pay, so each port gets its own and
# the buffer is held.
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch $port_buffers

# ---------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------
# The tree's buffers are held, so only the signal nets are touched.
set slew_margin 10
set cap_margin  10

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ---------------------------------------------------------------
# Setup
# ---------------------------------------------------------------
repair_timing -setup -setup_margin $repair_setup_margin

# ---------------------------------------------------------------
# Hold
# ---------------------------------------------------------------
# The delay cells are barred by the kit update, so hold is mended with
# buffers alone. Every instance that the repair adds is recorded by name
# for the hold-buffer area check after routing.
set hold_margin     0.1
set hold_area_limit 0.08

set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}

repair_timing -hold -hold_margin $hold_margin

set hold_file  [open $pnr_dir/hold_buffers.txt w]
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $hold_file [format "%s %s %.3f" [$inst getName] [$master getName] $area]
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
}
close $hold_file

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tap|decap|fill)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set hold_share [expr {$hold_area / $cell_area}]
utl::info FLW 401 [format "hold repair added %d buffers, %.0f um2, %.2f%% of %.0f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_share}] $cell_area]
if {$hold_share > $hold_area_limit} {
  utl::error FLW 402 [format "hold buffers take %.2f%% of the cell area, over %.0f%%" \
    [expr {100.0 * $hold_share}] [expr {100.0 * $hold_area_limit}]]
}

# ---------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
check_placement

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
report_corner_slack $report "after repair"
tee -quiet -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_checks -path_delay min -corner fast -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $report -append {report_design_area}

close_stage 8_repair
source $flow_dir/report_eco.tcl
