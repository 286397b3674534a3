# ---------------------------------------------------------------
# handoff.tcl  abstract, parasitics and timing view for the top
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
file mkdir $view_dir

# One corner a session, so that each timing view gets its own delays
set_thread_count $thread_count
read_db $pnr_dir/11_final.odb
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach liberty $sram_liberties {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_constraints_strict $sdc_file

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
# The platform's extraction rules hold one RC corner, so every timing view
# reads the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design_top.spef
read_spef $view_dir/$design_top.spef

# ---------------------------------------------------------------
# Timing view and abstract
# ---------------------------------------------------------------
write_timing_model -library_name ${design_top}_$corner $view_dir/$design_top.$corner.lib
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
