Run mend-1: three function defects, their tests and the layouts again
======================================================================

Three failing cases at the ports, each with input that the PDSCH_JD
Interface allows, were found in the frozen RTL and in the counter fix's
patched RTL (PDSCH_JD Design Review, section 6, F1 to F3). This record
gives the tests that show them, the runs on the RTL before and after the
mends, and the layout problems that the mended netlist met on the way to
sign-off.

Tests and outcomes
------------------

The bench keeps its twelve runs. The tests went into four of them:

============  ========================================================
Run           Test
============  ========================================================
mixed         a second pass with case abandon (symbols 7, 12 and 24 of
              52 abandoned after 6, 17 and 11 words, paths 6 and 7
              chips apart, 16QAM and 64QAM), and its last code write
              raised 1 ns after the first word of frame 2
stall         case slots with sym_ready low for 3,250 clk_core cycles
              from 4 symbol periods before slot 2, and slot 3's
              MODULATION write raised 975 clk_core cycles after the
              thirtieth word of slot 2's first symbol
channel       case slots without a stall, slot 2's write raised 1 ns
              after the first word of slot 1
registers     100 sym_start words on consecutive clk_fe edges against
              a full history, DROP_COUNT read before and after
============  ========================================================

On the RTL of commit 341ce5a (before the mends) each new test fails and
every other check of its run passes. The first failing lines are:

.. code-block:: text

   BENCH FAIL at 679725.2 ns in run mixed: abandon: output word 1500
     (symbol 6 of exp.hex, code 1) is 51071143, expected 5109f132
   BENCH FAIL at 899437.2 ns in run stall: stall, case slots: output word
     1905 (symbol 39 of exp.hex, code 1) is 511cfe50, expected 511b4e42
   BENCH FAIL at 697978.0 ns in run channel: channel, case slots: output
     word 975 (symbol 19 of exp.hex, code 1) is 1118deb3, expected 11187ea5
   BENCH FAIL at 604672.9 ns in run registers: DROP_COUNT rose from 6 to 7
     over a burst of 100 drops

The counter fix's bench on the patched RTL of 341ce5a fails the same
three data tests, and its registers run reads "DROP_COUNT reads 1 after a
burst of 100 drops, 6 before it". The stall and channel failures show
first on the symbol before the slot, whose next-symbol estimates come
from the slot's first symbol. In the model, the numbering of stored
symbols changes every output word after each abandon in case abandon
(4 of 4, 11 of 11 and 25 of 25 symbols), and the hard decisions of the
soft values are right for 100% of the values before the first abandon
and 98.3% after it, against 47.3% with the old numbering.

On the mended RTL all twelve runs pass in both benches, in 16.8 s and
14.1 s of simulation together (11.7 s before). Five planted faults
restore the behaviour before each mend, each in the frozen and the
patched RTL (m1 three times, m2, m3), and each fails its named run. A
sixth, the code epoch taken when the marker is written rather than at
the first word, passed every run: the marker goes out within a few
clk_fe cycles of a symbol's first word, while a code write takes about
300 ns to be acknowledged and its forming more, so no port-level input
separates the two points. It is not planted.

Layout
------

The mended netlist met four problems, in this order.

1. The low-power database's downsizing stage stopped (FLW-0908) at
   +0.183 ns against its 0.25 ns stop. Routing the downsized nets again
   took lane 3's scaling multiplier (accumulator_imag[31] to
   u_scale_imag.rounded_q[26], 0.32 ns of clock skew against it) from
   +0.366 to +0.235 ns, and the slew rounds to +0.183 ns. With the
   derivative's guard of 0.25 ns the stage ends at +0.360 ns.
2. The pins of the base were placed by connectivity, and the new netlist
   moved 200 of its 231 signal pins along their edges. The base now
   places them from release 1.4's pin list (flow/base_pins.txt), and a
   placement from it matched all 231 in layer and shape.
3. With those pins the base's tree stage failed its last legalisation:
   two clk_core pads and a clock-gate copy stood beside the tie cells
   of spare groups 078, 096 and 100, all of them fixed. The tie cells
   now keep their padding while the pads are legalised, as the
   low-power settings already did.
4. The power checks of the first layouts read 104.24 mW for the
   low-power database and 104.16 mW for the derivative, over the
   104.0 mW goal. The mends add about sixty clk_core registers, and an
   idle clk_core flip-flop takes about 3 uW of clock-pin power in the
   sign-off's report. Four clock gates were added for the registers that
   change once a symbol or once an access. The low-power database then
   read 103.24 mW; the derivative read 106.05 mW (item 6).
5. With those gates the base's own clock check failed: the latest clk_core
   sink reached 3.553 ns at ss (limit 3.5 ns) and the tree padded 5,509
   sinks, because the cluster behind the gate of jd_corr's 71
   code-forming registers came out latest at the tree stage. Built in a
   scratch checkout without any of the four gates, the base read
   3.403 ns and 3,759 pads; without that one gate 3.403 ns, skew 0.584 ns
   and 4,421 pads, and its ECO database 3.493 ns. That gate was taken out
   and the other three kept.
6. The derivative's workload power stayed over its goal. Its repair
   behind the tree starts at -1.425 ns, on lane 1's registers, which the
   tree reaches earliest (2.79 ns against 3.33 ns at the tree stage), and
   inserts 3,451 buffers against the low-power database's 1,581 from
   +0.522 ns. A repair margin of 0.2 ns in place of 0.4 ns gave
   105.97 mW (3,281 buffers), and a downsizing slew of 0.64 ns, alone or
   with that margin, failed the routed slew check (FLW-0910, 3 pins).
   The goal stays pending.
7. The ECO's sign-off stopped in its frozen check: the mended base keeps
   the mux2i_1 instances that synthesis maps (release 1.4's base had
   resized its one away at placement), and the updated kit's LEF, with
   which the check reads the start, lacks the cell. The banned cells' LEF,
   copied from the original kit like their Liberty views, is now read
   last, and the frozen check excepts the one instance that the ECO's
   mux2i_2 moves, 5.06 um (three on the final netlist, one moved).
8. The low-power database's mean clock arrivals at the port registers left
   its goals: clk_core 3.136 ns and clk_fe 2.334 ns at ss against at most
   3.117 and 2.207 ns, and clk_fe 0.891 ns at ff against 0.851 ns. The
   inverter pairs that its settings put at the clk_core and clk_fe ports
   (run lp-3) were taken out: 3.095 / 1.174, 2.203 / 0.844 and 1.008 /
   0.384 ns at ss / ff, all inside the goals, with an insertion of
   3.393 ns, a skew of 0.657 ns and 103.24 mW.
9. The downsizing stage then left two pins at the 0.75 ns slew limit, so
   downsized cells over 0.72 ns of routed slew go back, as for the
   derivative. The sign-off's extraction still read one downsized inv_1
   on a 277 um net at 0.7504 ns. Take-backs at 0.70 and 0.71 ns failed the
   flow's own slew check after the slew rounds (two and three pins over),
   and a downsizing slew of 0.62 ns before routing passed the flow but
   left five pins over the limit in the sign-off's extraction (worst
   0.7737 ns, run mend-2). The flow's extraction reads these slews 3 to 4%
   below the sign-off's. The item stays pending; the next step is a
   scripted change of the failing drivers on the routed layout.
