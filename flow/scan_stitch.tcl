# ---------------------------------------------------------------
# scan_stitch.tcl  eight scan chains ordered by location
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 4_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------
# Walk from a clock pin back through buffers, inverters and clock gates to
# the clock port that feeds it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {__(clk)?inv} [[$inst getMaster] getName]]} {
      incr inversions
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  utl::error FLW 501 "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set domains [dict create]
foreach clock $scan_clocks {
  dict set domains $clock {}
}
# Every flop takes the rising edge, so a chain needs no lockup latches
foreach inst $flops {
  lassign [clock_source [$inst findITerm CLK]] clock inversions
  if {![dict exists $domains $clock]} {
    utl::error FLW 502 "[$inst getName] is clocked from $clock, which has no chain"
  }
  if {$inversions % 2} {
    utl::error FLW 504 "[$inst getName] takes the falling edge of $clock"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------
# A chain runs up one half of its strip and down the other, in bands of
# alternating direction, so both ends lie near the south edge and its pins.
proc serpentine {flops band ascending} {
  set banded {}
  foreach flop $flops {
    lappend banded [linsert $flop end [expr {[lindex $flop 2] / $band}]]
  }
  set order {}
  set rows [lsort -integer -unique [lmap flop $banded {lindex $flop 3}]]
  if {!$ascending} {
    set rows [lreverse $rows]
  }
  set direction -increasing
  foreach row $rows {
    set members [lsearch -all -inline -exact -integer -index 3 $banded $row]
    lappend order {*}[lsort $direction -integer -index 1 $members]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

proc chain_order {flops band} {
  set sorted [lsort -integer -index 1 $flops]
  set half   [expr {[llength $sorted] / 2}]
  set up     [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band 1]
  set down   [serpentine [lrange $sorted $half end] $band 0]
  return [concat $up $down]
}

# A chain that ends on a synchroniser's first stage lets that stage drive a
# scan output, which the crossing check fails; an earlier flop goes last.
proc end_clear_of_synchronisers {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $::sync_first_stage [[lindex $chain $index 0] getName]]} {
      set last [lindex $chain $index]
      return [linsert [lreplace $chain $index $index] end $last]
    }
  }
  utl::error FLW 503 "a chain holds only synchroniser first stages"
}

set band [expr {round($scan_band_height * $dbu)}]
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set per_chain  [expr {int(ceil(double([llength $core_flops]) / $core_chain_count))}]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [chain_order $strip $band]
}
lappend chains [chain_order [dict get $domains clk_fe] $band]
lappend chains [chain_order [dict get $domains clk_reg] $band]

# ---------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------
# The scan outputs come tied low from synthesis: each port moves to the
# last Q of its chain, and the tie cells and buffers left without a load
# are removed.
proc net_has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_drivers {net} {
  if {[net_has_load $net]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set loaded 0
    set inputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || $pin_net eq $net} {
        continue
      }
      if {[$pin isOutputSignal] && [net_has_load $pin_net]} {
        set loaded 1
      } elseif {[$pin isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {!$loaded} {
      puts "Removed [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_unloaded_drivers $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set scan_en [$block findNet scan_en]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [end_clear_of_synchronisers [lindex $chains $chain]]
  lset chains $chain $order

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $input_net
  }
  set previous $input_net
  foreach flop $order {
    set inst [lindex $flop 0]
    set scd  [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
      $sce connect $scan_en
    }
    set previous [[$inst findITerm Q] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$output_net ne "NULL"} {
    remove_unloaded_drivers $output_net
  }
}

# The scan ports had nothing to follow at the floorplan; the pins are placed
# again now that the chains reach them.
place_io_pins

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set report [open $pnr_dir/5_scan_stitch_chains.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-6s %-9s %7s %12s  %s" chain clock flops "length (um)" "last flop"]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set length 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to   [lindex $order $index]
    incr length [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
  }
  set clock [lindex [concat [lrepeat $core_chain_count clk_core] clk_fe clk_reg] $chain]
  foreach channel [list stdout $report] {
    puts $channel [format "%-6d %-9s %7d %12.0f  %s" $chain $clock [llength $order] \
      [expr {double($length) / $dbu}] [[lindex $order end 0] getName]]
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $report "\nchain $chain"
  foreach flop [lindex $chains $chain] {
    puts $report "  [[lindex $flop 0] getName]"
  }
}
close $report

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_constraints $pnr_dir/5_scan_stitch_constraints.rpt
close_stage 5_scan_stitch
source [file join [file dirname [info script]] report_eco.tcl]
