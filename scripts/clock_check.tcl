# ---------------------------------------------------------------
# clock_check.tcl  clk_core insertion delay, skew and clock slew
# ---------------------------------------------------------------
set clock_name      clk_core
set insertion_limit 3.5
set skew_limit      0.7
set judged_corner   ss_*
set slew_corner     tt_*
set sink_slew_limit 0.150

# ---------------------------------------------------------------
# Judgement of a report
# ---------------------------------------------------------------
# Each mode and corner must list every sink with an arrival. Insertion
# is the latest late arrival; skew runs from the earliest early arrival
# to the latest late one, so that it holds the OCV derates too.
# Insertion and skew are judged at the slow corner, and the slew at each
# sink's clock pin at the typical corner.
proc judge {path} {
  if {[catch {open $path} file]} {
    puts "FAIL $file"
    return 1
  }
  set lines [split [read $file] \n]
  close $file

  set expected    [dict create]
  set slew_limits [dict create]
  set rows        [dict create]
  set faults      0
  foreach line $lines {
    if {[regexp {^# sinks (\S+) (\S+) (\d+)$} $line -> mode corner count]} {
      dict set expected "$mode $corner" $count
      continue
    }
    if {[regexp {^# clock_path_slew_limit (\S+) (\S+) (\S+)$} $line -> mode corner limit]} {
      dict set slew_limits "$mode $corner" $limit
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      puts "FAIL unreadable line: $line"
      incr faults
      continue
    }
    lassign $fields mode corner kind pin early late slew
    dict lappend rows "$mode $corner" [list $kind $pin $early $late $slew]
  }
  if {[dict size $expected] == 0} {
    puts "FAIL $path holds no measurement"
    return 1
  }

  puts [format "%-6s %-14s %7s %10s %10s %9s %9s  %s" mode corner sinks "early min" "late max" skew "slew max" verdict]
  foreach key [lsort [dict keys $expected]] {
    lassign $key mode corner
    set sinks      0
    set earliest   ""
    set latest     ""
    set last_pin   ""
    set max_slew   0.0
    set slow_pins  0
    set slow_sinks 0
    set verdict    ok
    foreach row [expr {[dict exists $rows $key] ? [dict get $rows $key] : {}}] {
      lassign $row kind pin early late slew
      if {![string is double -strict $early] || ![string is double -strict $late] || ![string is double -strict $slew]} {
        puts "FAIL $mode $corner: $pin has no $::clock_name arrival or slew"
        incr faults
        set verdict FAIL
        continue
      }
      if {[dict exists $slew_limits $key] && $slew > [dict get $slew_limits $key]} {
        if {[incr slow_pins] <= 10} {
          puts [format "FAIL %s %s: slew %.3f ns at %s over the SDC's clock-path limit of %s ns" \
            $mode $corner $slew $pin [dict get $slew_limits $key]]
        }
        incr faults
        set verdict FAIL
      }
      if {$kind ne "sink"} {
        continue
      }
      incr sinks
      set max_slew [expr {max($max_slew, $slew)}]
      if {[string match $::slew_corner $corner] && $slew > $::sink_slew_limit} {
        if {[incr slow_sinks] <= 10} {
          puts [format "FAIL %s %s: clock-pin slew %.3f ns at %s, over %.3f ns" $mode $corner $slew $pin $::sink_slew_limit]
        }
        incr faults
        set verdict FAIL
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set last_pin $pin
      }
    }
    if {$slow_pins > 10} {
      puts "FAIL $mode $corner: [expr {$slow_pins - 10}] more clock pins over the slew limit"
    }
    if {$slow_sinks > 10} {
      puts "FAIL $mode $corner: [expr {$slow_sinks - 10}] more clock pins over the sink slew limit"
    }
    if {$sinks != [dict get $expected $key] || $sinks == 0} {
      puts "FAIL $mode $corner: $sinks sinks measured, [dict get $expected $key] expected"
      incr faults
      set verdict FAIL
      puts [format "%-6s %-14s %7d %10s %10s %9s %9s  %s" $mode $corner $sinks - - - - $verdict]
      continue
    }
    set skew [expr {$latest - $earliest}]
    if {[string match $::judged_corner $corner]} {
      if {$latest > $::insertion_limit} {
        puts [format "FAIL %s %s: insertion %.3f ns at %s, over %.1f ns" $mode $corner $latest $last_pin $::insertion_limit]
        incr faults
        set verdict FAIL
      }
      if {$skew > $::skew_limit} {
        puts [format "FAIL %s %s: skew %.3f ns, over %.1f ns" $mode $corner $skew $::skew_limit]
        incr faults
        set verdict FAIL
      }
    } elseif {$verdict eq "ok" && ![string match $::slew_corner $corner]} {
      set verdict reported
    }
    puts [format "%-6s %-14s %7d %10.3f %10.3f %9.3f %9.3f  %s" $mode $corner $sinks $earliest $latest $skew $max_slew $verdict]
  }
  if {$faults > 0} {
    puts "CLOCK CHECK FAIL: $faults faults"
    return 1
  }
  puts "CLOCK CHECK PASS"
  return 0
}

if {[info commands read_def] eq ""} {
  if {[llength $argv] != 2 || [lindex $argv 0] ne "judge"} {
    puts stderr "usage: tclsh clock_check.tcl judge REPORT"
    exit 2
  }
  exit [judge [lindex $argv 1]]
}

# ---------------------------------------------------------------
# Measurement of one mode and corner
# ---------------------------------------------------------------
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_REPORT)
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set liberty_dir $kit_dir/sky130_fd_sc_hd/lib
set rules_dir   $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if {$kit_update_dir ne ""} {
  set liberty_dir $kit_update_dir/lib
  set rules_dir   $kit_update_dir/rcx
}
read_liberty $liberty_dir/sky130_fd_sc_hd__$corner.lib
foreach liberty $sram_liberties {
  read_liberty $liberty
}

# A clock-path slew limit in the SDC is caught on its way in, since the
# timer has no query for it.
set clock_path_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_path_limit [lindex [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}] 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc $::env(CLOCK_SDC)
}
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Parasitics from the kit's rules for the corner
set extremes [dict create ss max tt nom ff min]
set rules    $rules_dir/rules.openrcx.sky130A.[dict get $extremes [string range $corner 0 1]].calibre
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
set spef [file rootname $output].$mode.$corner.spef
write_spef $spef
read_spef $spef
file delete $spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Sinks and tree cells
# ---------------------------------------------------------------
# Sinks are the clock pins of flops and SRAMs that clk_core reaches.
# The tree is traced from the port through buffers, inverters and clock
# gates; any other load of a clock net is left out.
proc value {pin property} {
  set result [get_property $pin $property]
  return [expr {[string is double -strict $result] ? [format %.4f $result] : "-"}]
}

proc row {kind pin} {
  list $kind [get_full_name $pin] [value $pin arrival_min_rise] [value $pin arrival_max_rise] [value $pin slew_max_rise]
}

set rows      {}
set sink_pins [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict set sink_pins [get_full_name $pin] $pin
  }
}

set block       [ord::get_db_block]
set sink_iterms [dict create]
set queue       [list [[$block findBTerm $clock_name] getNet]]
set visited     [dict create]
set sinks       0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $sink_pins $name]} {
      lappend rows [row sink [dict get $sink_pins $name]]
      dict set sink_iterms $name $iterm
      incr sinks
      continue
    }
    if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|s?dlclkp)_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    lappend rows [row tree [get_pins [string map {[ \\[ ] \\]} $name]]]
    foreach driven [$inst getITerms] {
      if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} {
        lappend rows [row tree [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} "[$inst getName]/[[$driven getMTerm] getName]"]]]]
        lappend queue [$driven getNet]
      }
    }
  }
}
if {$sinks != [dict size $sink_pins]} {
  puts "clock_check: the trace from $clock_name reached $sinks of [dict size $sink_pins] sinks"
}
set sinks [dict size $sink_pins]

set file [open $output a]
puts $file "# sinks $mode $corner $sinks"
if {$clock_path_limit ne ""} {
  puts $file "# clock_path_slew_limit $mode $corner $clock_path_limit"
}
foreach row $rows {
  puts $file [join [list $mode $corner {*}$row] \t]
}
close $file
puts "clock_check: $mode $corner, $sinks sinks of $clock_name written to $output"

# ---------------------------------------------------------------
# Worst clock pins at the slew corner
# ---------------------------------------------------------------
# The sinks with the slowest clock edge, each with the cell that drives
# its net, the net's fanout and routed length, and the distance from the
# driver's output to the pin. A second table gives the worst pin of each
# of the slowest leaf nets.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_facts {iterm} {
  set net    [$iterm getNet]
  set driver ""
  set fanout 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      incr fanout
    }
  }
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set wire   [$net getWire]
  set length [expr {$wire eq "NULL" ? "-" : [format %.0f [expr {[$wire getLength] / double($dbu)}]]}]
  if {$driver eq ""} {
    return [list [$net getName] - - $fanout $length -]
  }
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $iterm] x1 y1
  list [$net getName] [string map {\\ ""} [[$driver getInst] getName]] [[[$driver getInst] getMaster] getName] $fanout $length \
    [format %.0f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
}

if {[string match $slew_corner $corner]} {
  set ranked {}
  foreach row $rows {
    lassign $row kind pin early late slew
    if {$kind eq "sink" && [string is double -strict $slew]} {
      lappend ranked [list $pin $slew]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set worst_report [file rootname $output]_worst_${mode}_${corner}.rpt
  set file [open $worst_report w]
  puts $file "$clock_name $mode $corner: 20 worst clock pins by slew (ns); length and distance in um\n"
  set format "%-60s %6s  %-52s %-10s %6s %6s %8s"
  puts $file [format $format pin slew driver cell fanout length distance]
  foreach entry [lrange $ranked 0 19] {
    lassign $entry pin slew
    lassign [leaf_facts [dict get $sink_iterms $pin]] net driver cell fanout length distance
    puts $file [format $format $pin $slew $driver [string map {sky130_fd_sc_hd__ ""} $cell] $fanout $length $distance]
  }
  puts $file "\n20 worst leaf nets by the slew at their worst pin\n"
  puts $file [format $format "worst pin" slew driver cell fanout length distance]
  set seen  [dict create]
  set count 0
  foreach entry $ranked {
    lassign $entry pin slew
    set facts [leaf_facts [dict get $sink_iterms $pin]]
    if {[dict exists $seen [lindex $facts 0]]} {
      continue
    }
    dict set seen [lindex $facts 0] 1
    lassign $facts net driver cell fanout length distance
    puts $file [format $format $pin $slew $driver [string map {sky130_fd_sc_hd__ ""} $cell] $fanout $length $distance]
    if {[incr count] == 20} {
      break
    }
  }
  close $file
  puts "clock_check: worst clock pins written to $worst_report"
}
