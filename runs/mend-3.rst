Run mend-3: the code of a frame that waits in the history
==========================================================

A frame was detected with a SCRAMBLING_CODE value written after its first
word when a second forming ended before the frame's first stored symbol
entered the diagonal stage (PDSCH_JD Design Review, section 6, F4). jd_corr
kept two start states and the front end marked each frame with the epoch
of the one in force at its first word; the chip generator read the state
of that epoch only when the frame's first stored symbol entered the
diagonal stage, and a second forming in between overwrote it. Two writes a
few symbol periods apart did it with the output flowing, and writes any
distance apart did it while stored symbols waited behind a stall. The
interface's rule that the host waits 20 symbol periods after code_busy
clears did not cover the second case.

The mend (commit 7d7abc3) keeps one start state in jd_corr, that of the
last code formed. It crosses to the front end with MODULATION through one
20-bit synchroniser, taken when two successive samples agree; the front
end takes it at the frame's first word and writes it into every marker of
the frame, bits 10:0 in antenna 0's word and bits 17:11 in antenna 1's.
jd_hist reads both words, jd_ctrl keeps the state in the symbol's record,
and the chip generator restarts from it. The 20-period rule is gone from
the interface, the integration notes and the README.

Tests and outcomes
------------------

The bench keeps its twelve runs. The tests went into two of them (commit
520e5d1):

============  ========================================================
Run           Test
============  ========================================================
stall         case code_stall after a power-on reset (in the patched
              bench, run stall_counters): frames of 30 symbols, slots
              of 10, 16QAM, code 393, words spread over each symbol
              period; sym_ready low for 22,750 clk_core cycles from the
              first word of symbol 27; code 282 written before symbol
              32 (8.3 us after frame 1's first word) and 165 before
              symbol 63 (30 symbol periods after 282's forming ended).
              The block stores symbols 0 to 40, drops 41 to 69 and
              sends 0 to 39.
mixed         case code_pair after a power-on reset: frames of four
              symbols, code 375; a write of 181 raised 0.6 us before
              the clk_fe edge that takes frame 3's first word and a
              write of 92 raised 2.0 us after it, both formings ending
              before frame 3's first symbol is stored 4.0 us after its
              first word.
============  ========================================================

The stream host spreads the thirty words of each symbol of these two cases
over the symbol period; with the words back to back, as in the other
cases, frame 3 of code_pair was stored before the second forming ended
and the RTL before the mend passed. The write of 181 lies between the
bounds of the interface's table, which allows 375 or 181 for frame 3; the
case expects 375, the code formed when frame 3's first word came, which
is what the front end takes.

On the RTL before the mend (commit 1671e1e, with the new bench and
cases) exactly the two runs fail, in both benches, and the other ten pass:

.. code-block:: text

   frozen bench, RTL of 1671e1e:
   FAIL  bench        15 of 17 items passed
     fail run/test=stall: stall, case code_stall: output word 2955 (symbol 29
       of exp.hex, code 1) is 51053206, expected 5108e201
     fail run/test=mixed: mixed, case code_pair: output word 2280 (symbol 11
       of exp.hex, code 1) is 51e7720d, expected 51e661e4
   patched bench, patched RTL of 1671e1e:
   FAIL  bench        15 of 17 items passed
     fail run/test=stall_counters: stall_counters, case code_stall: output
       word 4365 (symbol 29 of exp.hex, code 1) is 51053206, expected 5108e201
     fail run/test=mixed: (as the frozen bench)

Symbol 29 is frame 0's last symbol, which takes symbol 30's chips into its
next-symbol terms; symbol 11 likewise for frame 3 of code_pair. On the
mended RTL all twelve runs pass in both benches (``signoff run
signoff/pdsch_jd.toml --only lock,design,bench``: 17 of 17 items; ``make
fix-bench``: 17 of 17 items), and the model's checks pass (15 and 16).

Fault m4 (tests/faults/m4_code_at_diagonal.patch and its fix twin) plants
the old read: the chip generator takes the state of the last code formed
when the frame's first stored symbol enters the diagonal stage. Fault m2's
patches follow the new marker words.

Interface points
----------------

Nine points of the interface were stated wrongly or left open; each was
read against the RTL, and the block already behaves as the new words say
(commit f4e1e49; no RTL, test or layout changed for them):

====  =======  ============================================================
No.   Section  What the interface now says, and where the RTL shows it
====  =======  ============================================================
1     6.1      reg_rdata holds its value until the next read completes or
                rst_reg_n clears it: jd_regs clears reg_rdata on
                reg_rst_n.
2     6.2      The ID rows name the delivered databases: 4A440100 for
                pdsch_jd and pdsch_jd_eco, 4A440101 for pdsch_jd_lp and
                pdsch_jd_compact (the patched RTL of eco/rtl.patch).
3     3.3      After duplicate words the code and antenna pair left
                without a word holds an undefined value: its SRAM word
                keeps an older symbol's.
4     3.3      A history slot is in use from the storing of its symbol
                until the lanes have finished with it: jd_in accepts a
                symbol while the stored count is under sixteen, so a
                sym_start that abandons the sixteenth symbol is stored.
5     4.3      An unwritten channel entry holds zero gains and zero
                delays: the table's registers reset to 0.
6     5.3      A further stall is tolerated for 12 periods less the
                symbols still waiting; the backlog drains at about one
                symbol in 19 periods (specification, section 7).
7     6.1      An access that the core performed before rst_core_n was
                asserted is acknowledged or performed again.
8     6.2      An event in the cycle of a W1C write keeps its STATUS bit:
                jd_regs ORs the events in after the clear. running is set
                once the engine has started since the last reset of the
                core or the front end: jd_ctrl clears it on both.
9     7.1      The clocks run without stopping in functional operation.
====  =======  ============================================================

Point 7 rests on the register port's handshake as the reset_core and
reset_cross runs exercise it; it was not traced cycle by cycle in the RTL
for this record.

Layout and sign-off
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build on
commit 520e5d1's RTL with the flow of ab741b8 (the drive rounds, below).
It synthesised the base again (48,821 cells by the synthesis's count,
10,922 registers), laid out the four databases and their views, and ran
the own checks and the sign-offs two at a time. The layout stages before
the downsizing stage were not run again after commit ab741b8, which added
a setting that only the downsizing stage reads; the low-power database
built with and without that commit's code gave the same final.def and
final.gds by SHA-256 (a clone's build against the working build).

The derivative's downsizing stage first failed the flow's own slew check:
after both take-back rounds one load pin read 0.75 ns in the flow's
extraction (FLW-0910). The stage now ends with up to two drive rounds
where downsize_drive_slew is set: every cell that drives a load pin over
it in the flow's extraction steps up one drive of its family, and the
touched nets are routed and extracted again. The derivative sets 0.69 ns;
its first round stepped up four cells and the second found none.

.. code-block:: text

   [INFO FLW-0911] slew round 2: 4 violations, 2 cells taken back to their first size
   [INFO FLW-0915] drive round 1: 4 cells drive a slew over 0.69 ns, 4 stepped up
   [INFO FLW-0915] drive round 2: 0 cells drive a slew over 0.69 ns, 0 stepped up

Own checks (from the run's log):

.. code-block:: text

   base     CLOCK CHECK PASS  ss 2.664 to 3.274 ns, skew 0.611 ns; tt slew 0.120 ns
            hold buffers 176, 0.11%; SCAN PASS 10922 flops; XPROP PASS
   ECO      CLOCK CHECK PASS  ss 2.747 to 3.363 ns, skew 0.616 ns; tt slew 0.128 ns
            ECO COUNT PASS 73 changes, 0.11%; eco-plant-test passed
   lp       FAIL func ss_100C_1v60: insertion 3.552 ns at
              u_build.g_recip[3].value[20]$_DFF_P_/CLK, over 3.5 ns
            FAIL func ss_100C_1v60: skew 0.712 ns, over 0.7 ns
            floorplan, spares, scan shift, four-state, hold area pass
   compact  FAIL func ss_100C_1v60: insertion 3.636 ns at
              u_est.gen_row[10].gen_mf[2].mf_value_q[8]$_DFF_P_/CLK, over 3.5 ns
            FAIL func tt_025C_1v80: clock-pin slew 0.151 ns at
              gen_lane[0].u_ram.u_sram/clk1, over 0.150 ns
            spare-check (placed): FAIL 1 bins of cells are beyond 150 um from
              every group, such as 1185 1500 um (151 um)
   views    spef_compare PASS: totals within 1%, every corner of the four databases

Both latest sinks sit behind a lifted gate copy: the tree stage's estimate
had each lifted cluster no later than the tree's latest, and routing put
it 50 to 140 ps past the limit.

Sign-offs:

.. code-block:: text

   SIGNOFF PASS pdsch_jd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF OPEN pdsch_jd_lp (not signed off): 31 passed; open: goals
     fail clock_arrival_clk_core_func_ss_100C_1v60_ns/max: 3.1798 (at most 3.117)
     fail clock_arrival_clk_core_func_ff_n40C_1v95_ns/max: 1.195 (at most 1.189)
     fail clock_arrival_clk_fe_func_ss_100C_1v60_ns/max: 2.2774 (at most 2.207)
     fail clock_arrival_clk_fe_func_ff_n40C_1v95_ns/max: 0.85539 (at most 0.851)
   SIGNOFF OPEN pdsch_jd_compact (not signed off): 31 passed; open: goals
     fail power_mw: 104.02 (at most 104)

The ECO sign-off of that run failed its frozen check:

.. code-block:: text

   fail placement: 2 changes: _073734_ (was 2317.94 712.64 R0, is 2317.48 718.08 R0),
     _076205_ (was 1211.64 680.0 R0, is 1206.12 680.0 R0)
   fail listed: 1 frozen.except names that match no change: _074095_

These are two of the three mux2i_1 instances that the ECO replaces by the
wider mux2i_2; the except named the moved instance of the earlier netlist.
With the except naming these two (commit c1a436b), the ECO sign-off ran
again beside the low-power and derivative sign-offs and was killed for
memory after its routing check; it then ran alone:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 2 changes
   SIGNOFF PASS pdsch_jd_eco: 31 passed; not applicable: levels, faults, record

The low-power database's electrical check, which failed on the layout
before (five pins over 0.75 ns), passes on this one with no change to its
settings.

Tries on the low-power database's clocks
----------------------------------------

Each try was laid out in a clone of the repository and judged by the own
clock check and ``signoff run signoff/pdsch_jd_lp.toml --only
clocks,power,goals`` on its layout; none is kept, and the delivered
low-power layout is that of the committed settings.

1. clk_fe's root drives one buffer alone (clkbuf_0_clk_fe to
   clkbuf_1_0_0_clk_fe), a stage that the arrival goal does not need; it
   was named in clock_chain_collapse beside clk_reg. The routed layout
   read -0.139 ns of setup slack after downsizing and 0.79 to 0.83 ns
   slews, and the downsizing stage stopped (FLW-0910).
2. A lift of a gate stands only if its clusters stay 0.15 ns ahead of the
   tree's latest in the tree stage's estimate (a margin added to the
   lift's test in flow/clock_tree.tcl). 166 gates were lifted over 993
   clusters (172 over 1,207 before). The own clock check read 3.553 ns
   at ss, now at a lifted cluster of jd_est's row 8, and 0.668 ns of
   skew; the sign-off read 103.88 mW and arrivals of 3.210 / 1.209 ns
   (clk_core) and 2.298 / 0.865 ns (clk_fe), further over the goals.
3. The same with 0.30 ns: 119 gates over 575 clusters; the downsizing
   stage stopped on two slews over the limit (FLW-0910).

The arrivals at the port registers follow the whole tree's insertion,
which the lifted gates and the added clk_fe registers raised; no try
brought them under the goals.

The derivative
--------------

CI's flow of the derivative through placement (compact-ci-flow, on a
clean clone of commit 550112a, 992 s) failed the own spare check of the
placed layout, as the own checks of the recorded run had:

.. code-block:: text

   FAIL 1 bins of cells are beyond 150 um from every group, such as 1185 1500 um (151 um)

The bin holds the output FIFO's entries at the north edge; the nearest
group (095) stands at 1286, 1459 um. Two tries followed:

1. Spare groups on a 130 um lattice (the base's is 134 um): 113 groups,
   and the placed layout's farthest bin 149 um from a group centre; CI
   passed on that commit (82aff8b: "ci: 10 passed, 0 failed", 1085 s).
   The routed layout then kept 0.156 ns of setup slack at ss before the
   downsizing stage, and rerouting the downsized cells' nets stopped the
   stage under its floor:
   ``[ERROR FLW-0908] setup slack 0.092 ns at the slow corner is under
   the downsizing stop of 0.25 ns``.
2. The same with a downsizing guard of 0.45 ns in place of 0.25 ns:
   ``[ERROR FLW-0908] setup slack 0.139 ns at the slow corner is under
   the downsizing stop of 0.25 ns`` (the stop is the lower of 0.25 ns
   and the slack before downsizing, less 0.01 ns).

Neither layout reached its sign-off, and the recorded layout misses its
power goal and its own clock and spare checks, so the derivative is no
longer delivered: the settings went back to those of the recorded layout,
make signoff and CI leave it out, and views/compact is removed (commit
91daaa7 holds release 1.4's derivative and its views).

The sign-offs' gate-level simulations ran the new cases on the routed
netlists of the three delivered databases, and each passed: every
gatesim item passed (24 of 24), and the seed-1 logs of ``run.test=mixed``
and ``run.test=stall`` (``run.test=stall_counters`` for the low-power
database) name case code_pair or code_stall and end BENCH PASS.
