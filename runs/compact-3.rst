Run compact-3: recorded sign-off of the derivative
===================================================

``make signoff-run-compact SIGNOFF_FLAGS=--record`` ran
signoff/pdsch_jd_compact.toml on build/compact, and ``make
compact-checks`` the own checks, on the layout of commit 8fefe00 (the
recorded figures were committed in 91daaa7).

First attempt
-------------

The first recording run, on the layout of c8042c3, passed 31 checks and
failed electrical on one net:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst
     u_hist.antenna0[7]$_DFF_P_/D 0.7589 ns (at most 0.75),
     rebuffer80/X 0.7589 ns (at most 0.75)

rebuffer80 had been stepped down from buf_2 to buf_1. The flow's own
extraction read 0.737 ns on that net and the downsizing stage's check
passed it; the sign-off's extraction reads about 3% higher. The stage now
also takes back any downsized cell whose routed output slew passes
downsize_routed_slew, 0.72 ns for the derivative; three cells went back,
and the net read 0.690 ns in the flow. An earlier attempt had stopped in
the power check, whose gate-level reader refused a routed netlist in
which a planned tree buffer and its net shared a name; the nets are now
planned_net_*.

Second attempt
--------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  frozen       2 of 2 items passed
   PASS  power        5 of 5 items passed
     pass total: 103.8 mW on the run test=workload, mode func, corner ss_100C_1v60
   PASS  rtl          7 of 7 items passed
     note: not a full proof: 1176 of 32660 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS pdsch_jd_compact: 32 passed; not applicable: levels, record

The figures beside the low-power database's (run lp-6) are as follows.

=======================================  ==============  ==============
Figure                                   lp              compact
=======================================  ==============  ==============
die area (um2)                           4,724,905       3,492,770
utilization, sign-off's count            50.8%           68.3%
setup at ss, func / shift (ns)           +0.504 / +0.998 +0.539 / +1.974
hold (ns)                                +0.084          +0.072
port skew (ns)                           0.125           0.112
clk_core insertion / skew, own check     3.341 / 0.617   3.488 / 0.658
clock-pin slew at tt, own check (ps)     137             135
workload power (mW)                      103.91          103.82
clock trees' power (mW)                  17.0            16.2
static IR drop, ideal straps (mV)        1.02            1.03
end-fed IR drop, VPWR / VGND (mV)        5.95 / 6.03     5.59 / 5.58
wire length (um)                         3,122,854       3,217,191
wire capacitance at ss (pF)              637.0           661.2
cells placed and routed                  66,809          68,467
hold buffers, share of cell area         215, 0.14%      373, 0.23%
=======================================  ==============  ==============

The mean clock arrivals at the port registers, which the derivative's
top balances to, are 3.201 / 1.228 ns for clk_core, 2.032 / 0.777 ns
for clk_fe and 0.956 / 0.368 ns for clk_reg at ss_100C_1v60 /
ff_n40C_1v95. The frozen check holds the ports and the pin order
against the low-power database's final.def. Every own check passes
(make compact-checks, 10 checks). The end-fed study (make
ir-endfed-compact, signoff/pdsch_jd_compact_endfed.toml) feeds each
supply at the two ends of its met5 straps, 108 points for VPWR and 110
for VGND.

The power goal keeps 0.18 mW. The clock trees take 0.77 mW less than
the low-power database's and the combinational logic 0.76 mW more: the
wires are 3% longer in total, and the reset
paths' cells keep their size. The clock insertion keeps 12 ps under
3.5 ns.
