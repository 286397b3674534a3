# ---------------------------------------------------------------
# eco_final.tcl  final checks and views of the ECO
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl

open_corners 3_route.odb
set report $pnr_dir/11_final.rpt
file delete $report

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
check_placement
set antenna_count [check_antennas -report_file $pnr_dir/11_final_antenna.rpt]
file delete $pnr_dir/11_final_drc.rpt
drt::check_drc -output_file $pnr_dir/11_final_drc.rpt
check_supplies

set drc        [open $pnr_dir/11_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

# ---------------------------------------------------------------
# Database and views
# ---------------------------------------------------------------
# Everything is written before extraction, which drops the router's
# patches.
close_stage 11_final
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_verilog -include_pwr_gnd $pnr_dir/final_pg.v

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set output [open $report a]
puts $output "antenna violations: $antenna_count"
puts $output "router violations: $violations\n"
close $output
report_utilization $pnr_dir/11_final_utilization.rpt
extract_corners $pnr_dir/11_final
report_corner_slack $report "ECO layout, extracted parasitics of the updated rules"
tee -quiet -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_checks -path_delay min -corner fast -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner {slow fast} {
  tee -quiet -file $report -append "report_clock_latency -corner $corner -digits 3"
}

source $flow_dir/report_eco.tcl

if {$violations > 0} {
  utl::error FLW 831 "$violations router violations, see $pnr_dir/11_final_drc.rpt"
}
if {$antenna_count > 0} {
  utl::error FLW 832 "$antenna_count antenna violations, see $pnr_dir/11_final_antenna.rpt"
}
