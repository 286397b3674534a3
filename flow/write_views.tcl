# ---------------------------------------------------------------
# write_views.tcl  placed DEF and netlist
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_db $pnr_dir/6_detail_place.odb
write_def $pnr_dir/placed.def
write_verilog $pnr_dir/placed.v
