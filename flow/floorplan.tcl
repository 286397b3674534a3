# ---------------------------------------------------------------
# floorplan.tcl  outline, macros, pins, taps and channels
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count

# ---------------------------------------------------------------
# Views and netlist
# ---------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_timing_views
read_verilog $netlist_file
link_design $design_top
read_constraints_strict $sdc_file
source $layer_rc_file

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width   [expr {double([$site getWidth]) / $dbu}]
set row_height   [expr {double([$site getHeight]) / $dbu}]
set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set margin_x     [expr {$margin_sites * $site_width}]
set margin_y     [expr {$margin_rows * $row_height}]
set die_width    [expr {$core_width + 2.0 * $margin_x}]
set die_height   [expr {$core_height + 2.0 * $margin_y}]

puts [format "Cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Core margins %.2f um (x) and %.2f um (y)" $margin_x $margin_y]

# Outline against its requirement: aspect ratio and die area
set die_area [expr {$die_width * $die_height}]
set aspect   [expr {$die_width / $die_height}]
puts [format "Die area %.0f um2 (at most %.0f), aspect ratio %.4f (%.4f)" $die_area $die_area_max $aspect $aspect_ratio]
if {abs($aspect / $aspect_ratio - 1.0) > $aspect_tolerance} {
  utl::error FLW 204 [format "outline %.2f x %.2f um is %.4f:1, off %.1f:1" $die_width $die_height $aspect $aspect_ratio]
}
if {$die_area > $die_area_max} {
  utl::error FLW 205 [format "die area %.0f um2 is over %.0f um2" $die_area $die_area_max]
}

# Check of the frozen outline: the 1.5:1 die whose core, inset by the
# margin, holds the cells and macros at the target utilization
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set margin_sum  [expr {2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set height_estimate [expr {($margin_sum + sqrt($margin_sum * $margin_sum
                        - 4.0 * $aspect_ratio * (4.0 * $core_margin * $core_margin - $core_target)))
                        / (2.0 * $aspect_ratio)}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline for this netlist %.2f x %.2f um; starting utilization in the frozen outline %.2f%%" \
        [expr {$aspect_ratio * $height_estimate}] $height_estimate [expr {100.0 * $start_utilization}]]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
  utl::error FLW 203 [format "starting utilization %.2f%% is more than %.1f points from %.0f%%" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization_tolerance}] [expr {100.0 * $target_utilization}]]
}

# The macro columns need both edge channels, two lane SRAM rows and a central
# channel of the least width between them
set lane_master [[ord::get_db] findMaster $lane_sram]
set hist_master [[ord::get_db] findMaster $hist_sram]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set hist_height [expr {double([$hist_master getHeight]) / $dbu}]
if {$core_height < 2.0 * ($edge_channel + $lane_height) + $min_channel
    || $core_width < [lindex $lane_columns end] + $lane_width + $min_channel} {
  utl::error FLW 201 [format "core %.0f x %.0f um is too small for the macro plan" $core_width $core_height]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      $site_name
make_tracks

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# Read ports face the central channel and the gap between the history
# SRAMs; the lane rows keep the edge channels for the builder's writes.
proc place_sram {inst x y orient} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set column [expr {round($x / $::site_width)}]
  set top    [expr {$::margin_y + $y + $height}]
  set line   [expr {round(($top - $::macro_grid_offset) / $::macro_grid_pitch)}]
  set top    [expr {$line * $::macro_grid_pitch + $::macro_grid_offset}]
  set x_dbu  [expr {round(($::margin_x + $column * $::site_width) * $dbu)}]
  set y_dbu  [expr {round($top * $dbu) - [[$inst getMaster] getHeight]}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-2s at %.3f %.3f" [$inst getName] $orient \
          [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
}

set center [expr {$core_height / 2.0}]
foreach inst [sram_instances] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_sram} {
    set lane [lane_index $inst]
    set x    [lindex $lane_columns [expr {$lane % 2}]]
    if {$lane < 2} {
      place_sram $inst $x [expr {$core_height - $edge_channel - $lane_height}] MX
    } else {
      place_sram $inst $x $edge_channel R0
    }
  } elseif {$master eq $hist_sram} {
    if {[hist_index $inst] == 0} {
      place_sram $inst $hist_x [expr {$center - $hist_gap / 2.0 - $hist_height}] R0
    } else {
      place_sram $inst $hist_x [expr {$center + $hist_gap / 2.0}] MX
    }
  } else {
    utl::error FLW 202 "macro [$inst getName] of $master is not in the plan"
  }
}
check_macros

# ---------------------------------------------------------------
# Rows, taps and end caps
# ---------------------------------------------------------------
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $endcap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------
# Soft blockages over the narrow channels between macro columns keep the
# global placer from filling their mouths; buffers may still go there.
set macros [sram_instances]
set blockages 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set rect [$other getBBox]
    set gap [expr {[$rect xMin] - [$box xMax]}]
    set y_low  [expr {max([$box yMin], [$rect yMin])}]
    set y_high [expr {min([$box yMax], [$rect yMax])}]
    if {$gap > 0 && $gap <= $blockage_channel_max * $dbu && $y_high > $y_low} {
      set blockage [odb::dbBlockage_create $block [$box xMax] $y_low [$rect xMin] $y_high]
      $blockage setSoft
      incr blockages
    }
  }
}

# A variant may keep the narrow bands between some macros and the core's
# edge for wiring as well: the write wiring and the pins behind them
# pass there, and logic placed there sends its wires along them.
set core_box [$block getCoreArea]
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $edge_blockage_masters} {
    continue
  }
  set box [$inst getBBox]
  set bands [list \
    [list [$core_box xMin] [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMin] [$core_box xMax] [$box yMax]] \
    [list [$box xMin] [$core_box yMin] [$box xMax] [$box yMin]] \
    [list [$box xMin] [$box yMax] [$box xMax] [$core_box yMax]]]
  foreach band $bands {
    lassign $band x_low y_low x_high y_high
    set across [expr {min($x_high - $x_low, $y_high - $y_low)}]
    if {$across > 0 && $across <= $edge_blockage_max * $dbu} {
      set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
      $blockage setSoft
      incr blockages
    }
  }
}
puts "Soft blockages over $blockages channels"

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# The core clock enters below the gap between the lane columns, where its
# trunk runs north to the central channel.
place_pin -pin_name clk_core -layer $pin_ver_layer \
  -location [list [expr {$margin_x + $clk_core_x}] 0] -force_to_die_boundary
place_io_pins

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_constraints $pnr_dir/1_floorplan_constraints.rpt
close_stage 1_floorplan
source [file join [file dirname [info script]] report_eco.tcl]
