==================================
place-3: placement of the full RTL
==================================

The flow ran from the synthesized netlist through floorplan, power grid,
scan swap, global placement, scan stitching and detailed placement, with four
threads, in about 20 s of layout time (synthesis 8 s, equivalence 25 s, the
early sign-off check about 80 s).

=======================================  ======================================================
Figure                                   Value
=======================================  ======================================================
die                                      2681.8 x 1789.8 um
starting utilization                     45.0%
placed utilization, cells, taps, macros  49.2%
placed cells                             59,133
taps and end caps                        41,725
clk_core WNS, func, ss_100C_1v60         +0.74 ns
clk_core WNS, shift                      +17.9 ns
clk_fe, clk_reg WNS, func                +16.6, +20.8 ns
scan chains                              6 x about 1,750 (clk_core), 185 (clk_fe), 60 (clk_reg)
banned cells                             2 mux2i_1, no delay cell
weighted ECO estimate                    1,004 changes, 1.70%
=======================================  ======================================================

Timing uses the sign-off mode's SDC (5% derates, 0.4 ns setup uncertainty,
port budgets from the mean clock arrival), scan flops and clock gates, and
wires estimated from placement with ideal clocks. The worst clk_core path in
func runs from a lane's reciprocal register into the second stage of its
scaling multiplier; the worst check overall is the recovery of the output
registers from the core reset tree (+0.74 ns), which placement buffered in
a long chain across the die.

The placer packs the central channel densely and leaves the strips north and
south of the lane SRAMs almost empty. A trial global route on met1 to met4
overflowed on two gcell edges only. `scripts/check_floorplan.py` and
`signoff run --early` passed on the placed DEF (lock, sdc, constrained,
exceptions, placement).

Not checked at this stage: hold (no clock tree yet), routed parasitics, IR
drop.
