# ---------------------------------------------------------------
# detail_route.tcl  detailed routing on the global guides
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl

open_corners 9_groute.odb
set report $pnr_dir/10_droute.rpt
file delete $report

# ---------------------------------------------------------------
# Route
# ---------------------------------------------------------------
# The router prints its violation count after every iteration. A route
# that has not closed by the last iteration stops with its violations
# left, and the stage then fails on them.
set route_threads   [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]
set route_last_iter 40
set_thread_count $route_threads

detailed_route -output_drc $pnr_dir/10_droute_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_last_iter \
  -verbose 1

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
close_stage 10_droute

set violations 0
if {[file exists $pnr_dir/10_droute_drc.rpt]} {
  set drc [open $pnr_dir/10_droute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set antenna_count [check_antennas -report_file $pnr_dir/10_droute_antenna.rpt]

set output [open $report a]
puts $output "router violations left: $violations"
puts $output "antenna violations: $antenna_count\n"
close $output
tee -quiet -file $report -append {report_wire_length -summary -detailed_route}
extract_corners $pnr_dir/10_droute
report_corner_slack $report "detailed routes, extracted parasitics"

source $flow_dir/report_eco.tcl

if {$violations > 0} {
  utl::error FLW 601 "$violations router violations left, see $pnr_dir/10_droute_drc.rpt"
}
