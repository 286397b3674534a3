# ---------------------------------------------------------------
# global_place.tcl  timing-driven global placement
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap.odb
set_repair_dont_use

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
# Routability-driven placement stays off: a trial global route of this
# placement, with the routing stage's layer adjustments, left two gcell
# edges over capacity.
set place_options {}
if {$place_keep_resize ne ""} {
  lappend place_options -keep_resize_below_overflow $place_keep_resize
}
global_placement \
  -timing_driven \
  -density     $place_density \
  -random_seed $place_seed \
  {*}$place_options

# ---------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_constraints $pnr_dir/4_global_place_constraints.rpt
check_macros
check_supplies 0
report_clock_slack $pnr_dir/4_global_place_timing.rpt
close_stage 4_global_place
source [file join [file dirname [info script]] report_eco.tcl]
