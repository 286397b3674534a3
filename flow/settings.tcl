# ---------------------------------------------------------------
# settings.tcl  layout flow settings by stage
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Design and views
# ---------------------------------------------------------------
set design_top       pdsch_jd
set netlist_file     $::env(NETLIST)
set sdc_file         $::env(FLOW_SDC)
set pnr_dir          $::env(PNR_DIR)
set kit_copy_dir     $::env(KIT_DIR)
set thread_count     4

set platform_dir     $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir          $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef         $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef         $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_liberty     $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set layer_rc_file    $platform_dir/setRC.tcl

# An updated copy of the kit, when KIT_UPDATE_DIR names one, replaces the
# cell views and the placement RC.
set kit_update_dir   [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : ""}]
if {$kit_update_dir ne ""} {
  set tech_lef       $kit_update_dir/lef/sky130_fd_sc_hd.tlef
  set cell_lef       $kit_update_dir/lef/sky130_fd_sc_hd_merged.lef
  set cell_liberty   $kit_update_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  set layer_rc_file  $kit_update_dir/setRC.tcl
}

set lane_sram        sky130_sram_2kbyte_1rw1r_32x512_8
set hist_sram        sky130_sram_1kbyte_1rw1r_32x256_8

# The SRAMs have a typical view only. The run-time copies drop the 0.04 ns
# pin slew limit and add antenna gate area; the kit's own views serve until
# they are made.
set sram_lefs        {}
set sram_liberties   {}
foreach master [list $lane_sram $hist_sram] {
  set lef $kit_copy_dir/$master.lef
  set lib $kit_copy_dir/${master}_TT_1p8V_25C.lib
  if {![file exists $lef]} { set lef $kit_dir/sky130_sram_macros/lef/$master.lef }
  if {![file exists $lib]} { set lib $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib }
  lappend sram_lefs $lef
  lappend sram_liberties $lib
}

# ---------------------------------------------------------------
# Cell use
# ---------------------------------------------------------------
# Banned by the kit update: repairs add none, and every stage counts them
set banned_delay_cells {
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s2s_1
  sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1
}
set banned_mux_cells {sky130_fd_sc_hd__mux2i_1 sky130_fd_sc_hd__mux4_1}
# The clock delay buffers are delay cells as well, so hold repair keeps to
# plain buffers
set repair_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkdlybuf4s*
}

# ECO estimate: changes per banned cell, and the share of instances allowed
set eco_delay_weight   7
set eco_mux_weight     1
set eco_cap_changes    1000
set eco_limit          0.05

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
set site_name          unithd
set target_utilization 0.45
set aspect_ratio       1.5
set core_margin        20.0

# Outline frozen with the netlist: 5,695 sites by 637 rows of core inside
# margins of 44 sites and 8 rows, 2660.18 x 1776.16 um. The floorplan
# recomputes the outline from the cell area as a check, and stops when the
# starting utilization leaves the target by more than the tolerance.
set core_sites         5695
set core_rows          637
set margin_sites       44
set margin_rows        8
set utilization_tolerance 0.005

# The die's width over its height may leave the aspect ratio by this
# share, a row's worth, and its area may not pass the outline's limit
set aspect_tolerance   0.002
set die_area_max       4726000.0

# Macro columns and channels, in core coordinates (um)
set hist_x             80.0
set hist_gap           260.0
set lane_columns       {640.0 1423.0}
set edge_channel       120.0
set min_channel        60.0

# A macro's top edge sits this far above a line of the 6.9 um grid, where
# its pins routed; 2.5 and 3.6 um overflowed.
set macro_grid_pitch   6.9
set macro_grid_offset  0.8
set macro_halo         10.0

set tap_master         sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master      sky130_fd_sc_hd__decap_3
set tap_distance       14.0

# Pins by edge: inputs west, output east, register port and test south
set pin_hor_layer      met3
set pin_ver_layer      met2
set pins_west          {des_* ch_*}
set pins_east          {sym_*}
set pins_south         {reg_* clk_* rst_* scan_* test_mode}
set clk_core_x         1373.0
set pin_min_distance   10.0
set pin_corner_avoid   100.0

# A layout that keeps another layout's pins names its DEF in PIN_DEF. In
# another outline, the west pins spread over pin_west_span (die y, um)
# in their order, or scale with the die's height where it is empty.
set pin_west_span      {}
set pin_def            [expr {[info exists ::env(PIN_DEF)] ? $::env(PIN_DEF) : ""}]

# Without PIN_DEF the base keeps the pins of release 1.4, to which the chip
# top is routed: each signal pin's layer, shape and place come from that
# layout's pin list. An empty pin_list places the pins by connectivity.
set pin_list           [file join [file dirname [info script]] base_pins.txt]

# Channels between macro columns up to this width get a soft blockage, so
# the placer leaves their mouths to the router
set blockage_channel_max 200.0

# Bands up to this width between a listed macro and the core's edge get a
# soft blockage too
set edge_blockage_masters {}
set edge_blockage_max  0.0

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set power_net          VPWR
set ground_net         VGND
set rail_width         0.48
set strap4_width       1.6
set strap4_pitch       27.6
set strap4_offset      13.8
set strap5_width       1.6
set strap5_pitch       27.2
set strap5_offset      13.6
set macro_grid_halo    2.0

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
set min_routing_layer  met1
set max_routing_layer  met4

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density      0.5
set place_seed         1
set conb_padding       1
set placed_utilization_max 0.60

# Ports whose high-fanout nets get a planned buffer tree: the least
# loads of such a net, the most loads of a tree buffer, their widest
# spread (um) and the buffer's cell
set planned_nets_from  {}
set planned_net_min_loads 16
set planned_net_fanout 16
set planned_net_span   250.0
set planned_net_buffer sky130_fd_sc_hd__buf_8

# Share of the timing-driven placer's own buffering and sizing that it
# keeps (its -keep_resize_below_overflow); empty keeps the tool's default
set place_keep_resize  ""

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# Load limit (pF) of a cluster on a clock gate copy, wire and pins
set clock_gate_load    0.038

# Padding that balances the clk_core clusters: the cell, its routed
# delay at the slow corner as the step, and the most pads ahead of one
# cluster. With clock_pad_hoist set, a pad goes to the highest input of
# the tree whose clusters all need it, and takes the smallest cell of
# clock_pad_ladder for the pin capacitance (pF) that it drives.
set clock_pad_cell     sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay    0.24
set clock_pad_most     3
set clock_pad_hoist    0
set clock_pad_ladder   {}

# Tie cells keep their padding while the pads are legalised. Without it a
# pad of the base next to a spare group's tie stopped the tree stage's last
# legalisation once the base kept its released pins (run mend-1).
set clock_tie_padding  1

# Longest span (um) of the net that a lowest branch inverter drives. A
# branch cut by count alone can reach 500 um in the sparse areas beside
# the macros, which makes its clusters the latest of the tree.
set clock_leaf_branch_span 1e9

# Branch inverters at the centre of their pins' box (1) rather than at
# their mean position (0)
set clock_branch_middle 0

# Load (pF, wire and pins) above which a branch inverter's group is cut,
# each part driven by a copy of the inverter at the same input
set clock_branch_load  1e9

# Seldom-enabled gates that move up the tree: each copy becomes a clock
# buffer below a shared copy of the gate, where the gate's clusters are
# all early by the gap (ns), with up to the fanout of buffers within the
# span (um) on one copy. The busy gates stay at the leaves.
set clock_lift_gates   0
set clock_busy_gates   {}
set clock_moved_gap    0.35
set clock_moved_fanout 4
set clock_moved_span   100.0

# Lowest branch inverters sized down where their clusters are early, by
# more than the guard (ns)
set clock_branch_sizing 0
set clock_sizing_guard 0.1

# Output slew (ns) over which a tree inverter steps up; 0 leaves them
set clock_slew_limit   0


# Arrival at the port registers, for the top: the clocks whose tree's
# root drives one lone buffer that is taken out, and cells added at a
# clock's port, clock by clock
set clock_chain_collapse {}
set clock_port_delay   {}

# ---------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------
# Setup slack (ns) that the repair behind the tree aims for
set repair_setup_margin 0.1

# ---------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------
# Setup slack (ns) at the slow corner that downsizing on the routed
# layout leaves on every path, 2% of the clk_core period, so that the
# layout keeps room for an ECO
set downsize_margin    0.25

# Slack kept above that margin while cells are downsized, for the nets
# that are routed again: the cells change width, so every net of a
# downsized cell is rerouted.
set downsize_guard     0.15

# Slew (ns) that a downsized cell's output may reach before routing. The
# rerouted nets add up to a sixth, and the final extraction must meet
# the SDC's 0.75 ns: 0.75 left 143 pins over at sign-off and 0.68 nine
# after routing (run lp-6)
set downsize_slew      0.64

# Routed output slew (ns) over which a downsized cell is taken back; 0
# takes back only those over the SDC's limit
set downsize_routed_slew 0

# Load-pin slew (ns) in the flow's extraction above which any driver
# steps up a drive after the take-back; 0 leaves the drivers as they are
set downsize_drive_slew 0

# Ports whose paths keep their cells' sizes
set downsize_keep_from {}

# Spread (ns) from the earliest early arrival of a clk_core sink to the
# latest late one on the routed layout, OCV included, past which early
# sinks get their own pad, with the cells and pin loads (pF) of its
# ladder; 0 adds none
set clock_skew_goal    0
set clock_sink_pad_ladder {}

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# One group: function, cell and count. Every cell is kept by the updated
# kit and drives at least _2. The flip-flops are the scan twins that the
# logic uses, so a metal-only change can stitch one into a chain.
set spare_prefix       spare
set spare_tie_master   sky130_fd_sc_hd__conb_1
set spare_group {
  {inv    inv_2    2}
  {nand2  nand2_2  1}
  {nor2   nor2_2   1}
  {a21oi  a21oi_2  1}
  {o21ai  o21ai_2  1}
  {xor2   xor2_2   1}
  {mux2   mux2_2   1}
  {buf    buf_2    1}
  {dff    sdfxtp_2 1}
  {dffr   sdfrtp_2 1}
}
set spare_pitch        134.0
set spare_reach        150.0
set spare_group_width  28.0
set spare_group_rows   2
set spare_sweep_step   10.0
# A group moves from its lattice point, or towards logic left out, in
# steps of the pitch over this count, up to half the pitch each way
set spare_offset_parts 8
set spare_logic_spread 120.0
set spare_area_share   {0.01 0.03}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set scan_chain_count   8
set core_chain_count   6
set scan_clocks        {clk_core clk_fe clk_reg}
set scan_band_height   27.2
set sync_first_stage   {first_stage}

# ---------------------------------------------------------------
# Variant
# ---------------------------------------------------------------
# A variant of the layout, such as the low-power database, names files
# of its own settings in FLOW_SETTINGS, read last and in order
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}
