# ---------------------------------------------------------------
# global_place.tcl  timing-driven global placement
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap.odb
set_repair_dont_use

# ---------------------------------------------------------------
# Planned nets
# ---------------------------------------------------------------
# The high-fanout nets behind the ports of planned_nets_from, through
# buffers, inverters and the test-mode bypass muxes, get a balanced
# buffer tree before repair: the loads are split in halves across their
# wider spread down to planned_net_fanout loads within planned_net_span,
# and each group's buffer stands at its loads' centre. Repair alone
# buffers such a net as one long chain across the die, so the nets are
# kept from the placer's own repair and planned once their loads are
# placed. The tree's two lowest levels stay out of every later repair,
# which would chain their buffers; the few long nets above them are left
# to repair.
proc load_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_loads {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::planned_net_fanout && max($width, $height) <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span] [split_loads [lrange $sorted $half end] $span]]
}

# Each level splits the loads into groups within the fanout and the span
# and drives each group of two or more from a buffer at its centre; a
# lone load passes up to the next level as it is. The span doubles from
# level to level, up to one buffer at the top, so that the net itself
# runs to the tree's centre alone.
proc plan_net {net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::planned_net_buffer]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[load_place $iterm]]
    }
  }
  set level 0
  set count 0
  set span [expr {round($::planned_net_span * [$block getDbUnitsPerMicron])}]
  while {[llength $loads] > 1} {
    set groups [split_loads $loads $span]
    set upper {}
    set group_index 0
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend upper [lindex $group 0]
        continue
      }
      set name "[$net getId]_${level}_$group_index"
      set buffer [odb::dbInst_create $block $master planned_$name]
      set branch [odb::dbNet_create $block planned_net_$name]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $load_x
        incr sum_y $load_y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $branch setDoNotTouch [expr {$level < 2}]
      lappend upper [list [$buffer findITerm A] $x $y]
      incr group_index
      incr count
    }
    set loads $upper
    set span  [expr {2 * $span}]
    incr level
    if {[llength $groups] == 1} {
      break
    }
  }
  utl::info FLW 230 "planned net [$net getName]: $count buffers on $level levels, [llength $loads] loads left on it"
}

set planned {}
if {[llength $planned_nets_from] > 0} {
  set block [ord::get_db_block]
  set pass_through {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|mux2)_[0-9]+$}
  set queue {}
  foreach port $planned_nets_from {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set load_count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr load_count
      set inst [$iterm getInst]
      if {[regexp $pass_through [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$load_count >= $planned_net_min_loads} {
      lappend planned $net
    }
  }
  foreach net $planned {
    $net setDoNotTouch 1
  }
}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
# Routability-driven placement stays off: a trial global route of this
# placement, with the routing stage's layer adjustments, left two gcell
# edges over capacity.
set place_options {}
if {$place_keep_resize ne ""} {
  lappend place_options -keep_resize_below_overflow $place_keep_resize
}
global_placement \
  -timing_driven \
  -density     $place_density \
  -random_seed $place_seed \
  {*}$place_options

# Planned nets, once the loads are placed
foreach net $planned {
  $net setDoNotTouch 0
  plan_net $net
}

# ---------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_constraints $pnr_dir/4_global_place_constraints.rpt
check_macros
check_supplies 0
report_clock_slack $pnr_dir/4_global_place_timing.rpt
close_stage 4_global_place
source [file join [file dirname [info script]] report_eco.tcl]
