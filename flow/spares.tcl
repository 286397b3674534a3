# ---------------------------------------------------------------
# spares.tcl  spare cell groups for metal-only changes
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------
# A group's box, in the core and clear of every SRAM and its halo
set group_width  [expr {round($spare_group_width * $dbu)}]
set group_height [expr {$spare_group_rows * $row_height}]
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc group_fits {x y} {
  set x_high [expr {$x + $::group_width}]
  set y_high [expr {$y + $::group_height}]
  if {$x < [$::core xMin] || $y < [$::core yMin] || $x_high > [$::core xMax] || $y_high > [$::core yMax]} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box x_low y_low box_x_high box_y_high
    if {$x < $box_x_high && $x_high > $x_low && $y < $box_y_high && $y_high > $y_low} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------
# Group places
# ---------------------------------------------------------------
# The groups must reach the placed logic and the pins, binned to the
# sweep step and widened by the spread, since legalisation, the clock
# tree and repair place cells beside them. A cell that global placement left over an SRAM
# counts at the nearest edge of its keep-out, where legalisation puts it.
# A group's place is the centre of its box.
set step   [expr {round($spare_sweep_step * $dbu)}]
set spread [expr {round($spare_logic_spread / $spare_sweep_step)}]
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tap|decap|fill)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keep_out $keep_outs {
    lassign $keep_out x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      set edges [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
                      [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    }
  }
  dict set bins "[expr {$x / $step}] [expr {$y / $step}]" 1
}
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {$found} {
    dict set bins "[expr {$x / $step}] [expr {$y / $step}]" 1
  }
}

set targets {}
set widened [dict create]
foreach bin [dict keys $bins] {
  lassign $bin column row
  for {set dx -$spread} {$dx <= $spread} {incr dx} {
    for {set dy -$spread} {$dy <= $spread} {incr dy} {
      set x [expr {($column + $dx) * $step + $step / 2}]
      set y [expr {($row + $dy) * $step + $step / 2}]
      if {[dict exists $widened "$x $y"] || $x < [$core xMin] || $x > [$core xMax] ||
          $y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      dict set widened "$x $y" 1
      set over 0
      foreach keep_out $keep_outs {
        lassign $keep_out x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
          set over 1
        }
      }
      if {!$over} {
        lappend targets [list $x $y]
      }
    }
  }
}

# Groups first stand on a checkerboard lattice of the pitch: the diamonds
# of Manhattan radius one pitch around its points tile the plane. A point
# that lands on an SRAM moves to the nearest place where a group fits, and
# one that reaches no logic is dropped. A sweep then adds a group for any
# logic still beyond a pitch, at whichever place beside it reaches most of
# the logic left out. Of the checkerboard's two phases, the one that needs the
# fewest groups is kept.
set pitch [expr {round($spare_pitch * $dbu)}]

proc reached {center_x center_y targets} {
  set inside {}
  foreach target $targets {
    lassign $target x y
    if {abs($x - $center_x) + abs($y - $center_y) <= $::pitch} {
      lappend inside $target
    }
  }
  return $inside
}

proc beyond {center_x center_y targets} {
  set outside {}
  foreach target $targets {
    lassign $target x y
    if {abs($x - $center_x) + abs($y - $center_y) > $::pitch} {
      lappend outside $target
    }
  }
  return $outside
}

set offsets {}
set half_parts [expr {$spare_offset_parts / 2}]
for {set part -$half_parts} {$part <= $half_parts} {incr part} {
  lappend offsets [expr {$part * $pitch / $spare_offset_parts}]
}
set shifts {}
foreach dx $offsets {
  foreach dy $offsets {
    lappend shifts [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set shifts [lsort -integer -index 0 $shifts]

proc center_fits {x y} {
  return [group_fits [expr {$x - $::group_width / 2}] [expr {$y - $::group_height / 2}]]
}

proc plan_groups {phase targets} {
  global core pitch shifts offsets
  set centers {}
  for {set column 0} {[$core xMin] + $column * $pitch + $pitch / 2 <= [$core xMax]} {incr column} {
    for {set row 0} {[$core yMin] + $row * $pitch + $pitch / 2 <= [$core yMax]} {incr row} {
      if {($column + $row + $phase) % 2} {
        continue
      }
      set lattice_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
      set lattice_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
      foreach shift $shifts {
        lassign $shift distance dx dy
        set x [expr {$lattice_x + $dx}]
        set y [expr {$lattice_y + $dy}]
        if {[center_fits $x $y]} {
          if {[llength [reached $x $y $targets]] > 0} {
            lappend centers [list $x $y]
          }
          break
        }
      }
    }
  }
  set lattice_count [llength $centers]

  set left $targets
  foreach center $centers {
    set left [beyond {*}$center $left]
  }
  while {[llength $left] > 0} {
    lassign [lindex $left 0] target_x target_y
    set best {}
    set best_count 0
    foreach dx $offsets {
      foreach dy $offsets {
        set x [expr {$target_x + $dx}]
        set y [expr {$target_y + $dy}]
        if {![center_fits $x $y]} {
          continue
        }
        set count [llength [reached $x $y $left]]
        if {abs($dx) + abs($dy) <= $pitch && $count > $best_count} {
          set best [list $x $y]
          set best_count $count
        }
      }
    }
    if {$best eq {}} {
      utl::error FLW 602 "no spare group fits within a pitch of the logic at\
        [expr {double($target_x) / [[ord::get_db_block] getDbUnitsPerMicron]}]\
        [expr {double($target_y) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
    }
    lappend centers $best
    set left [beyond {*}$best $left]
  }
  return [list $lattice_count $centers]
}

set centers {}
foreach phase {0 1} {
  lassign [plan_groups $phase $targets] lattice_count planned
  puts "Lattice phase $phase: [llength $planned] groups, $lattice_count on the lattice"
  if {[llength $centers] == 0 || [llength $planned] < [llength $centers]} {
    set centers $planned
  }
}
puts "Spare groups: [llength $centers] at a pitch of $spare_pitch um"

# ---------------------------------------------------------------
# Groups
# ---------------------------------------------------------------
# Inputs are tied through the group's own tie cell, outputs stay open.
# The flip-flops' clock, data and scan pins go low and their reset high,
# so they are no clock sinks and stay out of the chains.
set tie_master [[ord::get_db] findMaster $spare_tie_master]
set spares {}
set ties {}
set group 0
foreach center [lsort -integer -index 1 [lsort -integer -index 0 $centers]] {
  lassign $center center_x center_y
  set anchor_x [expr {$center_x - $group_width / 2}]
  set anchor_y [expr {$center_y - $group_height / 2}]
  set anchor_x [expr {[$core xMin] + ($anchor_x - [$core xMin]) / $site_width * $site_width}]
  set anchor_y [expr {[$core yMin] + ($anchor_y - [$core yMin]) / $row_height * $row_height}]
  set prefix [format "%s_%03d" $spare_prefix $group]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setLocation $anchor_x $anchor_y
  $tie setPlacementStatus PLACED
  lappend ties $tie

  set x [expr {$anchor_x + [$tie_master getWidth] + 2 * $site_width}]
  set row 0
  foreach entry $spare_group {
    lassign $entry function cell count
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
      utl::error FLW 601 "spare cell $cell is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$x + [$master getWidth] > $anchor_x + $group_width} {
        set x $anchor_x
        incr row
      }
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      $inst setLocation $x [expr {$anchor_y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend spares $inst
    }
  }
  incr group
}
global_connect

# ---------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------
# The groups are legalised with the globally placed cells, then fixed, so
# that later legalisation moves the logic around them.
set_placement_padding -masters $spare_tie_master -left $conb_padding -right $conb_padding
detailed_placement
foreach inst [concat $ties $spares] {
  $inst setPlacementStatus FIRM
}

# The tree builder stops on a flip-flop under dont_touch, so the flops are
# left free, and the gates, ties and tie nets are held.
foreach inst [concat $ties $spares] {
  if {![regexp {__s?df} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach tie $ties {
  foreach pin {LO HI} {
    [[$tie findITerm $pin] getNet] setDoNotTouch 1
  }
}

# ---------------------------------------------------------------
# Spare list
# ---------------------------------------------------------------
set output [open $pnr_dir/spares.txt w]
puts $output [format "%-24s %-28s %6s %10s %10s" instance cell group x_um y_um]
foreach inst [concat $ties $spares] {
  regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> number
  lassign [$inst getLocation] x y
  puts $output [format "%-24s %-28s %6s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    $number [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $output
puts "Spare cells: [llength $spares] in $group groups, with [llength $ties] tie cells"

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_placement -verbose -report_file_name $pnr_dir/5_spares_placement.rpt
check_constraints $pnr_dir/5_spares_constraints.rpt
check_supplies
close_stage 5_spares
source [file join [file dirname [info script]] report_eco.tcl]
