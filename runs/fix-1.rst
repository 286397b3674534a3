==================================================
fix-1: clear-on-read counters on the metal layers
==================================================

The counter fix of the PDSCH_JD Specification, section 11.1, was made on a
copy of the release 1.1 ECO database by the metal-only stage (``make fix``,
build/fix), with the change file eco/fix_change.txt. The patched RTL
(eco/rtl.patch on a copy of rtl/jd_regs.sv under build/fix/src) was
synthesised with the base's script as the new reference.

1 Reference
===========

Synthesis of the patched RTL gave 48,852 cells against the frozen RTL's
48,681. ``make fix-equivalence`` proved it equal to the patched RTL (the sign-off
counts 48,846 cells in it)::

  Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to
  one), assuming inputs held at constants: scan_en=0, test_mode=0

The same netlist against the frozen RTL is not equivalent. The equivalence
checker's diagnosis named 65 points that differ, which are the next state
of the 16 DROP_COUNT bits, the 16 LAG_COUNT bits, the 32 SYMBOL_COUNT bits
and core_rdata[0] (the ID's bit 0 on a read), and the first difference at
reg_rdata[0]. The checker names the golden side's registers by number, so
the mapping of the 65 points to these registers comes from the RTL change
and not from the report.

2 Change
========

The ECO database decodes each counter's clear from perform and hold_we,
and each counter's bit 0 next state is 0 while its clear is high.

The first change file took seven spares: an inverter of perform (net3320),
a nor2 for the drop event, a mux per counter whose other input was the
existing bit 0 next state, and a nor2 and inverter for the ID. It routed
cleanly, and the sign-off's equiv and frozen checks passed on it, but the
whole sign-off run failed its electrical check::

  FAIL  electrical   17 of 19 items passed, 477 s
        fail slew/func/ss_100C_1v60: 14 pins over; worst spare_001_mux2_0/A0
        1.126 ns (at most 0.75), _063988_/Y 1.126 ns (at most 0.75)

The spares stand about 100 um from the register bank, and the change had
hung those patch wires on weak gates: the o21ai_0 and o22ai_1 that form
bit 0's next state of DROP_COUNT and SYMBOL_COUNT (1.126 and 0.990 ns),
and the clkbuf_1 of perform, which took two more loads (0.766 ns). The
stage's own timing showed the same pins, but nothing failed on them.

The second change file, eco/fix_change.txt, forms bit 0's toggled value
again in the spare group with an xor2 of the flop's output and the
counter's enable, taps perform before its buffer (_024120_), forms the drop
event with a nand2 and an inverter in the mux's own group, and moves the
ID gates to group 012. LAG_COUNT's clear takes its index input twice in
place of hold_we, so it needs no spare. The stage now fails on any max
slew, capacitance or fanout violation after the change. Its report::

  edits                                    37
  spares used                              10
  new nets                                 10
  touched nets                             32
  nets rerouted                            33
  changed cells (master, place)             0
  placement changes, fill included          0
  router violations                         0
  antenna violations                        0
  signal wire on met5 (um)               0.00
  Electrical violations after the change: slew 0 capacitance 0 fanout 0

The table gives each spare, its group, its use, the length of its output
net and the wire added to the nets of its inputs, and the worst slack of
the paths through its output at ss_100C_1v60 and ff_n40C_1v95 on the
updated kit, as the stage timed them with its own extraction after
routing.

=================  =====  ===================  ======  ======  =======  =======  ======  ======
Spare              Group  Use                  Output  Inputs  Setup    Setup    Hold    Hold
                                               (um)    (um)    ss (ns)  ff (ns)  ss      ff
=================  =====  ===================  ======  ======  =======  =======  ======  ======
spare_001_inv_0    001    perform inverted     131.9   40.2    +6.475   +10.578  +1.955  +0.574
spare_001_nand2_0  001    drop event inverted  3.6     232.4   +9.419   +11.508  +1.883  +0.555
spare_001_inv_1    001    drop event           26.8    -       +9.419   +11.508  +1.883  +0.555
spare_001_xor2_0   001    DROP_COUNT toggle    6.9     221.0   +6.197   +10.605  +1.980  +0.585
spare_001_mux2_0   001    DROP_COUNT bit 0     100.2   101.7   +8.700   +11.529  +1.883  +0.555
spare_022_mux2_0   022    LAG_COUNT bit 0      92.9    302.0   +7.094   +11.088  +1.956  +0.558
spare_012_xor2_0   012    SYMBOL_COUNT toggle  5.4     110.7   +7.284   +10.774  +2.002  +0.591
spare_012_mux2_0   012    SYMBOL_COUNT bit 0   131.1   88.5    +8.254   +11.455  +2.002  +0.591
spare_012_nor2_0   012    ID bit 0 inverted    8.4     168.9   +8.020   +11.468  +1.854  +0.510
spare_012_inv_0    012    ID bit 0             135.0   -       +8.020   +11.468  +1.854  +0.510
=================  =====  ===================  ======  ======  =======  =======  ======  ======

The rewired gates are _063976_ (A_N to perform inverted, the DROP_COUNT
clear), _064111_ (A to perform inverted, the SYMBOL_COUNT clear) and
_064064_ (C from hold_we to _024140_, the LAG_COUNT clear). Their paths
keep at least +6.475 ns setup. The shortest new path, _024215_ through the
ID's nor2 and inverter into core_rdata[0], keeps +0.510 ns hold at ff, so
no spare buffer was needed for hold, and the router left no antenna
violation, so no layer change was needed either. The touched nets grew
from 1,814 to 3,661 um of wire (met1 1,202, met2 1,271, met3 794, met4
394 um) and from 343 to 442 vias. The router moved one net beyond them,
net14263, on met3.

3 Checks
========

``make fix-masks`` compared every layer of build/fix/final.gds with the
ECO database's GDS, each flattened and merged. Only mcon, met1, via, met2,
via2, met3, via3 and met4 differ. li1 gains the pads of the new mcon vias,
which lie inside the cells' own li1 pins, so its mask is unchanged::

  li1            67/20         5202843         5202851          0.000  same
  mcon           67/44         7169802         7169810          1.581  changed
  met4           71/20          124131          124155        139.756  changed
  via4           71/44            8224            8224          0.000  same
  changed layers: mcon met1 via met2 via2 met3 via3 met4
  gds_layer_diff: PASS, no base layer differs

The same comparison of the ECO database against the base fails, as it
must, since the ECO added hold buffers and its fill changed::

  changed layers: 64/16 diff poly licon1 67/16 li1 mcon 68/16 met1 via met2
  via2 met3 via3 met4 psdm npc 122/16 236/0
  gds_layer_diff: FAIL

``make fix-outcomes`` built the patched bench on the four designs and ran
stall_counters on each::

  design       verdict  expected first failure
  frozen_rtl   fail     fail       BENCH FAIL at 41071.9 ns in run stall_counters:
                                   SYMBOL_COUNT sums to 7, 5 to 5 symbols were sent
  patched_rtl  pass     pass
  eco_netlist  fail     fail       BENCH FAIL at 41071.9 ns in run stall_counters:
                                   SYMBOL_COUNT sums to 7, 5 to 5 symbols were sent
  fix_netlist  pass     pass
  fix-outcomes: PASS, 4 designs as expected

The released block fails on the first running-sum check of SYMBOL_COUNT,
before the ID read at the end of the run. With FIX_TEST=workload, a run
that passes on every design, the target failed on the frozen RTL and the
ECO netlist, as it must.

``make fix-checks`` ran the layout's own checks on the changed layout:
floorplan and scan chains, the spare check and its failing test (with
spare_001_inv_0/A left open), the scan shift through all eight chains
(10,748 flops), the clock check and the hold-buffer area, all passing. The
clock check equals the ECO database's: clk_core insertion 3.317 ns and
skew 0.594 ns at ss_100C_1v60 with OCV, clock-pin slew 131 ps at
tt_025C_1v80.

``make fix-spares-used`` found the ten spares of the change file, and no
other, marked in use in the changed layout's spare list. With one spare
line removed from a copy of the change file it failed, as it must.

``make fix-picture`` drew runs/fix.png, the register bank's corner with
the changed wires and the spares in use. It fails when a spare of the
change file lies outside its window, as it did on a window of 1,000 to
1,200 um.

4 Sign-off
==========

``signoff run signoff/pdsch_jd_fix.toml --record`` on the second change's
layout, in the working tree with the sign-off's inputs as commit 1c3cff9
holds them (the documents still being written), gave SIGNOFF PASS in 41
minutes and wrote the fix's rows of runs/signoff.csv::

  PASS  equiv        6 of 6 items passed, 174 s
  PASS  frozen       7 of 7 items passed, 293 s
  PASS  bench        17 of 17 items passed, 375 s
  PASS  electrical   19 of 19 items passed, 598 s
  PASS  gatesim      24 of 24 items passed, 2251 s
  PASS  mutants      2 of 2 items passed, 2465 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       4 of 4 items passed, 130 s
  SIGNOFF PASS pdsch_jd_fix: 32 passed; not applicable: levels, record

The table gives its figures beside the ECO database's of release
1.1 (release-1.1-record).

==============================  ==============  ==============
Figure                          ECO             fix
==============================  ==============  ==============
setup slack func / shift (ns)   +0.731/+3.317   +0.731/+3.316
hold slack (ns)                 +0.074          +0.074
clock skew, sign-off (ns)       0.299           0.299
clock-pin slew, sign-off (ps)   125             125
port skew (ns)                  0.136           0.136
IR drop (mV)                    1.02            1.02
power (mW)                      112.6           112.6
wire length (um)                3,040,490       3,042,340
cells added / removed           8 / 0           0 / 0
cells resized / moved           0 / 0           0 / 0
nets rerouted                   18              33 (goal 40)
mutants, all / control          29/30, 15/20    29/30, 15/20
coverage, lines / branches      100% / 99.3%    100% / 99.3%
==============================  ==============  ==============

The equiv check of the changed layout against the patched reference
passed with every point decided. The rtl check against the patched RTL
left 1,233 of 32,660 compare points to 20,000 random cycles (the ECO
database's leaves 1,176), all in the lanes' multipliers, the matrix
builder, the estimate rows and the gain and correlation units. None lies
in the register bank, whose cones the change touches. No mutant of the
draw fell in the changed lines of jd_regs.sv; the four planted faults of
the new logic (a lost coincident event, reads that do not clear, a read
that clears the wrong counter, the old ID) each failed stall_counters in
the faults check. ``make fix-spef-check`` found the views' SPEF within 1%
of the sign-off's extraction at every corner.
