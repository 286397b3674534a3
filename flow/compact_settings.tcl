# ---------------------------------------------------------------
# compact_settings.tcl  derivative in the smaller outline
# ---------------------------------------------------------------
# Read after flow/lp_settings.tcl, whose clock tree and power recovery
# the derivative keeps.

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
# Outline: 4,888 sites by 545 rows of core inside the released margins,
# a die of 2288.96 x 1525.92 um (3,492,770 um2), the largest 1.5:1
# outline under 3,500,000 um2. The synthesized cells and the macros fill
# 61% of its core.
set target_utilization 0.61
set core_sites         4888
set core_rows          545
set die_area_max       3500000.0

# Macro columns: 80 um west of the history SRAMs and between them and
# lane column 0, 60 um between the lane columns, and the east strip
# with the rest, 182 um. The history SRAMs stand in bands of 64.5 um
# (south) and 61.3 um (north) along the core's edge, so that the gap
# between them lines up with the central channel. The lane rows' edge
# channels come out at 66.2 um (south) and 61.3 um (north) once the top
# edges are on the 6.9 um grid, which leaves a central channel of
# 521.9 um.
set hist_x             80.0
set hist_gap           559.4
set lane_columns       {639.86 1383.22}
set edge_channel       63.0

# The bands beside the history SRAMs carry their write wiring and the
# west and south pins' wires, and no logic
set edge_blockage_masters {sky130_sram_1kbyte_1rw1r_32x256_8}
set edge_blockage_max  90.0

# Below the gap between the lane columns
set clk_core_x         1353.0

# The west pins face the gap between the history SRAMs
set pin_west_span      {500.0 1030.0}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density      0.5

# Cells, taps and macros over the core after placement: 67.2% in the
# trial (run compact-1), which routed with no router violation at a
# final 68.6%, below the 74% at which such a block on met1 to met4 was
# seen to fail routing.
set placed_utilization_max 0.70

# The resets' nets behind the test-mode bypass are planned trees. Repair
# buffered the core reset as a chain of about thirty buffers across the
# die, which bound the shift mode's reset paths (run lp-7).
set planned_nets_from  {rst_core_n rst_fe_n rst_reg_n}

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# The 60 um gap between the lane columns leaves a group 12 um of play
# across, less than an eighth of the pitch
set spare_offset_parts 16

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# The inverter pairs at the clock ports and the lone clk_reg buffer taken
# out held the low-power database's arrivals to the fix database's. The
# derivative's top balances to its own arrivals, so the trees stay as
# they are built.
set clock_chain_collapse {}
set clock_port_delay   {}

# A link of 1,130 um from the trunk to the east strip kept a clkinv_4
# after the lifts moved its load, and reached 0.89 ns after routing (run
# compact-2)
set clock_slew_limit   0.4


# ---------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------
# The denser rows reroute downsized nets longer: at 0.64 ns, 14 pins
# reached 0.76 to 0.77 ns after routing (run compact-2)
set downsize_slew      0.60

# The sign-off's extraction read 0.759 ns on a net of a downsized
# buf_1 (rebuffer80) where the flow's read under 0.75 ns (run
# compact-3), so downsized cells are taken back above 0.72 ns
set downsize_routed_slew 0.72

# One load pin still read 0.75 ns after both take-back rounds once the
# code start state travelled with the frame (run mend-3), so any driver
# over 0.69 ns in the flow's extraction steps up a drive: the sign-off's
# extraction read up to 7.5% above the flow's on such nets (run mend-1)
set downsize_drive_slew 0.69

# Routing the downsized cells' nets again took 0.17 ns of setup slack in
# the denser rows, over the released guard of 0.15 ns (run compact-2)
set downsize_guard     0.25

# The reset pins' paths through the test-mode bypass keep their size
set downsize_keep_from {rst_core_n rst_fe_n rst_reg_n}

# The tree came out with a skew of 0.715 ns by the own check, OCV
# included, from a spread of 0.582 ns in the tree stage's estimate: the
# earliest sinks came 0.134 ns earlier once routed (run compact-2). On
# the routed layout, early sinks get their own pads down to 0.66 ns.
set clock_skew_goal    0.66

# A clkbuf_1 pad before the lane 3 SRAM's clock pin gave it 0.156 ns of
# slew at tt, over the 0.150 ns of the clock pins
set clock_sink_pad_ladder {
  sky130_fd_sc_hd__clkbuf_2  0.010
  sky130_fd_sc_hd__clkbuf_4  0.015
  sky130_fd_sc_hd__clkbuf_8  0.030
  sky130_fd_sc_hd__clkbuf_16 1e9
}
