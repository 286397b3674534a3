# ---------------------------------------------------------------
# common.tcl  procedures shared by the layout stages
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Views and databases
# ---------------------------------------------------------------
proc read_timing_views {} {
  read_liberty $::cell_liberty
  foreach liberty $::sram_liberties {
    read_liberty $liberty
  }
}

proc open_stage {database} {
  set_thread_count $::thread_count
  read_db $::pnr_dir/$database
  read_timing_views
  read_constraints_strict $::sdc_file
  source $::layer_rc_file
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::repair_dont_use
}

proc close_stage {stage} {
  set ::stage_name $stage
  write_db $::pnr_dir/$stage.odb
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# OpenSTA only warns when a get_* query matches nothing, and the command
# then applies to an empty list. Capture the warnings and stop on them.
proc read_constraints_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 101 "reading $file failed: $message"
  }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\..*$} $log]
  if {[llength $unmatched] > 0} {
    utl::error FLW 102 "[llength $unmatched] queries in $file match nothing"
  }
}

proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set output [open $report w]
  puts $output $log
  close $output
  # Spare flip-flops have their clock tied low, so their pins alone may
  # stand as unclocked
  set problems {}
  set spare_pin "^  ${::spare_prefix}_\[0-9\]+_\[a-z0-9\]+_\[0-9\]+/CLK\$"
  foreach warning [regexp -all -inline {Warning: There (?:are|is) [0-9]+ [^\n]*(?:\n  [^\n]*)*} $log] {
    set lines [split $warning "\n"]
    set pins [lrange $lines 1 end]
    if {[regexp {unclocked register/latch pins?\.$} [lindex $lines 0]] && [llength $pins] > 0 &&
        [llength [lsearch -all -inline -regexp -not $pins $spare_pin]] == 0} {
      puts "constraint check: [llength $pins] unclocked pins, all spare flip-flop clocks"
      continue
    }
    lappend problems [lindex $lines 0]
  }
  if {[llength $problems] > 0} {
    utl::error FLW 103 "constraint check: [join $problems {; }] (see $report)"
  }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Every pin but the fixed clk_core goes to its edge, placed by connectivity.
# A layout that must keep another's pins (pin_def) takes each signal pin's
# layer, shape and place from that layout's DEF instead, and the base from
# its released pin list (pin_list).
proc place_io_pins {} {
  if {$::pin_def ne ""} {
    place_pins_from_def $::pin_def
    return
  }
  if {$::pin_list ne ""} {
    place_pins_from_list $::pin_list
    return
  }
  set_io_pin_constraint -pin_names [port_names $::pins_west]  -region left:*
  set_io_pin_constraint -pin_names [port_names $::pins_east]  -region right:*
  set_io_pin_constraint -pin_names [port_names $::pins_south] -region bottom:*
  place_pins \
    -hor_layers       $::pin_hor_layer \
    -ver_layers       $::pin_ver_layer \
    -min_distance     $::pin_min_distance \
    -corner_avoidance $::pin_corner_avoid
}

proc place_pins_from_def {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nPINS " $text]
  set end   [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    utl::error FLW 105 "$path has no PINS section"
  }
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
  set placed 0
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;}
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set factor [expr {[$block getDbUnitsPerMicron] / $units}]
  set pins   [regexp -all -inline -- $pattern [string range $text $start $end]]

  # A layout in another outline keeps each pin's edge and order: the
  # places are moved onto the new edges (map_pin_places)
  regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> die_x0 die_y0 die_x1 die_y1
  set die [$block getDieArea]
  if {$die_x1 * $factor != [$die xMax] || $die_y1 * $factor != [$die yMax]} {
    set pins [map_pin_places $pins [expr {$die_x1 * $factor}] [expr {$die_y1 * $factor}] $factor]
    set factor 1
  }

  # The shapes are copied to the database unit, since the pin placer
  # would move a centre that falls off the manufacturing grid
  foreach {match name layer x0 y0 x1 y1 status x y} $pins {
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      utl::error FLW 108 "$path has a pin $name that the design lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {($x + $x0) * $factor}] [expr {($y + $y0) * $factor}] [expr {($x + $x1) * $factor}] [expr {($y + $y1) * $factor}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr placed
  }
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 106 "$path places $placed signal pins, the design has $signals"
  }
  utl::info FLW 107 "$placed pins placed as in $path"
}

# Pin list columns: port, direction, edge, order, layer, centre x and y,
# and the shape's corners x1 y1 x2 y2, all in um from the die's origin
proc place_pins_from_list {path} {
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set file   [open $path]
  set placed 0
  while {[gets $file line] >= 0} {
    if {[regexp {^# die (\S+) (\S+) (\S+) (\S+) um} $line -> x0 y0 x1 y1]} {
      if {round($x1 * $dbu) != [$die xMax] || round($y1 * $dbu) != [$die yMax]} {
        utl::error FLW 113 "$path is for a die of $x1 x $y1 um"
      }
      continue
    }
    if {[string match "#*" $line] || [string match "port *" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 11} {
      utl::error FLW 114 "$path has a line that is not a pin: $line"
    }
    lassign $line name direction edge order layer x y x1 y1 x2 y2

    # supply straps come from the grid stage
    if {$edge eq "core"} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 108 "$path has a pin $name that the design lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $file
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 106 "$path places $placed signal pins, the design has $signals"
  }
  utl::info FLW 107 "$placed pins placed as in $path"
}

# Pins of a layout in a larger outline, moved onto this one's edges.
# Along the west edge they spread over pin_west_span, and along the east
# edge the places scale with the die's height.
# Along the south edge they scale on each side of clk_core, whose place
# comes from clk_core_x, so that it stays below the gap between the lane
# columns. Each centre is snapped to its layer's track; the edge, the
# order along it and the shapes stay as they were.
proc map_pin_places {pins old_width old_height factor} {
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set die    [$block getDieArea]
  set width  [$die xMax]
  set height [$die yMax]
  set core   [$block getCoreArea]
  set dbu    [$block getDbUnitsPerMicron]

  set clock_old ""
  foreach {match name layer x0 y0 x1 y1 status x y} $pins {
    if {$name eq "clk_core"} {
      set clock_old [expr {$x * $factor}]
    }
  }
  if {$clock_old eq ""} {
    utl::error FLW 109 "the pin DEF has no clk_core"
  }
  set clock_new [expr {[$core xMin] + round($::clk_core_x * $dbu)}]

  set west_old {}
  foreach {match name layer x0 y0 x1 y1 status x y} $pins {
    if {($x + $x0) * $factor <= 0} {
      lappend west_old [expr {$y * $factor}]
    }
  }
  if {$::pin_west_span ne ""} {
    lassign $::pin_west_span west_low west_high
    set west_low  [expr {round($west_low * $dbu)}]
    set west_high [expr {round($west_high * $dbu)}]
    set west_first [tcl::mathfunc::min {*}$west_old]
    set west_last  [tcl::mathfunc::max {*}$west_old]
  }

  set mapped {}
  set places {}
  foreach {match name layer x0 y0 x1 y1 status x y} $pins {
    set x  [expr {$x * $factor}]
    set y  [expr {$y * $factor}]
    set x0 [expr {$x0 * $factor}]
    set y0 [expr {$y0 * $factor}]
    set x1 [expr {$x1 * $factor}]
    set y1 [expr {$y1 * $factor}]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$x + $x0 <= 0} {
      set edge W
      if {$::pin_west_span ne ""} {
        set y [expr {$west_low + round(double($y - $west_first) * ($west_high - $west_low) / ($west_last - $west_first))}]
      } else {
        set y [expr {round(double($y) * $height / $old_height)}]
      }
    } elseif {$x + $x1 >= $old_width} {
      set edge E
      set x [expr {$x - $old_width + $width}]
      set y [expr {round(double($y) * $height / $old_height)}]
    } elseif {$y + $y0 <= 0} {
      set edge S
      if {$x <= $clock_old} {
        set x [expr {round(double($x) * $clock_new / $clock_old)}]
      } else {
        set x [expr {$clock_new + round(double($x - $clock_old) * ($width - $clock_new) / ($old_width - $clock_old))}]
      }
    } else {
      utl::error FLW 110 "pin $name is on no west, east or south edge of the pin DEF"
    }
    if {$edge eq "S"} {
      lassign [$grid getGridPatternX 0] origin count step
      set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
      set along $x
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set y [expr {$origin + round(double($y - $origin) / $step) * $step}]
      set along $y
    }
    if {[dict exists $places $edge,$along]} {
      utl::error FLW 111 "pins $name and [dict get $places $edge,$along] fall on one track"
    }
    dict set places $edge,$along $name
    lappend mapped $match $name $layer $x0 $y0 $x1 $y1 $status $x $y
  }
  utl::info FLW 112 [format "%d pins moved from a %.2f x %.2f um die" [expr {[llength $pins] / 10}] \
    [expr {double($old_width) / $dbu}] [expr {double($old_height) / $dbu}]]
  return $mapped
}

# ---------------------------------------------------------------
# Cell use
# ---------------------------------------------------------------
proc set_repair_dont_use {} {
  set_dont_use [concat $::banned_delay_cells $::banned_mux_cells]
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
proc sram_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc lane_index {inst} {
  if {![regexp {gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 110 "lane SRAM [$inst getName] has no lane index in its name"
  }
  return $index
}

proc hist_index {inst} {
  if {![regexp {u_hist_ram([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 111 "history SRAM [$inst getName] has no antenna index in its name"
  }
  return $index
}

# Every macro placed and fixed, R0 or MX, inside the core, on the site grid,
# with the top edge on its grid offset, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set pitch [expr {round($::macro_grid_pitch * $dbu)}]
  set offset [expr {round($::macro_grid_offset * $dbu)}]
  set macros [sram_instances]
  if {[llength $macros] != 6} {
    utl::error FLW 120 "found [llength $macros] SRAM macros, expected 6"
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 121 "$name is not fixed"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      utl::warn FLW 122 "$name is turned [$inst getOrient], so its supply bars leave the upright"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 123 "$name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      utl::warn FLW 124 "$name is off the site grid"
      incr faults
    }
    if {([$box yMax] - $offset) % $pitch != 0} {
      utl::warn FLW 125 "$name has its top edge off the macro grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set rect [$other getBBox]
      if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax]
          && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
        utl::warn FLW 126 "$name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 127 "$faults macro placement faults"
  }
}

# ---------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------
# Before legalisation the cells sit off the rails, so the grid alone is
# checked until then
proc check_supplies {{cells_legal 1}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$unconnected < 10} {
          utl::warn FLW 130 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 131 "$unconnected supply pins are unconnected"
  }
  foreach net [list $::power_net $::ground_net] {
    if {$cells_legal} {
      check_power_grid -net $net -error_file $::pnr_dir/grid_$net.rpt
    } else {
      check_power_grid -net $net -error_file $::pnr_dir/grid_$net.rpt -floorplanning
    }
  }
}

# ---------------------------------------------------------------
# Timing
# ---------------------------------------------------------------
# Worst slack and total negative slack of each clock's setup paths
proc report_clock_slack {report} {
  set output [open $report w]
  foreach channel [list stdout $output] {
    puts $channel [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set worst "-"
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_group $clock -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [$path slack]
      if {$worst eq "-"} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne "-"} {
      set worst [format %.3f [sta::time_sta_ui $worst]]
    }
    set total [format %.3f [sta::time_sta_ui $total]]
    foreach channel [list stdout $output] {
      puts $channel [format "%-10s %10s %12s %10d" $clock $worst $total $failing]
    }
  }
  puts $output ""
  close $output
  report_checks -path_delay max -group_path_count 3 >> $report
}

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it
proc report_utilization {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[regexp {__(tap|decap|fill)} [$master getName]]} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set output [open $report w]
  foreach channel [list stdout $output] {
    foreach kind {cells taps macros} {
      puts $channel [format "%-22s %8d %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    puts $channel [format "%-22s %8s %12.0f um2" core "" $core_area]
    puts $channel [format "%-22s %8s %11.1f%%" utilization "" [expr {100.0 * $used / $core_area}]]
  }
  close $output
}
