# ---------------------------------------------------------------
# finish.tcl  fill, final checks and hand-off views
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl

# The routed layout, or the stage that recovered power on it
set start [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "10_droute"}]
open_corners $start.odb
set report $pnr_dir/11_final.rpt
file delete $report

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
# Filler cells only: decap cells put in after routing can come too near
# the wires.
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
report_utilization $pnr_dir/11_final_utilization.rpt
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
set antenna_count [check_antennas -report_file $pnr_dir/11_final_antenna.rpt]
check_supplies

# ---------------------------------------------------------------
# Database and views
# ---------------------------------------------------------------
# Everything is written before extraction, which drops the router's
# patches. The netlist without supplies serves simulation, the one with
# them the checks that need the supply pins.
close_stage 11_final
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_verilog -include_pwr_gnd $pnr_dir/final_pg.v

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set output [open $report a]
puts $output "antenna violations: $antenna_count\n"
close $output
extract_corners $pnr_dir/11_final
report_corner_slack $report "final layout, extracted parasitics"
tee -quiet -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_checks -path_delay min -corner fast -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $report -append {report_clock_latency -digits 3}

source $flow_dir/report_eco.tcl

if {$antenna_count > 0} {
  utl::error FLW 701 "$antenna_count antenna violations, see $pnr_dir/11_final_antenna.rpt"
}
