# ---------------------------------------------------------------
# standalone_sdc.tcl  hand-off SDC written out, and read back
# ---------------------------------------------------------------
set design_top   pdsch_jd
set step         $::env(SDC_STEP)
set mode         $::env(VIEW_MODE)
set layout_dir   $::env(VIEW_LAYOUT)
set view_dir     $::env(VIEW_DIR)
set kit_copy_dir $::env(KIT_DIR)
set kit_update   $::env(VIEW_KIT)
set view_sdc     $view_dir/$design_top.$mode.sdc

set corners  {tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95}
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {$kit_update ne ""} {
  set lib_dir $kit_update/lib
}

# OpenSTA only warns on a query that matches nothing or a file it can't
# take, so every warning of the reading stops the session.
proc read_sdc_strict {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    puts "Error: reading $file failed: $message"
    exit 1
  }
  if {[regexp -line {^Warning.*$} $log warning]} {
    puts "Error: reading $file warned: $warning"
    exit 1
  }
}

# Port delay lines of an SDC, one per port and kind, in a fixed order
proc port_delays {file} {
  set input [open $file r]
  set lines {}
  foreach line [split [read $input] "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      lappend lines $line
    }
  }
  close $input
  return [lsort $lines]
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
# Every corner is loaded for the writing, so that each clock's reference
# register is the one nearest the mean arrival at all three at once.
# The check needs the netlist and one corner only.
if {$step eq "check"} {
  set corners [lrange $corners 0 0]
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach sram $srams {
    read_liberty -corner $corner $kit_copy_dir/${sram}_TT_1p8V_25C.lib
  }
}
read_verilog $layout_dir/final.v
link_design $design_top

# ---------------------------------------------------------------
# Write
# ---------------------------------------------------------------
if {$step eq "write"} {
  foreach corner $corners {
    read_spef -corner $corner $view_dir/$design_top.$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc_strict constraints/$mode.sdc
  set raw $view_dir/$design_top.$mode.raw.sdc
  write_sdc -no_timestamp $raw

  # Each corner reads the SRAMs' typical view anew, so write_sdc repeats
  # the derates on their cells once a corner. One copy of each is kept.
  set input [open $raw r]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $view_sdc w]
  puts $output "# $design_top constraints, $mode mode, standalone"
  puts $output "# $::env(VIEW_NOTE)"
  set derates {}
  foreach line [lrange $lines 0 end-1] {
    if {[string match "set_timing_derate *" $line]} {
      if {$line in $derates} {
        continue
      }
      lappend derates $line
    }
    puts $output $line
  }
  close $output
  file delete $raw
  puts "wrote $view_sdc, [llength [port_delays $view_sdc]] port delays"
  exit 0
}

# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------
# The view must source no file and compute nothing. Read back in this
# fresh session and written again, it must give the same port delays.
set input [open $view_sdc r]
set text [read $input]
close $input
if {[regexp -line {^\s*(source|package|at_mean_arrival|mean_clock_arrival)\M.*$} $text line]} {
  puts "Error: $view_sdc does not stand alone: $line"
  exit 1
}

read_sdc_strict $view_sdc
set again $view_dir/$design_top.$mode.reread.sdc
write_sdc -no_timestamp $again
set written [port_delays $view_sdc]
set reread  [port_delays $again]
file delete $again
if {[llength $written] == 0} {
  puts "Error: $view_sdc holds no port delay"
  exit 1
}
set missing {}
foreach line $written {
  if {$line ni $reread} {
    lappend missing $line
  }
}
set added {}
foreach line $reread {
  if {$line ni $written} {
    lappend added $line
  }
}
foreach line [lrange $missing 0 4] {
  puts "lost on reading back: $line"
}
foreach line [lrange $added 0 4] {
  puts "new on reading back: $line"
}
if {[llength $missing] + [llength $added] > 0 || [llength $written] != [llength $reread]} {
  puts "Error: port delays of $view_sdc differ when read back: [llength $written] written,\
    [llength $reread] read back, [llength $missing] lost, [llength $added] new"
  exit 1
}
puts "$view_sdc: [llength $written] port delays read back alike"
exit 0
