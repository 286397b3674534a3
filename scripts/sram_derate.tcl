# ---------------------------------------------------------------
# sram_derate.tcl  SRAM late derate margin at ss in func
# ---------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

set final_def  $::env(DERATE_DEF)
set slow_spef  $::env(DERATE_SPEF)
set report_dir $::env(DERATE_DIR)
set func_sdc   [file join [file dirname [info script]] .. constraints func.sdc]
file mkdir $report_dir
set report [open $report_dir/sram_derate.rpt w]

proc say {text} {
  puts $text
  puts $::report $text
}

# ---------------------------------------------------------------
# Session at ss with the sign-off parasitics
# ---------------------------------------------------------------
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $final_def
read_liberty $cell_liberty
foreach liberty $sram_liberties {
  read_liberty $liberty
}

# The port budgets follow the registers' mean clock arrival, so the
# parasitics are read before the SDC as well as after it.
read_spef $slow_spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $slow_spef

# Drivers without parasitics are allowed only where nothing is driven:
# unused SRAM outputs, unread ports and unconnected tie outputs.
# Unused tie outputs have no net, and each query of one warns.
suppress_message STA 106
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [string trim $line]]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
unsuppress_message STA 106
if {[llength $loaded] > 0} {
  utl::error FLW 201 "[llength $loaded] driven nets have no parasitics, such as [lindex $loaded 0]"
}

# SRAM instances and views
set sram_cells     [get_cells * -filter "ref_name =~ sky130_sram_*"]
set sram_lib_cells [get_lib_cells */sky130_sram_*]
if {[llength $sram_cells] != 6} {
  utl::error FLW 202 "[llength $sram_cells] SRAM instances found, 6 expected"
}

proc sram_path_slack {side} {
  set ends [find_timing_paths -path_delay max $side $::sram_cells]
  if {[llength $ends] == 0} {
    utl::error FLW 207 "no path found $side the SRAMs"
  }
  return [get_property [lindex $ends 0] slack]
}

proc slack_at {factor} {
  set_timing_derate -late $factor -cell_delay $::sram_lib_cells
  set_timing_derate -late $factor -cell_check $::sram_lib_cells
  set slack [worst_slack -max]
  lappend ::measured [list $factor $slack [sram_path_slack -from] [sram_path_slack -to]]
  return $slack
}

# The arc increment of one read pin and the setup time of one address pin,
# read from the path reports
set probe_inst  {gen_lane[0].u_ram.u_sram}
set probe_pin   $probe_inst/dout1\[5\]
set probe_input $probe_inst/addr1\[3\]

proc arc_increments {} {
  utl::teeStringBegin
  report_checks -path_delay max -through [get_pins $::probe_pin] -digits 5
  set read_path [utl::teeStringEnd]
  utl::teeStringBegin
  report_checks -path_delay max -to [get_pins $::probe_input] -digits 5
  set input_path [utl::teeStringEnd]
  set name [string map {[ \\[ ] \\] . \\.} $::probe_pin]
  if {![regexp "\\s(\\d+\\.\\d+)\\s+\\d+\\.\\d+ \[v^\] $name " $read_path -> delay]
      || ![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time} $input_path -> setup]} {
    utl::error FLW 206 "no arc increment found at $::probe_pin or $::probe_input"
  }
  return [list $delay [expr {abs($setup)}]]
}

# ---------------------------------------------------------------
# Baseline with the SDC's own derates
# ---------------------------------------------------------------
say "layout     $final_def"
say "parasitics $slow_spef"
say [format "baseline   worst setup slack %.4f ns, from an SRAM %.4f ns, into an SRAM %.4f ns" \
  [worst_slack -max] [sram_path_slack -from] [sram_path_slack -to]]
if {[worst_slack -max] < 0} {
  utl::error FLW 203 "the layout misses setup before any change of derate"
}
set steps [list "SDC as read" [arc_increments]]

# ---------------------------------------------------------------
# Sweep and bisection
# ---------------------------------------------------------------
# One factor sets both the SRAMs' output delays and their setup checks. A
# lib-cell derate replaces the design-wide one for those cells, so the
# factor is the whole scaling of the typical view. The bisection runs in
# whole steps.
set step        0.01
set probe_limit 64.0
set sweep       {1.00 1.10 1.50 2.00 3.00 6.00 9.00 10.00}
set measured    {}
foreach factor $sweep {
  slack_at $factor
}

set low  [expr {round(1.10 / $step)}]
set high [expr {round(2.0 / $step)}]
while {[slack_at [expr {$high * $step}]] >= 0} {
  set low  $high
  set high [expr {2 * $high}]
  if {$high * $step > $probe_limit} {
    utl::error FLW 204 "setup still holds with the SRAM derate at [expr {$low * $step}]"
  }
}
while {$high - $low > 1} {
  set middle [expr {($low + $high) / 2}]
  if {[slack_at [expr {$middle * $step}]] >= 0} {
    set low $middle
  } else {
    set high $middle
  }
}
set margin       [expr {$low * $step}]
set margin_slack [slack_at $margin]
set next_slack   [slack_at [expr {$high * $step}]]
if {$margin_slack < 0 || $next_slack >= 0} {
  utl::error FLW 205 "no edge found: WNS $margin_slack ns at $margin, $next_slack ns one step above"
}

say ""
say [format "%-8s %10s %12s %12s" derate "WNS (ns)" "from SRAMs" "into SRAMs"]
foreach row [lsort -real -index 0 -unique $measured] {
  say [format "%-8.2f %10.4f %12.4f %12.4f" {*}$row]
}
say ""
say [format "margin     late derate %.2f on the typical view: WNS %.4f ns; at %.2f WNS %.4f ns" \
  $margin $margin_slack [expr {$high * $step}] $next_slack]

# ---------------------------------------------------------------
# Worst path at the margin
# ---------------------------------------------------------------
slack_at $margin
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
utl::teeStringBegin
report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
  -format full_clock_expanded -fields {slew cap} -digits 4
set worst_path [utl::teeStringEnd]
puts $report "\n$worst_path"

# ---------------------------------------------------------------
# How derates combine
# ---------------------------------------------------------------
# The same increments with a second lib-cell derate, with an instance
# derate over it, and with no derate at all
set_timing_derate -late 1.20 -cell_delay $sram_lib_cells
set_timing_derate -late 1.20 -cell_check $sram_lib_cells
lappend steps "then 1.20 on the lib cells" [arc_increments]
set_timing_derate -late 1.50 -cell_delay [get_cells $probe_inst]
set_timing_derate -late 1.50 -cell_check [get_cells $probe_inst]
lappend steps "then 1.50 on the instance" [arc_increments]
unset_timing_derate
lassign [arc_increments] raw_delay raw_setup

say ""
say [format "%-28s %10s %8s %10s %8s" setting "clk-dout" factor "setup" factor]
say [format "%-28s %10.4f %8.3f %10.4f %8.3f" "no derate" $raw_delay 1.0 $raw_setup 1.0]
foreach {setting values} $steps {
  lassign $values delay setup
  say [format "%-28s %10.4f %8.3f %10.4f %8.3f" $setting $delay [expr {$delay / $raw_delay}] \
    $setup [expr {$setup / $raw_setup}]]
}

# ---------------------------------------------------------------
# Standard-cell ratio of ss to tt
# ---------------------------------------------------------------
# Each table is read at the middle point of the typical table, the fourth
# of seven indices. The slow table has other indices and is interpolated.
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $i } }
    }
  }
  error "unbalanced group from $start"
}

proc numbers {text key} {
  if {![regexp "$key\\s*\\(\\s*\"(\[^)\]*)\"\\s*\\)" $text -> body]} {
    error "no $key"
  }
  return [regexp -all -inline {[-0-9.eE+]+} $body]
}

proc read_table {library cell output related kind} {
  set text  [dict get $::liberty_text $library]
  set start [string first "cell (\"sky130_fd_sc_hd__$cell\")" $text]
  if {$start < 0} {
    error "$cell is not in $library"
  }
  set cell_text [string range $text $start [group_end $text $start]]
  set pin_at    [string first "pin (\"$output\")" $cell_text]
  set pin_text  [string range $cell_text $pin_at [group_end $cell_text $pin_at]]
  set at 0
  while {[set at [string first "timing ()" $pin_text $at]] >= 0} {
    set timing [string range $pin_text $at [group_end $pin_text $at]]
    set at [expr {$at + 1}]
    if {![regexp "related_pin : \"$related\"" $timing]} {
      continue
    }
    set table_at [string first "$kind (" $timing]
    set table [string range $timing $table_at [group_end $timing $table_at]]
    return [list [numbers $table index_1] [numbers $table index_2] [numbers $table values]]
  }
  error "no $kind from $related to $output of $cell in $library"
}

proc bracket {indices value} {
  set last [expr {[llength $indices] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $indices $i+1]} {incr i} {}
  set low  [lindex $indices $i]
  set high [lindex $indices $i+1]
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table slew load} {
  lassign $table slews loads values
  set width [llength $loads]
  lassign [bracket $slews $slew] row  u
  lassign [bracket $loads $load] column v
  set corners {}
  foreach {dr dc} {0 0 0 1 1 0 1 1} {
    lappend corners [lindex $values [expr {($row + $dr) * $width + $column + $dc}]]
  }
  lassign $corners a b c d
  return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

set typical_lib  $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set liberty_text [dict create]
foreach {corner library} [list ss $cell_liberty tt $typical_lib] {
  set file [open $library]
  dict set liberty_text $corner [read $file]
  close $file
}

say ""
say [format "%-10s %-6s %10s %10s %10s %10s %7s" cell arc "slew (ns)" "load (pF)" "tt (ns)" "ss (ns)" ratio]
foreach {cell output related} {inv_1 Y A buf_2 X A dfxtp_1 Q CLK} {
  foreach kind {cell_rise cell_fall} {
    set typical [read_table tt $cell $output $related $kind]
    set slew [lindex $typical 0 3]
    set load [lindex $typical 1 3]
    set tt_delay [table_value $typical $slew $load]
    set ss_delay [table_value [read_table ss $cell $output $related $kind] $slew $load]
    say [format "%-10s %-6s %10.4f %10.5f %10.4f %10.4f %7.3f" $cell [string range $kind 5 end] \
      $slew $load $tt_delay $ss_delay [expr {$ss_delay / $tt_delay}]]
  }
}
close $report
