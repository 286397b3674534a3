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
set gate_load      $clock_gate_load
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

proc group_load {group {middle 0}} {
  set points [linsert [lmap item $group {lrange $item 0 1}] 0 [centre $group $middle]]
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
# pin nearest the mean instead. With middle set, the centre of the
# group's box stands for the mean: a branch whose pins crowd at one end
# then reaches its far pins no later than its near ones.
set halo        [expr {int($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc centre {group {middle 0}} {
  if {$middle} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x  [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  } else {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {int($x / [llength $group])}]
    set y [expr {int($y / [llength $group])}]
  }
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
proc drive_groups {groups ladder prefix {middle 0}} {
  global block tree_insts tree_count
  set inputs {}
  foreach group $groups {
    incr tree_count
    set master [[ord::get_db] findMaster [pick_cell $ladder [group_load $group $middle]]]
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
    $inst setLocation {*}[centre $group $middle]
    $inst setPlacementStatus PLACED
    lappend tree_insts $inst
    lappend inputs [list {*}[centre $group $middle] [$inst findITerm A]]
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
set gate_parts  [dict create]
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
    dict lappend gate_parts [$gate getName] $copy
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
  set span   [expr {[llength $fanouts] == 0 ? $::clock_leaf_branch_span : 1e9}]
  drive_groups [bisect $items $share $span $::clock_branch_load] $::inverters clk_core_branch $::clock_branch_middle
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
# cluster, so the faster clusters get padding buffers (at most
# clock_pad_most) ahead of their driver, until every cluster's sinks see
# the clock within one padding step of the latest one. The step is a
# routed pad's mean delay at the slow corner (0.21 to 0.30 ns), so that a
# cluster is left no more than one pad early.
set pad_count 0

proc sink_arrival {driver} {
  set latest 0.0
  foreach driven [$driver getITerms] {
    if {![$driven isOutputSignal]} {
      continue
    }
    foreach load [[$driven getNet] getITerms] {
      if {[$load isInputSignal] && [string match clk_core_lifted_* [[$load getInst] getName]]} {
        set latest [expr {max($latest, [sink_arrival [$load getInst]])}]
      } elseif {[$load isInputSignal]} {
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

proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# The inputs of the tree above a cluster driver, from the root inverter
# down to the driver's own clock pin. Pads already in the path are passed
# over, so a branch keeps its place in the list from round to round.
proc tree_inputs {iterm} {
  set path [list $iterm]
  set net  [$iterm getNet]
  while {[$net getName] ne $::clock_tap_net} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 213 "clock net [$net getName] has no driver below the tap"
    }
    set input [clock_input $driver]
    if {![string match clk_core_pad_* [$driver getName]]} {
      set path [linsert $path 0 $input]
    }
    set net [$input getNet]
  }
  return $path
}

proc input_key {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The tie cells keep their padding while the pads are legalised, or a
# pad can land beside one, where the tree's fixed cells then stop the
# stage's last legalisation
if {$clock_tie_padding} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Seldom-enabled gates up the tree
# ---------------------------------------------------------------
# The copies of a gate each drive their cluster beside its registers
# and take the clock in every cycle, while most gates are seldom
# enabled. With clock_lift_gates set, every gate but the busy ones in
# clock_busy_gates may move. Each copy of such a gate whose cluster is
# early by clock_moved_gap or more becomes a clock buffer, and the
# buffers hang in groups of up to clock_moved_fanout within
# clock_moved_span on one copy of the gate each, placed at the group's
# centre on the lowest branch of the member nearest to it. The gate
# and the buffer below it then take the place of the copy, one stage
# more, and the buffers toggle only while the gate is enabled. A lift
# after which a cluster of the gate would reach its sinks later than
# the tree's latest cluster is taken back.
proc lift_gate {gate parts} {
  global block tree_count buffers clock_moved_fanout clock_moved_span
  set gate_name [$gate getName]
  set undo      [dict create parts {} made {}]

  # A clock buffer in place of each copy, on the copy's cluster net
  set below {}
  foreach part $parts {
    set clock_pin   [$part findITerm CLK]
    set cluster_net [[$part findITerm GCLK] getNet]
    dict lappend undo parts [list $part [$clock_pin getNet] $cluster_net [$part getLocation]]
    [$part findITerm GCLK] disconnect
    incr tree_count
    set load   [group_load [lmap iterm [$cluster_net getITerms] {clock_item $iterm}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [pick_cell $buffers $load]] clk_core_lifted_$tree_count]
    [$buffer findITerm X] connect $cluster_net
    $buffer setLocation {*}[$part getLocation]
    $buffer setPlacementStatus PLACED
    dict lappend undo made $buffer
    lappend below [list {*}[lrange [clock_item $clock_pin] 0 1] [$buffer findITerm A] [$clock_pin getNet]]
  }
  foreach part $parts {
    [$part findITerm CLK] disconnect
  }

  # One copy of the gate for each group of buffers, the gate itself first
  set copies {}
  foreach group [bisect $below $clock_moved_fanout $clock_moved_span] {
    set point   [centre $group]
    set nearest [lindex [lsort -real -index 1 [lmap item $group {
      list [lindex $item 3] [expr {abs([lindex $item 0] - [lindex $point 0]) + abs([lindex $item 1] - [lindex $point 1])}]
    }]] 0 0]
    if {[llength $copies] == 0 && $gate in $parts} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_lift[expr {[llength $copies] + 1}]]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      dict lappend undo made $copy
    }
    incr tree_count
    set net [odb::dbNet_create $block clk_core_lifted_net_$tree_count]
    $net setSigType CLOCK
    dict lappend undo nets $net
    [$copy findITerm CLK] connect $nearest
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $copy setLocation {*}$point
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  dict set undo copies $copies
  return $undo
}

proc unlift_gate {undo} {
  foreach copy [dict get $undo copies] {
    [$copy findITerm CLK] disconnect
    [$copy findITerm GCLK] disconnect
  }
  foreach inst [dict get $undo made] {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $undo nets] {
    odb::dbNet_destroy $net
  }
  foreach entry [dict get $undo parts] {
    lassign $entry part feed cluster_net location
    [$part findITerm CLK] connect $feed
    [$part findITerm GCLK] connect $cluster_net
    $part setLocation {*}$location
  }
}

set moved_gates {}
if {$clock_lift_gates} {
  estimate_parasitics -placement
  set arrival [dict create]
  foreach item $driver_inputs {
    set driver [[lindex $item 2] getInst]
    dict set arrival [$driver getName] [sink_arrival $driver]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]

  set lifted  [dict create]
  set removed [dict create]
  set added   {}
  foreach gate $gates {
    set gate_name [$gate getName]
    if {[string map {\\ {}} $gate_name] in $clock_busy_gates} {
      continue
    }
    # The copies whose clusters are early enough move; the others stay
    set parts {}
    foreach part [dict get $gate_parts $gate_name] {
      if {$latest - [dict get $arrival [$part getName]] >= $clock_moved_gap} {
        lappend parts $part
      }
    }
    if {[llength $parts] < 2} {
      continue
    }
    # The lift stands if no cluster of the gate now comes later than the
    # latest cluster of the tree; the clusters that would are left at the
    # leaves, and the rest are tried again, twice at most.
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set names [lmap part $parts {$part getName}]
      set undo  [lift_gate $gate $parts]
      estimate_parasitics -placement
      set buffers_made [lrange [dict get $undo made] 0 [expr {[llength $parts] - 1}]]
      set times [lmap buffer $buffers_made {sink_arrival $buffer}]
      if {[tcl::mathfunc::max {*}$times] <= $latest} {
        break
      }
      unlift_gate $undo
      set parts [lmap part $parts time $times {expr {$time <= $latest ? $part : [continue]}}]
      if {[llength $parts] < 2} {
        break
      }
    }
    if {[llength $parts] < 2 || [tcl::mathfunc::max {*}$times] > $latest} {
      utl::info FLW 214 "$gate_name stays at the leaves: its lifted clusters would come after the latest"
      continue
    }
    set gap [tcl::mathfunc::min {*}[lmap part $parts {expr {$latest - [dict get $arrival [$part getName]]}}]]
    foreach name $names buffer $buffers_made time $times {
      dict set lifted $name [$buffer findITerm A]
      lappend added [expr {$time - [dict get $arrival $name]}]
      lappend tree_insts $buffer
    }
    foreach copy [dict get $undo copies] {
      if {$copy ne $gate} {
        lappend tree_insts $copy
      }
    }

    # The old copies go, but for the gate itself, which is reused above
    set tree_insts [lmap inst $tree_insts {
      if {[$inst getName] in $names && [$inst getName] ne $gate_name} continue
      set inst
    }]
    foreach part $parts {
      if {$part ne $gate} {
        odb::dbInst_destroy $part
      }
    }
    incr gate_copies [expr {[llength [dict get $undo copies]] - [llength $parts]}]
    lappend moved_gates [list $gate_name [llength [dict get $gate_parts $gate_name]] [llength $parts] \
      [llength [dict get $undo copies]] [format %.3f $gap]]
  }

  # The buffers are the cluster drivers of the moved gates' clusters
  set driver_inputs [lmap item $driver_inputs name [dict keys $arrival] {
    if {[dict exists $lifted $name]} {
      set iterm [dict get $lifted $name]
      list {*}[lrange [clock_item $iterm] 0 1] $iterm
    } else {
      set item
    }
  }]
  # A branch inverter whose copies have all moved drives nothing, and
  # goes, as does a parent left so
  set emptied 0
  set pruned  1
  while {$pruned} {
    set pruned 0
    set kept {}
    foreach inst $tree_insts {
      if {[string match clk_core_branch_* [$inst getName]]} {
        set net   [[$inst findITerm Y] getNet]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$loads == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr emptied
          set pruned 1
          continue
        }
      }
      lappend kept $inst
    }
    set tree_insts $kept
  }
  if {$emptied > 0} {
    utl::info FLW 218 "$emptied branch inverters left without loads by the lifts taken out"
  }
  if {[llength $added] > 0} {
    set mean [expr {[::tcl::mathop::+ 0.0 {*}$added] / [llength $added]}]
    utl::info FLW 216 [format "%d gates lifted over %d clusters: %.3f ns added on average, %.3f ns at most" \
      [llength $moved_gates] [llength $added] $mean [tcl::mathfunc::max {*}$added]]
  }
  global_connect
  detailed_placement
}

# ---------------------------------------------------------------
# Lowest branches sized to their clusters
# ---------------------------------------------------------------
# With clock_branch_sizing set, a lowest branch inverter whose clusters
# all reach their sinks early steps down to the next smaller inverter of
# the ladder, one size at a time, while all of them stay a guard of
# clock_sizing_guard ahead of the tree's latest cluster. The smaller
# inverter takes less power and leaves less for the pads to fill; the
# guard covers its larger share of routed and derated delay.
set resized_branches 0
if {$clock_branch_sizing} {
  estimate_parasitics -placement
  set cluster_drivers [lmap item $driver_inputs {[lindex $item 2] getInst}]
  set latest [tcl::mathfunc::max {*}[lmap driver $cluster_drivers {sink_arrival $driver}]]
  set smaller_inverter [dict create]
  foreach {cell limit} $inverters {
    if {[info exists last_inverter]} {
      dict set smaller_inverter $cell $last_inverter
    }
    set last_inverter $cell
  }
  foreach inst $tree_insts {
    if {![string match clk_core_branch_* [$inst getName]]} {
      continue
    }
    set children {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend children [$iterm getInst]
      }
    }
    if {[llength $children] == 0 || [lsearch -glob [lmap child $children {$child getName}] clk_core_branch_*] >= 0} {
      continue
    }
    while {[dict exists $smaller_inverter [[$inst getMaster] getName]]} {
      set master [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster [dict get $smaller_inverter [$master getName]]]
      if {[tcl::mathfunc::max {*}[lmap child $children {sink_arrival $child}]] > $latest - $clock_sizing_guard} {
        $inst swapMaster $master
        break
      }
      incr resized_branches
    }
  }
  utl::info FLW 217 "$resized_branches steps down on the lowest branch inverters"
}

# With clock_slew_limit set, a tree inverter whose output slew at the
# slow corner, with placement wires, passes the limit steps up the
# ladder. The lifts and prunings move branch inverters after they were
# sized, which can leave a small inverter on a long link.
if {$clock_slew_limit > 0} {
  estimate_parasitics -placement
  set larger_inverter [dict create]
  set last_inverter ""
  foreach {cell limit} $inverters {
    if {$last_inverter ne ""} {
      dict set larger_inverter $last_inverter $cell
    }
    set last_inverter $cell
  }
  set slew_steps 0
  foreach inst $tree_insts {
    if {[$inst findITerm Y] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    while {[dict exists $larger_inverter [[$inst getMaster] getName]]} {
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
          set slew [expr {max($slew, $pin_slew)}]
        }
      }
      if {$slew <= $clock_slew_limit} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger_inverter [[$inst getMaster] getName]]]
      incr slew_steps
    }
  }
  utl::info FLW 219 "$slew_steps steps up on tree inverters over the slew limit of $clock_slew_limit ns"
}

set target 0.0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach item $driver_inputs {
    lappend arrivals [sink_arrival [[lindex $item 2] getInst]]
  }
  if {!$clock_pad_hoist || $round == 0} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  set padded 0
  if {!$clock_pad_hoist} {
    foreach item $driver_inputs arrival $arrivals {
      set gap [expr {$target - $arrival}]
      for {set count 0} {$count < min($clock_pad_most, int($gap / $clock_pad_delay))} {incr count} {
        pad_input [lindex $item 2] $clock_pad_cell
        incr padded
      }
    }
  } else {
    # Each input of the tree takes the pads that every cluster below it
    # still needs, less those already above it, so that a branch whose
    # clusters are all early is delayed once at its top. Each pad is the
    # smallest cell of the ladder for the pin it drives, which keeps its
    # delay near one step. The target stays the latest arrival of the
    # first round, so that a pad that overshoots does not raise it.
    set least [dict create]
    set paths {}
    foreach item $driver_inputs arrival $arrivals {
      set need [expr {max(0, min($clock_pad_most, int(($target - $arrival) / $clock_pad_delay)))}]
      set path [tree_inputs [lindex $item 2]]
      lappend paths $path
      foreach input $path {
        set key [input_key $input]
        if {![dict exists $least $key] || $need < [dict get $least $key]} {
          dict set least $key $need
        }
      }
    }
    set placed [dict create]
    foreach path $paths {
      set above 0
      foreach input $path {
        set key [input_key $input]
        if {![dict exists $placed $key]} {
          set count [expr {max(0, [dict get $least $key] - $above)}]
          dict set placed $key $count
          for {set index 0} {$index < $count} {incr index} {
            pad_input $input [pick_cell $clock_pad_ladder [pin_cap $input]]
            incr padded
          }
        }
        incr above [dict get $placed $key]
      }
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
