===============================================
clock-4: low-power tree on the fix's placement
===============================================

Before the low-power flow was run in full, its clock tree was tried on the
placement that the fix database keeps: the base's placed layout
(6_detail_place.odb) with the base's netlist, timed on the updated kit.
``make lp-trial`` copies that layout into build/lp_trial and runs the
stages from the tree to GDS with flow/lp_settings.tcl, then the project's
clock check, ``signoff run signoff/pdsch_jd_eco.toml -D
layout=build/lp_trial --only power,clocks --out build/signoff/lp_trial``,
and scripts/lifted_gates.tcl, which lists the enable slack of every lifted
gate. The trial has no downsizing stage, so its power shows the tree
alone. The settings are those of the database of record (run lp-6).

1 Tree
======

The tree stage reported the following.

::

  [INFO FLW-0216] 134 gates lifted over 804 clusters: 0.272 ns added on average, 0.475 ns at most
  [INFO FLW-0217] 57 steps down on the lowest branch inverters
  [INFO FLW-0211] clk_core tree: 641 free sinks and 176 gates, 1316 gate copies, 4358 cells
                  with 1090 padding buffers, 5 branch levels, 2 root inverters

The released tree on the same placement had 1,773 gate copies and 2,532
padding buffers. The table below gives the clock groups of the power
check against the fix database's (run power-1).

=================================  ===========  ===========
Group                              fix (mW)     trial (mW)
=================================  ===========  ===========
padding buffers                    9.45         2.31
clock gate copies                  7.05         6.25
branch and root inverters          6.69         6.27
leaf buffers                       1.39         1.39
buffers below lifted gates         -            0.06
clk_core tree                      24.62        16.31
workload power, power_mw           112.6        104.29
=================================  ===========  ===========

2 Clock figures
===============

The project's clock check (ss_100C_1v60 with OCV for insertion and skew,
tt_025C_1v80 for the slew) and the sign-off's clocks check gave the
following, beside the fix database's.

==================================  =========  =========  ==========
Figure                              fix        trial      limit
==================================  =========  =========  ==========
insertion, latest sink (ns)         3.317      3.316      3.5
skew (ns)                           0.594      0.596      0.7
clock-pin slew at tt (ps)           131        135        150 (140)
clk_core mean arrival, ss (ns)      3.027      3.030      +-0.09
clk_core mean arrival, ff (ns)      1.154      1.147      +-0.035
clk_fe mean arrival, ss / ff (ns)   2.117      2.080      +-0.09
                                    0.816      0.796      +-0.035
clk_reg mean arrival, ss / ff (ns)  0.999      0.980      +-0.09
                                    0.385      0.370      +-0.035
port skew (ns)                      0.136      0.102      0.5
==================================  =========  =========  ==========

Both checks passed: the clocks check with 22 of 22 items, the own check
with every mode and corner.

3 Lifted gates
==============

373 gate copies drive the buffers of lifted clusters and 1,119 copies still
drive their registers. A lifted copy takes the clock about one stage
earlier than a copy at the leaves, so its enable has that much less time.
The worst enable slacks at ss_100C_1v60 in func are listed below; the whole
list is build/lp_trial/lifted_gates.txt.

::

  lifted gate copy                                buffers  clock (ns)  enable slack
  gen_lane[1].u_lane.u_y_gate.u_gate                    3       2.460         1.073
  gen_lane[1].u_lane.u_y_gate.u_gate_lift2              2       2.461         1.073
  u_build.g_y[1].u_y_gate.u_gate                        3       2.492         1.253
  u_build.g_y[0].u_y_gate.u_gate                        3       2.493         1.264
  u_build.g_y[3].u_y_gate.u_gate_lift1                  2       2.443         1.354

  lifted gate copies: 373, worst enable slack 1.073 ns
  leaf gate copies: 1119, worst enable slack 1.411 ns

The worst lifted enable keeps 1.073 ns, against 1.411 ns for the copies
at the leaves, so the stage a lift adds costs the enables about 0.34 ns
and leaves them far from critical.

4 Not run
=========

The trial was not routed for sign-off beyond these two checks: its slack,
electrical, DRC and LVS were not judged, and it is not delivered. Its
netlist is the frozen RTL's (ID 4A440100), so the ECO's configuration
timed it.
