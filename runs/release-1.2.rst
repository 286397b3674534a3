==============================
release-1.2: release sign-off
==============================

Release 1.2 adds the counter fix, pdsch_jd_fix, made on the metal layers of
the release 1.1 ECO database with ten spare cells (fix-1). The frozen RTL,
model, bench and layout scripts of the base and the ECO are those of
release 1.1; the fix's changes to the RTL, model and bench are patches in
eco/.

1 Figure runs
=============

The base's and the ECO's figures in runs/signoff.csv are those of
release-1.1-record. The fix's were written by its own sign-off run with
`--record` (fix-1), on the inputs of commit 1c3cff9, which gave SIGNOFF
PASS with every check that applied.

2 Release run
=============

`make signoff SIGNOFF_FLAGS=--release` ran from a clean clone of commit
11b4bc9 standing beside the locked limits, with an empty build folder. It
synthesized the RTL, built every layout stage of the base and its GDS, the
updated kit's copy, the ECO, the fix's patched sources, its reference
synthesis and its metal-only change, and the hand-off views of the three
databases. It then ran every own check of the three databases and the
sign-off command on each, and compared each database's view SPEF with the
sign-off's extraction. It gave SIGNOFF PASS for pdsch_jd, pdsch_jd_eco and
pdsch_jd_fix in one run of 124 minutes (the fix's sign-off took 30), and make printed no warning.
The clone had no changed file afterwards, so every rebuilt view equalled
the committed one, views/fix included.

The base, ECO and fix layouts that the release run built equal those of
the working tree that recorded the figures: the SHA-256 of each database's
final.def and final.gds, of the fix's final.v and of both synthesized
netlists are the same in the two build folders.

The lines below are from its log.

::

  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  XPROP PASS: sym_valid, reg_ack and scan_out known for 2000 clk_core cycles after reset
  CLOCK CHECK PASS
  HOLD AREA PASS
  PASS  faults       15 of 15 items passed, 105 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pdsch_jd: 32 passed; not applicable: frozen, levels
  views-spef-check: PASS, every corner within 1%
  ECO COUNT FAIL: 15 banned instances in build/eco_plant/final.def
  ECO COUNT PASS
  SIGNOFF PASS pdsch_jd_eco: 32 passed; not applicable: levels, faults
  Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one)
  frozen_rtl   fail     fail       BENCH FAIL at 41071.9 ns in run stall_counters:
                                   SYMBOL_COUNT sums to 7, 5 to 5 symbols were sent
  patched_rtl  pass     pass
  eco_netlist  fail     fail       BENCH FAIL at 41071.9 ns in run stall_counters: ...
  fix_netlist  pass     pass
  fix-outcomes: PASS, 4 designs as expected
  metal-spare-check-test: passed
  metal-checks: PASS (6 checks)
  fix-spares-used: PASS
  gds_layer_diff: PASS, no base layer differs
  PASS  frozen       7 of 7 items passed, 386 s
  PASS  gatesim      24 of 24 items passed, 686 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       4 of 4 items passed, 66 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pdsch_jd_fix: 33 passed; not applicable: levels
  views-spef-check: PASS, every corner within 1%
  signoff: all checks passed

3 Not run
=========

The end-fed IR drop study was not run on the fix database, and the metal
trial's study sign-off (pdsch_jd_metal) was not run again; the fix's
sign-off stands as the metal-only stage's proof.
