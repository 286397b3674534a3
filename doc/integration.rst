==========================================
PDSCH_JD Integration
==========================================

1 Overview
==========

PDSCH_JD is delivered as one hard macro, pdsch_jd, built flat on sky130A with
sky130_fd_sc_hd cells and six SRAM macros. It takes the despread values of
both antennas' rakes on clk_fe and the channel estimator's path gains on
clk_core, and sends fifteen soft symbols for every 16-chip symbol to the
demapper on clk_core. The function, ports and registers are given in the
PDSCH_JD Specification and the PDSCH_JD Interface.

Release 1.1 places groups of spare cells in the base, reworks the clk_core
tree for room on the clock-pin slew, extracts the hand-off SPEF as the
sign-off does, and adds a metal-only change stage (section 10). The outline,
the pins and their order, the supply grid and the SRAM places are those of
release 1.0.

Every figure below is from the signed-off base layout of release 1.1, as the
figure run release-1.1-record gives it, unless another run is named. That
run signed off both databases, base and eco, with their figures recorded,
from the working tree at commit 2fee10d, whose layouts the release run
rebuilds file for file. Both gave SIGNOFF PASS, with every check that
applied passed. The record check compared nothing, because the run wrote its
figures as the new recorded ones. The outline is frozen and does not change
with later layouts.

Release 1.5 lays every delivered database out again from the mended RTL
(section 14). The outline, the pins with their shapes and order, the
supply grid and the SRAM places stay those of release 1.4. Figures below
that name a run of an earlier release describe that release's layouts;
section 14 gives the delivered layouts' own.

1.1 Outline
-----------

The outline and the core are listed below in die coordinates.

=====================  =======================================================
Item                   Value (release 1.1)
=====================  =======================================================
Die                    2660.18 x 1776.16 um (4,724,905 um2), origin at (0, 0)
Core                   2619.70 x 1732.64 um, from (20.24, 21.76) um
Standard cells         66,005 placed and routed, 762,470 um2
Utilization            51.3% of the core
=====================  =======================================================

1.2 SRAMs
---------

The six SRAMs are placed as below, in die coordinates, as in release 1.0. Each
keeps its met4 supply bars upright (R0 or MX), so the block's met5 straps
cross and join them.

====================  ==================================  ===============  ===============  ======
Instance              Macro                               x (um)           y (um)           Orient
====================  ==================================  ===============  ===============  ======
gen_lane[0].u_ram     sky130_sram_2kbyte_1rw1r_32x512_8   660.10-1343.20   1219.56-1636.10  MX
gen_lane[1].u_ram     sky130_sram_2kbyte_1rw1r_32x512_8   1443.02-2126.12  1219.56-1636.10  MX
gen_lane[2].u_ram     sky130_sram_2kbyte_1rw1r_32x512_8   660.10-1343.20   143.16-559.70    R0
gen_lane[3].u_ram     sky130_sram_2kbyte_1rw1r_32x512_8   1443.02-2126.12  143.16-559.70    R0
u_hist_ram0           sky130_sram_1kbyte_1rw1r_32x256_8   100.28-580.06    362.30-759.80    R0
u_hist_ram1           sky130_sram_1kbyte_1rw1r_32x256_8   100.28-580.06    1017.80-1415.30  MX
====================  ==================================  ===============  ===============  ======

The four lane SRAMs (512 x 32, 683.1 x 416.54 um) and the two history SRAMs
(256 x 32, 479.78 x 397.5 um) take 1,519,579 um2.

1.3 Supplies
------------

The block has one supply pair, VPWR and VGND. The grid has met1 rails under
the cells, upright met4 straps (1.6 um wide, 27.6 um pitch) and horizontal
met5 straps (1.6 um wide, 27.2 um pitch per net, the two nets 13.6 um apart).
The met5 straps are the block's supply pins, and no other layer carries a
supply pin. The pins are listed below.

======  ========  ======  ===========  ===================  ====================
Net     Layer     Straps  Width (um)   x span (um)          y centres (um)
======  ========  ======  ===========  ===================  ====================
VPWR    met5      63      1.6          20.24 to 2639.94     48.96 to 1735.36
VGND    met5      64      1.6          20.24 to 2639.94     35.36 to 1748.96
======  ========  ======  ===========  ===================  ====================

Each strap ends at the west and east core edges, 20.24 um inside the die
edge. The top connects to the block on met5 at both ends of every strap, from
its ring on the west and east sides, which is the feed that section 4
assumes. The north and south edges have no supply pin.

1.4 Routing layers
------------------

Signals route on met1 to met4, and met5 carries only the supply grid. The
routed wire of release 1.1 is 983,548 um on met1, 1,064,285 um on met2,
623,062 um on met3, 369,577 um on met4 and none on met5 (release-1.1-record).
The met5 straps cover the whole core and the signals use met1 to met4
throughout, so the top routes no signal across the block.

2 Pins and Budgets
==================

2.1 Port budgets
----------------

The budgets of every port group are listed below. A delay is given as minimum
and maximum in ns, and counts from the mean arrival of the port's clock at the
block's registers (section 3). In func the clocks run at their functional
periods, and in shift all three run at 25 MHz. Inputs are timed with a
sky130_fd_sc_hd__buf_2 driving the pin, and every port, input or output,
carries 20 fF.

================================  ======  ===  ========  ====  =====  ==================  ================  ============
Port                              Width   Dir  Clock     Edge  Layer  Func (ns)           Shift (ns)        Driver, load
================================  ======  ===  ========  ====  =====  ==================  ================  ============
clk_core                          1       in   clock     S     met2   period 12.8         period 40.0       buf_2, 20 fF
clk_fe                            1       in   clock     S     met2   period 32.552       period 40.0       buf_2, 20 fF
clk_reg                           1       in   clock     S     met2   period 52.083       period 40.0       buf_2, 20 fF
rst_core_n, rst_fe_n, rst_reg_n   1 each  in   async     S     met2   bound 12.8          bound 12.8        buf_2, 20 fF
des_valid, des_data               1, 40   in   clk_fe    W     met3   input 0 / 14.6      input 0 / 10.0    buf_2, 20 fF
ch_valid, ch_data                 1, 48   in   clk_core  W     met3   input 0 / 5.1       input 0 / 10.0    buf_2, 20 fF
sym_ready                         1       in   clk_core  E     met3   input 0 / 6.4       input 0 / 10.0    buf_2, 20 fF
sym_valid, sym_data               1, 32   out  clk_core  E     met3   output 0 / 6.4      output 0 / 10.0   20 fF
reg_req, reg_we                   1, 1    in   clk_reg   S     met2   input 0 / 26.0      input 0 / 10.0    buf_2, 20 fF
reg_addr, reg_wdata               16, 32  in   clk_reg   S     met2   input 0 / 26.0      input 0 / 10.0    buf_2, 20 fF
reg_ack, reg_rdata                1, 32   out  clk_reg   S     met2   output 0 / 26.0     output 0 / 10.0   20 fF
scan_in[5:0]                      6       in   clk_core  S     met2   input 0 / 3.2       input 0 / 10.0    buf_2, 20 fF
scan_in[6]                        1       in   clk_fe    S     met2   input 0 / 8.138     input 0 / 10.0    buf_2, 20 fF
scan_in[7]                        1       in   clk_reg   S     met2   input 0 / 13.02     input 0 / 10.0    buf_2, 20 fF
scan_out[5:0]                     6       out  clk_core  S     met2   output 0 / 3.2      output 0 / 10.0   20 fF
scan_out[6]                       1       out  clk_fe    S     met2   output 0 / 8.138    output 0 / 10.0   20 fF
scan_out[7]                       1       out  clk_reg   S     met2   output 0 / 13.02    output 0 / 10.0   20 fF
scan_en, test_mode                1, 1    in   static    S     met2   held at 0           held at 1         buf_2, 20 fF
================================  ======  ===  ========  ====  =====  ==================  ================  ============

The maximum input delay is the time that the top may take, after its own
clock edge, to bring the data to the pin, and the maximum output delay is
the time that the top's wire and its capturing register may take. A minimum
of 0 leaves no hold time to the top's side. An input may change no earlier
than the block's mean clock arrival, and an output may change right after
it. The reset pins have no budget against a clock. Each release must reach
the block's synchronisers within one clk_core period, which the block closes
on its own, and no hold or removal check applies to them. The layout also
closes scan_en and test_mode against a bound of 12.8 ns.

ch_data[47] and reg_wdata[31:15] are not read inside the block. The
design-wide maximum transition is 0.75 ns.

2.2 Pin order view
------------------

The hand-off views of each layout carry the pin order view, in views/base/
for the base layout and in views/eco/ for the layout of the kit update's
ECO. Its comment lines give its source and the die box, and a header line
names the columns below. Each pin shape has one line.

==============  ============================================================
Column          Contents
==============  ============================================================
port            port name, or VPWR or VGND for a supply strap
direction       input, output, or inout for a supply strap
edge            die edge that the pin touches (west, south or east), or core
                for a supply strap
order           rank of the pin along its edge, from the bottom on the west
                and east edges and from the left on the south edge. The
                supply straps are ranked VGND first and then VPWR, each from
                the bottom.
layer           met3 on the west and east edges, met2 on the south edge, met5
                for the supply straps
x, y            centre of the pin shape, in um in die coordinates
x1, y1, x2, y2  lower left and upper right corners of the pin shape, in um in
                die coordinates
==============  ============================================================

The pins are placed anew in each layout, so their places can move between
layouts while the edges and layers stay. The top must take them from the pin
order view of the layout that it integrates. In release 1.1, as in release
1.0, the west edge holds ch_* between y 101 and 1284 um and des_* between y
356 and 876 um, the east edge holds sym_* between y 774 and 1111 um, and the
south edge holds the rest between x 100 and 2560 um. clk_core enters at x
1393.11 um, below the gap between the lane SRAM columns, clk_fe at x 120.75 um
and clk_reg at x 788.67 um. The unread bits reg_wdata[31:24] lie at the east
end of the south edge.

3 Clocks
========

3.1 Periods and arrival
-----------------------

The three clocks are asynchronous to each other. Their periods and the mean
arrival of each at the block's registers, taken from the sign-off figures of
release-1.1-record (clock_arrival_<clock>_func_<corner>_ns) without the
on-chip variation derate, are listed below. The port budgets of section 2
count from these arrivals.

=========  ===========  ============  ============  ============  ============
Clock      Func period  Shift period  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========  ===========  ============  ============  ============  ============
clk_core   12.8 ns      40.0 ns       2.936 ns      1.647 ns      1.120 ns
clk_fe     32.552 ns    40.0 ns       2.077 ns      1.180 ns      0.801 ns
clk_reg    52.083 ns    40.0 ns       0.970 ns      0.552 ns      0.375 ns
=========  ===========  ============  ============  ============  ============

Shift mode has the same arrivals. The top balances the registers that face the
block to these arrivals. The channel estimator and the demapper clock their
registers at the clk_core arrival, the rake at the clk_fe arrival and the
register host at the clk_reg arrival, each counted from the block's clock pin.
A top register that clocks earlier than the arrival eats into the hold margin
of the block's inputs (section 8) and into the time left for its outputs. One
that clocks later eats into the time left for the inputs and into the hold
margin of the top's own capturing registers.

3.2 clk_core tree
-----------------

The project's own clock check times every clk_core sink (10,513 flop and SRAM
clock pins) with the 5% on-chip variation, late for the latest sink and
early for the earliest. The spare flip-flops are not sinks, because their
clock pins are tied low. The check's figures for the release 1.1 base,
recorded in run spares-1, are listed below. The limits are 3.5 ns of
insertion and 0.7 ns of skew at ss_100C_1v60, and 150 ps of clock-pin slew
at tt_025C_1v80.

==============  ===============  ===============  ===========  ================
Corner          Earliest sink    Latest sink      Skew         Clock-pin slew
==============  ===============  ===============  ===========  ================
ss_100C_1v60    2.658 ns         3.221 ns         0.562 ns     212 ps
tt_025C_1v80    1.468 ns         1.779 ns         0.312 ns     122 ps
ff_n40C_1v95    0.994 ns         1.211 ns         0.218 ns     88 ps
==============  ===============  ===============  ===========  ================

The tree was reworked in run clock-3. Each clock-gate copy that drives a
leaf is held to a smaller load, because the gate's total load sets the slew
of every pin on its net, and this leaves room for an ECO to load a leaf.
Against release 1.0 the slew at tt fell from 138 to 122 ps, and the latest
sink moved from 3.182 to 3.221 ns. The sign-off's own figures for release
1.1 are 2.936 ns of clock latency, 0.278 ns of skew and 118 ps of clock-pin
slew (release-1.1-record). clk_fe and clk_reg enter near their logic and
have small trees of their own.

3.3 Timing views
----------------

The Liberty timing views of the hand-off, one for each corner, are written
from the routed layout. Their arcs from the clock pins already hold the
block's insertion delay, so the top must not add a latency for the block's
clocks.

Each view is written in a session of its own, from the func SDC without the
driving cell of the ports, with the corner's own SPEF. OpenROAD extracts
that SPEF from the layout's DEF with the kit's rules and the sign-off's
resistance for each via cut, as the sign-off does. In run spef-1, on the two
databases of release 1.0, it equalled the sign-off's own extraction net by
net at every corner (545.110 pF in all at ss_100C_1v60 for base, 617.937 pF
for eco). The views of release 1.1 are written in the same way, and make
signoff compares each database's view SPEF with the sign-off's extraction
after the sign-off runs, with a limit of 1% on each total. The views of
release 1.0 as first delivered took their SPEF from the layout tool's own
extraction, which carried about 10% more capacitance (spef-1 gives the
cause). The views also leave out exceptions with -through or -to (section
3.4).

3.4 Exceptions left out of the timing views
-------------------------------------------

The timing views leave out every exception with -through or -to. The
constraints hold eight such exceptions, all in the common constraints and so
in both func and shift, and none in the mode files. They are the
clock-crossing exceptions E1 to E8 of the PDSCH_JD Specification, section 6.1.
Each covers only paths between the block's own registers on its two clocks,
and a timing view carries no path between two registers inside the block. In
the base ss_100C_1v60 view of release 1.1, as in that of run spef-1, every
data pin that the block reads or drives has setup and hold arcs, or
clock-to-output arcs, to its own clock only: des_valid, des_data and
scan_in[6] to clk_fe, ch_valid, ch_data, sym_ready, sym_valid, sym_data,
scan_in[5:0] and scan_out[5:0] to clk_core, and the register port, scan_in[7]
and scan_out[7] to clk_reg. The unread inputs ch_data[47] and
reg_wdata[31:15], and scan_en and test_mode, which func holds at 0, have no
arc. The exceptions and what the top applies in their place are listed in the
following table.

===  ===========================================  ===================================================
ID   Exception (common constraints)               Top
===  ===========================================  ===================================================
E1   set_max_delay 12.8 -ignore_clock_latency     Nothing. The paths run from clk_fe registers to the
     -from clk_fe -to clk_core                    first stages of the block's clk_core synchronisers,
                                                  inside the block, and no data pin on clk_fe has
                                                  an arc to clk_core.
E2   set_false_path -hold -from clk_fe            Nothing, as E1.
     -to clk_core
E3   set_max_delay 12.8 -ignore_clock_latency     Nothing. The paths end at the block's clk_fe
     -from clk_core -to clk_fe                    synchronisers, inside the block.
E4   set_false_path -hold -from clk_core          Nothing, as E3.
     -to clk_fe
E5   set_max_delay 12.8 -ignore_clock_latency     Nothing. The paths run from the held register
     -from clk_reg -to clk_core                   fields and the request to clk_core registers,
                                                  inside the block. The top's own register host
                                                  keeps the four-phase handshake of the PDSCH_JD
                                                  Interface, section 6.1.
E6   set_false_path -hold -from clk_reg           Nothing, as E5.
     -to clk_core
E7   set_max_delay 12.8 -ignore_clock_latency     Nothing. The paths end at the acknowledge
     -from clk_core -to clk_reg                   synchroniser and the read-data registers, inside
                                                  the block. reg_ack and reg_rdata leave the block
                                                  on clk_reg only.
E8   set_false_path -hold -from clk_core          Nothing, as E7.
     -to clk_reg
===  ===========================================  ===================================================

The reset pins are the only pins with arcs to another clock: rst_core_n
has setup arcs to clk_core, clk_fe and clk_reg, and rst_fe_n and rst_reg_n
to their own clock and clk_core. Inside the block these paths fall under E9
and E10, which name the reset pins in -from and so take priority over the
clock pairs' exceptions. The view keeps no hold arc on a reset pin. The top
times each reset pin as an asynchronous input, with its own bound on the
release from its reset source and no hold or removal check on the path to
the pin (set_false_path -hold -to the pin), in keeping with section 6.

4 Supplies and IR Drop
======================

The static IR drop limit is 2% of 1.60 V, 32 mV per rail, at ss_100C_1v60
with 6 mW counted for each SRAM. The limit covers the drop from the top's
supply down to every cell, so the top's drop and the block's add and share
it.

The sign-off takes the supply as ideal at every point of every met5 strap.
The top will feed the block from its ring, which meets each strap only at its
two ends on the west and east core edges. Run ir-endfed-2 fed both layouts
of release 1.1 at those points alone (126 points on VPWR, 128 on VGND), each
with its own workload power at ss_100C_1v60 (111.1 mW for base, 112.6 mW for
eco). The drop of each rail is given below, with ideal straps from
release-1.1-record (the same in both databases and in release 1.0) and fed
at the strap ends from ir-endfed-2. The share left to the top is that of
the database with the larger drop.

======  =================  =================  =================  ==========  =================
Rail    Ideal straps       End-fed, base      End-fed, eco       Limit       Left to the top
======  =================  =================  =================  ==========  =================
VPWR    0.993 mV (0.062%)  6.19 mV (0.387%)   6.33 mV (0.396%)   32 mV (2%)  25.67 mV (1.604%)
VGND    1.02 mV (0.064%)   6.18 mV (0.386%)   6.33 mV (0.396%)   32 mV (2%)  25.67 mV (1.604%)
======  =================  =================  =================  ==========  =================

Fed at the strap ends, the block takes about a fifth of the limit on each
rail, and the top's ring, grid and package may drop up to 25.67 mV at
ss_100C_1v60. The end-fed drop rose with the workload power from the 5.99
and 6.00 mV of release-3 (ir-endfed-1). Its worst point is no longer at the
SRAM terminals but among standard cells in the middle of the die, halfway
between the west and east feeds, at about (1393, 893) um on both rails. The
current that each rail draws was not reported for release 1.1. On
release-3's layout it was 66.0 mA in all, 0.52 mA for each feed point on
average (ir-endfed-1).

5 SRAM Views
============

The SRAMs have a typical view only (TT, 1.8 V, 25 C). The constraints scale
their late delays and setup checks by 1.10 and their early delays by 0.90,
in place of the 5% on-chip variation. Every timing figure that touches an
SRAM, in the block's sign-off and in its timing views, is therefore an
estimate. Run sram-derate-1 measured on the layout of release-3, whose
SRAMs and grid are placed as in release 1.1, how far that late factor can
rise before a func path fails setup at ss_100C_1v60.

=========================================  ========================================
Figure (sram-derate-1)                     Value
=========================================  ========================================
Late factor in the constraints             1.10
Largest late factor with setup met         10.97
Worst path at that factor                  half-cycle read of the lane 0 SRAM
SRAM clock to output that the reads hold   about 5.07 ns (typical view 0.46 ns)
Standard cells at ss against tt            1.3 to 1.9 times slower
=========================================  ========================================

The slowest of those ratios with the 5% on-chip variation gives a factor of
about 2.0, a fifth of the margin, and at 2.00 the worst read path still keeps
+4.15 ns. At the factor of 1.10 the worst read path keeps +4.55 ns in
release-3 (sram-derate-1) and +4.63 ns in release-4 (impact-1, timed with
the installed kit). It was not read out for release 1.1, whose reports list
only the worst paths. Hold, the tt and ff corners and shift were not timed
at a raised factor.

6 Resets
========

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchroniser in its own domain, and every other
domain that sees it applies it as a synchronous clear through a synchroniser
of its own clock. The top needs no synchroniser of its own. The minimum
lengths and the effect of each reset alone are given below (PDSCH_JD
Interface, section 7.2).

============  ========  ===========  ========================================================
Reset         Min low   Slowest      Effect alone
                        clock that
                        sees it
============  ========  ===========  ========================================================
rst_core_n    210 ns    clk_reg      Clears the engine, the history read side, the output
                                     FIFO, the channel table and the registers. The front end
                                     resynchronises, the history is emptied, and register
                                     requests are held until the core leaves reset.
rst_fe_n      140 ns    clk_fe       Clears the front end. The core empties the history,
                                     abandons every symbol in the engine and waits for the
                                     next frame start. Registers and the channel table keep
                                     their contents.
rst_reg_n     210 ns    clk_reg      Clears the register-port handshake. A request not yet
                                     performed is dropped, and a performed write stays.
============  ========  ===========  ========================================================

Every clock must run while its reset is asserted. The PDSCH_JD Interface
sets no order between the three resets. They may be asserted together at
power-up and released in any order, and each may be pulsed alone while the
others run. A domain leaves reset on the second rising edge of its clock
after the pin rises, and the first despread or channel word taken is the one
sampled on the third. A register request raised earlier is held and
performed.

With test_mode at 1 the reset pins bypass the synchronisers and reach the
registers directly, so the top must hold all three high while the chains
shift.

7 Scan
======

The layout replaces every flop with a scan flop and stitches eight chains.
Each chain runs on one clock and every flop takes the rising edge, so the
chains need no lockup latches. The chains of release 1.1 are listed below,
with the same flops and lengths as in release 1.0. The length is the sum of
the distances between consecutive flops at stitching, from the layout's
chain report. The 272 spare flip-flops are off the chains, with their scan
enable and scan data inputs tied low (spares-1).

=====  ========  ==========================  =======  ===========
Chain  Clock     Pins                        Flops    Length (um)
=====  ========  ==========================  =======  ===========
0      clk_core  scan_in[0], scan_out[0]     1,751    26,407
1      clk_core  scan_in[1], scan_out[1]     1,751    27,127
2      clk_core  scan_in[2], scan_out[2]     1,751    27,411
3      clk_core  scan_in[3], scan_out[3]     1,751    28,788
4      clk_core  scan_in[4], scan_out[4]     1,751    25,626
5      clk_core  scan_in[5], scan_out[5]     1,748    24,826
6      clk_fe    scan_in[6], scan_out[6]     185      3,730
7      clk_reg   scan_in[7], scan_out[7]     60       1,230
=====  ========  ==========================  =======  ===========

In shift, scan_en and test_mode are 1 and all three clocks run at 25 MHz.
scan_en selects the scan input of every flop and holds every clock gate open.
test_mode bypasses the three reset synchronisers. In functional operation
both pins are 0 and scan_in is ignored. The project's scan simulation of the
routed netlist shifted 1,815 pattern bits through each of the eight chains
(10,748 flops) and passed on release-4. No run of it on release 1.1 is
recorded. The worst shift setup slack at ss_100C_1v60 is +3.627 ns
(release-1.1-record).

8 Known Weaknesses
==================

The weaknesses that the records list are given below with the run that gives
each figure.

===  ========================================  ===========================================  ===================
No.  Weakness                                  Figure                                       Run
===  ========================================  ===========================================  ===================
1    Hold margin on the despread input at      +0.066 ns on des_data[38] into the front     release-1.1-record
     ff_n40C_1v95                              end's input register (u_in.in_data[38]),
                                               with the minimum input delay of 0. On the
                                               ECO database the same path keeps +0.074 ns.
2    clk_core insertion under the kit          latest sink 3.317 ns at ss on the ECO        spares-1
     update's capacitance rise                 database against the 3.5 ns limit
                                               (3.221 ns on the base). The 0.183 ns
                                               left is the smallest clock margin.
3    SRAM views typical only                   late factor margin 10.97 (section 5)         sram-derate-1
4    IR drop with an ideal supply at the       up to 6.19 mV (base) and 6.33 mV (eco) per   release-1.1-record,
     straps in sign-off                        rail end-fed, against 1.0 mV signed off.     ir-endfed-2
                                               Dynamic drop and the top's ring were not
                                               analysed.
5    Current density not judged by the         The largest via4 current is 84% of its DC    ir-endfed-2
     sign-off                                  limit (2.08 mA on base and 2.10 mA on eco,
                                               of 2.49 mA). AC limits were not compared.
6    Cell count over the plan                  48,675 synthesized and 66,005 placed,        release-1.1-record,
                                               1,632 of them spare and tie cells, against   spares-1
                                               about 36,000 planned (ceiling 72,000)
7    Surviving mutants                         29 of 30 caught over all modules, 15 of 20   release-1.1-record,
                                               in control logic. Mutants 31, 95, 99, 101,   mutants-1
                                               103 and 105 survive and change no port
                                               under legal stimulus.
8    Equivalence of the RTL not a full proof   1,175 of 32,660 compare points rest on       release-1.1-record
                                               20,000 random cycles, compared with
                                               scan_en and test_mode at 0 only
9    SRAM interiors not checked                the SRAMs are black boxes in DRC and LVS,    release-1.1-record
                                               and density was not checked
10   Power an estimate                         111.1 mW on the workload at ss, of which     release-1.1-record
                                               the SRAMs 57.6 mW from their typical views
                                               and 6 mW each added, with activity from a
                                               run without cell delays
===  ========================================  ===========================================  ===================

Release 1.0 also listed the clock-pin slew under the kit update, which kept
only 2 ps under its 150 ps limit (148 ps). After the rework of run clock-3
the slew at tt_025C_1v80 is 131 ps on the ECO database and 122 ps on the
base (spares-1), so it is no longer a weakness.

9 Kit Update and ECO
====================

The kit update bans dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1,
dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1, mux2i_1 and mux4_1, and
raises the capacitance per unit length of met1 to met3 by 15% in the
placement RC and the extraction rules. Both databases are delivered: base,
signed off on the original kit, and eco, signed off on the updated kit. The
top takes the views of the database that matches the kit that it is built
with (views/base or views/eco).

The ECO starts from the signed-off base layout and changes it as the
following table gives, counted over the 66,005 standard cells of the start
that carry function (fill, tap and decap cells and the SRAMs left out, spare
and tie cells counted). The counts are those of the ECO's own count, and the
rerouted nets those of the frozen check in the ECO's sign-off of
release-1.1-record.

==================================  ======  ==========================================
Change                              Count   Cells
==================================  ======  ==========================================
banned instances replaced           0       the base holds none (section 11 of the
                                            PDSCH_JD Specification gives why)
hold buffers added                  8       3 buf_1, 5 clkbuf_1
slew buffers added                  0
cells removed, resized or moved     0       no spare cell among them
nets rerouted                       18
share of changed instances          0.01%   limit 8%
==================================  ======  ==========================================

The release 1.0 ECO added eight hold buffers and one slew buffer on its start.
With the updated kit the ECO database keeps the block's figures close to the
base's, as the following table gives beside release 1.0's (ss_100C_1v60 for
setup and the clock, ff_n40C_1v95 for hold). Release 1.1 comes from
release-1.1-record and its own clock check from run spares-1. Release 1.0
comes from run release-1.0, whose figures equal those of release-4 for the
base and eco-1 for the ECO. The pins, their order and places, the outline, the
clock tree and every start cell's place are unchanged, so the pin order view
and the abstract are the same for both databases.

==================================  ================  ================  ================  ================
Figure                              base, 1.1         eco, 1.1          base, 1.0         eco, 1.0
==================================  ================  ================  ================  ================
setup slack, func / shift (ns)      +0.916 / +3.627   +0.731 / +3.317   +0.929 / +2.775   +0.791 / +2.426
hold slack (ns)                     +0.066            +0.074            +0.073            +0.079
clk_core insertion / skew (ns)      3.221 / 0.562     3.317 / 0.594     3.182 / 0.585     3.294 / 0.619
clock-pin slew at tt (ps)           122               131               138               148
clk_core mean arrival (ns)          2.936             3.027             2.880             2.972
workload power (mW)                 111.1             112.6             107.4             108.9
==================================  ================  ================  ================  ================

The clk_core latency that the top balances to therefore rises by about
0.09 ns with the updated kit, and the timing views of each database carry
their own figure.

10 Spare Cells and Metal-only Changes
=====================================

Both databases carry 136 groups of spare cells, spread over the core so
that every placed cell lies within 150 um of a group's centre. Each group
holds two inv_2 and one each of nand2_2, nor2_2, a21oi_2, o21ai_2, xor2_2,
mux2_2, buf_2, a scan flip-flop (sdfxtp_2) and a scan flip-flop with reset
(sdfrtp_2), with one conb_1 tie cell. The PDSCH_JD Specification, section
12, gives their placement, names and ties. Every spare input is tied, so
the spares do not switch, and their clock pins are not on the clock tree.
They take 18,207 um2 of the 762,470 um2 of cell area (spares-1).

The spare list of each database's hand-off views (PDSCH_JD Hand-off Views,
section 6) gives every spare and tie cell, one to a line and sorted by
group. Its columns are listed below.

==============  ============================================================
Column          Contents
==============  ============================================================
instance        instance name, spare_NNN_FUNCTION_INDEX or spare_NNN_tie
cell            cell name without the library prefix
group           group number NNN
function        function in the group (inv, nand2, dff, tie and so on)
x, y            lower left corner of the cell, in um in die coordinates
orient          orientation
status          placement status, FIXED for every spare
use             free while the outputs are open, used once a change loads
                one, and tie for a tie cell
==============  ============================================================

In release 1.1 every spare of both databases is free, and the kit-update ECO
used none.

A functional change after tape-out is made by the metal-only change stage
with a change file. The file names the spares that the change takes into
use, the new nets, and each pin to connect to a net. The stage starts from a
copy of a signed-off database (the ECO database unless another is named),
moves the named spare inputs off their tie net onto the logic, and reroutes
only the nets that it touches, on met1 to met4. It fails if a cell is added,
removed, moved or resized, if a pin is left open or a net has other than
one driver, or on a router or antenna violation or signal wire on met5. The
outline, the pins, the pin order and the abstract therefore stay as they
are, and the top keeps its floorplan and its routing to the block. The
antenna figures that the abstract gives for a pin can change only if the
change reroutes a net that reaches a port.

Run metal-1 tried the stage on the ECO database with a pair of spare
inverters in series on one net of group 068, which keeps the logic. It
rerouted 4 nets, moved no cell and left the worst slacks of the layout
where they were. Its sign-off with the figures recorded gave SIGNOFF PASS,
and its frozen check held ports, pins, pin order and outline against the
start with no cell added, removed, resized or moved. Its setup, hold,
clock-pin slew and power equal the ECO database's. Release 1.1 wrote no
hand-off views for the trial and ran none of the layout's own checks on it.
Since then, `make metal-checks` runs the floorplan and scan-chain check, the
spare check and its test, the scan shift, the clock check and the
hold-buffer area on the changed layout. `make views-metal` writes its views
into the stage's build folder, and `make metal-spef-check` compares their
SPEF with the study sign-off's extraction. Run metal-2 passed all three on
the trial's layout: the clock check equals the ECO database's, and the
SPEF equals the sign-off's at every corner.

A changed database is a new layout for the top. Its Liberty timing views
and its SPEF must be rebuilt from the changed layout, as must the netlist,
the GDS and the spare list, and the changed database must be signed off
again before the top takes it. The views are rebuilt as described in the
PDSCH_JD Hand-off Views, section 7.

11 Counter Fix
==============

A third database, pdsch_jd_fix, is the ECO database with a functional fix
made on the metal layers: a read of DROP_COUNT, LAG_COUNT or SYMBOL_COUNT
clears the counter, an event in the cycle of a clearing access counts as
the first of the next period, and ID reads 4A440101 in place of 4A440100.
The PDSCH_JD Specification, section 11.1, gives the change, and the PDSCH_JD
Interface, sections 6.2 and 6.4, the register behaviour keyed by the ID
value. Software tells the two apart by reading ID, and drivers written to
the read-clear convention must only be run with 4A440101.

For the top the fixed database is a drop-in for the ECO database. It keeps
the pins, their shapes, order and places, the outline, the abstract LEF, the
supplies, the clock tree and the port budgets, and it is signed off under
the same limits and on the updated kit. Its hand-off views are in
views/fix, and its timing views and SPEF must replace the ECO database's,
since the changed nets have new parasitics.

The change takes seven spares of groups 001, 012 and 022 into use and
rewires three gates of the register bank. No cell is added, removed,
resized or moved. The masks that differ from the ECO database's, found by a
per-layer comparison of the two GDS files (make fix-masks) with every layer
flattened and merged, are listed below. No base layer differs.

=========  ========  ================  =========================================
Layer      GDS       XOR area (um2)    Role
=========  ========  ================  =========================================
mcon       67/44     1.581             contacts from the cells' li1 pins to met1
met1       68/20     93.012            patch wires
via        68/44     3.127             met1 to met2
met2       69/20     144.909           patch wires
via2       69/44     2.320             met2 to met3
met3       70/20     232.697           patch wires
via3       70/44     1.120             met3 to met4
met4       71/20     139.756           patch wires
=========  ========  ================  =========================================

Every other layer of the two files is equal after merging, among them
nwell, diff, tap, poly, licon1, li1, the implants, via4 and met5, and the
pin and label datatypes. The new mcon contacts add li1 pads, which lie
inside the spare cells' own li1 pins, so the li1 mask does not change. A
new mask set therefore takes the eight layers above (run fix-1).

The fixed database keeps the ECO database's figures, as the table below
gives (ss_100C_1v60 for setup and the clock, ff_n40C_1v95 for hold, the
updated kit for both). The fix's figures come from the sign-off of
run fix-1 and its own clock check; the ECO database's from
release-1.1-record and run spares-1.

==================================  ================  ================
Figure                              eco               fix
==================================  ================  ================
setup slack, func / shift (ns)      +0.731 / +3.317   +0.731 / +3.316
hold slack (ns)                     +0.074            +0.074
clk_core insertion / skew (ns)      3.317 / 0.594     3.317 / 0.594
clock-pin slew at tt (ps)           131               131
clk_core mean arrival (ns)          3.027             3.027
port skew (ns)                      0.136             0.136
static IR drop (mV)                 1.02              1.02
workload power (mW)                 112.6             112.6
cells / spares in use               66,013 / 0        66,013 / 10
==================================  ================  ================

The patched paths of the fix keep at least +6.2 ns setup at ss_100C_1v60
and +0.510 ns hold at ff_n40C_1v95 (run fix-1), and the port budgets are
those of the ECO database. The fix's abstract LEF, pin order and
standalone SDC of both modes equal the ECO database's apart from their
header line. Its Liberty views were written from its own SPEF and differ
in their table indices, so the top takes them in place of the ECO
database's, as it does the SPEF.

12 Low-Power Database
=====================

A fourth database, pdsch_jd_lp, implements the counter fix's function (ID
4A440101, the register behaviour of section 11) again from synthesis on
the updated kit, with a clock tree and a power recovery stage that take
its workload power from 112.6 mW to 103.9 mW at ss_100C_1v60 (PDSCH_JD
Specification, section 13). For the top it is a drop-in for the fix
database. Its sign-off freezes the ports, the pin shapes and the pin
order and the outline against the fix database's layout, and it keeps
the macro places, floorplan, grid, keep-outs and spare groups of the
base.

Every layer differs from the fix database's, since the netlist is
synthesised again, placed and routed anew, so a tape-out of it takes a
full mask set. The timing views, SPEF and netlist differ too, and the top
takes those of views/lp with the GDS and netlist of build/lp/views in
place of the fix database's. The abstract LEF keeps the outline and pins;
its obstructions follow the new routing.

The clock arrivals that the top balances to (section 3.1) are held to the
fix database's within 0.09 ns at ss_100C_1v60 and 0.035 ns at
ff_n40C_1v95 by goals of the low-power sign-off, so the top's tree and
port budgets stand as they are. The table below gives the mean arrival
at the port registers of both databases (sign-off figures, without the
on-chip variation derate).

=========  =============  =============  =============  =============
Clock      fix, ss        lp, ss         fix, ff        lp, ff
=========  =============  =============  =============  =============
clk_core   3.027 ns       3.054 ns       1.154 ns       1.153 ns
clk_fe     2.117 ns       2.101 ns       0.816 ns       0.798 ns
clk_reg    0.999 ns       0.975 ns       0.385 ns       0.368 ns
=========  =============  =============  =============  =============

The figures of the two databases are compared below, each from its own
sign-off and clock check (runs fix-1 and lp-6).

==================================  ================  ================
Figure                              fix               lp
==================================  ================  ================
setup slack, func / shift (ns)      +0.731 / +3.316   +0.504 / +0.998
hold slack (ns)                     +0.074            +0.084
clk_core insertion / skew (ns)      3.317 / 0.594     3.341 / 0.617
clock-pin slew at tt (ps)           131               137
port skew (ns)                      0.136             0.125
static IR drop (mV)                 1.02              1.02
workload power (mW)                 112.6             103.9
clock trees' power (mW)             24.9              17.0
cells                               66,013            66,809
==================================  ================  ================

The lifted clock gates take their clock about one stage earlier than a
gate at the leaves, and their enables keep at least 0.666 ns of setup
slack at ss_100C_1v60 (scripts/lifted_gates.tcl on this layout, run lp-6).
Setup in shift mode is +0.998 ns, on the path-delay group from rst_core_n
to a lane gate copy, and the worst functional path keeps more than the
+0.25 ns that the power recovery leaves for an ECO. Hold is closed with buffers alone, 215
of them (0.14% of the cell area). End-fed at the met5 strap ends, the
static drop is 5.95 mV on VPWR and 6.03 mV on VGND (0.377%, make
ir-endfed-lp). Release 1.3's run from a clean checkout built and signed off
the same layout (run release-1.3).

13 Compact Derivative
=====================

The derivative is not delivered in release 1.5: its layout of the mended
RTL missed its power goal and its own clock and spare checks (section 14
and run mend-3). What follows describes release 1.4's derivative, which
commit 91daaa7 builds and whose views are in views/compact there; it
lacks the function mends of section 14.

A fifth database, pdsch_jd_compact, carries the low-power database's
function (ID 4A440101) into a 1.5:1 outline of 2288.96 x 1525.92 um
(3,492,770 um2) for a module design with less room (PDSCH_JD
Specification, section 14). It is not a drop-in for the other
databases: the top must give it its own place and take its own views
from views/compact, with the GDS, netlist and SPEF of
build/compact/views.

The following stay as for the low-power database:

* the ports, their directions and widths, and the function and ID;
* the edge of every pin and the order of the pins along each edge,
  which the derivative's sign-off freezes against the low-power
  database's layout, so that the top's bus routing keeps its order;
* the pin layers (met3 on the west and east edges, met2 on the south)
  and shapes;
* the port budgets of section 3, and the constraints by mode.

The following differ:

* the outline, and with it the abstract LEF and its obstructions;
* the pin places: the west pins spread over die y 500 to 1030 um, the
  south pins scale on each side of clk_core, which stands at die x
  1373.3 um, and the east pins scale with the die's height
  (views/compact/pdsch_jd.pins.txt);
* the macro places: the history SRAMs stand at the core's south and
  north edges, and the lane columns at core x 639.86 and 1383.22 um;
* the power grid's extent, which follows the core, with the same straps
  and pitches;
* the clock arrivals that the top balances to, below;
* the timing views and SPEF, and the workload power.

The mean clock arrivals at the port registers (sign-off figures, without
the on-chip variation derate) are given in the table below, beside the
low-power database's.

=========  =============  =============  =============  =============
Clock      lp, ss         compact, ss    lp, ff         compact, ff
=========  =============  =============  =============  =============
clk_core   3.054 ns       3.201 ns       1.153 ns       1.228 ns
clk_fe     2.101 ns       2.032 ns       0.798 ns       0.777 ns
clk_reg    0.975 ns       0.956 ns       0.368 ns       0.368 ns
=========  =============  =============  =============  =============

The derivative's figures, from its recorded sign-off and own checks
(run compact-3), are as follows.

==================================  ================
Figure                              compact
==================================  ================
setup slack, func / shift (ns)      +0.539 / +1.974
hold slack (ns)                     +0.072
clk_core insertion / skew (ns)      3.488 / 0.658
clock-pin slew at tt (ps)           135
port skew (ns)                      0.112
static IR drop, ideal straps (mV)   1.03
static IR drop, end-fed (mV)        5.59 / 5.58
workload power (mW)                 103.8
cells                               68,467
==================================  ================

The top's own IR drop adds to the block's, and the block's end-fed
figure assumes that the top's ring meets every met5 strap at both ends.

14 Function Mends
=================

Release 1.5 mends three faults of the function in every delivered
database (PDSCH_JD Specification, section 15). The top and its software
see the following changes.

* Symbols stored after an abandoned symbol carry correct soft values. The
  stored symbols on either side of the gap are detected without each
  other's estimates.
* MODULATION applies from the slot whose first word comes after the
  write, and SCRAMBLING_CODE from the frame whose first word comes after
  the write and its forming. Neither depends on sym_ready, and a frame
  keeps its code whatever the host writes later, so SCRAMBLING_CODE may
  be written at any time. A write while code_busy is set restarts the
  forming. The PDSCH_JD Interface, section 6.3, gives each register's
  write window in terms of the ports.
* DROP_COUNT counts every drop, also drops on consecutive clk_fe edges.
* The ID values are unchanged (4A440100 for the base and the ECO database,
  4A440101 for the low-power database), so software cannot tell a
  mended block from release 1.4 by ID.

The counter-fix database, pdsch_jd_fix, is no longer delivered, since the
mends change the base layers and a metal-only fix would save no mask. The
low-power database, which carries the counter fix's function, is the
drop-in for the ECO database, whose ports, pin shapes, pin order and
outline its sign-off freezes.

The outline, the pins with their shapes, layers and order, the SRAM places
and the supply grid of every database are those of release 1.4, so the
top's floorplan and its routing to the block stand. Every other layer
differs, and the top takes all the hand-off views anew: GDS, netlist,
abstract LEF (its obstructions follow the new routing), Liberty timing
views, SPEF and the spare list. The base holds three mux2i_1, a cell that the
kit update bans. The base is signed off on the original kit with them, and
the ECO database replaces them by mux2i_2.

The mean clock arrivals at the port registers, which the top balances its
tree to (section 3.1), moved with the new trees. The table below gives
them for the three delivered databases, from the sign-off runs of run
mend-3, without the on-chip variation derate (ss_100C_1v60 /
ff_n40C_1v95).

=========  ===============  ===============  ===============
Clock      base             eco              lp
=========  ===============  ===============  ===============
clk_core   2.978 / 1.136    3.070 / 1.170    3.180 / 1.195
clk_fe     2.332 / 0.892    2.378 / 0.910    2.277 / 0.855
clk_reg    1.163 / 0.441    1.200 / 0.455    1.038 / 0.395
=========  ===============  ===============  ===============

The low-power database's clk_core and clk_fe figures are over its goals,
which hold them within 0.09 ns at ss and 0.035 ns at ff of the fix
database's (release 1.2: 3.027 / 1.154 and 2.117 / 0.816 ns), by up to
0.07 ns at ss and 0.006 ns at ff; a top that takes the low-power
database must balance its tree to these figures, not to the fix
database's.

The other figures of the databases are in the README's table and in run
mend-3. The base and the ECO database are signed off. The low-power
database's sign-off ends open on these arrival goals and it misses its
own clock check, so release 1.4's low-power database stays the last
signed-off one, without the mends. The compact derivative is not
delivered (section 13).
