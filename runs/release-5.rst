====================================
release-5: figures of both databases
====================================

`make signoff SIGNOFF_FLAGS='--record --only function,logic,timing,layout'`
ran from a clean checkout of commit c6b1901, standing beside the locked
limits, to write runs/signoff.csv for both configurations before the
release run. It built the base (identical to release-4's layout, file for
file), the updated kit's copy, the ECO and the hand-off views of both, ran
every own check of both databases, and the sign-off command's function,
logic, timing and layout groups for pdsch_jd and pdsch_jd_eco. It took
37 minutes. The decks and the project group were left to the release run.

::

  check_floorplan: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  XPROP PASS: sym_valid, reg_ack and scan_out known for 2000 clk_core cycles after reset
  CLOCK CHECK PASS
  HOLD AREA PASS
  SIGNOFF PARTIAL pdsch_jd (not signed off): 25 passed; not applicable: frozen, record; not run: lock, drc, lvs, rebuilt, levels, goals, faults
  ECO COUNT PASS
  check_floorplan: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  CLOCK CHECK PASS
  HOLD AREA PASS
  ECO COUNT FAIL: 15 banned instances in build/eco_plant/final.def
  ECO COUNT PASS
  eco-plant-test: passed
  SIGNOFF PARTIAL pdsch_jd_eco (not signed off): 26 passed; not applicable: record; not run: lock, drc, lvs, rebuilt, levels, goals, faults
  signoff: all checks passed

The recorded figures are given below.

=======================  ============  ============
Figure                   pdsch_jd      pdsch_jd_eco
=======================  ============  ============
setup_slack_ns           0.929265      0.791064
hold_slack_ns            0.072984      0.078886
cell_area_um2            722,783       722,817
wire_length_um           3,015,550     3,015,580
power_mw                 107.441       108.88
timed_endpoints          51,505        51,505
excepted_endpoints       7,254         7,254
synth_cells              48,675        48,675
die_area_um2             4,724,910     4,724,910
=======================  ============  ============

The views that the run rebuilt equalled the committed ones: the checkout
had no changed file afterwards but runs/signoff.csv.
