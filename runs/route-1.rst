==================================
route-1: first routed layout
==================================

The back end ran on the placement of the full RTL (synthesis of 22:22) from
the clock tree to GDS: tree, repair at the slow and fast corners, global
route, detailed route, fill and the GDS merge, each stage in under 30 s on
four threads. A scratch sign-off configuration then ran the whole sign-off
command on it.

The stock tree builder, run on the trunk's tap net with -max_skew and clock
buffers only, built 9 to 13 levels of about 0.45 ns each at ss:

===================================  ==========  ========
clk_core at ss with OCV              stock tree  own tree
===================================  ==========  ========
latest late arrival (insertion)      5.44 ns     3.74 ns
earliest early arrival               4.50 ns     3.01 ns
skew (latest late - earliest early)  0.95 ns     0.73 ns
clock-pin slew, worst                0.32 ns     0.21 ns
===================================  ==========  ========

The own tree puts every sink the same number of stages below a root
inverter at the centre of the central channel: four inverter levels sized by
load, a cluster driver (a clock buffer or a copy of the clock gate, 241
copies of the 51 gates), and a leaf buffer for every 20 sinks, with 375
padding buffers to balance. Both figures still miss the limits of 3.5 ns and
0.7 ns, by 0.24 ns and 0.03 ns; the insertion counts the 0.19 ns of the
driving cell that the SDC sets on the clock port. The sign-off command's own
figures on the same layout were clock_latency_ns 3.37 (mean arrival) and
clock_skew_ns 0.44.

========================  =======================================
Figure (own tree)         Value
========================  =======================================
setup WNS, ss, extracted  +0.53 ns
hold WNS, ff, extracted   +0.076 ns
hold buffers              109 (751 um2, 0.10% of cell area)
global route overflow     0 (35 edges over the adjusted capacity)
detailed route DRC        0
antenna violations        0
ECO estimate              1.63%
========================  =======================================

The first sign-off run on the stock tree failed the slew limit on 9 pins
(0.7575 ns against 0.75 ns) and the port-buffer rule on 33 ports. The repair
stage now buffers the ports and repairs with 10% slew and capacitance margin,
also after global route; the next run passed every layout, timing and
electrical check, DRC (27 minutes) and LVS included. It failed mutants and
rtl only because its netlist predated the RTL, and gatesim on the new
reset_cross run for the same reason.
