# ---------------------------------------------------------------
# clock_trunk.tcl  clk_core trunk up the gap between lane columns
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Gap and central channel, from the lane SRAMs
# ---------------------------------------------------------------
set lane_boxes {}
foreach inst [sram_instances] {
  if {[[$inst getMaster] getName] eq $lane_sram} {
    lappend lane_boxes [$inst getBBox]
  }
}
if {[llength $lane_boxes] != 4} {
  utl::error FLW 201 "found [llength $lane_boxes] lane SRAMs, expected 4"
}

set centres_x [lmap box $lane_boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
set centres_y [lmap box $lane_boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
set split_x   [expr {([tcl::mathfunc::min {*}$centres_x] + [tcl::mathfunc::max {*}$centres_x]) / 2}]
set split_y   [expr {([tcl::mathfunc::min {*}$centres_y] + [tcl::mathfunc::max {*}$centres_y]) / 2}]

set gap_west      {}
set gap_east      {}
set channel_south {}
set channel_north {}
foreach box $lane_boxes {
  if {([$box xMin] + [$box xMax]) / 2 < $split_x} {
    lappend gap_west [$box xMax]
  } else {
    lappend gap_east [$box xMin]
  }
  if {([$box yMin] + [$box yMax]) / 2 < $split_y} {
    lappend channel_south [$box yMax]
  } else {
    lappend channel_north [$box yMin]
  }
}
set gap_west      [tcl::mathfunc::max {*}$gap_west]
set gap_east      [tcl::mathfunc::min {*}$gap_east]
set channel_south [tcl::mathfunc::max {*}$channel_south]
set channel_north [tcl::mathfunc::min {*}$channel_north]
if {$gap_east - $gap_west < 50 * $dbu || $channel_north - $channel_south < 200 * $dbu} {
  utl::error FLW 202 "the lane SRAMs leave no gap or central channel for the trunk"
}

# ---------------------------------------------------------------
# Root pin
# ---------------------------------------------------------------
set root_term [$block findBTerm clk_core]
set root_box  [$root_term getBBox]
set root_x    [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
if {$root_x < $gap_west || $root_x > $gap_east} {
  utl::error FLW 203 "clk_core at x [expr {$root_x / double($dbu)}] is not below the gap between the lane columns"
}

# ---------------------------------------------------------------
# Trunk buffers
# ---------------------------------------------------------------
# The stages stand evenly from the first row above the pin, at most
# trunk_spacing apart, on the gap's axis, and the last wire ends at the
# middle of the central channel, where the tree's root inverter takes
# the clock. A stage costs about 0.45 ns at the slow corner and 900 um of
# wire far less, so the spacing is as wide as the slew allows. The tree
# below may turn the last stage into an inverter, to keep the clock
# upright at the registers.
set trunk_cell    sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 900.0

set core       [$block getCoreArea]
set trunk_x    [expr {($gap_west + $gap_east) / 2.0 / $dbu}]
set trunk_y0   [expr {[$core yMin] / double($dbu) + 5.0}]
set trunk_top  [expr {($channel_south + $channel_north) / 2.0 / $dbu}]
set span       [expr {$trunk_top - $trunk_y0}]
set step_count [expr {int(ceil($span / $trunk_spacing))}]

set net_name    [[$root_term getNet] getName]
set trunk_nets  [list $net_name]
set trunk_insts {}
for {set stage 0} {$stage < $step_count} {incr stage} {
  set y    [expr {$trunk_y0 + $span * $stage / $step_count}]
  set inst [insert_buffer -net $net_name -buffer_cell $trunk_cell -location [list $trunk_x $y] \
              -buffer_name clk_core_trunk -net_name clk_core_trunk_net]
  set inst [$block findInst [get_full_name $inst]]
  set net_name [[[$inst findITerm X] getNet] getName]
  lappend trunk_insts $inst
  lappend trunk_nets $net_name
}
set clock_tap_net [lindex $trunk_nets end]

# ---------------------------------------------------------------
# Legalize and fix in place
# ---------------------------------------------------------------
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]

# Double width and spacing on the trunk wires only. The tree below gets
# no rule, because rules on tree nets can stop global routing during
# repair (GRT-0183).
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

utl::info FLW 204 "clk_core trunk: [llength $trunk_insts] x $trunk_cell at x [format %.1f $trunk_x] from y [format %.1f $trunk_y0],\
 tap net $clock_tap_net to y [format %.1f $trunk_top]"
