===================================
clock-3: room on the clock-pin slew
===================================

The released layout met the clock-pin slew limit of 150 ps at tt_025C_1v80
with 138 ps on the original kit and 148 ps on the updated kit, too little
for spare cells and a metal-only ECO that loads a leaf. Each attempt started
from the release 1.0 placement (6_detail_place.odb) in build/clk3 and ran
the stages from the clock tree to the final views, the own clock check, the
kit-update ECO in build/clk3_eco and the clock check on the ECO's views.

Cause
=====

The clock check's new table of the worst clock pins, read on the released
layouts, showed that every one of the slowest pins hangs on a copy of a
clock gate (sdlclkp_4), and that all pins of one net have the same slew
whatever their distance from the driver. The worst nets on the original kit
were these:

::

  worst pin                                      slew  cell       fanout length distance
  u_build.u_table.g_entry[2].value[146]/CLK    0.1381  sdlclkp_4       7    145       40
  u_build.u_matrix.part_minus[46]/CLK          0.1356  sdlclkp_4      13    104       40
  gen_lane[0].u_lane.product_imag[8]/CLK       0.1336  sdlclkp_4      14     99       22
  gen_lane[3].u_lane.control[12]/CLK           0.1336  sdlclkp_4      14     92       24
  u_build.g_recip[12].value[3]/CLK             0.1322  sdlclkp_4      11    121       32

The slew is therefore set by the gate's total load and not by the wire's
resistance. Over the 1,834 gate nets, an sdlclkp_4 gave 24 ps plus 2.6 ps
for each fF of load, the same on both kits. The worst net had 0.0433 pF on
the original kit and 0.0471 pF on the updated one, although the tree had
capped every gate cluster at 0.040 pF. Two errors in the tree's estimate
let it through:

- The wire was costed at 0.19 fF/um. Routed leaf wires have 0.17 fF/um on
  the original kit and 0.20 fF/um on the updated kit (met1 to met3 +15%).
- The wire length came from the group's box. The routed wire was 26%
  longer than that for one net in a hundred and 54% for the worst, most of
  them long, thin groups of table and lane registers.

A rectilinear spanning tree of the pins and the driver matched the routed
length within 5% for 99 nets in 100.

Change
======

In the clk_core tree (flow/clock_tree.tcl):

- A cluster's wire is the spanning tree of its pins and the driver at its
  centre, at 0.20 fF/um, the updated kit's value.
- A gate cluster is capped at 0.038 pF. The fit above puts a net at the
  cap at about 123 ps on the updated kit, and the estimate's scatter takes
  the worst nets to about 130 ps.
- The padding step is 0.24 ns, the mean delay of a routed clkbuf_4 pad at
  ss (0.21 to 0.30 ns), in place of 0.3 ns.

Leaf fanout (14), leaf span (100 um), the cluster cells, the trunk and the
other clocks' trees are unchanged. The clock check (scripts/clock_check.tcl)
now writes, at the typical corner, the 20 worst clock pins and the 20 worst
leaf nets with their driver, cell, fanout, routed length and distance to
the driver (clock_check_worst_MODE_CORNER.rpt). It judges exactly as before.

Attempts
========

Attempt 1 changed only the estimate and the cap. It met the slew target,
but the tree took 116 more gate copies. The branches are cut by count, so
the whole branch tree and every padding decision changed with them. Flow
setup slack fell from +0.752 to +0.372 ns, and from +0.569 to +0.117 ns on
the ECO, on the path from gen_lane[0].u_lane.accumulator_real[27] to
u_scale_real.rounded_q[25]. Its launch cluster had taken a pad and its
capture cluster had not, which left 0.425 ns between them (0.333 ns on the
release's worst path). A routed pad costs 0.24 ns on average, and with a
0.3 ns step a cluster could be left almost a whole step early without being
padded. Attempt 2 set the step to the routed delay and was kept.

The table below gives each layout's figures. Slew is the worst clock pin at
tt, insertion and skew are at ss with OCV (the own clock check), and setup
and hold are the flow's final report (11_final.rpt: slow corner setup with
0.4 ns of uncertainty, fast corner hold). The clock-tree stage's estimate
of insertion and skew is given as well.

=========================  ========  ====  ==============  =========  =======  =======
Layout                     Kit       Slew  Insertion (ns)  Skew (ns)  Setup    Hold
=========================  ========  ====  ==============  =========  =======  =======
release 1.0, tree stage    original  -     3.237           0.580      -        -
release 1.0 (rel_build)    original  138   3.182           0.585      +0.752   +0.069
release 1.0 ECO            updated   148   3.294           0.619      +0.569   +0.078
1, tree stage              original  -     3.293           0.589      -        -
1 (build/clk3/a1)          original  120   3.245           0.584      +0.372   +0.062
1 ECO                      updated   127   3.354           0.630      +0.117   +0.076
2, tree stage              original  -     3.293           0.532      -        -
2 (build/clk3)             original  121   3.279           0.559      +0.772   +0.072
2 ECO (build/clk3_eco)     updated   129   3.385           0.594      +0.492   +0.082
=========================  ========  ====  ==============  =========  =======  =======

Slew is in ps. Every clock check passed (both modes, all three corners).
The worst leaf net on the updated kit is now u_est.gen_row[13].u_b_gate's
second copy, at 129 ps (6 flops, 139 um).

The sign-off command then judged attempt 2's timing alone (`signoff run
--only slack,clocks`, with layout set to build/clk3 and build/clk3_eco and
the updated kit for the ECO, reports in build/clk3/signoff_base and
signoff_eco). Both passed, with the figures below beside release 1.0's.

=============================  ==========  ==========  ==========  ==========
Figure                         Release     Attempt 2   Release     Attempt 2
                               base        base        ECO         ECO
=============================  ==========  ==========  ==========  ==========
setup slack, func, ss (ns)     +0.929      +0.968      +0.791      +0.828
hold slack, ff (ns)            +0.073      +0.063      +0.079      +0.063
clock-pin slew, tt (ps)        131         115         141         124
clock_latency_ns               2.88        2.99        2.97        3.08
clock_skew_ns                  0.338       0.276       0.384       0.296
port_skew_ns                   0.137       0.129       0.153       0.143
=============================  ==========  ==========  ==========  ==========

The worst hold path of both is now scan_in[1] to
u_regs.core_rdata[12]'s scan input at ff, 10 and 16 ps below the release.

Attempt 2 has 1,774 gate copies (1,658 on the release) and 3,020 padding
buffers (1,686). The base grew from 63,211 to 64,724 cells and from 722,783
to 740,707 um2 of cell area, and utilization from 50.7 to 51.1%. Insertion
on the updated kit rose by 0.09 ns and leaves 0.115 ns below the limit,
which is now the smallest clock margin. The flow's setup on the ECO is
0.077 ns lower than the release's.

Not run
=======

- Of the sign-off checks only slack and clocks ran. Power, IR drop,
  electrical rules, routing, DRC, LVS and the rest were not run on these
  layouts, and no GDS was written for them.
- The ECO ran to its final views only: its GDS, the change count
  (eco-check), the hold-area check, the scan shift and the planted test were
  not run. Nor were the scan shift and hold-area checks on the base.
- The release layout was not rebuilt with the working tree of this run.
  The working tree held other uncommitted changes to the Makefile and the
  flow (spare cells among them), which changed while the runs went on, and
  the runs above used it as it stood. The spare cells are not in these
  layouts, which start from the release placement.
- The extra padding buffers add clock power, which was not measured.
- Attempt 1 was not judged by the sign-off command.
