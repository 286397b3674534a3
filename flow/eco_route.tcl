# ---------------------------------------------------------------
# eco_route.tcl  routing of the touched nets, antennas and fill
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_common.tcl

open_corners 2_repair.odb
set_dont_use $eco_delay_cells
read_start_records $pnr_dir/start_cells.txt $pnr_dir/start_nets.txt
set report $pnr_dir/3_route.rpt
set block  [ord::get_db_block]
file delete $report

# ---------------------------------------------------------------
# Global route of the touched nets
# ---------------------------------------------------------------
eco_routing_layers
set changed [changed_instances]
lassign [eco_global_route] touched destroyed
utl::info FLW 821 "[llength $changed] changed cells, [llength $touched] touched nets, $destroyed wires removed"

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
# Rerouted nets can break antenna rules again, so diodes and another
# route follow while check_antennas finds any, a few times at most.
set route_threads  [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]
set antenna_rounds 3
set_thread_count $route_threads

file delete $pnr_dir/3_route_drc.rpt
eco_detailed_route $pnr_dir/3_route_drc.rpt
set antenna_count [check_antennas -report_file $pnr_dir/3_route_antenna.rpt]
set round 0
while {$antenna_count > 0 && $round < $antenna_rounds} {
  incr round
  utl::info FLW 822 "antenna round $round: $antenna_count violations"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  eco_detailed_route $pnr_dir/3_route_drc.rpt
  set antenna_count [check_antennas -report_file $pnr_dir/3_route_antenna.rpt]
}

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
# The start's fillers go back under their names wherever no changed cell
# now lies over them; filler cells only (as the final stage of the base
# flow) then close the gaps that are left.
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set fill_prefix ECO_FILLER_

set taken [dict create]
foreach inst [changed_instances] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set db       [ord::get_db]
set restored 0
set dropped  0
set file [open $pnr_dir/start_fillers.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set right  [expr {$x + [$master getWidth]}]
  set clear  1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file

filler_placement -prefix $fill_prefix $fill_cells
global_connect
check_placement

set added 0
foreach inst [$block getInsts] {
  if {[string match $fill_prefix* [$inst getName]]} {
    incr added
  }
}
utl::info FLW 823 "fillers: $restored of the start's put back, $dropped under changed cells, $added new"

# ---------------------------------------------------------------
# Database and reports
# ---------------------------------------------------------------
close_stage 3_route

set drc        [open $pnr_dir/3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set output [open $report a]
puts $output "changed cells: [llength $changed]"
puts $output "touched nets: [llength $touched], wires removed: $destroyed"
puts $output "antenna rounds: $round, violations left: $antenna_count"
puts $output "router violations left: $violations"
puts $output "fillers: $restored of the start's put back, $dropped under changed cells, $added new\n"
close $output
tee -quiet -file $report -append {report_wire_length -summary -detailed_route}

source $flow_dir/report_eco.tcl

if {$violations > 0} {
  utl::error FLW 824 "$violations router violations left, see $pnr_dir/3_route_drc.rpt"
}
if {$antenna_count > 0} {
  utl::error FLW 825 "$antenna_count antenna violations left after $round rounds, see $pnr_dir/3_route_antenna.rpt"
}
