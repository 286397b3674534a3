# ---------------------------------------------------------------
# lp_settings.tcl  settings of the low-power database
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Repair and power recovery
# ---------------------------------------------------------------
# The repair behind the tree aims past the downsizing stop and its
# guard, so that downsizing starts from a layout with room
set repair_setup_margin 0.4

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# Cluster load 0.040 pF: the clock-pin slew stays under the 140 ps
# kept for room (0.045 pF gave 148 ps, run lp-4)
set clock_gate_load    0.040

# Branch groups over 0.35 pF are cut: the branch to the south-west
# corner around the history SRAM reached its clusters 0.35 ns after the
# rest of the tree (run lp-2)
set clock_branch_load  0.35

# Pads are hoisted up the tree. A pad ahead of a cluster driver is a
# clkbuf_1, which takes half a clkbuf_4's power at about the same delay
# into one clock pin; ahead of a branch inverter, the cell that keeps its
# delay near one step.
set clock_pad_hoist    1
set clock_tie_padding  1
set clock_pad_delay    0.24
set clock_pad_ladder {
  sky130_fd_sc_hd__clkbuf_1  0.008
  sky130_fd_sc_hd__clkbuf_4  0.015
  sky130_fd_sc_hd__clkbuf_8  0.030
  sky130_fd_sc_hd__clkbuf_16 1e9
}

# Gates enabled in more than half of the cycles on the workload stay at
# the leaves (run power-1); every other gate may move up the tree
set clock_lift_gates   1
set clock_moved_gap    0.1
set clock_busy_gates {
  u_build.u_datapath_gate.u_gate
  gen_lane[0].u_lane.u_lane_gate.u_gate
  gen_lane[1].u_lane.u_lane_gate.u_gate
  gen_lane[2].u_lane.u_lane_gate.u_gate
  gen_lane[3].u_lane.u_lane_gate.u_gate
}

# Lowest branch inverters step down where their clusters are early. A
# guard of 0.1 ns left 0.73 ns of skew once routed (run lp-5).
set clock_branch_sizing 1
set clock_sizing_guard 0.2

# Arrivals at the port registers within reach of the fix database's. The
# tree builder gives clk_reg a lone buffer below its root, a stage late
# (run lp-3). The inverter pairs that raised clk_core and clk_fe at their
# ports put the mended netlist's clk_core at 3.136 ns and clk_fe at
# 2.334 ns at ss, over the goals' 3.117 and 2.207 ns; without them the
# arrivals are 3.095 and 2.203 ns (run mend-1).
set clock_chain_collapse {clk_reg}
set clock_port_delay {}

# Routing the downsized nets again took 0.18 ns of setup slack on lane
# 3's scaling multiplier once the mended RTL was laid out (run mend-1),
# over the base's guard of 0.15 ns
set downsize_guard 0.25

# Downsized cells whose routed output slew passes 0.72 ns go back: without
# a take-back two pins stayed at the 0.75 ns limit after the slew rounds
# once the port inverter pairs were gone. A downsized inv_1 on a 277 um net
# still read 0.7504 ns in the sign-off's extraction, and take-backs at 0.70
# and 0.71 ns left violations after the slew rounds, so downsized cells
# keep 0.62 ns of estimated slew before routing in place of 0.64 ns. The
# sign-off's extraction still reads five pins over 0.75 ns (run mend-1).
set downsize_routed_slew 0.72
set downsize_slew      0.62
