# ---------------------------------------------------------------
# global_route.tcl  global routing, antenna repair and estimates
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl

open_corners 8_repair.odb
set report $pnr_dir/9_groute.rpt
file delete $report

# ---------------------------------------------------------------
# Layers
# ---------------------------------------------------------------
# Signals stay on met1 to met4, so met5 carries the grid alone. The clock
# trunk and the upper tree levels keep to met3 and met4.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Capacity cuts for a flat block with six SRAMs: the lower layers give up
# most to pin access, met3 and met4 little.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# ---------------------------------------------------------------
# Route
# ---------------------------------------------------------------
# Gcell edges left over their adjusted capacity go to the congestion
# report; the router stops with an error where real tracks run out.
file delete $pnr_dir/9_groute_congestion.rpt
global_route -congestion_report_file $pnr_dir/9_groute_congestion.rpt -verbose

# ---------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------
# Extraction reads slews a little above the placement estimate, so the
# limits keep a margin here; setup gets its margin back as well.
set slew_margin  10
set cap_margin   10
set setup_margin 0.1

estimate_parasitics -global_routing
report_corner_slack $report "global routes before repair, estimated parasitics"
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
# Diodes keep 30% below each antenna ratio, so that detailed routing,
# which draws the wires somewhat longer, still meets the rule.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
set antenna_count [check_antennas -report_file $pnr_dir/9_groute_antenna.rpt]
utl::info FLW 501 "antenna violations left after repair: $antenna_count"

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set overflow 0
if {[file exists $pnr_dir/9_groute_congestion.rpt]} {
  set congestion [open $pnr_dir/9_groute_congestion.rpt]
  set overflow [regexp -all -line {^violation type: .*congestion} [read $congestion]]
  close $congestion
}
set output [open $report a]
puts $output "gcell edges over the adjusted capacity: $overflow\n"
close $output
estimate_parasitics -global_routing
report_corner_slack $report "global routes after repair, estimated parasitics"
tee -quiet -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_checks -path_delay min -corner fast -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $report -append {report_wire_length -summary -global_route}

close_stage 9_groute
source $flow_dir/report_eco.tcl
