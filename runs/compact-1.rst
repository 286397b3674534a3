Run compact-1: floorplan trial of the derivative
=================================================

The low-power netlist (build/lp/synth, 48,448 instances, 522,073 um2)
was laid out in the derivative's outline, 4,888 sites by 545 rows of
core (die 2288.96 x 1525.92 um, 3,492,770 um2), by the flow's stages
through global placement, the clock tree, the repair behind it and
global route, at ss with scan flops, clock gates, OCV and the 0.4 ns
setup uncertainty (``make compact-placed``, then the tree and route
stages in build/compact). Two floorplans were tried. The region figures
come from ``scripts/region_density.py`` on each placed DEF and its
global-route congestion report.

Try 1: the released plan at its least channels
----------------------------------------------

The released topology with every gap at its minimum: a 60 um west
channel, 60 um between the history SRAMs and lane column 0 and between
the lane columns, the history SRAMs 260 um apart about the core's
centre, 63 um edge channels, an east strip of 222 um, and the pins
scaled along their edges. Global placement reached a minimum feasible
density of 0.427 at a target of 0.45. Global route failed:

.. code-block:: text

   Layer   Resource  Demand  Usage   Overflow
   met1    302713    122485  40.46%  99
   met2    331970    179493  54.07%  6616
   met3    351789    151021  42.93%  27
   met4    339086    80761   23.82%  1187
   [WARNING GRT-1285] 640 nets must cross the edge of the area from
   (0.0, 0.0) to (779.7, 241.5) um ... Macros there: gen_lane[2],
   u_hist_ram0

The overflow was vertical and sat in the two narrow channels beside the
history SRAMs. The placer had filled the west channel and the strips
south and north of the history SRAMs to 36 to 43%, and their wires, with
those of the register pins below history SRAM 0, had to run up the 60 um
channels to the central channel.

=====================  ==========  ==========  =========  ==========
Region                 Size (um)   Logic um2   Density    V overflow
=====================  ==========  ==========  =========  ==========
central channel        1649 x 522  360,672     43.6%      7
east strip             222 x 1482  87,867      43.9%      7
history-lane gap       60 x 1482   23,148      29.7%      3,932
west channel           60 x 1053   14,559      36.4%      2,485
south of history 0     480 x 216   40,414      40.6%      5
north of history 1     480 x 213   41,734      42.5%      1
history gap            540 x 258   56,238      42.2%      33
edge channels          1427 x 64   59,098      34.0%      0
=====================  ==========  ==========  =========  ==========

Try 2: history SRAMs along the core's edge
------------------------------------------

The history SRAMs moved out to bands of 64.5 um (south) and 61.3 um
(north) along the core's edge, so that the gap between them (561.6 um)
lines up with the central channel and the west half of the core opens
into it. The west channel and the history-lane gap widened to 80 um, out
of the east strip (182 um). Soft blockages cover the bands beside the
history SRAMs, which keep their write wiring and the pins' wires, and
the west pins spread over the history gap (y 500 to 1030 um) in their
order. The placement target rose to 0.5 against a minimum feasible
density of 0.448. The cells went from the bands into the history gap
and the central channel.

=====================  ==========  ==========  =========  ==========
Region                 Size (um)   Logic um2   Density    V overflow
=====================  ==========  ==========  =========  ==========
central channel        1609 x 522  382,966     47.3%      0
east strip             182 x 1482  73,262      44.9%      20
history gap            560 x 562   140,128     46.4%      0
history-lane gap       80 x 1482   24,546      24.1%      0
west channel           80 x 1357   922         6.0%       0
south of history 0     480 x 65    1,030       4.9%       0
north of history 1     480 x 61    827         4.3%       0
edge channels          1427 x 64   47,139      27.5%      0
=====================  ==========  ==========  =========  ==========

Global route then leaves 48 gcell edges over (13 on met1, 29 on met2, 6
on met3), the tightest at 104% north of lane 3, and detailed routing
ends with no violation and no antenna. The figures above are those of
the final configuration (compact-2), whose floorplan is this one; the
first run of try 2 left 71 edges over and also routed clean. The
released base's central channel finished at 47.4% and its history gap
at 53.3%, so no region of try 2 is planned above what routed there.
Cells, taps and macros fill 66.9% of the core after placement and 68.6%
when routed; the floorplan check's ceiling is 70%.

Trial tree and timing
---------------------

The low-power tree settings built a tree of 3,840 cells with 1,524
pads, 167 lifted gates and five branch levels. By the tree stage's
estimate its sinks spread over 0.58 ns with OCV, and the timer read
0.78 ns over all edges. After routing, the own clock check read an
insertion of 3.496 ns and a skew of 0.715 ns at ss, over the 0.7 ns
limit (compact-2 closes it).

At placement, with ideal clocks, the worst clk_core path ran from
gen_lane[1].u_lane.reciprocal[3] to u_scale_imag.rounded_q[27] at
-0.711 ns (85 endpoints under zero), the scaling multiplier of lane 1
placed in the north-east. The repair behind the tree took the worst
path to +0.669 ns, and detailed routing left +0.694 ns. Try 1's
placement had read +0.180 ns on the same path group.

The picture of the final layout is runs/compact.png.

Not checked
-----------

Try 1 stopped at global route, so its clock tree and routed timing were
not measured. No third floorplan was tried.
