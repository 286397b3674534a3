==============================
release-1.0: release sign-off
==============================

`make signoff SIGNOFF_FLAGS=--release` ran from a clean checkout of commit
9b6d1d9, standing beside the locked limits, after the figure run release-5
had written runs/signoff.csv in the same checkout. make rebuilt nothing,
since only runs/signoff.csv had changed since release-5's build. Every own
check of both databases passed, and the sign-off command gave SIGNOFF PASS
for pdsch_jd (32 checks, frozen and levels not applicable) in 33 minutes.

pdsch_jd_eco then failed only its record check: release-5 had left the
project group out, so the ECO's goal figure eco_change_share was not in
runs/signoff.csv. The figure was recorded (`--record --only
bench,frozen,placement,goals`, commit 971eac6), the checkout was brought to
that commit, which changes only run records and documents besides that
row, and the ECO's sign-off ran again with the release bars (`make
signoff-run-eco SIGNOFF_FLAGS=--release`). It gave SIGNOFF PASS for
pdsch_jd_eco (32 checks, levels and faults not applicable) in 29 minutes.
The checkout had no changed file afterwards, so the rebuilt views equalled
the committed ones.

::

  check_floorplan: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  XPROP PASS: sym_valid, reg_ack and scan_out known for 2000 clk_core cycles after reset
  CLOCK CHECK PASS
  HOLD AREA PASS
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      8 of 8 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  faults       15 of 15 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS pdsch_jd: 32 passed; not applicable: frozen, levels
  ECO COUNT PASS
  check_floorplan: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  CLOCK CHECK PASS
  HOLD AREA PASS
  ECO COUNT FAIL: 15 banned instances in build/eco_plant/final.def
  ECO COUNT PASS
  eco-plant-test: passed
  FAIL  record       15 of 16 items passed
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_change_share
  SIGNOFF FAIL pdsch_jd_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults
  (rerun at 971eac6)
  PASS  lock         1 of 1 items passed
  PASS  rebuilt      8 of 8 items passed
  PASS  frozen       7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS pdsch_jd_eco: 32 passed; not applicable: levels, faults

The figures of both databases are given below; the base is timed with the
original kit and the ECO with the updated kit.

======================================  ================  ================
Figure                                  pdsch_jd          pdsch_jd_eco
======================================  ================  ================
setup slack, func / shift, ss (ns)      +0.929 / +2.775   +0.791 / +2.426
hold slack, ff (ns)                     +0.073            +0.079
clk_core insertion / skew, ss (own)     3.182 / 0.585     3.294 / 0.619
clock-pin slew, tt (own / sign-off)     138 / 131 ps      148 / 141 ps
clock_latency_ns / clock_skew_ns        2.88 / 0.338      2.97 / 0.384
port_skew_ns                            0.137             0.153
IR drop                                 1.0 mV (0.064%)   1.0 mV (0.064%)
power, workload (mW)                    107.4             108.9
cells placed and routed                 63,211            63,220
hold buffers                            211 (0.13%)       219 (0.14%)
ECO changes                             -                 9 (0.014%)
DRC, LVS                                0, pass           0, pass
======================================  ================  ================
