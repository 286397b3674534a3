============================================
ir-endfed-1: static IR drop, end-fed straps
============================================

The signed-off IR drop of release-3 (1.0 mV, 0.064%) takes every point of
every met5 strap as an ideal supply. The top will feed the block from its
ring, which meets each met5 strap only at the two ends on the outline, so
this run feeds each supply at those points alone and leaves all else as
signed off. The workload power at ss_100C_1v60 is the same 105.7 mW (6 mW
added for each SRAM), and so are the grid and the 2% limit (32 mV of 1.60 V).

scripts/endfed_sources.py read the met5 straps of VPWR and VGND from the
special nets of the release-3 final.def and wrote the study configuration
signoff/pdsch_jd_endfed.toml. It places a feed point on the centre line of
every strap, half a strap width (0.8 um) inside each end, at x = 21.04 um and
x = 2639.14 um. That gives 126 points on the 63 VPWR straps and 128 on the 64
VGND straps. The configuration includes the sign-off configuration and adds
only power.sources, which ``signoff validate`` accepts beside the limits' own
[power] keys. On a DEF whose supply has no met5 strap the script stops with an
error and writes nothing.

``make ir-endfed`` regenerates the configuration and runs the power and IR
checks alone into build/signoff/endfed. It ran with ``-o build/pnr/final.def``
from a checkout of commit 7a705fa whose build folder held copies of
release-3's final.def, final.v, final.gds, synthesized netlist and SRAM views.
The DEF's hash equals the one that the release-3 sign-off recorded.

1 Results
=========

Both figures are given below for each rail. The power is the same in both
runs.

======  =============================  =========================  ==========
Rail    Ideal met5 straps (release-3)  End-fed straps (this run)  Limit
======  =============================  =========================  ==========
VPWR    0.993 mV (0.062%)              5.99 mV (0.374%)           32 mV (2%)
VGND    1.02 mV (0.064%)               6.00 mV (0.375%)           32 mV (2%)
======  =============================  =========================  ==========

The drop stays 26 mV below the limit on each rail, so the grid needs no
change for an end-fed supply. The sign-off command printed the following
lines.

::

  PASS  power        5 of 5 items passed, 273 s
          pass total: 105.7 mW on the run test=workload, mode func, corner ss_100C_1v60
  PASS  ir           2 of 2 items passed, 430 s
          pass drop/VGND: 0.37494 % (at most 2), 6 mV at gen_lane[2].u_ram.u_sram (1001.65, 351.43)
          pass drop/VPWR: 0.37406 % (at most 2), 5.99 mV at gen_lane[0].u_ram.u_sram (1001.65, 1427.83)
          note: static, with ideal supplies: VGND at the 128 points of power.sources; VPWR at the
          126 points of power.sources
  SIGNOFF PARTIAL pdsch_jd_endfed (not signed off): 2 passed

The worst drop sits at the same places as in release-3, the supply terminals
of the lane 0 SRAM (VPWR) and the lane 2 SRAM (VGND). The solver's voltage
report gives each SRAM's supply as one terminal at the macro's centre, at
(1001.65, 1427.83) and (1001.65, 351.43) um. Of the standard cells, the worst
pins lie in the middle of the die, halfway between the feeds. They are
rebuffer3815 on VPWR, 5.81 mV at (1396.3, 889.4) um, and clk_core_branch_438
on VGND, 5.80 mV at (1394.7, 892.2) um.

2 Current density
=================

The sign-off command does not judge current density. The segment currents
of ir/VPWR.current.csv and ir/VGND.current.csv of this run were compared with
the DC limits of the technology LEF at 90 C, and the largest currents are
listed below. Every via4 of the grid is a single 0.8 um cut.

========================================  =========  ================  =====
Element                                   Current    Limit             Share
========================================  =========  ================  =====
met5 strap at a feed point (1.6 um)       1.44 mA    16.3 mA           9%
met5 strap, anywhere                      2.13 mA    16.3 mA           13%
via4 next to a feed point                 0.17 mA    2.49 mA per cut   7%
via4, anywhere                            2.03 mA    2.49 mA per cut   81%
met4 SRAM supply bar (1.74 um)            3.38 mA    11.8 mA           29%
met1 rail (0.48 um)                       0.079 mA   1.34 mA           6%
========================================  =========  ================  =====

Each rail carries 66.0 mA in total, 0.52 mA for each feed point on average.
The vias beside the feed points carry little, because each met5 strap hands
its current to the met4 straps along its whole length. The highest via4
current sits where a met5 strap crosses the west VPWR bar of u_hist_ram1, at
(105.9, 1218.6) um, and the ideal-strap run of release-3 already reaches
1.85 mA (74%) at such crossings. These vias join an SRAM's supply bars to
the straps and carry that SRAM's current (5.1 mA for u_hist_ram1, whose 8.1 mW
are 2.1 mW from its Liberty and the 6 mW that the limits add), so their figure
depends on how the solver spreads that current more than on the feed.

3 Not checked
=============

The resistance of the top's ring and of the package, dynamic drop, the
drop inside the SRAMs and the tt and ff corners were not analysed. Current
density was compared only for the largest current on each kind of element,
and the AC (RMS) limits were not compared.
