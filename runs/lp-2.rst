==================
lp-2: tree balance
==================

The first low-power database reached its latest sink at 3.645 ns in the
flow's report, over the 3.5 ns insertion limit (run lp-1). The tree was
traced on the low-power placement with the placement estimate at the
slow corner and without pads.

Cause
=====

The clusters' arrivals without pads run from 2.689 to 3.682 ns, with a
mean of 3.053 ns. The six latest lowest branches (clk_core_branch_146 to
clk_core_branch_151) all hang below one level-4 inverter placed at
(407, 286) um. Its children span y 68 to 748 um around the western
history SRAM, which covers x 100 to 580 um and y 362 to 760 um. The path
from the inverter's parent at (271, 832) runs 550 um south and then
443 um back north to a lowest branch at (54, 729).

Tries
=====

Three settings of flow/settings.tcl were tried on the tree at placement,
one at a time. The table gives the clusters' arrivals without pads.

==============================  ==========  ==============  ====================
Setting                         Value       Latest (ns)     Note
==============================  ==========  ==============  ====================
none (lp-1 tree)                -           3.682           earliest 2.689,
                                                            mean 3.053
clock_branch_middle             1           3.694           no change
clock_leaf_branch_span (um)     150 to 450  3.55 to 3.62    parents took the
                                                            load
clock_branch_load (pF)          0.15        4.07            -
clock_branch_load (pF)          0.25        3.88            7 to 18 root
                                                            inverters
clock_branch_load (pF)          0.35        3.256           earliest 2.516,
                                                            mean 2.955,
                                                            3 root inverters
clock_branch_load (pF)          0.5         3.687           -
==============================  ==========  ==============  ====================

Branch inverters at the centre of their pins' box, in place of their
mean position, changed nothing. A macro covers the box centre, and the
cell then goes to the nearest pin. A span limit on
the lowest branch nets was worse, because their parents took the load.
A load limit on every branch group cut the root into 7 to 18 inverters at
0.25 pF and made the tree later at 0.15 and 0.25 pF. At 0.35 pF the tree
keeps 3 root inverters and comes earlier at both ends.

The limit of 0.35 pF is kept (clock_branch_load in flow/lp_settings.tcl).
The table gives the tree before and after it.

==================================  ==========  ==========
Figure (placement, ss, no pads)     lp-1 tree   0.35 pF
==================================  ==========  ==========
earliest cluster (ns)               2.689       2.516
latest cluster (ns)                 3.682       3.256
mean (ns)                           3.053       2.955
root inverters                      -           3
==================================  ==========  ==========

clock_branch_middle and clock_leaf_branch_span stay at their defaults in
flow/settings.tcl (0 and 1e9), which the low-power database does not
change.

With pads, limits of 0.3 to 0.5 pF all gave between 1,416 and 1,544
pads. The pads fill the spread of the whole tree and not only the gap to
its latest cluster, so their count hardly changes with the limit.

Not run
=======

- Every figure above is the placement estimate. None of these trees was
  routed or run through the sign-off's power check here, and the own
  clock check was not run on them.
- The root inverter count of the lp-1 tree and the pad counts of the
  other settings were not recorded.
