# ---------------------------------------------------------------
# endpoint_slack.tcl  worst slack of every endpoint, one corner
# ---------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set output $::env(SLACK_REPORT)

# ---------------------------------------------------------------
# Layout, views and parasitics
# ---------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(SLACK_DEF)
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach liberty $sram_liberties {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------
# Setup at a slow corner, hold at a fast one
set delay [expr {[string match ff_* $corner] ? "min" : "max"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  utl::error FLW 901 "no timed paths in $mode at $corner"
}
set file [open $output w]
puts $file "# $mode $corner $delay [llength $paths] endpoints"
foreach path $paths {
  set end   [get_full_name [$path pin]]
  set start [get_full_name [get_property $path startpoint]]
  puts $file [join [list $end [format %.4f [sta::time_sta_ui [$path slack]]] $start] \t]
}
close $file
puts "endpoint_slack: [llength $paths] endpoints of $mode at $corner written to $output"
