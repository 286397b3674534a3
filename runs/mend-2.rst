Run mend-2: recorded sign-off of the mended databases
======================================================

The databases laid out from the mended RTL (run mend-1) were signed off
with ``--record``, which wrote their figures into runs/signoff.csv.

Base and own checks
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
4e61741 with an empty build folder. Before its sign-off runs started the
clone was moved forward to 3d556fa, whose commits change only views,
documents and signoff/pending, so that its rebuilt check compared the
committed views with the layouts that it had built. It built the four
databases and their views and ran every own check:

.. code-block:: text

   check_floorplan: PASS                    (base, ECO, low-power)
   SCAN PASS: 10822 flops in 8 chains, 1825 pattern bits each
   XPROP PASS: sym_valid, reg_ack and scan_out known for 2000 clk_core cycles after reset
   CLOCK CHECK PASS                         (base 3.403 ns, ECO 3.493 ns)
   HOLD AREA PASS                           (base 180, ECO 198 buffers)
   ECO COUNT PASS                           (25 changes, 0.04%)
   eco-plant-test: passed
   Verdict: EQUIVALENT (exit 0)             (low-power synthesis against the patched RTL)
   lp-checks: PASS (8 checks)
   compact-checks: FAIL: clock-check
   SIGNOFF PASS pdsch_jd: 31 passed; not applicable: frozen, levels, record

Its ECO sign-off failed the frozen check: the final base holds three
mux2i_1 instances, one of which the ECO places again 5.06 um to the
right, and the except named that instance as the earlier netlist had
numbered it. The run was stopped there, before the low-power database and
the derivative, whose low-power settings had changed meanwhile.

ECO and low-power database
--------------------------

``make signoff-run-eco signoff-run-lp SIGNOFF_FLAGS=--record`` then ran
in the working build, whose base and ECO layouts come from the same inputs
as the clone's. The ECO sign-off, with the except of commit 62d27da,
passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   SIGNOFF PASS pdsch_jd_eco: 31 passed; not applicable: levels, faults, record

The low-power sign-off of that run, on the layout of commit d571816,
failed one item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer3150/A
     0.7504 ns (at most 0.75), rebuffer3149/Y 0.7504 ns (at most 0.75)

rebuffer3149 is an inv_4 that the downsizing stage took to inv_1, on a
277 um net; the flow's extraction read it under the 0.72 ns take-back.
Take-backs at 0.70 and 0.71 ns left two and three pins over the limit
after the slew rounds (FLW-0910). With a downsizing slew of 0.62 ns
before routing, in place of 0.64 ns, and the take-back at 0.72 ns, the
rounds end clean, and the low-power database was laid out again (commit
7810a2a, views from 5970935) and signed off with ``--record``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 5 pins over; worst rebuffer11727/A 0.7737 ns
     (at most 0.75), rebuffer11651/A 0.7737 ns (at most 0.75)

Its other finished checks passed (frozen, slack, clocks, sdc, routing,
power, ir, gatesim, mutants and coverage among them);
its instance power report sums to 103.3 mW with the SRAM allowance. The
run had not finished its drc, lvs, faults and goals checks when this
record was written, so its figures were not recorded in runs/signoff.csv
and the flow's own routed figures (+0.389 ns setup, +0.086 ns hold) stand
in the run table. Its own checks passed (make lp-checks: clock 3.393 ns,
skew 0.661 ns, slew 136 ps, 310 hold buffers). The slews stay pending.

Derivative
----------

The derivative was not signed off. Its own clock check fails on the final
layout (latest clk_core sink 3.629 ns at ss, clock-pin slew 157 ps at tt),
and the sign-off's power check reads 104.72 mW against its 104.0 mW goal.
Both stand in signoff/pending. Its other own checks pass: floorplan with
the outline, spares and the spare check's failing test, scan shift,
four-state run, hold area (492 buffers, 0.29%), the stop in both modes
and the outline test.

Not run
-------

The release bars were not applied, and no run built and signed off all
four databases from one checkout. The end-fed IR drop studies and the
view SPEF checks against the sign-off's extraction were not run on these
layouts.
