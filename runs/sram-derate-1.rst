==============================================
sram-derate-1: SRAM late derate margin at ss
==============================================

The SRAMs have a typical view only (TT, 1.8 V, 25 C), which the SDC derates
for the slow corner: 1.10 on their late delays and setup checks and 0.90 on
their early delays. This run finds the largest late factor on the SRAMs' arcs
at which every func path at ss_100C_1v60 still meets setup, and compares it
with the slowing of the standard cells from tt_025C_1v80 to ss_100C_1v60.

scripts/sram_derate.tcl opens a timing session on the release-3 final.def
with the ss cell Liberty, the SRAM views, the func SDC, propagated clocks and
the ss SPEF that the release-3 sign-off extracted. One factor is set with
``set_timing_derate -late -cell_delay`` and ``-cell_check`` on both SRAM lib
cells, and it is bisected to 0.01 against the worst setup slack. ``make
sram-derate`` runs it. Here it ran from a checkout of commit 7a705fa whose
build folder held copies of release-3's views, with SIGNOFF_DIR set to the
release-3 sign-off folder and ``-o build/pnr/final.def``, so that make kept
the copied layout. With the SDC as read, the session gives a worst
setup slack of +0.883 ns, against +0.885 ns in the release-3 sign-off. The
script stops when a driven net has no parasitics, and it did so on the
release-2 SPEF (9,323 nets).

1 Combination of derates
========================

The session timed one read arc (clk1 to dout1[5]) and one setup check
(addr1[3]) of the lane 0 SRAM under each setting below, one after the other.

============================  =============  ======  ===========  ======
Setting                       clk1 to dout1  Factor  Setup time   Factor
============================  =============  ======  ===========  ======
no derate                     0.4133 ns      1.000   0.1030 ns    1.000
SDC as read                   0.4546 ns      1.100   0.1133 ns    1.100
then 1.20 on the lib cells    0.4959 ns      1.200   0.1236 ns    1.200
then 1.50 on the instance     0.6199 ns      1.500   0.1545 ns    1.500
============================  =============  ======  ===========  ======

A derate on a lib cell replaces the design-wide derate for its instances,
a later one on the same lib cells replaces the earlier one, and a derate on an
instance replaces the lib cell's. None of them multiply, so the SDC scales
the typical view by 1.10 in total and not by 1.05 x 1.10. The factors of this
run are likewise the whole scaling of the typical view.

2 Margin
========

The worst setup slack against the late factor is given below, with the worst
path that starts at an SRAM (read) and the worst that ends at one (address,
data and control inputs). The worst slack up to a factor of 9 is a path
without an SRAM.

======  ============  ===========  ===========
Factor  Worst slack   Read         SRAM inputs
======  ============  ===========  ===========
1.00    +0.8830 ns    +4.5963 ns   +9.0873 ns
1.10    +0.8830 ns    +4.5514 ns   +9.0770 ns
2.00    +0.8830 ns    +4.1477 ns   +8.9843 ns
4.00    +0.8830 ns    +3.2242 ns   +8.7783 ns
8.00    +0.8830 ns    +1.3741 ns   +8.3663 ns
10.00   +0.4490 ns    +0.4490 ns   +8.1603 ns
10.97   +0.0003 ns    +0.0003 ns   +8.0604 ns
10.98   -0.0043 ns    -0.0043 ns   +8.0594 ns
12.00   -0.4761 ns    -0.4761 ns   +7.9543 ns
======  ============  ===========  ===========

The margin is a late factor of 10.97 on the typical view, 10.0 times the
SDC's 1.10. The worst path at that factor is a half-cycle read of the lane 0
SRAM, from the falling edge at its clk1 through dout1[7] and one buffer to
gen_lane[0].u_lane.coefficient[7]$_DFF_P_. Its parts are listed below.

=================================================  ==========
Part                                               Time
=================================================  ==========
falling edge of clk_core                           6.400 ns
clock latency to the SRAM's clk1                   3.166 ns
clk1 to dout1[7], 0.4625 ns x 10.97                5.074 ns
rebuffer11452 (buf_4) and wires to the flop        0.314 ns
next rising edge of clk_core                       12.800 ns
clock latency to the flop                          2.804 ns
uncertainty, clock reconvergence credit, setup     -0.650 ns
slack                                              +0.0003 ns
=================================================  ==========

The SRAM's read arc takes 5.07 ns of the 6.4 ns half period. The rest goes
to the SRAM's clock arriving 0.36 ns after the flop's, the setup time of the
scan flop (0.47 ns), the 0.4 ns uncertainty and the buffer. The SRAM inputs
keep 8.06 ns at the margin and are not the limit.

3 Standard cells, ss against tt
===============================

The kit's Liberty tables were read at the middle point of the tt table, the
fourth of its seven input slews (0.1225 ns) and of its seven loads. The ss
table has other indices and was interpolated there.

========  =====  ==========  ==========  =========  =========  =====
Cell      Edge   Slew        Load        tt         ss         Ratio
========  =====  ==========  ==========  =========  =========  =====
inv_1     rise   0.1225 ns   0.0095 pF   0.1211 ns  0.1593 ns  1.32
inv_1     fall   0.1225 ns   0.0095 pF   0.0873 ns  0.1347 ns  1.54
buf_2     rise   0.1225 ns   0.0126 pF   0.1551 ns  0.2513 ns  1.62
buf_2     fall   0.1225 ns   0.0126 pF   0.1750 ns  0.2949 ns  1.69
dfxtp_1   rise   0.1225 ns   0.0090 pF   0.3697 ns  0.7153 ns  1.93
dfxtp_1   fall   0.1225 ns   0.0090 pF   0.3455 ns  0.6436 ns  1.86
========  =====  ==========  ==========  =========  =========  =====

The dfxtp_1 rows are clock to Q. If the SRAM slowed as much as the slowest
of these arcs, its factor with the 5% OCV would be about 1.93 x 1.05 = 2.03.
At 2.00 the worst read slack is +4.15 ns and the design's worst slack is
unchanged, so the half-cycle reads absorb that ratio with a margin of 5.4
times. Put as a delay, the worst read path holds an SRAM clock to output of
up to 5.07 ns at ss, against 0.46 ns for that pin in the typical view. Only a
slow view whose clock to output exceeds that would call for a longer read
budget, such as a second read register a full cycle after the first.

4 Not checked
=============

Hold, where the SDC's early factor of 0.90 stands, the tt and ff corners and
shift mode were not timed here. The SRAMs' minimum pulse width and period
were not checked against a slower view. No slow view of the SRAMs exists, so
the margin rests on the typical view's own arcs.
