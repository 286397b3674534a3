=========================================
lp-6: low-power database of record
=========================================

The database of record is built by ``make lp`` in build/lp with the
settings of flow/lp_settings.tcl, the final settings of run lp-5, and
signed off by ``make signoff-run-lp SIGNOFF_FLAGS=--record``, which wrote
its rows of runs/signoff.csv. Two attempts at that sign-off failed before
it, and each changed the flow.

1 Pins
======

The first attempt ran on the layout of run lp-5, whose pins the pin placer
had put by connectivity, as the base's flow does. The frozen check against
the fix database's layout failed::

  FAIL  frozen       2 of 4 items passed
        fail pins: 186 changes: ch_data[0] (was met3 0.0 957.63 0.8 957.93,
                   is met3 0.0 937.23 0.8 937.53), ...
        fail pin_order: 152 changes: ...

The floorplan and scan-stitch stages now take every signal pin's layer,
shape and status from the base's placed DEF (PIN_DEF), copied in database
units, since the pin placer moved a centre that fell off the
manufacturing grid and the router then found 258 off-grid shapes. The pins
of the rebuilt layout equal the fix database's, and the layout was placed,
clocked and routed again on them.

2 Slew after downsizing
=======================

The second attempt passed frozen, clocks, power (103.78 mW) and the
goals, and failed the electrical check::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 143 pins over; worst rebuffer6587/A
             0.9245 ns (at most 0.75), rebuffer14161/Y 0.9219 ns (at most 0.75)

The downsizing stage had let a cell's output slew reach the SDC's 0.75 ns
on the wires of the routed start, and the rerouted nets then came out
longer. A step is now taken back when the output slew exceeds
downsize_slew, and the stage fails when the extraction after routing
finds any slew or load over its limit. The trials on that layout are
listed below (power and electrical checks of the sign-off, on copies of
the routed layout).

=============================  =========  ==============  ==========================
downsize_slew (ns)             Power      Electrical      Other
=============================  =========  ==============  ==========================
0.75 (second attempt)          103.78 mW  143 pins over
0.68                           -          9 over          found by the stage
0.68, repaired after routing   -          2 over          with a tenth of margin
0.68, repaired with a fifth    -          -               setup fell to +0.228 ns
0.60                           103.99 mW  pass
0.62                           103.95 mW  pass
0.64                           103.91 mW  pass            kept
=============================  =========  ==============  ==========================

The repair after routing was taken out again: estimated on the global
routes it added 1,638 cells and broke the downsizing stop.

3 Result
========

``make lp`` built the database of record in build/lp with
downsize_slew at 0.64 ns. The tree stage lifted 144 gates over 866
clusters on 420 shared copies, stepped 79 lowest branch inverters down and
placed 1,195 pads; the stage after routing took 14,815 steps down on
13,117 cells, took 8,322 back and added 14 hold buffers. Its sign-off,
``make signoff-run-lp SIGNOFF_FLAGS=--record`` (40 minutes), ended::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       22 of 22 items passed
  PASS  frozen       4 of 4 items passed
  PASS  power        5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        17 of 17 items passed
  PASS  faults       4 of 4 items passed
  SIGNOFF PASS pdsch_jd_lp: 32 passed; not applicable: levels, record

The table below gives its figures beside the fix database's (run fix-1
and its clock check). Setup is at ss_100C_1v60, hold at ff_n40C_1v95, the
mean arrivals at the port registers without derate, and the clock
figures from the project's clock check with the sign-off's in brackets.

======================================  ===================  ===================
Figure                                  fix                  lp
======================================  ===================  ===================
workload power (mW)                     112.6                103.9 (goal 104.0)
clock trees' power (mW)                 24.9                 17.0
setup slack, func / shift (ns)          +0.731 / +3.316      +0.504 / +0.998
hold slack (ns)                         +0.074               +0.084
insertion / skew (ns)                   3.317 / 0.594        3.341 / 0.617
                                        (- / 0.299)          (- / 0.289)
clock-pin slew at tt (ps)               131 (125)            137 (127)
clk_core arrival, ss / ff (ns)          3.027 / 1.154        3.054 / 1.153
clk_fe arrival, ss / ff (ns)            2.117 / 0.816        2.101 / 0.798
clk_reg arrival, ss / ff (ns)           0.999 / 0.385        0.975 / 0.368
port skew (ns)                          0.136                0.125
static IR drop (mV)                     1.02                 1.02
end-fed IR drop, VPWR / VGND (mV)       not run              5.95 / 6.03
hold buffers, share of cell area        190, 0.12%           215, 0.14%
cells synthesised / placed              48,846 / 66,013      48,442 / 66,809
======================================  ===================  ===================

The power check's groups (scripts/power_breakdown.py on the same layout's
power run) are given below beside power-1's.

==========================  ========  ========
Group                       fix (mW)  lp (mW)
==========================  ========  ========
padding buffers             9.45      2.52
clock gate copies           7.05      6.35
branch and root inverters   6.69      6.35
leaf buffers                1.39      1.29
buffers below lifted gates  -         0.21
flip-flops                  11.66     11.34
logic                       18.48     17.98
SRAMs with allowance        57.59     57.58
==========================  ========  ========

Own checks (``make lp-checks``): floorplan and scan, the spare check on
the placed and routed layouts and its failing test (group 072 removed,
324 bins beyond 150 um), the scan shift through all eight chains (10,748
flops), the clock check above, the hold-buffer area and the four-state run
of the patched RTL all pass. ``make lp-equivalence`` proves the
synthesised netlist equal to the patched RTL. The sign-off's equiv check
proves the routed netlist equal to that synthesis and decides every
point, and its rtl check against the patched RTL leaves 1,168 of 32,660
points to random cycles. A proof of the routed netlist against the RTL by
the equivalence checker alone ended undecided after its 30-minute budget::

  diagnosis: registers without partner (clock gates): candidate
             gen_lane[0].u_lane.gen_base[0].u_base_gate.u_gate_lift2, ... and 252 more
  diagnosis: 1668 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 555 compare points are not decided

It cannot pair the gate copies with the RTL's 176 gates, so that proof is
not part of ``make lp-equivalence``; the two sign-off checks stand for it,
as for the fix database. The
view SPEF is within 1% of the sign-off's extraction at every corner
(``make views-spef-check-lp``), and the end-fed IR drop comes from
``make ir-endfed-lp``. The worst lifted gate's enable keeps 0.666 ns of
setup slack at ss, against 0.818 ns for a gate at the leaves
(scripts/lifted_gates.tcl on the sign-off's ss SPEF).

The base's, the ECO's and the fix's final.def were built again from the
present scripts in scratch folders (the base's stages, the ECO's stages
on that base, and the fix's metal-only stage on that ECO database) and
equal release 1.2's by SHA-256.

4 Not run
=========

- The release run of the four databases came after this record (run
  release-1.3) and built the same layout.
- The own checks' four-state run uses a copy of the four-state bench that
  expects ID 4A440101 (``make lp-xprop``); the locked bench expects the
  frozen RTL's 4A440100 and fails on the patched RTL, as the check did on
  its first run.
- The power keeps 0.09 mW under its goal. A downsizing slew of 0.68 ns
  would keep more, but its routed nets broke the limit.
