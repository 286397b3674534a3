==============================
release-1.4: release sign-off
==============================

Release 1.4 adds the compact derivative, pdsch_jd_compact, the low-power
database's netlist laid out again in a 1.5:1 die of 3,492,770 um2
(PDSCH_JD Specification, section 14; runs compact-1 to compact-3 and
lp-7). The frozen RTL, model, bench and eco/ patches are release 1.3's,
and the layout scripts that the other four databases share with it keep
their released behaviour by default.

1 Figure runs
=============

The base's, the ECO's, the fix's and the low-power database's figures in
runs/signoff.csv are those of release 1.3. The derivative's were written
by its own sign-off run with ``--record`` (compact-3), on the layout of
commit 8fefe00's scripts, which gave SIGNOFF PASS with every check that
applied.

2 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
91daaa7 standing beside the locked limits, with an empty build folder. It
built the base, the updated kit's copy, the ECO, the fix, the low-power
database and the derivative with their GDS and hand-off views, ran every
own check of the five databases, then the five sign-off runs two at a
time (the derivative's alone), and compared each database's view SPEF
with the sign-off's extraction. It
gave SIGNOFF PASS for pdsch_jd, pdsch_jd_eco, pdsch_jd_fix, pdsch_jd_lp
and pdsch_jd_compact in one run of 127 minutes, every own check of the
five databases passed, and make printed no warning. The clone had no
changed file afterwards, so every rebuilt view equalled the committed
one, views/compact included. The derivative's record check compared its
16 main figures with runs/signoff.csv and passed.

The layouts that the release run built equal those of release 1.3 and of
the derivative's record: the SHA-256 of each database's final.def,
final.gds and final.v and of the synthesized netlists (base, fix
reference and low-power) are the same as in release 1.3's build folder
(checksums kept from it) and in the working build of run compact-3.

The lines below are from its log.

::

  lp-checks: PASS (8 checks)
  compact-checks: PASS (10 checks)
  Verdict: EQUIVALENT (exit 0): ... (low-power synthesis against the patched RTL)
  SIGNOFF PASS pdsch_jd_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS pdsch_jd: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS pdsch_jd_fix: 33 passed; not applicable: levels
  SIGNOFF PASS pdsch_jd_lp: 33 passed; not applicable: levels
  SIGNOFF PASS pdsch_jd_compact: 33 passed; not applicable: levels
  views-spef-check: PASS, every corner within 1% (each of the five)
  signoff: all checks passed

3 Not run
=========

The end-fed IR drop studies and the clock-tree trial are not part of make
signoff; their figures come from runs compact-3, lp-6 and clock-4. CI
(.ci/run on a clean clone of 91daaa7 with an empty home folder, beside
the release run) gave "ci: 10 passed, 0 failed" in 10 minutes.
