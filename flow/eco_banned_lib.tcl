# ---------------------------------------------------------------
# eco_banned_lib.tcl  Liberty of the banned cells for the reference
# ---------------------------------------------------------------
# tclsh flow/eco_banned_lib.tcl KIT_UPDATE_DIR OUTPUT_DIR writes, for each
# Liberty file of the updated kit, a library that holds only the cells
# that the update took out, copied from the file it was made from.
package require json

lassign $argv kit_dir output_dir
set file   [open $kit_dir/kit_update.json]
set record [json::json2dict [read $file]]
close $file
set banned [dict get $record banned_cells]
file mkdir $output_dir

foreach entry [dict get $record outputs] {
  set name [dict get $entry output]
  if {![string match lib/*.lib $name]} {
    continue
  }
  set file [open [dict get $entry source]]
  set text [read $file]
  close $file

  # Library attributes and tables, up to the first cell
  set first [string first "\n    cell (" $text]
  if {$first < 0} {
    puts stderr "eco_banned_lib: no cell in [dict get $entry source]"
    exit 1
  }
  set header [string range $text 0 $first]
  if {![regsub {^library \("([^"]+)"\)} $header {library ("\1_banned")} header]} {
    puts stderr "eco_banned_lib: no library statement in [dict get $entry source]"
    exit 1
  }

  # Each banned cell's group, to its closing brace
  set cells {}
  foreach cell $banned {
    set start [string first "\n    cell (\"$cell\")" $text]
    if {$start < 0} {
      puts stderr "eco_banned_lib: $cell is not in [dict get $entry source]"
      exit 1
    }
    set open  [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
      switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
      }
    }
    append cells [string range $text [expr {$start + 1}] $index] "\n"
  }

  set output [open $output_dir/[file tail $name] w]
  puts -nonewline $output $header
  puts -nonewline $output $cells
  puts $output "\}"
  close $output
  puts "eco_banned_lib: [llength $banned] cells in $output_dir/[file tail $name]"
}
