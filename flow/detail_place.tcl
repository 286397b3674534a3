# ---------------------------------------------------------------
# detail_place.tcl  repair, legalisation and placed reports
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 5_spares.odb
set_repair_dont_use

# ---------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------
# The stitched chains load every Q with one more pin, and scan_en reaches
# every flop: both get their buffers here.
estimate_parasitics -placement
repair_design
global_connect

# ---------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------
# conb_1 beside some cells breaks the kit's npc.2 rule, so it keeps a site
# free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose -report_file_name $pnr_dir/6_detail_place_placement.rpt

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
report_utilization $pnr_dir/6_detail_place_utilization.rpt
report_clock_slack $pnr_dir/6_detail_place_timing.rpt

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_constraints $pnr_dir/6_detail_place_constraints.rpt
check_macros
check_supplies
close_stage 6_detail_place
source [file join [file dirname [info script]] report_eco.tcl]
