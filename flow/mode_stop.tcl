# ---------------------------------------------------------------
# mode_stop.tcl  routed setup slack in one sign-off mode
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set mode   $::env(MODE)
set report $pnr_dir/11_final_timing_$mode.rpt

set_thread_count $thread_count
read_db $pnr_dir/11_final.odb
read_timing_views
set ::clock_tree_built 1
read_constraints_strict constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $pnr_dir/11_final.slow.spef

report_clock_slack $report

# The downsizing stop holds in each mode, at the slow corner with the
# routed layout's extraction
set worst [worst_slack -max]
set output [open $report a]
puts $output [format "worst setup slack in %s: %.3f ns (stop %.2f ns)" $mode $worst $downsize_margin]
close $output
puts [format "worst setup slack in %s: %.3f ns (stop %.2f ns)" $mode $worst $downsize_margin]
if {$worst < $downsize_margin} {
  utl::error FLW 913 [format "setup slack %.3f ns in %s is under the downsizing stop of %.2f ns" $worst $mode $downsize_margin]
}
