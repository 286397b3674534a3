# ---------------------------------------------------------------
# downsize.tcl  power recovery on the routed layout
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_common.tcl

# The stage times the layout's own SDC, as the repairs do: its bound on
# the trees of the static test pins keeps them from being downsized
# into slews that sign-off would not time, and its functional paths
# hold the stop.
open_corners 10_droute.odb
set_dont_use $eco_delay_cells
set report $pnr_dir/10_downsize.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
file delete $report

# ---------------------------------------------------------------
# Start
# ---------------------------------------------------------------
# The routed nets carry their extraction; the records of the start let
# the routing below find the cells that change and their nets.
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/10_droute.$corner.spef
}
write_start_records $pnr_dir/10_downsize_cells.txt $pnr_dir/10_downsize_nets.txt $pnr_dir/10_downsize_fillers.txt
read_start_records $pnr_dir/10_downsize_cells.txt $pnr_dir/10_downsize_nets.txt
report_corner_slack $report "routed, before downsizing"
set start_worst [worst_slack -max -corner slow]

# ---------------------------------------------------------------
# Early clock sinks
# ---------------------------------------------------------------
# With clock_skew_goal set, the clk_core sinks whose early arrival lies
# more than the goal ahead of the latest late arrival get a pad of their
# own: a clock buffer before just those pins of their cluster, at the
# pins' centre, the smallest of clock_sink_pad_ladder for their load,
# routed with the downsized cells. Routing made the earliest
# sinks up to 0.13 ns earlier than the tree stage had estimated. The
# early arrival at the slow corner is the late one scaled by the SDC's
# OCV derates, 0.95 over 1.05, since both corners are loaded here.
if {$clock_skew_goal > 0} {
  set sink_pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend sink_pins $pin
    }
  }
  set ocv_ratio [expr {0.95 / 1.05}]
  set late  [tcl::mathfunc::max {*}[lmap pin $sink_pins {get_property $pin arrival_max_rise}]]
  set early [expr {$ocv_ratio * [tcl::mathfunc::min {*}[lmap pin $sink_pins {get_property $pin arrival_max_rise}]]}]
  set early_groups [dict create]
  foreach pin $sink_pins {
    if {$ocv_ratio * [get_property $pin arrival_max_rise] < $late - $clock_skew_goal} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early_groups [[$iterm getNet] getName] $iterm
    }
  }
  set sink_pads 0
  dict for {net_name iterms} $early_groups {
    incr sink_pads
    set load 0.0
    foreach iterm $iterms {
      set lib_pin [lindex [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      set load [expr {$load + [get_property $lib_pin capacitance]}]
    }
    foreach {cell limit} $clock_sink_pad_ladder {
      if {$load <= $limit} {
        break
      }
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_core_sink_pad_$sink_pads]
    set net [odb::dbNet_create $block clk_core_sink_pad_net_$sink_pads]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$block findNet $net_name]
    [$pad findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $pad setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $pad setPlacementStatus PLACED
    $pad setDoNotTouch 1
  }
  utl::info FLW 914 [format "clk_core sinks %.3f to %.3f ns, %.3f ns apart: %d pads before early sinks for a goal of %.2f ns" \
    $early $late [expr {$late - $early}] $sink_pads $clock_skew_goal]
  global_connect
}

# ---------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------
# Logic cells and flip-flops with a smaller drive of their own family.
# The clock tree, the held port buffers, the spares and the tie cells
# are dont_touch or fixed, and the physical cells have no smaller twin.
set library_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set library_masters [$master getName] $master
  }
}
set barred {}
foreach pattern [concat $repair_dont_use $eco_delay_cells $banned_delay_cells $banned_mux_cells] {
  foreach name [dict keys $library_masters $pattern] {
    lappend barred $name
  }
}

# The next smaller drive of each master's family
set smaller_masters [dict create]
set drives  [dict create]
dict for {name master} $library_masters {
  if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name -> family drive] && $name ni $barred} {
    dict lappend drives $family [list $drive $master]
  }
}
dict for {family list} $drives {
  set sorted [lsort -integer -index 0 $list]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    dict set smaller_masters [[lindex $sorted $index 1] getName] [lindex $sorted [expr {$index - 1}] 1]
  }
}

proc smaller_master {master_name} {
  if {[dict exists $::smaller_masters $master_name]} {
    return [dict get $::smaller_masters $master_name]
  }
  return ""
}

set skip_families {clkbuf clkinv clkinvlp clkdlybuf4s25 clkdlybuf4s50 sdlclkp dlclkp conb tapvpwrvgnd decap fill diode}
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  regexp {^sky130_fd_sc_hd__([a-z0-9]+)_[0-9]+$} $master_name -> family
  if {![info exists family] || $family in $skip_families} {
    unset -nocomplain family
    continue
  }
  unset family
  if {[smaller_master $master_name] ne ""} {
    lappend candidates $inst
  }
}
utl::info FLW 901 "[llength $candidates] cells have a smaller drive"

# Cells on the paths from the ports of downsize_keep_from keep their
# size. The reset pins' paths through the test-mode bypass cross the die
# on long buffer chains, and downsizing took them from 3.1 ns of slack
# to its own floor on the low-power database (run lp-7).
if {[llength $downsize_keep_from] > 0} {
  set kept [dict create]
  foreach path_end [find_timing_paths -path_delay max -from [get_ports $downsize_keep_from] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        dict set kept [get_full_name [$pin instance]] 1
      }
    }
  }
  set candidates [lmap inst $candidates {expr {[dict exists $kept [$inst getName]] ? [continue] : $inst}}]
  utl::info FLW 912 "[dict size $kept] cells on the paths from $downsize_keep_from keep their size,\
    [llength $candidates] cells left to downsize"
}

# ---------------------------------------------------------------
# Downsizing
# ---------------------------------------------------------------
# Each cell steps down one drive at a time while every path through it
# keeps downsize_margin of setup slack at the slow corner, plus a guard
# for the routing of its nets; a step that leaves less, or a slew on its
# output above downsize_slew, is taken back.
set floor [expr {$downsize_margin + $downsize_guard}]
set slew_limit $downsize_slew

proc worst_pin_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}

set steps    0
set reverted 0
set changed_cells [dict create]
set first_master  [dict create]
foreach inst $candidates {
  while {1} {
    set master [$inst getMaster]
    set next_master [smaller_master [$master getName]]
    if {$next_master eq "" || [worst_pin_slack $inst] < $floor} {
      break
    }
    $inst swapMaster $next_master
    if {[worst_pin_slack $inst] < $floor || [output_slew $inst] > $slew_limit} {
      $inst swapMaster $master
      incr reverted
      break
    }
    incr steps
    if {![dict exists $changed_cells [$inst getName]]} {
      dict set first_master [$inst getName] [$master getName]
    }
    dict set changed_cells [$inst getName] 1
  }
}
utl::info FLW 902 "downsizing: $steps steps on [dict size $changed_cells] cells, $reverted taken back"

# Electrical repair of what is left over the limits, with margins for
# the routing to come, as the ECO repairs
repair_design -slew_margin 10 -cap_margin 10
report_corner_slack $report "after downsizing, before routing"

# ---------------------------------------------------------------
# Hold
# ---------------------------------------------------------------
# A smaller cell loads its driver less, which can speed a side path, so
# hold is checked again and mended with buffers as in the ECO.
set hold_margin 0.02
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# The list of the tree stage's repair goes on with these buffers. A
# line from an earlier run of this stage is kept only once, and only if
# its cell is in the layout.
set listed [dict create]
set file [open $pnr_dir/hold_buffers.txt]
while {[gets $file line] >= 0} {
  set name [lindex $line 0]
  if {[dict exists $before_hold $name]} {
    dict set listed $name $line
  }
}
close $file
set hold_file [open $pnr_dir/hold_buffers.txt w]
dict for {name line} $listed {
  puts $hold_file $line
}
set hold_count 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $hold_file [format "%s %s %.3f" [$inst getName] [$master getName] $area]
  incr hold_count
}
close $hold_file
utl::info FLW 903 "hold repair added $hold_count buffers"

# ---------------------------------------------------------------
# Legalisation and routing
# ---------------------------------------------------------------
# Only the changed cells move; their nets are routed again, and any
# antenna that the new wires make is repaired as in the ECO.
set changed [changed_instances]
if {[llength $changed] > 0} {
  legalize_only $changed
}
eco_routing_layers
lassign [eco_global_route] touched destroyed
utl::info FLW 904 "[llength $changed] changed cells, [llength $touched] touched nets, $destroyed wires removed"

set route_threads  [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]
set antenna_rounds 3
set_thread_count $route_threads

file delete $pnr_dir/10_downsize_drc.rpt
eco_detailed_route $pnr_dir/10_downsize_drc.rpt
set antenna_count [check_antennas -report_file $pnr_dir/10_downsize_antenna.rpt]
set round 0
while {$antenna_count > 0 && $round < $antenna_rounds} {
  incr round
  utl::info FLW 905 "antenna round $round: $antenna_count violations"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  eco_detailed_route $pnr_dir/10_downsize_drc.rpt
  set antenna_count [check_antennas -report_file $pnr_dir/10_downsize_antenna.rpt]
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
close_stage 10_downsize

set violations 0
if {[file exists $pnr_dir/10_downsize_drc.rpt]} {
  set drc [open $pnr_dir/10_downsize_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set output [open $report a]
puts $output "downsized cells: [dict size $changed_cells] in $steps steps, $reverted steps taken back"
puts $output "hold buffers added: $hold_count"
puts $output "router violations left: $violations"
puts $output "antenna violations: $antenna_count\n"
close $output
extract_corners $pnr_dir/10_downsize
report_corner_slack $report "downsized and routed, extracted parasitics"
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set limits [utl::teeStringEnd]
set electrical [regexp -all -line {\(VIOLATED\)$} $limits]
set output [open $report a]
puts $output "slew and capacitance violations: $electrical\n$limits"
close $output

# A downsized cell whose routed net breaks the slew limit, or passes
# downsize_routed_slew where that is set, goes back to its first size,
# and the touched nets are routed again. The routing of a few nets can
# take a detour that the estimate before routing missed.
set slew_rounds 2
set slew_round  0
while {$slew_round < $slew_rounds} {
  if {$electrical > 0} {
    regexp -line {\s([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $limits -> routed_limit
    set routed_limit [expr {$routed_limit - 0.01}]
    if {$downsize_routed_slew > 0} {
      set routed_limit [expr {min($routed_limit, $downsize_routed_slew)}]
    }
  } elseif {$downsize_routed_slew > 0} {
    set routed_limit $downsize_routed_slew
  } else {
    break
  }
  incr slew_round
  set restored 0
  foreach name [dict keys $changed_cells] {
    set inst [$block findInst $name]
    if {[output_slew $inst] > $routed_limit} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $first_master $name]]
      dict unset changed_cells $name
      incr restored
    }
  }
  utl::info FLW 911 "slew round $slew_round: $electrical violations, $restored cells taken back to their first size"
  if {$restored == 0} {
    break
  }
  legalize_only [changed_instances]
  eco_global_route
  eco_detailed_route $pnr_dir/10_downsize_drc.rpt
  set antenna_count [check_antennas -report_file $pnr_dir/10_downsize_antenna.rpt]
  close_stage 10_downsize
  set violations 0
  if {[file exists $pnr_dir/10_downsize_drc.rpt]} {
    set drc [open $pnr_dir/10_downsize_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  extract_corners $pnr_dir/10_downsize
  report_corner_slack $report "after slew round $slew_round, extracted parasitics"
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set limits [utl::teeStringEnd]
  set electrical [regexp -all -line {\(VIOLATED\)$} $limits]
  set output [open $report a]
  puts $output "slew round $slew_round: $restored cells taken back, router violations $violations,\
    antenna violations $antenna_count, slew and capacitance violations $electrical\n$limits"
  close $output
}

# ---------------------------------------------------------------
# Drive rounds
# ---------------------------------------------------------------
# Where downsize_drive_slew is set, every cell whose output drives a load
# pin past it in the flow's extraction steps up one drive of its family,
# downsized or not, and the touched nets are routed again. The take-back
# above reaches only the downsized cells, and the sign-off's extraction
# reads the slews of long nets of small drivers a few percent above the
# flow's.
if {$downsize_drive_slew > 0} {
  set larger_masters [dict create]
  dict for {family list} $drives {
    set sorted [lsort -integer -index 0 $list]
    for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
      dict set larger_masters [[lindex $sorted $index 1] getName] [lindex $sorted [expr {$index + 1}] 1]
    }
  }
  set drive_rounds 2
  set drive_round  0
  while {$drive_round < $drive_rounds} {
    incr drive_round
    set over    0
    set stepped 0
    set names   {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_[0-9]+$} $master_name -> family] || $family in $skip_families} {
        continue
      }
      if {[output_slew $inst] <= $downsize_drive_slew} {
        continue
      }
      incr over
      if {[dict exists $larger_masters $master_name]} {
        $inst swapMaster [dict get $larger_masters $master_name]
        lappend names "[$inst getName] $master_name -> [[$inst getMaster] getName]"
        incr stepped
      }
    }
    utl::info FLW 915 "drive round $drive_round: $over cells drive a slew over $downsize_drive_slew ns, $stepped stepped up"
    set output [open $report a]
    puts $output "drive round $drive_round: $over cells over $downsize_drive_slew ns, $stepped stepped up"
    foreach name $names {
      puts $output "  $name"
    }
    close $output
    if {$stepped == 0} {
      break
    }
    legalize_only [changed_instances]
    eco_global_route
    eco_detailed_route $pnr_dir/10_downsize_drc.rpt
    set antenna_count [check_antennas -report_file $pnr_dir/10_downsize_antenna.rpt]
    close_stage 10_downsize
    set violations 0
    if {[file exists $pnr_dir/10_downsize_drc.rpt]} {
      set drc [open $pnr_dir/10_downsize_drc.rpt]
      set violations [regexp -all -line {^\s*violation type:} [read $drc]]
      close $drc
    }
    extract_corners $pnr_dir/10_downsize
    report_corner_slack $report "after drive round $drive_round, extracted parasitics"
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set limits [utl::teeStringEnd]
    set electrical [regexp -all -line {\(VIOLATED\)$} $limits]
    set output [open $report a]
    puts $output "drive round $drive_round: router violations $violations, antenna violations\
      $antenna_count, slew and capacitance violations $electrical\n$limits"
    close $output
  }
}

# The stop holds after routing too: a layout whose slow-corner setup
# slack fell under the margin fails here rather than at sign-off.
set worst [worst_slack -max -corner slow]
source $flow_dir/report_eco.tcl
if {$violations > 0} {
  utl::error FLW 906 "$violations router violations left, see $pnr_dir/10_downsize_drc.rpt"
}
if {$antenna_count > 0} {
  utl::error FLW 907 "$antenna_count antenna violations, see $pnr_dir/10_downsize_antenna.rpt"
}
if {$electrical > 0} {
  utl::error FLW 910 "$electrical slew or capacitance violations after routing, see $report"
}
if {$worst < min($downsize_margin, $start_worst) - 0.01} {
  utl::error FLW 908 [format "setup slack %.3f ns at the slow corner is under the downsizing stop of %.2f ns" $worst $downsize_margin]
}
