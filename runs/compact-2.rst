Run compact-2: closure of the derivative's flow
================================================

The floorplan of compact-1 (try 2) was taken through the tree, routing,
downsizing and the final stage (``make compact``), and held to the own
checks (``make compact-checks``). Four faults came up in turn. Each
was fixed by a setting of flow/compact_settings.tcl, and where a
setting did not exist, by a new one in the flow that is off for the
released databases, whose final.def, final.gds and final.v were rebuilt
from the changed scripts in scratch folders and equal release 1.3's by
SHA-256.

Downsized nets over the slew limit
----------------------------------

At the released downsizing slew of 0.64 ns, 14 pins reached 0.76 to
0.77 ns after the downsized nets were routed again, against the SDC's
0.75 ns. At 0.60 ns two were left at 0.80 ns: rebuffer14175 (stepped
down to inv_2) drives load_slew17018 180 um away along the south edge
channel, to lane 3's addr1 pins, and the reroute found a longer way than
the estimate before routing. The stage now takes a downsized cell whose
routed net breaks the limit back to its first size and routes again,
twice at most. In the final configuration the first round found five
pins over the limit and took back two drivers, the second found one pin
and took back one more. Since compact-3, a downsized cell whose routed
output slew passes 0.72 ns is taken back as well.

Routed setup under the stop
---------------------------

With the planned reset trees of lp-7, downsizing left +0.366 ns before
routing and the reroute took the slow-corner slack to +0.199 ns, under
the 0.25 ns stop (FLW-0908). The released guard of 0.15 ns is below the
0.17 ns that routing took in the denser rows, so the derivative's guard
is 0.25 ns. The final layout keeps +0.415 ns in func and +1.829 ns in
shift (make mode-stop-check).

A long clock link
-----------------

After routing, clk_core_branch_462, a clkinv_4 at the trunk's tap
(1372, 762 um), drove a single clkinv_16 1,130 um away in the east strip
with a slew of 0.89 ns. The lifts and prunings had moved that load after
the inverter was sized. The tree stage now steps any tree inverter whose
estimated output slew passes 0.4 ns up the ladder (9 steps).

Skew
----

With the low-power tree settings the own clock check read an insertion
of 3.496 ns and a skew of 0.715 ns at ss, over the 0.7 ns limit. The
tree stage's own estimate put the sinks 0.582 ns apart with OCV; the
earliest sinks (lane 3's SRAM clock pin and lane 0 and 1 flops) came
0.134 ns earlier once routed. The tries, each on the whole flow:

==============================================  =========  =====  ===========
Change                                          Insertion  Skew   tt pin slew
==============================================  =========  =====  ===========
low-power tree settings                         3.496      0.715  139 ps
pad step 0.30 ns (pads came out 0.32 ns)        3.445      0.724  135 ps
lift only where clusters are 0.3 ns early       3.495      0.745  137 ps
pads before early sinks in the tree stage,      -          -      -
goal 0.50 ns: 2,813 clkbuf_1 pads, 4 ns spread
pads before early sinks after routing, goal     3.608      0.771  342 ps
0.66 ns, clkbuf_1 at the cell's origin
same, cell by the pins' load                    3.495      0.657  281 ps
same, at the pins' centre                       3.488      0.651  156 ps
same, smallest pad clkbuf_2                     3.491      0.651  135 ps
same, with the routed slew take-back (final)    3.488      0.658  135 ps
==============================================  =========  =====  ===========

The final measure works on the routed layout, in the downsizing stage
before the cells are downsized: every clk_core sink whose early arrival
at ss (the late one scaled by the SDC's 0.95 over 1.05) lies more than
0.66 ns ahead of the latest late arrival gets a clock buffer of its own,
before just those pins of its cluster, at their centre, sized by their
load. Nine pads were added. The pads are routed, hold-repaired and
extracted with the downsized cells, so the own check reads the result.
The insertion keeps only 12 ps under 3.5 ns; the latest cluster is a
lifted gate's below a pad (u_build.g_recip).

Final figures
-------------

=======================================  ==================
Figure                                   Value
=======================================  ==================
setup at ss, func / shift (mode stop)    +0.415 / +1.829 ns
hold at ff (flow's extraction)           +0.082 ns
clk_core insertion / skew at ss          3.488 / 0.658 ns
clock-pin slew at tt                     135 ps
hold buffers added by downsizing         68
cells kept by the reset rule             3,292
downsizing                               13,759 steps on 12,283 cells
planned reset trees                      6 nets, 202 buffers
placed / routed utilization              66.9% / 68.6%
=======================================  ==================

The sign-off's own figures are in compact-3.
