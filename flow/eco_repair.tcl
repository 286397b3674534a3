# ---------------------------------------------------------------
# eco_repair.tcl  repair under the updated kit's views and RC
# ---------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_common.tcl

open_corners 1_replace.odb
set_dont_use $eco_delay_cells
set report $pnr_dir/2_repair.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
file delete $report

proc report_round {title} {
  report_corner_slack $::report $title
  foreach corner {slow fast} {
    tee -quiet -file $::report -append "report_clock_latency -clock clk_core -corner $corner -digits 3"
  }
  tee -quiet -file $::report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
# Every net gets the placement estimate under the updated RC, and the
# routed nets then the start's extraction with the updated rules. The
# repairs estimate each net that they change.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/0_start.$corner.spef
}
report_round "start under the updated kit, extracted parasitics"

set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------
# The routed nets carry their extracted parasitics, so the margins
# here only cover the rerouting of the nets that the repair touches.
set slew_margin 5
set cap_margin  5

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ---------------------------------------------------------------
# Setup
# ---------------------------------------------------------------
# Sizing and buffering only: no pin swaps, remapped logic or clones,
# which would change more cells than the repair needs.
set setup_margin 0.05

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning

# ---------------------------------------------------------------
# Hold
# ---------------------------------------------------------------
# Buffers only, since every delay cell is barred. The margin is small:
# the start met hold at sign-off, and each buffer counts against the
# ECO's share of changed instances.
set hold_margin 0.02
set hold_rounds 3

set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}

repair_timing -hold -hold_margin $hold_margin

# Hold repair can leave a few endpoints (RSZ-0064). Each cell pin among
# them gets a buffer of its own ahead of it, round by round; an output
# port keeps its held port buffer and is only reported.
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max 0.0]
  set buffered 0
  foreach path $paths {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      utl::warn FLW 819 "hold slack [format %.3f [sta::time_sta_ui [$path slack]]] ns at output port [get_full_name $pin]"
      continue
    }
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
      -buffer_name eco_hold_$round -net_name eco_hold_net_$round
    incr buffered
  }
  if {$buffered == 0} {
    break
  }
  utl::info FLW 812 "hold round $round: $buffered endpoints buffered"
}

# ---------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------
# The start's list goes on with this repair's buffers, for the
# hold-buffer area check.
file copy -force $pnr_dir/start_hold_buffers.txt $pnr_dir/hold_buffers.txt
set hold_file  [open $pnr_dir/hold_buffers.txt a]
set hold_count 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $hold_file [format "%s %s %.3f" [$inst getName] [$master getName] $area]
  incr hold_count
}
close $hold_file
utl::info FLW 813 "hold repair added $hold_count buffers"

# ---------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------
# repair_design leaves clock nets alone and the tree's cells are held,
# so a clock net over a slew, load or fanout limit gets the next drive
# of its driver's family here, round by round.
set clock_rounds 3

for {set round 1} {$round <= $clock_rounds} {incr round} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [utl::teeStringEnd]
  set drivers [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $violators] {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      utl::warn FLW 816 "$name from the limit report is not in the database"
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    regexp {^(.+)_([0-9]+)$} $master -> family drive
    set next ""
    foreach candidate [[[$inst getMaster] getLib] getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$candidate getName] -> size] && $size > $drive
          && ($next eq "" || $size < [lindex $next 0])} {
        set next [list $size $candidate]
      }
    }
    if {$next eq ""} {
      utl::warn FLW 817 "clock driver $name ($master) has no larger drive"
      continue
    }
    $inst swapMaster [lindex $next 1]
    incr resized
  }
  utl::info FLW 818 "clock nets, round $round: [dict size $drivers] drivers over a limit, $resized resized"
  if {$resized == 0} {
    break
  }
}

# ---------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------
# New and resized cells move; all others are held.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name] || [dict get $standing $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 814 "[llength $changed] new or resized cells to legalise"
if {[llength $changed] > 0} {
  legalize_only $changed
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
# Timing before routing: extracted parasitics on the nets that the
# repairs left alone, estimates on those they changed.
report_round "after repair, before routing"
tee -quiet -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_checks -path_delay min -corner fast -group_path_count 3 -digits 3}
tee -quiet -file $report -append {report_design_area}

close_stage 2_repair
source $flow_dir/report_eco.tcl
