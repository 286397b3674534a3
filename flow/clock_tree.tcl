# ---------------------------------------------------------------
# clock_tree.tcl  clk_core branches, gate copies and leaf clusters
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Levels and cells
# ---------------------------------------------------------------
# Every sink sits the same number of stages below the trunk's tap: the
# branch levels and a cluster driver, which is a clock gate or a clock
# buffer. At the slow corner a stage costs 0.3 to 0.7 ns, so the depth
# and the load of each stage set the insertion delay.

# Cells by the load they drive (pF): the smallest that takes it
set inverters {
  sky130_fd_sc_hd__clkinv_4  0.05
  sky130_fd_sc_hd__clkinv_8  0.10
  sky130_fd_sc_hd__clkinv_16 1e9
}
set buffers {
  sky130_fd_sc_hd__clkbuf_8  0.06
  sky130_fd_sc_hd__clkbuf_16 1e9
}
set gate_cell      sky130_fd_sc_hd__sdlclkp_4
set leaf_fanout    14
set leaf_span      100.0
set branch_fanouts {2 4 5 6}

# Copies of each branch inverter, from the root down. A copy drives its
# share of the children, so the long upper wires are split between
# inverters at the same input.
set branch_splits  {2 2 2 1 1}

# Cluster load limits (pF, estimated as in group_load). A leaf net's
# slew is set by its driver's total load, not by the wire's resistance:
# at the typical corner an sdlclkp_4 gives about 0.024 + 2.6 ns/pF times
# the load on every pin of the net. The leaf wires are costed at the
# updated kit's 0.20 fF/um (0.17 on the original kit), so 0.038 pF keeps
# the clock pins near 0.13 ns on the updated kit and leaves room for an
# ECO load on a leaf.
set wire_cap       0.00020
set gate_load      0.038
set buffer_load    0.06

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tree_insts {}
set tree_count 0

# ---------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------
# An item is {x y iterm}, with the pin's centre in database units
proc clock_item {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Halve along the longer side until no group holds more than the limit,
# spans more than the span (um) or loads its driver with more than the
# load (pF); the cut keeps the groups near equal in size.
proc bisect {items limit span {load 1e9}} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $limit && max($span_x, $span_y) <= $span * $::dbu && ($load >= 1e9 || [group_load $items] <= $load))} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set groups [expr {max(2, int(ceil(double($count) / $limit)))}]
  set cut    [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $load] [bisect [lrange $sorted $cut end] $limit $span $load]
}

# Pin capacitance and the wire of a group
proc pin_cap {iterm} {
  global pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_caps($key)]} {
    set pin_caps($key) [get_property [get_lib_pins */$key] capacitance]
  }
  return $pin_caps($key)
}

# The wire is the rectilinear spanning tree of the pins and the driver at
# the group's centre. On the routed leaf nets it came within 5% of the
# routed length for 99 nets in 100, where the routed wire was a quarter
# longer than an estimate from the group's box for one net in a hundred.
proc spanning_length {points} {
  set reached [lindex $points 0]
  set rest    [lrange $points 1 end]
  set gaps    [lmap point $rest {
    expr {abs([lindex $point 0] - [lindex $reached 0]) + abs([lindex $point 1] - [lindex $reached 1])}
  }]
  set length 0
  while {[llength $rest] > 0} {
    set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set reached [lindex $rest $nearest]
    set length  [expr {$length + [lindex $gaps $nearest]}]
    set rest    [lreplace $rest $nearest $nearest]
    set gaps    [lreplace $gaps $nearest $nearest]
    set gaps    [lmap point $rest gap $gaps {
      expr {min($gap, abs([lindex $point 0] - [lindex $reached 0]) + abs([lindex $point 1] - [lindex $reached 1]))}
    }]
  }
  return $length
}

proc group_load {group} {
  set points [linsert [lmap item $group {lrange $item 0 1}] 0 [centre $group]]
  set load   [expr {[spanning_length $points] / double($::dbu) * $::wire_cap}]
  foreach item $group {
    set load [expr {$load + [pin_cap [lindex $item 2]]}]
  }
  return $load
}

proc pick_cell {ladder load} {
  foreach {cell limit} $ladder {
    if {$load <= $limit} {
      return $cell
    }
  }
}

# The mean position of a group, unless a macro covers it: the placer
# would then push the cell up to 200 um to the macro's nearest edge,
# which may lie away from the group, so the cell goes to the group's
# pin nearest the mean instead.
set halo        [expr {int($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc centre {group} {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set x [expr {int($x / [llength $group])}]
  set y [expr {int($y / [llength $group])}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set nearest [lindex [lsort -integer -index 2 [lmap item $group {
        list [lindex $item 0] [lindex $item 1] [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      }]] 0]
      return [lrange $nearest 0 1]
    }
  }
  list $x $y
}

# ---------------------------------------------------------------
# One level of buffers
# ---------------------------------------------------------------
# Each group gets a cell of the ladder at its centre, which drives the
# group's pins from a new net. The cells' inputs are the items of the
# next level.
proc drive_groups {groups ladder prefix} {
  global block tree_insts tree_count
  set inputs {}
  foreach group $groups {
    incr tree_count
    set master [[ord::get_db] findMaster [pick_cell $ladder [group_load $group]]]
    set inst [odb::dbInst_create $block $master ${prefix}_$tree_count]
    set net  [odb::dbNet_create $block ${prefix}_net_$tree_count]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation {*}[centre $group]
    $inst setPlacementStatus PLACED
    lappend tree_insts $inst
    lappend inputs [list {*}[centre $group] [$inst findITerm A]]
  }
  return $inputs
}

# ---------------------------------------------------------------
# Sinks by clock gate
# ---------------------------------------------------------------
set tap_net    [$block findNet $clock_tap_net]
set free_sinks {}
set gates      {}
foreach iterm [$tap_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free_sinks [clock_item $iterm]
  }
}

# ---------------------------------------------------------------
# Cluster drivers
# ---------------------------------------------------------------
# Each cluster of up to leaf_fanout sinks, within leaf_span and the
# load limit, gets its own driver. A gate with more clusters than one is
# copied, and each copy drives one cluster beside its registers, so that
# a gated register sees no more stages than a free one. The copies
# share the enable and test enable of the gate, so the registers see the
# same clock.
set driver_inputs [drive_groups [bisect $free_sinks $leaf_fanout $leaf_span $buffer_load] $buffers clk_core_leaf]

set gate_copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 212 "[$gate getName] drives another clock gate, which this tree does not build"
      }
      lappend sinks [clock_item $iterm]
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  set part 0
  foreach group [bisect $sinks $leaf_fanout $leaf_span $gate_load] {
    if {$part == 0} {
      set copy $gate
      set net  $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$part]
      set net  [odb::dbNet_create $block [$gated_net getName]_copy$part]
      $net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $tap_net
      [$copy findITerm GCLK] connect $net
      incr gate_copies
    }
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[centre $group]
    $copy setPlacementStatus PLACED
    lappend tree_insts $copy
    lappend driver_inputs [list {*}[centre $group] [$copy findITerm CLK]]
    incr part
  }
}

# ---------------------------------------------------------------
# Branches up to the tap
# ---------------------------------------------------------------
# The branches are split from the top down: each level cuts its share
# of the cluster drivers into near-equal parts along the longer side,
# so that every branch stays inside the region of its parent and no
# path doubles back across the die. The upper levels spread over the
# widest area and drive the largest inverters, so they take the fewest
# branches; the lowest level drives what is left, which are small pins
# close together.
proc build_branch {items fanouts splits} {
  if {[llength $fanouts] > 0} {
    set limit  [expr {int(ceil(double([llength $items]) / [lindex $fanouts 0]))}]
    set inputs {}
    foreach part [bisect $items $limit 1e9] {
      lappend inputs {*}[build_branch $part [lrange $fanouts 1 end] [lrange $splits 1 end]]
    }
    set items $inputs
  }
  set copies [expr {[llength $splits] > 0 ? [lindex $splits 0] : 1}]
  set share  [expr {int(ceil(double([llength $items]) / $copies))}]
  drive_groups [bisect $items $share 1e9] $::inverters clk_core_branch
}

set level [expr {[llength $branch_fanouts] + 1}]
set items [build_branch $driver_inputs $branch_fanouts $branch_splits]
# The root inverters stand at the trunk's end
set roots {}
foreach item $items {
  set root [[lindex $item 2] getInst]
  $root setLocation [expr {int($trunk_x * $dbu)}] [expr {int($trunk_top * $dbu)}]
  [lindex $item 2] disconnect
  [lindex $item 2] connect $tap_net
  lappend roots $root
}

# The gates and registers must see the clock upright. With an odd number
# of branch levels the trunk's last stage becomes an inverter instead of
# the tree taking a further level, which would cost about 0.4 ns. A
# clkinv_8 loads the port's driving cell half as much as a clkinv_16,
# and is the faster of the two there.
set trunk_inverter sky130_fd_sc_hd__clkinv_8
if {$level % 2 == 1} {
  set stage    [lindex $trunk_insts end]
  set name     [$stage getName]
  set feed     [[$stage findITerm A] getNet]
  set location [$stage getLocation]
  unset_dont_touch $name
  odb::dbInst_destroy $stage
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_inverter] $name]
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $tap_net
  $stage setLocation {*}$location
  $stage setPlacementStatus PLACED
  lset trunk_insts end $stage
  lappend tree_insts $stage
}

# ---------------------------------------------------------------
# Balance
# ---------------------------------------------------------------
# A clock gate is slower than the clock buffer that drives an ungated
# cluster, so the faster clusters get padding buffers (at most three)
# ahead of their driver, until every cluster's sinks see the clock
# within one padding step of the latest one. The step is a routed pad's
# mean delay at the slow corner (0.21 to 0.30 ns), so that a cluster is
# left no more than one pad early.
set pad_cell  sky130_fd_sc_hd__clkbuf_4
set pad_delay 0.24
set pad_count 0

proc sink_arrival {driver} {
  set latest 0.0
  foreach driven [$driver getITerms] {
    if {![$driven isOutputSignal]} {
      continue
    }
    foreach load [[$driven getNet] getITerms] {
      if {[$load isInputSignal]} {
        set time [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
        set latest [expr {max($latest, $time)}]
      }
    }
  }
  return $latest
}

proc pad_input {iterm cell} {
  global block tree_insts tree_count
  incr tree_count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_core_pad_$tree_count]
  set net [odb::dbNet_create $block clk_core_pad_net_$tree_count]
  $net setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect $net
  $pad setLocation {*}[lrange [clock_item $iterm] 0 1]
  $pad setPlacementStatus PLACED
  lappend tree_insts $pad
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach item $driver_inputs {
    lappend arrivals [sink_arrival [[lindex $item 2] getInst]]
  }
  set target [tcl::mathfunc::max {*}$arrivals]
  set padded 0
  foreach item $driver_inputs arrival $arrivals {
    set gap [expr {$target - $arrival}]
    for {set count 0} {$count < min(3, int($gap / $pad_delay))} {incr count} {
      pad_input [lindex $item 2] $pad_cell
      incr padded
    }
  }
  incr pad_count $padded
  global_connect
  detailed_placement
  if {$padded == 0} {
    break
  }
}

# ---------------------------------------------------------------
# Fix in place
# ---------------------------------------------------------------
foreach inst $tree_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $tree_insts {$inst getName}]

utl::info FLW 211 "clk_core tree: [llength $free_sinks] free sinks and [llength $gates] gates,\
 $gate_copies gate copies, $tree_count cells with $pad_count padding buffers, $level branch levels,\
 [llength $roots] root inverters"
