# ---------------------------------------------------------------
# metal_eco.tcl  metal-only change on the spare cells
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_common.tcl

open_corners 0_start.odb
set report $pnr_dir/1_metal.rpt
set block  [ord::get_db_block]
file delete $report

# ---------------------------------------------------------------
# Start timing
# ---------------------------------------------------------------
# The start's own extraction, copied with its database. Nothing is
# extracted in this session before the views are written, because
# extraction drops the router's patches.
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/0_start.$corner.spef
}
report_corner_slack $report "start, its own extracted parasitics"

# ---------------------------------------------------------------
# Start records
# ---------------------------------------------------------------
write_start_records $pnr_dir/start_cells.txt $pnr_dir/start_nets.txt $pnr_dir/start_fillers.txt
read_start_records $pnr_dir/start_cells.txt $pnr_dir/start_nets.txt

set start_fillers [dict create]
set file [open $pnr_dir/start_fillers.txt]
while {[gets $file line] >= 0} {
  dict set start_fillers [lindex $line 0] [lrange $line 1 end]
}
close $file

# Each net's wire as the router left it, to find the nets it changes
proc wire_records {} {
  set records [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set records [$net getName] $data
  }
  return $records
}

# Each net's routed length by layer and its via count
proc layer_lengths {file} {
  utl::redirectStringBegin
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $file
  utl::redirectStringEnd
  set lengths [dict create]
  set input [open $file]
  set columns [lrange [regexp -all -inline {\S+} [gets $input]] 4 end]
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    dict set lengths [lindex $words 1] [lrange $words 4 end]
  }
  close $input
  return [list $columns $lengths]
}

set start_wires [wire_records]
lassign [layer_lengths $pnr_dir/1_metal_start_wires.txt] length_columns start_lengths

# ---------------------------------------------------------------
# Change file
# ---------------------------------------------------------------
# One edit a line, words apart, # for comments:
#   spare INSTANCE          a spare that the change takes into use
#   net NAME                a new signal net
#   connect INSTANCE/PIN NET  the pin leaves its net, if any, for NET
#   disconnect INSTANCE/PIN   the pin is left open
# Names are read as written, escapes and all, as the database holds them.
set change_file $::env(METAL_CHANGE)
set spare_form  "^${spare_prefix}_(\[0-9\]+)_\[a-z0-9\]+_\[0-9\]+\$"

proc change_error {number message} {
  utl::error FLW 951 "$::change_file, line $number: $message"
}

proc find_pin {number name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    change_error $number "$name is not INSTANCE/PIN"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    change_error $number "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    change_error $number "$inst_name has no signal pin $pin_name"
  }
  return $iterm
}

# A spare is free while its outputs are open and its inputs sit on its
# own group's tie nets
proc check_free_spare {number inst} {
  regexp $::spare_form [$inst getName] -> group
  set tie [$::block findInst [format "%s_%s_tie" $::spare_prefix $group]]
  if {$tie eq "NULL"} {
    change_error $number "[$inst getName] has no tie cell in its group"
  }
  set tie_nets [list [[$tie findITerm LO] getNet] [[$tie findITerm HI] getNet]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      change_error $number "[$inst getName] is in use: [$net getName] has loads"
    }
    if {[$iterm isInputSignal] && $net ni $tie_nets} {
      change_error $number "[$inst getName]/[[$iterm getMTerm] getName] is off its tie nets"
    }
  }
}

set spares {}
set new_nets {}
set edits {}
set named_pins {}
set number 0
set file [open $change_file]
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  set arguments [lrange $words 1 end]
  switch -- [lindex $words 0] {
    spare {
      if {[llength $arguments] != 1} {
        change_error $number "spare takes one instance"
      }
      set inst [$block findInst [lindex $arguments 0]]
      if {$inst eq "NULL" || ![regexp $spare_form [$inst getName]]} {
        change_error $number "[lindex $arguments 0] is no spare instance"
      }
      check_free_spare $number $inst
      lappend spares $inst
    }
    net {
      if {[llength $arguments] != 1} {
        change_error $number "net takes one name"
      }
      if {[$block findNet [lindex $arguments 0]] ne "NULL" || [lindex $arguments 0] in $new_nets} {
        change_error $number "net [lindex $arguments 0] exists already"
      }
      lappend new_nets [lindex $arguments 0]
    }
    connect - disconnect {
      set count [expr {[lindex $words 0] eq "connect" ? 2 : 1}]
      if {[llength $arguments] != $count} {
        change_error $number "[lindex $words 0] takes [expr {$count == 2 ? {a pin and a net} : {a pin}}]"
      }
      set iterm [find_pin $number [lindex $arguments 0]]
      set inst  [$iterm getInst]
      if {[regexp $spare_form [$inst getName]] && $inst ni $spares} {
        change_error $number "[$inst getName] is a spare that no spare line takes into use"
      }
      if {[string match "${spare_prefix}_*_tie" [$inst getName]]} {
        change_error $number "the tie cell [$inst getName] keeps its nets"
      }
      set target [lindex $arguments 1]
      if {$count == 2 && $target ni $new_nets} {
        set net [$block findNet $target]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          change_error $number "no signal net $target"
        }
      }
      lappend edits [list $number [lindex $words 0] $iterm $target]
      lappend named_pins [lindex $arguments 0]
    }
    default {
      change_error $number "unknown edit [lindex $words 0]"
    }
  }
}
close $file
if {[llength $edits] == 0} {
  utl::error FLW 952 "$change_file holds no edit"
}

# ---------------------------------------------------------------
# Slack through the named pins
# ---------------------------------------------------------------
proc pin_slacks {pins} {
  set slacks [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    set row {}
    foreach {corner kind} {slow max fast max slow min fast min} {
      set paths {}
      if {[llength $pin] > 0} {
        set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
      }
      if {[llength $paths] == 0} {
        lappend row "-"
      } else {
        lappend row [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
    dict set slacks $name $row
  }
  return $slacks
}

set start_slacks [pin_slacks $named_pins]

# ---------------------------------------------------------------
# Edits and global route
# ---------------------------------------------------------------
# The spares and their tie nets are dont_touch, which bars any edit, so
# the flag is lifted from every instance and net that an edit reaches
# and set again afterwards.
eco_routing_layers
global_route -start_incremental

foreach name $new_nets {
  odb::dbNet_create $block $name
}

set held {}
foreach edit $edits {
  lassign $edit number kind iterm target
  set objects [list [$iterm getInst] [$iterm getNet]]
  if {$kind eq "connect"} {
    lappend objects [$block findNet $target]
  }
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

foreach edit $edits {
  lassign $edit number kind iterm target
  set net [$block findNet $target]
  if {$kind eq "connect" && [$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        change_error $number "[$net getName] is driven by [[$other getInst] getName] already"
      }
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$kind eq "connect"} {
    $iterm connect $net
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# Every touched net that keeps a pin ends with exactly one driver, and
# every pin that an edit reached as an input is on a net
set changed [changed_instances]
set touched [touched_nets]
foreach net $touched {
  set drivers [llength [$net getBTerms]]
  if {$drivers + [llength [$net getITerms]] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 953 "net [$net getName] has $drivers drivers after the change"
  }
}
foreach edit $edits {
  set iterm [lindex $edit 2]
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
  }
}

set destroyed [destroy_wires $touched]
global_route -end_incremental
utl::info FLW 955 "[llength $edits] edits, [llength $spares] spares used, [llength $touched] touched nets, $destroyed wires removed"

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
# Antennas are cured by metal bridges alone, since a diode would be a new
# cell. A violation that is left fails the stage.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]
set_thread_count $route_threads

file delete $pnr_dir/1_metal_drc.rpt
detailed_route -output_drc $pnr_dir/1_metal_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter 40 \
  -bridge_antennas \
  -verbose 1
global_connect

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
check_placement
set antenna_count [check_antennas -report_file $pnr_dir/1_metal_antenna.rpt]
file delete $pnr_dir/1_metal_check_drc.rpt
drt::check_drc -output_file $pnr_dir/1_metal_check_drc.rpt
check_supplies

proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set input [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
  return $count
}
set violations [expr {[count_violations $pnr_dir/1_metal_drc.rpt] + [count_violations $pnr_dir/1_metal_check_drc.rpt]}]

# Every instance, fill included, keeps its master, origin and orientation
set placement_changes {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $start_cells $name]} {
    set was [dict get $start_cells $name]
  } elseif {[dict exists $start_fillers $name]} {
    set was [dict get $start_fillers $name]
  } else {
    lappend placement_changes "$name added ($now)"
    continue
  }
  if {$was ne $now} {
    lappend placement_changes "$name was $was, now $now"
  }
}
foreach records [list $start_cells $start_fillers] {
  foreach name [dict keys $records] {
    if {![dict exists $present $name]} {
      lappend placement_changes "$name removed"
    }
  }
}

# ---------------------------------------------------------------
# Rerouted nets
# ---------------------------------------------------------------
# Nets whose wire differs from the start's: the touched nets, and those
# that the router moved to make way for them
set final_wires [wire_records]
lassign [layer_lengths $pnr_dir/1_metal_final_wires.txt] length_columns final_lengths

set rerouted {}
dict for {name data} $final_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $data} {
    lappend rerouted $name
  }
}
dict for {name data} $start_wires {
  if {![dict exists $final_wires $name]} {
    lappend rerouted $name
  }
}

set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
}

proc sum_lengths {lengths names count} {
  set sums [lrepeat $count 0.0]
  foreach name $names {
    if {![dict exists $lengths $name]} {
      continue
    }
    set index 0
    foreach value [dict get $lengths $name] {
      lset sums $index [expr {[lindex $sums $index] + $value}]
      incr index
    }
  }
  return $sums
}

set column_count [llength $length_columns]
set all_final    [sum_lengths $final_lengths [dict keys $final_lengths] $column_count]
set met5_index   [lsearch $length_columns met5_wl]
set met5_length  [expr {$met5_index < 0 ? 0.0 : [lindex $all_final $met5_index]}]

# ---------------------------------------------------------------
# Database and views
# ---------------------------------------------------------------
close_stage 1_metal
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_verilog -include_pwr_gnd $pnr_dir/final_pg.v

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set output [open $report a]
puts $output "Change file $change_file"
puts $output [format "  %-34s %8d" "edits" [llength $edits]]
puts $output [format "  %-34s %8d  %s" "spares used" [llength $spares] \
  [join [lmap inst $spares {$inst getName}]]]
puts $output [format "  %-34s %8d  %s" "new nets" [llength $new_nets] [join $new_nets]]
puts $output [format "  %-34s %8d  %s" "touched nets" [llength $touched] [join $touched_names]]
puts $output [format "  %-34s %8d" "wires removed" $destroyed]
puts $output [format "  %-34s %8d" "nets rerouted" [llength $rerouted]]
puts $output [format "  %-34s %8d" "changed cells (master, place)" [llength $changed]]
puts $output [format "  %-34s %8d" "placement changes, fill included" [llength $placement_changes]]
puts $output [format "  %-34s %8d" "router violations" $violations]
puts $output [format "  %-34s %8d" "antenna violations" $antenna_count]
puts $output [format "  %-34s %8.2f" "signal wire on met5 (um)" $met5_length]
foreach line [lrange $placement_changes 0 19] {
  puts $output "  $line"
}

puts $output "\nRerouted nets by layer (um; vias as a count)"
puts $output [format "  %-10s %15s %15s %15s %15s" layer "touched, start" "touched, final" "all, start" "all, final"]
set touched_start [sum_lengths $start_lengths $touched_names $column_count]
set touched_final [sum_lengths $final_lengths $touched_names $column_count]
set all_start     [sum_lengths $start_lengths $rerouted $column_count]
set all_rerouted  [sum_lengths $final_lengths $rerouted $column_count]
foreach column $length_columns touched_before $touched_start touched_after $touched_final \
        before $all_start after $all_rerouted {
  puts $output [format "  %-10s %15.2f %15.2f %15.2f %15.2f" [regsub {_wl$} [string trimleft $column #] ""] \
    $touched_before $touched_after $before $after]
}
puts $output "  rerouted: [join [lrange [lsort $rerouted] 0 49]][expr {[llength $rerouted] > 50 ? { ...} : {}}]"

puts $output "\nTouched nets by layer (um; vias as a count)"
set layer_names [lmap column $length_columns {regsub {_wl$} [string trimleft $column #] ""}]
puts $output [format "  %-32s %-6s %s" net layout [join [lmap name $layer_names {format %8s $name}] ""]]
foreach name $touched_names {
  foreach layout {start final} lengths [list $start_lengths $final_lengths] {
    set values [lrepeat $column_count 0]
    if {[dict exists $lengths $name]} {
      set values [dict get $lengths $name]
    }
    puts $output [format "  %-32s %-6s %s" $name $layout [join [lmap value $values {format %8s $value}] ""]]
  }
}
puts $output ""
close $output
tee -quiet -file $report -append {report_wire_length -summary -detailed_route}

# Timing of the routed change, extracted as the final stages do
extract_corners $pnr_dir/1_metal
report_corner_slack $report "after the change, extracted parasitics"
set final_slacks [pin_slacks $named_pins]

set output [open $report a]
puts $output "Slack through the pins of the change (ns)"
puts $output [format "  %-40s %-6s %10s %10s %10s %10s" pin layout "setup ss" "setup ff" "hold ss" "hold ff"]
foreach name $named_pins {
  foreach layout {start final} slacks [list $start_slacks $final_slacks] {
    puts $output [format "  %-40s %-6s %10s %10s %10s %10s" $name $layout {*}[dict get $slacks $name]]
  }
}
puts $output ""
close $output

foreach name $new_nets {
  set net [get_nets $name]
  tee -quiet -file $report -append [list report_checks -through $net -path_delay max -corner slow -digits 3]
  tee -quiet -file $report -append [list report_checks -through $net -path_delay min -corner fast -digits 3]
}
tee -quiet -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_checks -path_delay min -corner fast -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# A patch wire on a weak driver shows as a slew or capacitance violation
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
set output [open $report a]
puts $output "Electrical violations after the change: $electrical"
close $output

if {[llength $placement_changes] > 0} {
  utl::error FLW 956 "[llength $placement_changes] instances added, removed, moved or resized, see $report"
}
if {$violations > 0} {
  utl::error FLW 957 "$violations router violations, see $pnr_dir/1_metal_drc.rpt and 1_metal_check_drc.rpt"
}
if {$antenna_count > 0} {
  utl::error FLW 958 "$antenna_count antenna violations, see $pnr_dir/1_metal_antenna.rpt"
}
if {$met5_length > 0} {
  utl::error FLW 959 "[format %.2f $met5_length] um of signal wire on met5"
}
foreach {kind count} $electrical {
  if {$count > 0} {
    utl::error FLW 960 "$count max $kind violations, see $report"
  }
}
