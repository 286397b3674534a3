# ---------------------------------------------------------------
# report_eco.tcl  banned cells and the weighted ECO estimate
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Count
# ---------------------------------------------------------------
set eco_counts [dict create]
foreach master [concat $banned_delay_cells $banned_mux_cells] {
  dict set eco_counts $master 0
}
set eco_instances 0
set eco_physical  0
set eco_banned    {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isPhysicalOnly] || [regexp {__(tap|decap|fill)} $master]} {
    incr eco_physical
    continue
  }
  incr eco_instances
  if {[dict exists $eco_counts $master]} {
    dict incr eco_counts $master
    lappend eco_banned "[$inst getName] $master"
  }
}

# Physical-only cells (taps, end caps) are left out of the total, since
# the kit update's budget counts the cells that carry the function.
set eco_changes $eco_cap_changes
foreach master $banned_delay_cells {
  incr eco_changes [expr {$eco_delay_weight * [dict get $eco_counts $master]}]
}
foreach master $banned_mux_cells {
  incr eco_changes [expr {$eco_mux_weight * [dict get $eco_counts $master]}]
}
set eco_share [expr {double($eco_changes) / $eco_instances}]

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set eco_file [open $pnr_dir/${stage_name}_eco.rpt w]
foreach channel [list stdout $eco_file] {
  puts $channel "ECO estimate after $stage_name"
  dict for {master count} $eco_counts {
    puts $channel [format "  %-34s %6d" $master $count]
  }
  puts $channel [format "  %-34s %6d" "capacitance rise (kept)" $eco_cap_changes]
  puts $channel [format "  %-34s %6d" "weighted changes" $eco_changes]
  puts $channel [format "  %-34s %6d (and %d taps and end caps)" "instances" $eco_instances $eco_physical]
  puts $channel [format "  %-34s %6.2f%% (limit %.0f%%)" "share" [expr {100.0 * $eco_share}] [expr {100.0 * $eco_limit}]]
}
puts $eco_file "\nBanned instances"
foreach line $eco_banned {
  puts $eco_file "  $line"
}
close $eco_file

if {$eco_share > $eco_limit} {
  utl::error FLW 301 [format "ECO estimate %d changes is %.2f%% of %d instances, over %.0f%%" \
    $eco_changes [expr {100.0 * $eco_share}] $eco_instances [expr {100.0 * $eco_limit}]]
}
