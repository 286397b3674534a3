==============================
release-1.1: release sign-off
==============================

Release 1.1 adds spare cells to the base (spares-1), reworks the clk_core
tree for clock-pin slew room (clock-3), and hands off parasitics that equal
the sign-off's (spef-1). The RTL and the outline are those of release 1.0.

1 Figure run
============

The figure run, release-1.1-record, ran the whole sign-off of both
configurations with `--record -j 4` in the working tree at commit 2fee10d,
whose layouts had been built by `make final`, `make eco` and `make views`
from that tree (`make signoff-run` and `make signoff-run-eco` with
SIGNOFF_FLAGS set). Every check that applied passed, record among the not
applicable, and the run wrote the pdsch_jd and pdsch_jd_eco rows of
runs/signoff.csv (commit a50467a). The base took 44 minutes and the ECO 41.

2 Release run
=============

`make signoff SIGNOFF_FLAGS=--release` ran from a clean clone of commit
a50467a standing beside the locked limits, with an empty build folder. It
synthesized the RTL, built every layout stage of the base, its GDS, the
updated kit's copy, the ECO, and the hand-off views of both databases, ran
every own check of both databases and the sign-off command on each, and
then compared each database's view SPEF with the sign-off's extraction. It
gave SIGNOFF PASS for pdsch_jd and for pdsch_jd_eco in one run of 82
minutes, the base's sign-off taking 41 and the ECO's 33, and make printed
no warning. The clone had no changed file afterwards, so every rebuilt view
equalled the committed one. The base and ECO layouts equal those of the figure run
(the sign-off records the same checksums of final.def and final.gds).

The lines below are from its log.

::

  check_floorplan: PASS
    starting utilization 45.0% (target 45%)
    starting utilization with 18207 um2 of spare groups 45.4%
  === placed layout without spare group 071, which must fail
  check_spares: FAIL (1 faults)
  spare-check-test: passed
    64373 placed cells in 40018 bins of 5 um, farthest 144 um from a group centre (at 85 365 um; limit 150 um)
    spares 18207 um2 against 744263 um2 of standard cells: 2.45% (from 1 to 3%)
  check_spares: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  XPROP PASS: sym_valid, reg_ack and scan_out known for 2000 clk_core cycles after reset
  CLOCK CHECK PASS
  HOLD AREA PASS
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      9 of 9 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  faults       15 of 15 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS pdsch_jd: 32 passed; not applicable: frozen, levels
  views-spef-check: PASS, every corner within 1%
  ECO COUNT PASS
  check_floorplan: PASS
  check_spares: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  CLOCK CHECK PASS
  HOLD AREA PASS
  ECO COUNT FAIL: 15 banned instances in build/eco_plant/final.def
  ECO COUNT PASS
  eco-plant-test: passed
  PASS  lock         1 of 1 items passed
  PASS  rebuilt      9 of 9 items passed
  PASS  frozen       7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS pdsch_jd_eco: 32 passed; not applicable: levels, faults
  views-spef-check: PASS, every corner within 1%
  signoff: all checks passed

3 Figures
=========

The figures of both databases are given below beside release 1.0's. The
base is timed with the original kit and the ECO with the updated kit.
Insertion, skew and the first slew figure are the project's own clock check
(latest and earliest sink at ss with OCV, clock pins at tt). IR drop takes
the supply as ideal at the met5 straps; the end-fed figures are run
ir-endfed-2 (release 1.1) and ir-endfed-1 (release-3's layout).

======================================  ==============  ==============  ==============  ==============
Figure                                  Base 1.1        ECO 1.1         Base 1.0        ECO 1.0
======================================  ==============  ==============  ==============  ==============
setup slack, func, ss (ns)              +0.916          +0.731          +0.929          +0.791
setup slack, shift, ss (ns)             +3.627          +3.317          +2.775          +2.426
hold slack, ff (ns)                     +0.066          +0.074          +0.073          +0.079
clk_core insertion, ss (ns)             3.221           3.317           3.182           3.294
clk_core skew, ss (ns)                  0.562           0.594           0.585           0.619
clock-pin slew, tt (own / sign-off)     122 / 118 ps    131 / 125 ps    138 / 131 ps    148 / 141 ps
clock_latency_ns / clock_skew_ns        2.936 / 0.278   3.027 / 0.299   2.88 / 0.338    2.97 / 0.384
port_skew_ns                            0.116           0.136           0.137           0.153
IR drop, ideal straps                   1.02 mV         1.02 mV         1.0 mV          1.0 mV
IR drop, end-fed                        6.19 mV         6.33 mV         6.0 mV          -
power, workload at ss (mW)              111.1           112.6           107.4           108.9
cells placed and routed                 66,005          66,013          63,211          63,220
cell area (um2)                         762,470         762,500         722,783         722,817
spare cells and ties                    1,632           1,632           none            none
hold buffers                            182 (0.11%)     190 (0.12%)     211 (0.13%)     219 (0.14%)
ECO changes                             -               8 (0.012%)      -               9 (0.014%)
view SPEF total at ss (pF)              549.872, equal  623.614, equal  10% over        10% over
DRC, LVS                                0, pass         0, pass         0, pass         0, pass
======================================  ==============  ==============  ==============  ==============

4 Margins that shrank
=====================

Setup on both databases is set by the lane 0 scaling multiplier, from
gen_lane[0].u_lane.reciprocal[4] to u_scale_real.rounded_q[17]. In the
reworked tree its capture flop is clocked 0.44 ns before its launch flop at
ss with OCV (0.46 ns with the updated kit), and the kit update adds 0.17 ns
to its data path. The base lost 13 ps and the ECO 60 ps against release
1.0, whose worst path ran through lane 3.

Hold is set on both by des_data[38] into u_in.in_data[38] at ff_n40C_1v95,
an input with no input delay at the fast corner. Its margin follows the
place of its input buffer and the clk_fe leaf of its register against the
reference register of the port budgets, and moved by 7 ps on the base and
5 ps on the ECO.

Insertion rose by 0.039 ns on the base and 0.023 ns on the ECO, because
the tree's leaf clusters are smaller (run clock-3). It keeps 0.183 ns under
the 3.5 ns limit on the updated kit.

Power rose by 3.7 mW, of which the clock network takes 3.4 mW (24.34
against 20.98 mW in the sign-off's power figures), from the tree's added
padding buffers and gate copies. Combinational power rose by 0.3 mW and
leakage by 0.02 mW. The spares are tied and do not switch.

Every other margin grew: the clock-pin slew by 16 and 17 ps, the skew, the
port skew and the shift setup.
