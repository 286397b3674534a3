# ---------------------------------------------------------------
# pdn.tcl  power grid over the core and the SRAMs
# ---------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan.odb

# ---------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------
# The met5 straps cross each SRAM's upright met4 supply bars and join them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells [list $lane_sram $hist_sram] -orient {R0 MX} \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ---------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------
check_supplies 0
close_stage 2_pdn
source [file join [file dirname [info script]] report_eco.tcl]
