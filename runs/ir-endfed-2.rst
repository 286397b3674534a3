=======================================================
ir-endfed-2: end-fed IR drop of the release 1.1 layouts
=======================================================

Run ir-endfed-1 fed release-3's layout at the two ends of each met5 strap
only, where the top's ring meets them. This run repeats the study on the
two layouts of release 1.1, the base with spare cells and the reworked
clock tree (build/pnr, original kit) and the ECO database (build/eco,
updated kit). The grid is unchanged, so scripts/endfed_sources.py placed the
same 126 VPWR and 128 VGND feed points on both, and the base's study
configuration, signoff/pdsch_jd_endfed.toml, came out unchanged.

``make ir-endfed`` ran the power and IR checks of that configuration into
build/signoff/endfed. The new target ``make ir-endfed-eco`` writes
signoff/pdsch_jd_eco_endfed.toml, which includes the ECO's sign-off
configuration with the updated kit, and runs the same two checks into
build/signoff/endfed_eco. Both ran with four threads at 15:02 to 15:33 on
the layouts that the release 1.1 figure run then signed off.

1 Results
=========

The drop of each rail is listed below beside ir-endfed-1's. Power is the
workload's at ss_100C_1v60 with 6 mW counted for each SRAM.

======  ======================  ======================  ======================  ==========
Rail    release-3               release 1.1 base        release 1.1 ECO         Limit
        (ir-endfed-1)           (original kit)          (updated kit)
======  ======================  ======================  ======================  ==========
VPWR    5.99 mV (0.374%)        6.19 mV (0.387%)        6.33 mV (0.396%)        32 mV (2%)
VGND    6.00 mV (0.375%)        6.18 mV (0.386%)        6.33 mV (0.396%)        32 mV (2%)
Power   105.7 mW                111.1 mW                112.6 mW
======  ======================  ======================  ======================  ==========

The sign-off command printed these lines for the two runs::

  PASS  power        5 of 5 items passed, 524 s
          pass total: 111.1 mW on the run test=workload, mode func, corner ss_100C_1v60
  PASS  ir           2 of 2 items passed, 680 s
          pass drop/VGND: 0.38631 % (at most 2), 6.18 mV at _046275_ (1392.42, 892.16)
          pass drop/VPWR: 0.38669 % (at most 2), 6.19 mV at _046285_ (1394.26, 894.88)

  PASS  power        5 of 5 items passed, 295 s
          pass total: 112.6 mW on the run test=workload, mode func, corner ss_100C_1v60
  PASS  ir           2 of 2 items passed, 465 s
          pass drop/VGND: 0.39556 % (at most 2), 6.33 mV at _046275_ (1392.42, 892.16)
          pass drop/VPWR: 0.39588 % (at most 2), 6.33 mV at _046285_ (1394.26, 894.88)

The drop rose with the power, by 3% on the base and 6% on the ECO. The
worst point moved from the SRAM terminals of release-3 to standard cells in
the middle of the die, halfway between the feeds, where release-3's worst
cells already stood at 5.81 mV. The base's 111.1 mW against release 1.0's
107.4 mW follow the clock tree of run clock-3, which there had 1,334 more
padding buffers and 116 more clock gate copies; the spares are tied and
switch nothing. The ECO adds the updated kit's higher wire capacitance.

2 Current density
=================

The largest segment currents of ir/VPWR.current.csv and ir/VGND.current.csv
were compared with the DC limits of the technology LEF, as in ir-endfed-1.

========================================  ===========  ===========  ================  =====
Element                                   Base         ECO          Limit             Share
========================================  ===========  ===========  ================  =====
met5 strap, anywhere                      2.19 mA      2.21 mA      16.3 mA           14%
via4, anywhere                            2.08 mA      2.10 mA      2.49 mA per cut   84%
met4 SRAM supply bar (1.74 um)            3.46 mA      3.48 mA      11.8 mA           30%
met1 rail (0.48 um)                       0.057 mA     0.059 mA     1.34 mA           4%
========================================  ===========  ===========  ================  =====

The highest via4 current sits where a met5 strap crosses the west VPWR bar of
u_hist_ram1 at (105.9, 1216.6) um, as in ir-endfed-1 (2.03 mA, 81%). It
carries that SRAM's current and depends on how the solver spreads it.

3 Not checked
=============

The top's ring and package, dynamic drop, the drop inside the SRAMs and the
tt and ff corners were not analysed. Current density was compared only for
the largest current on each kind of element, and the AC (RMS) limits were
not compared.
