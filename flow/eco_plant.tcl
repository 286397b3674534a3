# ---------------------------------------------------------------
# eco_plant.tcl  banned cells planted in a copy of the start
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/eco_common.tcl

set_thread_count $thread_count
read_db $::env(ECO_START)/11_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
write_start_records $pnr_dir/plant_cells.txt $pnr_dir/plant_nets.txt $pnr_dir/plant_fillers.txt
read_start_records $pnr_dir/plant_cells.txt $pnr_dir/plant_nets.txt
remove_fillers

# ---------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------
# Placed cells outside the clock tree and the port buffers, with every
# signal pin on a net (antenna loads have an open output), by name
proc candidates {pattern count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set open 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        set open 1
      }
    }
    if {!$open} {
      lappend names [$inst getName]
    }
  }
  set picked {}
  foreach name [lrange [lsort $names] 0 [expr {$count - 1}]] {
    lappend picked [[ord::get_db_block] findInst $name]
  }
  return $picked
}

set planted {}

# ---------------------------------------------------------------
# Inverting 2:1 muxes
# ---------------------------------------------------------------
foreach inst [candidates sky130_fd_sc_hd__mux2i_\[24\] 3] {
  $inst swapMaster [$db findMaster sky130_fd_sc_hd__mux2i_1]
  lappend planted $inst
}

# ---------------------------------------------------------------
# 4:1 muxes
# ---------------------------------------------------------------
# The block has no 4:1 mux, so a 2:1 mux becomes one with both selects
# on its select net and each data net on two inputs, which keeps the
# function.
set mux4_pins {A0 A0 A1 A1 A2 A0 A3 A1 S0 S S1 S X X}
foreach inst [candidates sky130_fd_sc_hd__mux2_\[12\] 2] {
  set name   [$inst getName]
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set nets   [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set mux4 [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__mux4_1] $name]
  foreach {pin from} $mux4_pins {
    [$mux4 findITerm $pin] connect [dict get $nets $from]
  }
  $mux4 setOrient $orient
  $mux4 setLocation {*}$origin
  $mux4 setPlacementStatus PLACED
  lappend planted $mux4
}

# ---------------------------------------------------------------
# Delay cells
# ---------------------------------------------------------------
set delay_masters $banned_delay_cells
set buffers       [candidates sky130_fd_sc_hd__buf_\[12\] [expr {2 * [llength $delay_masters]}]]
foreach master $delay_masters {
  set buffers [lassign $buffers first second]
  foreach inst [list $first $second] {
    $inst swapMaster [$db findMaster $master]
    lappend planted $inst
  }
}

# ---------------------------------------------------------------
# Legalisation, routing and fill
# ---------------------------------------------------------------
# The planted layout is routed again where it changed, so that it stands
# as a routed start for the replacement stage.
legalize_only $planted
eco_routing_layers
eco_global_route
eco_detailed_route $pnr_dir/plant_drc.rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

set output [open $pnr_dir/plant.rpt w]
foreach channel [list stdout $output] {
  puts $channel "Planted banned instances: [llength $planted]"
  foreach inst $planted {
    puts $channel [format "  %-40s %s" [$inst getName] [[$inst getMaster] getName]]
  }
}
close $output

write_db $pnr_dir/11_final.odb
write_def $pnr_dir/final.def
