# ---------------------------------------------------------------
# scan_swap.tcl  every flip-flop to its scan twin
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn.odb

set block    [ord::get_db_block]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 401 "the netlist has no scan_en net"
}

# ---------------------------------------------------------------
# Swap
# ---------------------------------------------------------------
# The scan twin of df*/edf* is sdf*/sedf* with the same pins plus SCD and
# SCE, so each flop is rebuilt under its own name with its nets. SCE joins
# scan_en at once; SCD holds the flop's own Q until the chains are stitched.
set swapped [dict create]
set open_q  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> kind]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    utl::error FLW 402 "[$inst getName]: $master has no scan twin"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block scan_q_[incr open_q]]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  dict incr swapped "$master -> [$scan_master getName]"
}

global_connect

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set total 0
dict for {swap count} $swapped {
  puts [format "  %-62s %6d" $swap $count]
  incr total $count
}
puts "Swapped $total flip-flops"

foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    utl::error FLW 404 "[$inst getName] is still a plain flip-flop"
  }
}

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_constraints $pnr_dir/3_scan_swap_constraints.rpt
close_stage 3_scan_swap
source [file join [file dirname [info script]] report_eco.tcl]
