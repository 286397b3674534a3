# ---------------------------------------------------------------
# cts.tcl  clock trees of clk_core, clk_fe and clk_reg
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage 6_detail_place.odb
set report $pnr_dir/7_cts.rpt
set block  [ord::get_db_block]

# ---------------------------------------------------------------
# clk_core trunk
# ---------------------------------------------------------------
source $flow_dir/clock_trunk.tcl

# ---------------------------------------------------------------
# clk_core tree below the tap
# ---------------------------------------------------------------
source $flow_dir/clock_tree.tcl

# ---------------------------------------------------------------
# clk_fe and clk_reg
# ---------------------------------------------------------------
# Ordinary trees from the ports, and from any clock gate of these clocks.
# The tree builder also sizes with plain buffers, so they are barred
# while it runs.
set tree_buffers {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set tree_skew 0.25

set root_nets {}
foreach port {clk_fe clk_reg} {
  lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [lsearch -exact $tree_insts $inst] < 0} {
    lappend root_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__clkbuf_1}
clock_tree_synthesis -clk_nets $root_nets -buf_list $tree_buffers -max_skew $tree_skew -apply_ndr none

# A small clock can be left without a tree, which sign-off fails: such
# a port then gets one buffer.
foreach net $root_nets {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $tree_buffers} {
      insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_8 -buffer_name ${net}_root -net_name ${net}_root_net
      break
    }
  }
}
unset_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__clkbuf_1}
set_dont_use $repair_dont_use

# ---------------------------------------------------------------
# Arrivals for the top
# ---------------------------------------------------------------
# The top balances its own tree to each clock's mean arrival at the
# block's port registers. A clock named in clock_chain_collapse loses
# the one buffer that its tree's root drives alone, a stage that comes
# too late; a clock named in clock_port_delay gets the listed cells at
# its port, in that order, for one that comes too early.
foreach port $clock_chain_collapse {
  set root ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  set below [[$root findITerm X] getNet]
  set loads [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm X] eq "NULL"} {
    utl::error FLW 220 "the root of $port drives [llength $loads] loads, not one buffer"
  }
  set lone [[lindex $loads 0] getInst]
  set lone_net [[$lone findITerm X] getNet]
  foreach iterm [$lone_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $below
    }
  }
  utl::info FLW 221 "$port: [$lone getName] taken out below the root [$root getName]"
  odb::dbInst_destroy $lone
  odb::dbNet_destroy $lone_net
}

foreach {port cells} $clock_port_delay {
  set net  [[$block findBTerm $port] getNet]
  set box  [[$block findBTerm $port] getBBox]
  set step 0
  foreach cell $cells {
    incr step
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set held  [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $held] > 0} {
      unset_dont_touch $held
    }
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_delay_$step]
    set out   [odb::dbNet_create $block ${port}_delay_net_$step]
    $out setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $out
    $inst setLocation [$box xMin] [expr {[$box yMax] + 2000 * $step}]
    $inst setPlacementStatus PLACED
    set_dont_touch [concat [list [$inst getName]] $held]
    set net $out
  }
  utl::info FLW 222 "$port: [llength $cells] cells added at the port"
}
set_propagated_clock [all_clocks]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
check_placement

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
set output [open $report w]
puts $output "clk_core: $gate_copies gate copies, $tree_count tree cells with $pad_count padding buffers\n"
close $output
tee -quiet -file $report -append {report_cts}
tee -quiet -file $report -append {report_clock_latency -digits 3}
tee -quiet -file $report -append {report_clock_skew -digits 3}
tee -quiet -file $report -append {report_clock_skew -hold -digits 3}
tee -quiet -file $report -append {report_worst_slack -max -digits 3}
tee -quiet -file $report -append {report_worst_slack -min -digits 3}
tee -quiet -file $report -append {report_design_area}

close_stage 7_cts
source $flow_dir/report_eco.tcl
