# ---------------------------------------------------------------
# eco_common.tcl  procedures shared by the ECO stages
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Cell use
# ---------------------------------------------------------------
# Hold is closed with plain buffers: every delay cell is barred, the
# clock delay buffers too.
set eco_delay_cells {
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s*
}
set eco_hold_buffer sky130_fd_sc_hd__buf_1

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# ---------------------------------------------------------------
# Start records
# ---------------------------------------------------------------
# The start's cells (fillers aside) with master, origin and orientation,
# and each net's pins, one Tcl list a line. Later stages compare the
# layout with them to find the changed cells and the nets to route.
proc write_start_records {cells_file nets_file fillers_file} {
  set block [ord::get_db_block]
  set cells   [open $cells_file w]
  set fillers [open $fillers_file w]
  foreach inst [$block getInsts] {
    set line [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[is_filler $inst]} {
      puts $fillers $line
    } else {
      puts $cells $line
    }
  }
  close $cells
  close $fillers

  set nets [open $nets_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $nets [list [$net getName] [net_pins $net]]
  }
  close $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc read_start_records {cells_file nets_file} {
  set ::start_cells [dict create]
  set file [open $cells_file]
  while {[gets $file line] >= 0} {
    dict set ::start_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set ::start_nets [dict create]
  set file [open $nets_file]
  while {[gets $file line] >= 0} {
    dict set ::start_nets [lindex $line 0] [lindex $line 1]
  }
  close $file
}

# ---------------------------------------------------------------
# Changes against the start
# ---------------------------------------------------------------
# Cells that are new, or have another master, origin or orientation
proc changed_instances {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets that are new, have other pins, or reach a changed cell
proc touched_nets {} {
  set changed [dict create]
  foreach inst [changed_instances] {
    dict set changed [$inst getName] 1
  }
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set hit [expr {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]}]
    if {!$hit} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend touched $net
    }
  }
  return $touched
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------
# Legalisation of the changed cells alone
# ---------------------------------------------------------------
# Every other placed cell is LOCKED around the legaliser, so that only
# the given cells move, and set PLACED again after it.
proc legalize_only {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    utl::error FLW 801 "legalisation of [dict size $moving] changed cells failed: $message"
  }

  # The start can hold a cell beside a conb_1 that a step after the last
  # legalisation put there (an antenna diode), so the whole layout is
  # checked without the padding, and the changed cells for it alone.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
  set site  [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set conbs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set box [$inst getBBox]
      dict lappend conbs [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    if {![dict exists $conbs [$box yMin]]} {
      continue
    }
    foreach conb [dict get $conbs [$box yMin]] {
      lassign $conb left right other
      if {$other ne $inst && $left < [$box xMax] + $::conb_padding * $site
          && [$box xMin] < $right + $::conb_padding * $site} {
        utl::error FLW 804 "[$inst getName] stands within $::conb_padding site of [$other getName]"
      }
    }
  }
  return [llength $held]
}

# ---------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------
# Layers and capacities as for the first global route, so that the
# touched nets see the same room.
proc eco_routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock met3-$::max_routing_layer
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
}

# Each net whose pins changed or moved loses its wire, and the
# incremental route gives it new guides; all other nets keep theirs.
# Returns the touched nets and the count of wires removed.
proc eco_global_route {} {
  set touched [touched_nets]
  global_route -start_incremental
  set destroyed [destroy_wires $touched]
  global_route -end_incremental
  return [list $touched $destroyed]
}

proc eco_detailed_route {drc_file} {
  detailed_route -output_drc $drc_file \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer \
    -droute_end_iter 40 \
    -verbose 1
}
