# ---------------------------------------------------------------
# lifted_gates.tcl  enable-path slack of clock gates up the tree
# ---------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(LIFT_DEF)
read_liberty $cell_liberty
foreach liberty $sram_liberties {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_spef $::env(LIFT_SPEF)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Gates by kind
# ---------------------------------------------------------------
# A gate is lifted when its output drives the clock buffers that stand
# in for its copies; every other gate drives clock pins.
set block [ord::get_db_block]
set rows  {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set buffers 0
  set sinks   0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clk_core_lifted_* [[$iterm getInst] getName]]} {
      incr buffers
    } else {
      incr sinks
    }
  }
  set name  [$inst getName]
  set pin   [get_pins [string map {\\ {}} $name]/GATE]
  set slack [get_property $pin slack_max]
  set clock [get_property [get_pins [string map {\\ {}} $name]/CLK] arrival_max_rise]
  lappend rows [list [expr {$buffers > 0 ? "lifted" : "leaf"}] $name $buffers $sinks $slack $clock]
}
if {[llength $rows] == 0} {
  puts "LIFTED GATES FAIL: no clock gate in $::env(LIFT_DEF)"
  exit 1
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
# Each gate copy that drives buffers, with the setup slack of its enable
# at ss_100C_1v60 in func; the leaf copies' worst slack for comparison.
set report [open $::env(LIFT_REPORT) w]
puts $report [format "%-60s %8s %12s %12s" "lifted gate copy" buffers "clock (ns)" "enable slack"]
set lifted 0
set worst_lifted 1e9
set worst_leaf   1e9
foreach row [lsort -index 1 $rows] {
  lassign $row kind name buffers sinks slack clock
  if {![string is double -strict $slack]} {
    puts "LIFTED GATES FAIL: $name/GATE has no setup slack"
    exit 1
  }
  if {$kind eq "lifted"} {
    incr lifted
    set worst_lifted [expr {min($worst_lifted, $slack)}]
    puts $report [format "%-60s %8d %12.3f %12.3f" [string map {\\ {}} $name] $buffers $clock $slack]
  } else {
    set worst_leaf [expr {min($worst_leaf, $slack)}]
  }
}
puts $report ""
puts $report [format "lifted gate copies: %d, worst enable slack %.3f ns" $lifted $worst_lifted]
puts $report [format "leaf gate copies: %d, worst enable slack %.3f ns" [expr {[llength $rows] - $lifted}] $worst_leaf]
close $report
if {$lifted > 0 && $worst_lifted < 0} {
  puts "LIFTED GATES FAIL: an enable misses its lifted gate"
  exit 1
}
puts "LIFTED GATES PASS: $lifted lifted copies"
