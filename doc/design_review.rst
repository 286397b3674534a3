==========================================
PDSCH_JD Design Review
==========================================

1 Scope
=======

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan against the requirements followed, whose
cases are S1 to S6. Each finding below was fixed in the plan or the
specification. The last column names the testbench run, assertion or layout
run that covers it; where that run does not exist yet or fails, section 2 says
so.

2 Findings
==========

The findings of the first review are R1 to R12, those of the second S1 to S6.

====  ==========================================  ========  ==========================================  ==============================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
R1    A reset of the front end alone cleared its  high      Either reset empties the history; the       runs reset_core, reset_fe,
      Gray pointer while the core sampled it,               front end resynchronises at the next        reset_all, reset_cross
      so the core could take stale slots as                 frame start; each reset has a stated
      written and send 75 stale words.                      minimum length.
R2    Output back-pressure past about 14          high      5-bit Gray pointers, whole symbols          run stall
      symbols let the front end overwrite the               dropped when full and counted, the
      slot being read.                                      tolerated stall stated (12 symbols).
R3    The matched-filter estimates of n+1         high      The diagonal and its reciprocals are        every run compares with the
      needed reciprocals that were ready only               formed two symbols ahead, and the           reference model, which
      near cycle 240 of the same period.                    sequencer starts n once n+2 is whole.       follows the same schedule
R4    The cycle budget counted 14 broadcasts      medium    300 cycles (308 with start-up); the         assertion in jd_est; run
      per row, not 15, and ignored the drain                column order hides the seven-cycle loop.    workload (symbol_cycles)
      of the estimate loop (329 cycles).
R5    A fifth lane would need a seventh SRAM.     medium    LANES = 4, six macros.                      first synthesis cell count
R6    A soft slicer output would lose the         medium    The output is the last iteration's value    run large
      reliability that the demapper needs.                  ahead of the slicer.
R7    A channel update near a slot start          medium    Updates carry their slot tag and are        run channel
      applied to different symbols depending                held in a four-entry table; no output
      on synchroniser timing; zero gains at                 before the first update.
      start-up divided by zero.
R8    Path lags more than 15 chips apart put      medium    Cross terms of such an antenna are left     run mixed (lags of 15 and 16
      symbol n-2 into n; a narrow lag field                 out and counted; the chip window covers     chips, frame boundaries)
      wrapped.                                              three symbols across frame starts.
R9    Hold delay cells would use up the ECO       high      Hold repaired with buffers only; the        ECO estimate in every layout
      budget (about 410 of them fill 8%).                   weighted ECO estimate is reported and       run
                                                            fails above 5%.
R10   History SRAMs turned R270 left their        high      Every macro is placed R0 or MX.             floorplan check in CI;
      met4 supply bars parallel to met5.                                                                sign-off grid check
R11   A 39.5 um channel where read pins faced     medium    History column ends at 560 um, lane         floorplan check in CI
      a lane SRAM.                                          columns start at 640 um.
R12   The IR budget was worked at 1.8 V.          medium    Judged at ss_100C_1v60: 32 mV, 3.75 mA      sign-off ir check
                                                            per SRAM.
S1    After an overflow the demapper could not    high      After a drop the front end discards up      run stall
      tell where the gap was, and misplaced the             to the next frame start, so the output
      rest of the frame.                                    resumes with a frame-start symbol.
S2    A front-end reset alone emptied the         high      The front-end reset, synchronised into      runs reset_fe, reset_cross
      history under an engine that kept                     the core, aborts the sequencer, the
      running and later released a symbol                   builder, the lanes and the estimates,
      that was never written.                               and uncommitted output words.
S3    An allowed output stall changed which       medium    Slot tags on channel words, a table of      run channel (with
      slot's gains a symbol used, and the                   four updates, gains latched per symbol      back-pressure)
      diagonal and matrix stages could use                  and carried from the diagonal to the
      different gains for one symbol.                       matrix stage.
S4    A domain's asynchronous reset cleared       medium    Each foreign reset is synchronised into     run reset_cross; sign-off
      flops that another running domain                     the receiving clock and applied as a        crossings check
      sampled.                                              synchronous clear.
S5    No rule said from which symbol a new        medium    The front end takes MODULATION at the       runs stall and channel (case
      modulation applied.                                   first word of each slot's first symbol      slots), mixed; faults S5 and
                                                            and the value travels with each symbol      m2 (section 6, F2)
                                                            in its marker, so a write during slot
                                                            S-1 applies from slot S whatever the
                                                            backlog.
S6    The symbol before a gap was corrected       medium    The follows bit marks a gap, after a drop   runs stall (exp_last) and
      with the estimates of the symbol after                or reset and after an abandoned symbol;     mixed (case abandon); faults
      the gap.                                              the symbol before it uses zero              S6 and m1 (section 6, F1)
                                                            next-symbol estimates.
====  ==========================================  ========  ==========================================  ==============================

3 Counter Fix on the Metal Layers
=================================

The change of the PDSCH_JD Specification, section 11.1, was reviewed
against the requirements before work on it began, by working cases through
it. No high-severity fault was found. The findings are M1 to M5. The review
of release 1.1 added P1 to P3, which concern the release's records and the
reach of its spare groups.

====  ==========================================  ========  ==========================================  ==============================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
M1    The model counts no drops and the bench     medium    The bench counts drops from the ports       run stall_counters on both RTL
      took the stored stream from DROP_COUNT, so            (symbols offered against symbols that       copies and both netlists (make
      a sum check of that counter compared the              leave, each resumption marked by            fix-outcomes, run fix-1)
      reads with themselves, and one forced drop            frame_start) and the lag events over the
      counts every symbol discarded up to the               stored stream found that way.
      next frame start.
M2    The interface document and the registers    medium    PDSCH_JD Interface, sections 6.2 and 6.4,   every run of the patched bench
      run kept the released behaviour: a second             give both behaviours keyed by ID. Every     on the patched RTL (sign-off
      read of SYMBOL_COUNT expected no decrease             mid-run counter read of the bench is a      of pdsch_jd_fix)
      and LAG_COUNT a cumulative count, which               running sum of the values read.
      fail once a read clears.
M3    A clk_reg reset just after the core         medium    The specification, section 11.1, states     run reset_reg of the patched
      samples a read still lets the core perform            both outcomes. The register-port reset run  bench
      it and clear the counter two edges later,             cuts a read of each counter at every
      though the host never gets the data; one              clk_reg cycle of the access and accepts
      edge earlier nothing is performed.                    either total.
M4    The drop and lag events fire inside the     low       SYMBOL_COUNT's event is steered from        run stall_counters; equiv
      block once a symbol period, so a blind                sym_ready across a window around the        check of pdsch_jd_fix
      sweep of reads meets the clearing cycle               clearing read. DROP_COUNT and LAG_COUNT
      about once in 325 reads.                              rest on the equivalence of the changed
                                                            layout with the resynthesised RTL, which
                                                            decides every point.
M5    The fix's configuration had only the        low       Goals on the sign-off's change figures: no  goals of pdsch_jd_fix; make
      locked limits and a [frozen] table, which             cell added, removed, resized or moved, and  fix-spares-used
      bounds no rerouted net.                               at most 40 nets rerouted. The spares in
                                                            use are held to the change file's list by
                                                            an own check.
P1    The metal-only study was not signed off     low       The fix's sign-off, on the same stage with  sign-off of pdsch_jd_fix; make
      again after its stage gained its own                  those checks and views, stands as the       fix-checks
      checks and view rules.                                stage's proof. The README names the run
                                                            behind each database's figures.
P2    The README said that the commits after      low       The README lists what those commits         README, section Release
      release 1.1 change only documents, records            change, file by file.
      and the picture's script, but one adds the
      metal-only stage's check and view rules to
      its make file.
P3    The spare groups stand in the sparse north  low       The groups within 150 um of the register    run reach-1 (make spare-reach)
      and east margins as densely as in the                 bank and of each lane are counted, with
      central channel, and the reach of the next            their free spares.
      change to the register bank and the lanes
      was not known.
====  ==========================================  ========  ==========================================  ==============================

4 Low-Power Revision
====================

The plan of the low-power database, PDSCH_JD Specification, section 13,
was reviewed against the requirements before its flow was written, by
working its power budget and clock cases through it. The findings are L1
to L4.

====  ==========================================  ========  ==========================================  ==============================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
L1    The first estimate did not reach its own    high      Each measure is budgeted from the fix       runs power-1 and lp-6; goal
      target, and its padding figure counted                database's power by instance, grouped by    power_mw of pdsch_jd_lp
      the gate copies' pads twice.                          the flow's cell names, and the
                                                            specification, section 13.2, sets the
                                                            expected saving beside the measured one.
L2    Removing gate copies does not remove the    high      A lifted copy becomes a clkbuf_8 that       runs power-1, clock-4 and lp-3
      leaf drivers that they are: keeping 449               toggles only while its gate is enabled,
      gates for 1,949 clusters needs about                  and only gates enabled in at most half of
      1,500 new leaf drivers at about 2.6 uW                the cycles are lifted. The 715 buffers of
      each.                                                 the final database take 0.07 mW.
L3    A gate moved up the tree adds a stage: an   medium    The stage counts are stated (section        runs clock-4 and lp-3; own clock
      unpadded gated cluster later than about               13.3). A lift is tried on the placed tree   check of pdsch_jd_lp (make
      3.18 ns breaks skew with a 0.24 to 0.36 ns            and taken back, cluster by cluster, where   lp-checks); lifted gates'
      stage, and later than 3.26 ns breaks                  a lifted cluster would come after the       enable slack (make lp-trial)
      insertion. The enable path also loses the             tree's latest. Each lifted gate's enable
      delay below the gate.                                 slack is listed.
L4    A new tree moves the clock arrivals that    medium    Goals on the mean arrival of each clock at  goals of pdsch_jd_lp; run lp-6
      the top balances to. One padding step is              ss_100C_1v60 and ff_n40C_1v95, within
      0.24 ns at ss and about 0.09 ns at ff,                0.09 ns and 0.035 ns of the fix database's
      more than the worst port hold margin of               figures, set by cells at the clock pins
      0.074 ns at ff, and the block's own                   and a lone buffer taken out below
      sign-off would not see it.                            clk_reg's root.
====  ==========================================  ========  ==========================================  ==============================

5 Compact Derivative
====================

The plan of the derivative in the smaller outline, PDSCH_JD
Specification, section 14, was reviewed against the requirements before
its floorplan was written, by working its area budget region by region
and its channels against the macros' pins. The findings are C1 to C4.

====  ==========================================  ========  ==========================================  ==============================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
C1    The first plan dropped the 45% starting     high      The outline is the derivative's own         floorplan stage (FLW-0203 to
      utilization and put nothing in its                    requirement (section 14.1): 1.5:1, die      0205); make check-floorplan
      place, so no check could fail on the                  area at most 3,500,000 um2, starting        on the derivative; make
      derivative's outline.                                 utilization 61%, placed ceiling 70%. The    compact-outline-test (three
                                                            floorplan stage and the floorplan check     outlines and a larger die,
                                                            read them and fail on aspect ratio, die     each failing); goal
                                                            area and utilization. Its locked limits     die_area_um2 of
                                                            are the block's without the released        pdsch_jd_compact
                                                            outline; the die area is a goal.
C2    The vertical budget took out write          high      Budget by area, region by region (section   run compact-1, tries 1 and 2;
      channels of 118 and 121 um that were not              14.2). Edge bands only as wide as the       make check-floorplan
      there; the central channel is 660 um, not             write wiring and the far-side pins need
      606.                                                  (at least 60 um), no region planned above
                                                            the density that routed. Try 1 filled the
                                                            strips beside the history SRAMs and
                                                            overflowed the narrow channels; try 2
                                                            moved those SRAMs to the core's edge and
                                                            kept their bands for wiring.
C3    A 40 um west channel breaks the 60 um in    high      Every channel that pins face is at least    make check-floorplan (channels
      front of the history SRAMs' west pins,                60 um, by the floorplan check; the west     facing pins, at least 60 um);
      and the east strip holds 173,000 um2, not             channel and the history-lane gap are 80 um  run compact-1, region table
      only jd_out.                                          after try 1 overflowed them at 60 um. The
                                                            east strip is budgeted by area: 182 um,
                                                            73,000 um2 at 44.9%. jd_est was not fenced
                                                            to the channel's centre; the placer keeps
                                                            it at the channel's east end (its
                                                            registers' centre at x 2074 um), and its
                                                            broadcast meets setup (section 14.2).
C4    The first example outline was off the row   medium    The legal outline is stated: 4,888 sites    goal die_area_um2; make
      grid, and enlarging it by a row (about                by 545 rows inside the released margins,    compact-outline-test (the next
      12,400 um2) misses the target.                        a die of 2288.96 x 1525.92 um (3,492,770    1.5:1 outline, 3,505,324 um2,
                                                            um2). Room is found inside it; an outline   fails)
                                                            over the target fails the floorplan stage
                                                            and the check.
====  ==========================================  ========  ==========================================  ==============================

6 Function Mends
================

Four failing cases at the ports, with input that the PDSCH_JD Interface
allows, were found after release 1.4 in the frozen RTL and in the counter
fix's patched RTL. Their mends change the history marker, the chip generator
and two crossings (PDSCH_JD Specification, sections 3.2, 4.1, 5.4 and 6).
They are F1 to F4 below. No review by engineers outside the mends was held
on them. Each fault named below plants the behaviour before the mend and
fails its run.

====  ==========================================  ========  ==========================================  ==============================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
F1    A symbol abandoned mid-frame: every later   high      The marker carries the symbol's number and  run mixed (case abandon:
      symbol of the frame was detected with the             a first-of-frame bit; the chip generator    symbols 7, 12 and 24
      chips of the number after the last one                restarts at a frame's first stored symbol   abandoned); faults m1 (three)
      stored, and the stored symbols on either              and jumps 16 chips a cycle to the stored
      side of the gap took each other as                    number; the symbol stored after an
      neighbours.                                           abandoned one has follows 0.
F2    After a tolerated stall a MODULATION write  high      Both are fixed at the first word of the     runs stall (write during the
      early in slot S-1 applied to slot S-1,                slot's or frame's first symbol: the front   stall) and channel (write 1 ns
      since the core sampled it when the slot's             end takes the synchronised MODULATION       after the slot's first word),
      first symbol entered the diagonal stage;              value and code start state and writes them  case slots; run mixed (code
      SCRAMBLING_CODE likewise.                             in the marker.                              write 1 ns after frame 2's
                                                                                                        first word); fault m2
F3    DROP_COUNT rose by 1 for drops on           medium    drop_toggle changes once per drop and the   run registers (100 drops on
      consecutive clk_fe edges, since the core              core counts every change, judged a cycle    consecutive edges); fault m3
      counted rising edges of a one-cycle                   late and masked by the front-end reset,
      pulse.                                                whose clear of the toggle would otherwise
                                                            count.
F4    A frame waiting in the history took a       high      jd_corr keeps the start state of the last   runs stall (case code_stall:
      SCRAMBLING_CODE value written after its               code formed only; the front end takes it    two writes behind a 70-period
      first word: the chip generator read the               at the frame's first word and writes it     stall) and mixed (case
      start state of the frame's epoch when the             into every marker of the frame, and the     code_pair: writes 0.6 us
      frame's first stored symbol entered the               chip generator restarts from the marker's   before and 2.0 us after a
      diagonal stage, and a second forming in               state.                                      frame's first word); fault m4
      between overwrote it.
====  ==========================================  ========  ==========================================  ==============================
