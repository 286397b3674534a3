==============================
lp-1: first low-power database
==============================

The low-power database (pdsch_jd_lp) is release 1.2's function, the
patched RTL with ID 4A440101, synthesised again on the updated kit and
laid out in build/lp by the base's stages with flow/lp_settings.tcl read
last. Its target is the sign-off's workload power at ss_100C_1v60
(power_mw) of at most 104.0 mW, against 112.6 mW for the fix database,
with every other target held (PDSCH_JD Specification, section 13). The
trials of runs lp-1 to lp-5 are judged by the targets below.

=========================================  ==================================
Target                                     Limit
=========================================  ==================================
workload power, ss_100C_1v60 (mW)          104.0
clk_core insertion, ss with OCV (ns)       3.5
clk_core skew, ss with OCV (ns)            0.7
clock-pin slew, tt_025C_1v80 (ps)          150, with 140 kept for room
mean arrival at the port registers (ns)    within 0.09 at ss and 0.035 at ff
                                           of the fix database
=========================================  ==================================

Each trial starts from the placement of the low-power netlist
(build/lp/6_detail_place.odb) and runs the stages from the clock tree to
GDS in a folder of its own. Its power is the sign-off's power check
alone, ``signoff run signoff/pdsch_jd_lp.toml -D layout=FOLDER --only
power`` with its output under build/signoff, and scripts/power_breakdown.py
splits that run into the groups of run power-1. Flow latency is the final
stage's report at the slow corner on the flow SDC, with derate. Insertion,
skew and clock-pin slew, where they are given, come from ``make
clock-check`` on the trial (scripts/clock_check.tcl).

Settings
========

The first database changed only the padding of the tree. Pads are
hoisted (clock_pad_hoist 1) to the highest input whose clusters all need
them, and each pad is the smallest cell of clock_pad_ladder for the pin
capacitance that it drives, so that a clkbuf_1 stands ahead of a cluster
driver. The step stays at 0.24 ns (clock_pad_delay). After routing, a
downsizing stage steps cells down on the flow SDC with a guard of 0.15 ns
(downsize_guard). The ladder is the following.

==========  ===============
Pad cell    Pin load (pF)
==========  ===============
clkbuf_1    up to 0.008
clkbuf_4    up to 0.015
clkbuf_8    up to 0.030
clkbuf_16   above 0.030
==========  ===============

Before the database was built, hoisting was estimated on the base's
placement with the updated kit. The estimate used the fix database's
activity and placement parasitics and is not a sign-off figure. It took
the pads from 2,532 to 1,142 and the clock group from 25.9 to 19.7 mW.

Result
======

The tree made 1,872 gate copies and 1,434 pads, 110 of them hoisted
(71 clkbuf_8 and 39 clkbuf_16). The power came to 106.27 mW, still over
the target. The groups are given below beside the fix database's
(run power-1).

========================  =======  ======  =======  ======
Group                     Fix              lp-1
                          Cells    mW      Cells    mW
========================  =======  ======  =======  ======
padding buffers           2,532    9.45    1,434    4.03
clock gates               1,949    7.05    2,048    7.32
branch inverters          300      6.55    -        6.69
leaf buffers              150      1.39    -        1.36
flip-flops                10,748   11.66   -        11.33
logic                     48,628   18.48   -        17.58
logic, rebuffer*          9,839    5.85    11,239   6.29
power_mw                  -        112.6   -        106.27
========================  =======  ======  =======  ======

Padding fell by more than half. The gate group rose, with 2,048 gate
drivers against 1,949. Logic fell with the new synthesis and downsizing,
although the placer's own buffers (rebuffer*) grew to 11,239 cells.

The flow's latency to the latest sink is 3.645 ns, so insertion is over
the 3.5 ns limit. The tree on the new placement comes later than the
base's, and run lp-2 traces the cause.

Placer buffering
================

Timing-driven global placement keeps 73,279 um2 (+12.5%) of its own
buffers and resized cells on this netlist, which are the rebuffer* cells.
A second trial set place_keep_resize to 0, so that the placer keeps none
of them. The table compares it with the first database.

=========================  ===========  ===========
Figure                     Default      Keep none
=========================  ===========  ===========
rebuffer* cells            11,239       4,445
load_slew* cells           705          4,196
logic (mW)                 17.58        about 17.2
power_mw                   106.27       106.41
=========================  ===========  ===========

The placer's buffers went, but repair_design added load_slew buffers in
their place and the clock groups rose, so the total gained nothing.
place_keep_resize stays empty, the tool's default, for the low-power
database as for the base.

Not run
=======

- Of the sign-off only the power check ran. Slack, hold, clocks,
  electrical, IR drop and the other checks were not run on either layout.
- The own clock check was not run. Insertion is judged here from the
  flow's latency alone.
- The flow's setup and hold slack and the share of downsizing in the
  logic group were not recorded.
- The second trial's clock groups were not recorded one by one.
