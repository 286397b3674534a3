==============================
release-1.3: release sign-off
==============================

Release 1.3 adds the low-power database, pdsch_jd_lp, the counter fix's
function implemented again from synthesis on the updated kit with the
clock tree and power recovery of the PDSCH_JD Specification, section 13
(runs power-1, clock-4 and lp-1 to lp-6). The frozen RTL, model, bench
and eco/ patches are release 1.2's, and the layout scripts that the base,
the ECO and the fix share with it keep their released behaviour by
default.

1 Figure runs
=============

The base's, the ECO's and the fix's figures in runs/signoff.csv are those
of release 1.2. The low-power database's were written by its own sign-off
run with ``--record`` (lp-6), on the layout of commit cdc57d4's scripts,
which gave SIGNOFF PASS with every check that applied.

2 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
05d27d8 standing beside the locked limits, with an empty build folder. It
built the base, the updated kit's copy, the ECO, the fix and the
low-power database with their GDS and hand-off views, ran every own check
of the four databases, then the four sign-off runs two at a time, and
compared each database's view SPEF with the sign-off's extraction.
It gave SIGNOFF PASS for pdsch_jd, pdsch_jd_eco, pdsch_jd_fix and
pdsch_jd_lp in one run of 120 minutes, every own check of the four
databases passed, and make printed no warning. The clone had no changed
file afterwards, so every rebuilt view equalled the committed one,
views/lp included.

The layouts that the release run built equal those of release 1.2 and of
the low-power record: the SHA-256 of each database's final.def, final.gds
and final.v and of the synthesized netlists (base, fix reference and
low-power) are the same as in release 1.2's build folder and in the
working build of run lp-6.

The lines below are from its log.

::

  lp-checks: PASS (8 checks)
  Verdict: EQUIVALENT (exit 0): ... (low-power synthesis against the patched RTL)
  SIGNOFF PASS pdsch_jd: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS pdsch_jd_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS pdsch_jd_fix: 33 passed; not applicable: levels
  SIGNOFF PASS pdsch_jd_lp: 33 passed; not applicable: levels
  views-spef-check: PASS, every corner within 1%
  signoff: all checks passed

3 Not run
=========

The end-fed IR drop study and the clock-tree trial are not part of make
signoff; their figures come from runs lp-6 and clock-4.
