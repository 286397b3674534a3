# ---------------------------------------------------------------
# eco_banned_lef.tcl  cell LEF of the banned cells for the start
# ---------------------------------------------------------------
# tclsh flow/eco_banned_lef.tcl KIT_UPDATE_DIR OUTPUT writes the MACRO of
# each cell that the update took out of the cell LEF, copied from the LEF
# it was made from. Read after the updated kit's LEF, it lets the ECO's
# sign-off read its frozen start, which may hold banned instances.
package require json

lassign $argv kit_dir output
set file   [open $kit_dir/kit_update.json]
set record [json::json2dict [read $file]]
close $file

set source ""
foreach entry [dict get $record outputs] {
  if {[string match lef/*.lef [dict get $entry output]] && [llength [dict get $entry cells_removed]] > 0} {
    set source [dict get $entry source]
    set banned [dict get $entry cells_removed]
  }
}
if {$source eq ""} {
  puts stderr "eco_banned_lef: the kit update took no cell out of a LEF"
  exit 1
}
set file [open $source]
set text [read $file]
close $file

# Each banned cell's MACRO, to its END line
set macros ""
foreach cell $banned {
  set start [string first "\nMACRO $cell\n" $text]
  set end   [string first "\nEND $cell\n" $text]
  if {$start < 0 || $end < 0} {
    puts stderr "eco_banned_lef: $cell is not in $source"
    exit 1
  }
  append macros [string range $text [expr {$start + 1}] [expr {$end + [string length "\nEND $cell"]}]] "\n"
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "VERSION 5.7 ;\n  DIVIDERCHAR \"/\" ;\n  BUSBITCHARS \"\[\]\" ;"
puts -nonewline $file $macros
puts $file "END LIBRARY"
close $file
puts "eco_banned_lef: [llength $banned] cells in $output"
