==================================
lp-3: lifting seldom-enabled gates
==================================

Most of the 176 clock gates are enabled in less than 1.3% of the
workload's cycles, but each of their copies takes the clock in every
cycle (run power-1). With clock_lift_gates set, a gate's early copies
each become a clock buffer on the copy's cluster net, below a shared copy
of the gate that hangs on the lowest branch of the nearest member. The
buffers toggle only while the gate is enabled. A lift adds one stage to
its clusters, which must still come no later than the tree's latest
cluster.

Shape of the lift
=================

The first try made every lift at once, with a shared copy for up to 12
buffers within 250 um (clock_moved_fanout and clock_moved_span). The
second allowed up to 4 buffers within 100 um. The table gives the delay
that each added to the lifted clusters at placement.

====================  =============  =============  ========================
Shared copy           Added, mean    Added, most    Tree at placement
                      (ns)           (ns)
====================  =============  =============  ========================
12 within 250 um      0.487          1.065          latest 4.05 ns,
                                                    1,730 pads
4 within 100 um       0.279          0.763          -
====================  =============  =============  ========================

From then on, each lift is tried on the placed tree and taken back where
a lifted cluster would come after the tree's latest one.

Layouts
=======

The layouts below were routed and their power taken by the sign-off's
power check.

==========================================  =====  ========  ==========
Layout                                      Gates  Clusters  Power (mW)
==========================================  =====  ========  ==========
lp-1, no lifts                              -      -         106.27
lp-1 tree, lifts tried one by one           158    1,042     105.64
branch load 0.35 pF (run lp-2)              27     154       104.81
as above, early copies of a gate alone      51     239       104.93
port cells, cluster load 0.045 pF,          -      -         103.89
repair margin 0.4 ns
==========================================  =====  ========  ==========

On the lp-1 tree the lifts took the gate copies from 7.32 to 6.32 mW and
the branch inverters from 6.69 to 5.77 mW. The pads rose from 4.03 to
5.09 mW, with 223 hoisted clkbuf_8 and clkbuf_16 against 110. The flow's
latency to the latest sink was 3.648 ns. With the branch load cut of
run lp-2 the latest cluster comes earlier, so fewer gates can lift.
Lifting the early copies of a gate alone, with the others left at the
leaves, lifted more gates but took more power.

Port arrivals
=============

The top balances its own tree to the mean clock arrival at the block's
port registers (PDSCH_JD Specification, section 13.4). The sign-off's
clocks check measured these arrivals on the 104.81 mW layout. clk_core
and clk_fe came early, and clk_reg late, because the tree builder gave
clk_reg three levels with a lone buffer below the root, against two in
the fix database.

Cells were then added at the pins (clock_port_delay), a clkbuf_2 at
clk_core and a clkinv_2 pair at clk_fe, and the lone buffer below
clk_reg's root was taken out (clock_chain_collapse clk_reg). On the
103.89 mW layout all three clocks came within their limits. That layout
also had a cluster load of 0.045 pF (clock_gate_load) and a repair
margin of 0.4 ns behind the tree (repair_setup_margin). The table gives
the fix database's mean arrivals and each layout's difference from them,
in ns.

========  ==============  ==============  ================  ================
Clock     Fix database    Limit           104.81 mW         103.89 mW
          ss / ff         ss / ff         ss / ff           ss / ff
========  ==============  ==============  ================  ================
clk_core  3.027 / 1.154   0.09 / 0.035    -0.188 / -0.067   -0.020 / -0.006
clk_fe    2.117 / 0.816   0.09 / 0.035    -0.077 / -0.050   -0.014 / -0.021
clk_reg   0.999 / 0.385   0.09 / 0.035    +0.219 / +0.081   +0.056 / +0.017
========  ==============  ==============  ================  ================

Downsizing stage
================

The downsizing stage was tried with the func SDC alone, so that it would
follow the stop, which is set in func. It shrank the trees of the static
test pins, and the final report's slack on the flow SDC fell to
-8.321 ns on those paths. The stage times the flow SDC again.

Not run
=======

- The own clock check was not run on these layouts, so their insertion,
  skew and clock-pin slew were not recorded.
- The sign-off's clocks check ran on the 104.81 and 103.89 mW layouts
  only. Apart from it and the power check, the sign-off was not run.
- The two shapes of the lift were judged at placement and their power
  was not measured.
- The lifted gates and clusters of the 103.89 mW layout, and the setup
  slack of the lifted gates' enables, were not recorded.
