# ---------------------------------------------------------------
# mode_timing.tcl  placed timing in one sign-off mode
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)

set_thread_count $thread_count
read_db $pnr_dir/6_detail_place.odb
read_timing_views
read_constraints_strict constraints/$mode.sdc
source $layer_rc_file

estimate_parasitics -placement
report_clock_slack $pnr_dir/6_detail_place_timing_$mode.rpt
report_checks -path_delay min -group_path_count 3 >> $pnr_dir/6_detail_place_timing_$mode.rpt
