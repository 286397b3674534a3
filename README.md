# PDSCH_JD

PDSCH_JD is the HS-PDSCH multicode joint detector of a two-antenna HSPA+
modem, on sky130 (sky130_fd_sc_hd and six sky130 SRAM macros) at 78.125 MHz.
For every 16-chip symbol it takes the despread values of the fifteen SF16
codes from each antenna's rake, removes the interference between codes and
from the neighbouring symbols by parallel interference cancellation in four
complex multiply-accumulate lanes, and sends fifteen soft symbols to the
demapper. The block is hardened flat as one level, so flat timing across a
hierarchy does not apply to it.

![Routed layout](runs/final.png)

The picture shows the routed design (cells only, spare groups in orange):
the two history SRAMs on the west, the four lane SRAMs in two rows around
the central channel that holds the engine, inputs on the west edge, the
output on the east edge, and the register port, clocks, resets and test
ports on the south edge.

## Release

Release 1.5 mends four defects of the function that input allowed by the
PDSCH_JD Interface exposed (design review, section 6; specification,
section 15; runs mend-1 and mend-3):

- symbols stored after an abandoned one were detected with the wrong
  chips, and the stored symbols on either side of the gap took each
  other as neighbours;
- the slot to which a MODULATION write applied, and the frame to which a
  SCRAMBLING_CODE write applied, moved with the backlog behind sym_ready;
- a frame that waited in the history took a SCRAMBLING_CODE value written
  after its first word, when a second forming ended before its first
  stored symbol entered the diagonal stage;
- drops on consecutive clk_fe edges counted once in DROP_COUNT.

Each is mended at its cause in the frozen RTL and in the counter fix's
patched RTL, with a bench test that fails on the RTL before the mend and
passes after it, and a planted fault of the old behaviour that the
sign-off's faults check runs. A frame now carries the start state of its
scrambling code, taken at its first word, in every marker of its symbols,
so the host may write SCRAMBLING_CODE at any time (interface, section
6.3). Every database is laid out again from the mended RTL, keeping
release 1.4's outline, pins, pin order and macro places.

The base gave SIGNOFF PASS with `--record`, with every own check passing
(run mend-3). The ECO database gave SIGNOFF PASS with `--record` in a run
of its own, with every own check passing (run mend-3). The low-power
database is **not signed off**: its sign-off ends SIGNOFF OPEN, every
check but goals passing, since its mean clk_core and clk_fe arrivals at
the port registers are over their goals (clk_core 3.180 against at most
3.117 ns at ss), and it fails its own clock check, the latest clk_core
sink at ss being 3.552 ns against the 3.5 ns limit and the skew 0.712 ns
against 0.7 ns (signoff/pending; run mend-3). No release run with the
release bars was made for these layouts, and release 1.4's low-power
database, which lacks the mends, stays the last signed-off one.

Three databases are delivered: the base on the original kit, the ECO
database on the updated kit and the low-power database pdsch_jd_lp. The
compact derivative, pdsch_jd_compact, is **no longer delivered**: its
layout of the mended RTL ended SIGNOFF OPEN on its workload power
(104.02 mW against 104.0 mW) and failed its own clock check (latest
clk_core sink 3.636 ns, clock-pin slew 151 ps at tt) and its own spare
check of the placed layout (one bin 151 um from the nearest group,
limit 150 um), and a spare lattice of 130 um that cleared the spare
check stopped the layout's downsizing stage under its setup floor
(run mend-3). Its flow, settings, configuration and targets
(flow/compact.mk, flow/compact_settings.tcl,
signoff/pdsch_jd_compact.toml) stay in the tree, outside `make signoff`
and CI; at this commit they build the layout of run mend-3, and commit
91daaa7 (release 1.4), whose views/compact holds its hand-off views,
builds release 1.4's signed-off derivative, without the mends. The
metal-only counter fix,
pdsch_jd_fix, is no longer delivered: the mends change the base layers,
so a metal-only change of the ECO database would save no mask, and the
counter fix's function (ID 4A440101) is delivered in the low-power
database. Its change file, patches, configuration and
rules (eco/fix_change.txt, signoff/pdsch_jd_fix.toml and the fix,
fix-checks, fix-outcomes, fix-masks, fix-spares-used, views-fix and
signoff-run-fix targets of flow/fix.mk) stay in the tree, outside
`make signoff` and CI, and run at commit 91daaa7 (release 1.4), whose
views/fix holds its hand-off views.

### Earlier releases

Release 1.4 is commit 91daaa7. `make signoff SIGNOFF_FLAGS=--release`
ran from a clean checkout of that commit standing beside the locked
limits and gave SIGNOFF PASS for pdsch_jd, pdsch_jd_eco, pdsch_jd_fix,
pdsch_jd_lp and pdsch_jd_compact in one run, with every own check of the
five databases passing (127 minutes, the sign-off runs two
at a time; run release-1.4). The base's, the ECO's, the fix's and the
low-power database's final.def, final.gds and final.v and the
synthesized netlists equal release 1.3's by SHA-256, and the compact
derivative's equal those of its recorded sign-off (compact-3). Later
commits (05ffff0 and after) change only run records and documents. The derivative's figures
were recorded first by its own sign-off with `--record` (compact-3); the
other four keep their recorded figures. The commits after release 1.3
add the derivative's flow to the shared layout scripts as settings whose
defaults keep the other databases' stages as they were, which the equal
layouts show.

Release 1.4 adds a fifth database, pdsch_jd_compact: release 1.3's
low-power function in a 1.5:1 outline of 2288.96 x 1525.92 um
(3,492,770 um2), 26% smaller than the released one, for a module design
with less room (specification, section 14; integration notes, section
13). Its ports and the edge and order of its pins are the low-power
database's; its outline, pin places, macro places, grid, spare groups,
scan chains and clock tree are its own.

![Compact derivative](runs/compact.png)

The fourth picture shows the derivative's routed cells, drawn as the
first: the history SRAMs stand at the south and north edges of the core
so that the gap between them opens into the central channel, and the
hatched bands beside them and between the lane columns carry wiring
only (`make compact-picture`).

Release 1.3 is commit 05d27d8. `make signoff SIGNOFF_FLAGS=--release`
ran from a clean checkout of that commit standing beside the locked limits
and gave SIGNOFF PASS for pdsch_jd, pdsch_jd_eco, pdsch_jd_fix and
pdsch_jd_lp in one run, with every own check of the four databases
passing (120 minutes, the four sign-off runs two at a time; run
release-1.3). The base's, the ECO's and the fix's final.def, final.gds and
final.v and both synthesized netlists equal release 1.2's by SHA-256, and
the low-power database's equal those of its recorded sign-off (lp-6).
Its later commits, 4f7f5a2 and e5b985d, change only run records and
documents. The low-power
database's figures were recorded first by its own sign-off with
`--record` (lp-6); the other three keep release 1.2's recorded figures.
The commits after release 1.2's record (891b46f) add the low-power flow to
the shared layout scripts as settings whose defaults keep the base's, the
ECO's and the fix's stages as they were, which the equal layouts show.

Release 1.2 is commit 11b4bc9. `make signoff SIGNOFF_FLAGS=--release`
ran from a clean checkout of that commit standing beside the locked limits
and gave SIGNOFF PASS for pdsch_jd, pdsch_jd_eco and pdsch_jd_fix in one
run, with every own check of the three databases passing (run
release-1.2, 124 minutes). Later commits add the run records and documents
of the release, and the fix's picture (scripts/fix_picture.py with its
fix-picture target in flow/fix.mk and runs/fix.png); none changes an input
of the three databases. The fix's figures had been recorded first by a separate run
with `--record` (fix-1, on the inputs of commit 1c3cff9); the base's
and the ECO's recorded figures are those of release 1.1, whose layouts
release 1.2 rebuilds unchanged.

Release 1.2 adds a third database, pdsch_jd_fix: the ECO database with the
register counters made to clear on a read, changed on the metal layers
with ten spare cells (specification, section 11.1; doc/interface.rst,
sections 6.2 and 6.4). Its ID reads 4A440101. The frozen RTL, model and
bench are unchanged, so releases 1.1 and 1.0 rebuild from their commits;
the fix's RTL, model and bench changes are patches in eco/ that make
applies to copies under build/fix/src.

![Counter fix](runs/fix.png)

The second picture shows the register bank's corner of the fix database
(from 440, 0 to 800, 360 um): the register bank's cells in blue, the ten
spares in use in red beside the free ones in tan, and the wires that
differ from the ECO database's on met1 (green), met2 (purple), met3
(orange) and met4 (dark blue), drawn by `make fix-picture`.

Release 1.1 is commit a50467a, and release 1.0 is commit 971eac6. The
commits between release 1.1 and the work on release 1.2 (7e278da, 5153db8
and those before them back to a50467a) changed README.md,
doc/integration.rst, doc/specification.rst, views/README.rst, the run
records and picture under runs/, the picture's colours in
scripts/picture.py, and flow/metal_eco.mk, where 5153db8 added the
metal-only stage's own check and view rules (metal-checks, views-metal,
metal-spef-check). None of them changed a rule or input of the base's or
the ECO's build.

Release 1.4 delivered five databases: the base, the ECO database, the
fix database (the ECO database with the counter fix, made on the metal
layers), the low-power database and the compact derivative. In release
1.5 the base layout is signed off on the original kit, and the ECO
database absorbs the kit update (eight banned cells, met1 to met3
capacitance raised by 15%) by a scripted ECO on the routed base and is
signed off on the updated kit. The low-power database, pdsch_jd_lp,
implements the counter fix's function from its own synthesis on the
updated kit with a clock tree and a power recovery stage that bring its
workload power under 104.0 mW, as a drop-in for the ECO database
(specification, section 13). Each of the three delivered databases
comes with GDS, netlist, abstract LEF, Liberty timing views and SPEF for
each corner, a standalone SDC, the pin order and the spare list
(views/README.rst); doc/integration.rst holds the notes for the chip
top.

![Low-power database](runs/lp.png)

The third picture shows the low-power database's routed cells, drawn as
the first: its macros, floorplan, pins and spare groups are the base's,
and its cells are placed and routed anew. The flow is the base's stages
with the settings of flow/lp_settings.tcl read last (`make lp`, build/lp),
from its own synthesis of the patched RTL with the updated kit's views,
so that no banned cell is ever mapped. Against the fix database the
padding of the clock tree falls from 2,532 clkbuf_4 to 1,195 pads, most
of them clkbuf_1, and 144 seldom-enabled clock gates move above clock
buffers that toggle only while they are enabled; a stage after routing
downsizes cells while every path keeps 0.25 ns of setup slack
(runs power-1, clock-4 and lp-1 to lp-6).

## Targets and results

The table gives each target against the figures of the four databases of
release 1.5 laid out from the mended RTL, from their recorded sign-offs
and own checks (run mend-3), all in the working build: the base's, the
low-power database's and the derivative's from one `make signoff
SIGNOFF_FLAGS=--record`, the ECO's from its sign-off run again after the
frozen check's except was corrected. The low-power database is not
signed off, and the derivative is not delivered; their misses are
marked **missed**. The
base is timed with the original kit, the others with the updated kit.
SRAM timing and power rest on the macros' typical-only views and are
estimates. The figures of release 1.4 and earlier are in
runs/release-1.4.rst and the records before it.

| Target | Limit | Base | ECO | Low-power (not signed off) | Compact (not delivered) |
|---|---|---|---|---|---|
| Sign-off command (mend-3) | SIGNOFF PASS | SIGNOFF PASS, 31 checks (frozen, levels not applicable) | SIGNOFF PASS, 31 checks (levels, faults not applicable) | SIGNOFF OPEN: 31 checks pass, goals **missed** (port arrivals, below) | SIGNOFF OPEN: 31 checks pass, goals **missed** (power, below) |
| Project's own checks | all pass | floorplan, spares, scan shift, four-state, clock, hold area pass | the same, and the ECO count and planted replacement pass | clock check **missed** (below); floorplan, spares, scan shift, four-state (patched ID), hold area pass | clock check **missed** (below); spare check of the placed layout **missed**: one bin 151 um from a group (limit 150 um); floorplan, routed spare check, scan shift, four-state, hold area, mode stop, outline test pass |
| Throughput, clk_core cycles per symbol | at most 325 | 308 | 308 | 308 | 308 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 15 of 20 | 28 of 30 / 15 of 20 | 29 of 30 / 15 of 20 | 28 of 30 / 15 of 20 |
| Coverage, lines / branches | 90% | 100% / 99.3% | the same | the same | the same |
| Setup slack at ss_100C_1v60, 5% OCV, 0.4 ns, func / shift | at least 0 | +0.949 / +1.960 ns | +0.860 / +1.563 ns | +0.484 / +1.197 ns | +0.564 / +1.624 ns |
| Hold slack, every corner | at least 0 | +0.080 ns | +0.078 ns | +0.071 ns | +0.067 ns |
| clk_core insertion at ss with OCV, latest sink (own check) | at most 3.5 ns | 3.274 ns | 3.363 ns | **3.552 ns, missed** | **3.636 ns, missed** |
| clk_core skew at ss with OCV (own check; sign-off's figure) | at most 0.7 ns | 0.611 ns (0.293 ns) | 0.616 ns (0.282 ns) | **0.712 ns, missed** (0.387 ns) | 0.691 ns (0.412 ns) |
| Clock-pin slew at typical (own check; sign-off's figure) | at most 150 ps, 140 ps for room | 120 ps (114 ps) | 128 ps (123 ps) | 137 ps (128 ps) | **151 ps, missed** (139 ps) |
| Port skew | as specified | 0.099 ns | 0.095 ns | 0.113 ns | 0.141 ns |
| Mean clock arrival at the port registers, ss / ff (ns): clk_core, clk_fe, clk_reg | low-power: within 0.09 / 0.035 ns of the fix's (release 1.2) | 2.978 / 1.136, 2.332 / 0.892, 1.163 / 0.441 | 3.070 / 1.170, 2.378 / 0.910, 1.200 / 0.455 | **3.180 / 1.195 and 2.277 / 0.855, missed** (at most 3.117 / 1.189 and 2.207 / 0.851); 1.038 / 0.395 | 3.270 / 1.249, 1.949 / 0.743, 0.942 / 0.362 (no goal) |
| Outline | 1.5:1 at 45%, 4,700,000 to 4,726,000 um2 | 2660.18 x 1776.16 um (4,724,905 um2), 45.01%, as released | the same | the same; ports, pins and pin order equal the ECO database's (frozen passes) | its own, 2288.96 x 1525.92 um (3,492,770 um2), as released |
| Pins, shapes and order | release 1.4's, for the top | equal (flow/base_pins.txt; pin view unchanged) | equal (frozen) | equal (frozen; pin view unchanged) | mapped onto its outline as in release 1.4 (pin view unchanged) |
| Static IR drop per rail, 6 mW per SRAM, ideal met5 straps | at most 2% | 1.02 mV (0.064%) | 1.02 mV (0.064%) | 1.02 mV (0.064%) | 1.03 mV (0.065%) |
| Spare groups: share of cell area (reach checked to 150 um) | 1 to 3% | 138 groups, 2.43% | 138 groups, 2.43%, no spare moved | 138 groups, 2.52% | 104 groups, 1.86% |
| Hold buffers | under 8% of cell area | 176, 0.11% | 229, 0.14% | 405, 0.24% | 375, 0.21% |
| Signals on met1 to met4 | met5 grid only | no signal wire on met5 | the same | the same | the same |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass, antennas pass | the same | the same as the base | the same as the base |
| Cells | about 36,000 planned, 72,000 ceiling | 48,815 synthesized, 66,768 placed and routed | 66,823 placed and routed | 49,063 synthesized, 69,267 placed and routed | 69,525 placed and routed, from the low-power synthesis |
| Banned cells | none left after the ECO | three mux2i_1 (original kit) | none; the three replaced by mux2i_2 | none; synthesised without them | none |
| ECO changes | at most 8% of instances |  | 73 (0.11%): 55 hold buffers added, 18 cells resized (the three mux2i_1 among them), two of the replacements moved; frozen ports, pins, pin order, outline, logic, clock tree and placement pass |  |  |
| Power on the workload at ss, 6 mW per SRAM | at most 104.0 mW for the low-power database and the derivative, else reported | 110.7 mW | 112.2 mW | 103.5 mW | **104.02 mW, missed** |

## Status

Closed in release 1.5:

- The four function mends (specification, section 15; design review,
  F1 to F4): the history marker carries each symbol's number, a
  first-of-frame bit, the slot's MODULATION and the start state of the
  frame's scrambling code, taken at its first word; the chip generator
  restarts at a frame's first stored symbol from that state and jumps
  past abandoned numbers; the symbol stored after an abandoned one has
  no predecessor; jd_corr keeps the start state of the last code formed
  only; drop_toggle changes once per counted drop. The interface,
  sections 3.3 and 6.3, states the behaviour and each register's write
  window in terms of the ports, with no wait between SCRAMBLING_CODE
  writes.
- Tests inside the bench's twelve runs (mixed with cases abandon and
  code_pair, stall with cases slots and code_stall, channel with case
  slots, registers with 100 drops on consecutive edges), each failing on
  the RTL before the mend (runs mend-1 and mend-3), and six planted
  faults of the old behaviour in each faults file.
- The reference model on the stream of input symbols, abandoned ones
  included, with cases abandon, slots, code_stall and code_pair
  (model/README.rst).
- The interface's points that it stated wrongly or left open: reg_rdata
  under rst_reg_n, the ID rows by delivered database, duplicates, the
  history slot in use, unwritten channel entries, a recurring stall,
  rst_core_n during an access, STATUS events during a W1C write and the
  running bit, and clocks that do not stop (sections 3.3, 4.3, 5.3, 6.1,
  6.2 and 7.1).
- Every database laid out again. The base keeps release 1.4's pins from
  flow/base_pins.txt, so the pins, their shapes and their order are
  unchanged for the chip top in the delivered databases. Three clock gates
  stop the registers that change once a symbol or once an access, for
  the low-power database's power goal (run mend-1).

Closed in release 1.4:

- Area recovery: the compact derivative pdsch_jd_compact, SIGNOFF PASS
  in a 1.5:1 die of 3,492,770 um2 at 103.8 mW, with every other target
  held (runs compact-1 to compact-3). Its sign-off,
  signoff/pdsch_jd_compact.toml, includes the locked limits without the
  released outline, holds the die area to at most 3,500,000 um2 and the
  power to at most 104.0 mW, and freezes the ports and the pin order
  against the low-power database's layout.
- The floorplan trial (run compact-1, two tries, the first of which
  failed global route with 7,929 edges over in the narrow channels beside
  the history SRAMs), the flow's closure (run compact-2), the outline as
  the derivative's own requirement in the floorplan stage and check with
  a failing test (`make compact-outline-test`), the specification's
  section 14 and the findings C1 to C4 in doc/design_review.rst.
- The low-power database's worst shift path (run lp-7): downsizing took
  the reset bypass chain from +3.12 to +0.78 ns in the flow's extraction.
  The derivative's flow keeps the reset paths' cells from downsizing,
  plans the reset nets as buffer trees and holds the stop in both modes
  (`make mode-stop-check`): +1.97 ns in shift.
- The derivative's own checks (`make compact-checks`), its views in
  views/compact, the end-fed IR drop study (`make ir-endfed-compact`,
  5.59 mV) and its flow through placement with the outline test in CI.

Closed in release 1.3:

- Power recovery: the low-power database pdsch_jd_lp, 103.9 mW on the
  workload at ss_100C_1v60 against 112.6 mW for the fix database, with
  every other target held (run lp-6). Its sign-off,
  signoff/pdsch_jd_lp.toml, holds the power to at most 104.0 mW and the
  mean clock arrivals at the port registers to the fix database's within
  0.09 ns at ss and 0.035 ns at ff, and freezes ports, pins, pin order and
  outline against the fix database's layout.
- The power of the fix database by group (run power-1,
  scripts/power_breakdown.py), the clock-tree trial on the fix's
  placement with the enable slack of every lifted gate (run clock-4,
  `make lp-trial`), the trials that decided the settings (runs lp-1 to
  lp-5, failed ones too), the specification's section 13 and the
  findings L1 to L4 in doc/design_review.rst.
- Equivalence of the low-power synthesis with the patched RTL (`make
  lp-equivalence`), its own checks (`make lp-checks`), its views in
  views/lp and the end-fed IR drop study (`make ir-endfed-lp`, 5.95 mV
  on VPWR and 6.03 mV on VGND).

Closed in release 1.2:

- Counters that clear on read: the fix database pdsch_jd_fix, made by the
  metal-only stage (`make fix`, build/fix) from eco/fix_change.txt with ten
  spares of groups 001, 012 and 022, no cell added, removed, resized or
  moved, and only mcon, met1 to met4 and via to via3 changed
  (`make fix-masks`). Its sign-off, signoff/pdsch_jd_fix.toml, freezes base
  layers, placement, clock tree, ports, pins, pin order and outline against
  the ECO database, and holds the change figures to goals (run fix-1).
- The fix's RTL, model and bench are patches in eco/, applied to copies
  under build/fix/src. The new bench run stall_counters, which absorbs the
  stall run and all its checks, sums the counters' reads against drops and
  lag events counted from the ports. It fails on the frozen RTL and on the
  ECO database's netlist and passes on the patched RTL and the fix's
  netlist (`make fix-outcomes`). The patched RTL is synthesised as the
  fix's reference and proved equal to it (`make fix-equivalence`).
- The findings M1 to M5 of the change's review, and P1 to P3 of the review
  of release 1.1, each with a row in doc/design_review.rst. The fix's
  sign-off now stands as the metal-only stage's proof in place of the
  study of run metal-1.
- Spare reach to the register bank and to each lane (run reach-1): 7
  groups within 150 um of the register bank and 12 to 21 of each lane.

Closed in release 1.1:

- Spare cells: 136 groups of eleven spares (inv_2 twice, nand2_2, nor2_2,
  a21oi_2, o21ai_2, xor2_2, mux2_2, buf_2, sdfxtp_2, sdfrtp_2) and a tie
  cell, placed by a layout stage after scan stitching, every input tied,
  outputs open, fixed, and held by a check in the flow that fails on a
  layout with one group removed (specification, section 12; run spares-1).
  The spare list is a hand-off view of both databases.
- Metal-only changes: `make metal-trial` applies a change file to a copy of
  the ECO database and reroutes only the touched nets (run metal-1);
  `make metal-signoff` signs it off as a study.
- Clock-pin slew: 122 ps on the original kit and 131 ps on the updated kit
  against 150 ps, from leaf clusters sized by a spanning-tree estimate of
  their wire at the updated kit's capacitance (run clock-3).
- Hand-off SPEF: extracted as the sign-off extracts it and checked against
  the sign-off's own extraction after every sign-off run (run spef-1).
  doc/integration.rst, section 3.4, lists the exceptions that the Liberty
  views drop and what the top applies in their place.
- End-fed IR drop of both delivered layouts (run ir-endfed-2).
- The ECO's make rules are its own: `make signoff` runs without make
  warnings.

Closed in release 1.0 and still holding: the frozen outline, the kit
update as a script with its own test (kit-update-1), the base signed off
with the banned cells and the clock delay buffers kept out of repair (cell
set in run cell-set-1), the scripted ECO (eco-1) with its planted
replacement test, fifteen planted faults of the review's findings, and
the studies of release 1.0 (impact-1, ir-endfed-1, sram-derate-1).

Open and known weaknesses:

- The low-power database is not signed off. Its sign-off ends SIGNOFF
  OPEN: the mean arrivals at the port registers are over their goals,
  clk_core 3.180 ns at ss and 1.195 ns at ff (at most 3.117 and 1.189 ns)
  and clk_fe 2.277 and 0.855 ns (at most 2.207 and 0.851 ns), once the
  code start state added 85 clk_fe registers to the trees. Its own clock
  check reads a latest clk_core sink of 3.552 ns (limit 3.5 ns) and a
  skew of 0.712 ns (limit 0.7 ns), behind a lifted gate copy. Three tries
  on its layout missed (run mend-3): clk_fe's lone buffer below its root
  taken out, and lifted clusters held 0.15 and 0.30 ns ahead of the
  latest in the tree stage. Its electrical check, which failed on the
  layout before, passes.
- The compact derivative is not delivered. On the mended RTL its
  sign-off ends SIGNOFF OPEN on its workload power, 104.02 mW against
  its 104.0 mW goal. Its own clock check reads a latest clk_core sink of
  3.636 ns (limit 3.5 ns), behind a lifted gate copy, and a clock-pin
  slew of 151 ps at tt (limit 150 ps), and its own spare check of the
  placed layout finds one bin 151 um from the nearest group (limit
  150 um). A 130 um spare lattice cleared the spare check (149 um) but
  left the routed layout 0.156 ns of setup slack before downsizing, and
  the downsizing stage stopped under its floor with guards of 0.25 and
  0.45 ns (run mend-3). Its flow's downsizing stage steps up drivers over
  0.69 ns after the take-back.
- The ID values did not change with the mends, so software cannot tell
  a mended block from release 1.4 by reading ID.
- A fault that takes the code start state when the marker is written
  instead of at the frame's first word would pass every run, because
  the marker goes out within a few clk_fe cycles of the first word; this
  is a reading of the RTL, and the fault was not run on the present RTL
  (the same fault of the earlier epoch bit passed every run, run mend-1).
- Case code_pair expects the code formed when frame 3's first word came
  (375); the interface also allows the code whose write lies between the
  bounds of its table (181), which the bench does not accept.
- A drop in the last two clk_fe cycles before rst_fe_n falls can go
  uncounted.
- No review by engineers outside the mends was held on them (design
  review, section 6).
- The compact derivative's skew rests on pads that the downsizing stage
  puts before early sinks on the routed layout, because the tree stage's
  estimate misses the earliest sinks (run compact-2); the two tree
  settings tried then moved the skew the wrong way.
- jd_est is not fenced to the centre of the derivative's central
  channel, as the review's finding C3 asked; the placer keeps it at the
  channel's east end, and its broadcast meets setup.
- The derivative's placed timing reads -0.711 ns at placement on lane 1's
  scaling multiplier, which the repair behind the tree closes; the
  released placement read +0.758 ns.
- The derivative's shift paths from rst_core_n still run about 6 ns from
  the south-west reset pins to the planned trees' tops through repair
  buffers; the trees themselves no longer bind (run lp-7).
- The reset and downsizing measures of the derivative were not applied to
  the low-power database, which keeps its own settings.

- The low-power database's clk_core skew and clock-pin slew keep less
  room than the ECO database's, because lifted gates add a stage and the
  pads fill the spread of a tree balanced on estimated wires (runs lp-4
  and lp-5); a pad stage after routing made the tree later and was taken
  out.
- Its four-state run uses a copy of the four-state bench that expects the
  patched ID 4A440101, since the bench expects the frozen RTL's 4A440100.
- The end-fed IR studies and the clock-tree trial run outside make
  signoff. The view SPEF checks of the four databases' layouts of run
  mend-3 passed against the sign-off's extraction.

- The cell count, 48,815 synthesized in the base, is 36% above the plan's
  36,000 (the eight scaling multipliers take about 11,500 cells), under the
  ceiling of 72,000.
- The clock tree differs from the plan's clkbuf_16 trunk (specification,
  section 9). On the layouts of run mend-3 the ECO database's latest
  clk_core sink is 3.363 ns at ss and the base's workload power is
  110.7 mW (111.1 mW in release 1.4), of which the clock tree takes
  24.1 mW.
- The SRAMs have typical-only views; their late derate margin at ss is
  10.97 times the typical view on release-3's layout (sram-derate-1).
- Equivalence against the RTL is not a full proof: 1,223 of 33,182 compare
  points rest on random cycles for the base, as the sign-off reports.
  Seven mutants survive in the base's draw, 28 of 30 and 15 of 20 caught
  (run mend-3): numbers 25 (the enable of jd_ctrl's symbol records
  inverted behind their clock gate), 31 (jd_corr's chip window never
  reset), 95, 99, 101, 103 and 105; no test was written for mutant 25. No mutant was drawn in the counter fix's changed lines, so
  planted faults of that logic stand in for them
  (signoff/pdsch_jd_fix.faults.toml).
- The coincident event of DROP_COUNT and LAG_COUNT, an event in the cycle
  of a clearing read, cannot be steered from the ports. Only the
  equivalence of the low-power database with its synthesised reference
  covers it; the bench steers that case for SYMBOL_COUNT alone.
- In the register-port reset run, the cuts of DROP_COUNT and LAG_COUNT
  reads run on case gap, where those counters stay at 0, so they show only
  that no count appears from nowhere. Both outcomes of a cut read were seen
  for SYMBOL_COUNT alone.
- The end-fed IR drop studies (ir-endfed, ir-endfed-lp,
  ir-endfed-compact) were not run again on the layouts of release 1.5;
  their figures are those of the earlier layouts.
- The ECO's sign-off reads the eight banned cells' Liberty views, copied from
  the original kit, as extra libraries, only to read the synthesized
  reference netlist and the frozen start, which hold the base's mux2i_1
  instances; the layout's views lack them.
- The spare groups' reach is measured to the placed cells, not to the nets
  of a future change. The spare flip-flops cannot be marked dont_touch in
  the layout tool; the spare check finds them unchanged on both databases.
- The metal-only study of run metal-1 (signoff/pdsch_jd_metal.toml) and
  the fix database are not built from the mended layouts; they run at
  commit 91daaa7.

RTL freeze was declared at commit 2c089fb. Later RTL changes need a reason
from a report, a review or a failing test.

## Build and test

The test command is

    make ci

It runs the reference model's own checks, `signoff run signoff/pdsch_jd.toml
--only lock,design,bench,mutants,coverage` (the bench against the model, its
mutants and coverage), synthesis, the equivalence proof of the synthesized
netlist against the RTL, the layout flow through detailed placement with its
checks (unconstrained endpoints, unmatched constraints, illegal macros, open
supplies, the banned-cell estimate), the floorplan and scan check,
`signoff run --early` on the placed DEF, the test of the updated kit's
copy against the installed kit, and the counter fix's patched model
checks and patched bench on the patched RTL under the low-power
database's configuration (`make fix-bench`), and the low-power
database's synthesis and flow through placement with the floorplan and
spare checks and `signoff run --early` (`make lp-ci-flow`). `.ci/run`
installs the Python packages and calls it; it takes about 15 minutes.
The compact derivative's flow through placement (`make
compact-ci-flow`) is no longer part of it, since the derivative is not
delivered.

`make signoff` rebuilds every result from a clean checkout: synthesis, every
layout stage and the GDS of the base, the updated kit's copy, the ECO on the
base's routed database, the counter fix's patched sources, the low-power
database's synthesis, layout and GDS, and the hand-off views of the three
delivered databases. It then runs the project's own checks on each
(floorplan and scan check, scan shift simulation of the routed netlist,
four-state run of the RTL, clk_core insertion, skew and clock-pin slew,
hold-buffer area, the spare groups and the spare check's own failing
test, for the ECO the change count and the replacement of planted banned
cells, and for the low-power database the reference proof and its
four-state run) and the whole sign-off command for each configuration,
signoff/pdsch_jd.toml and signoff/pdsch_jd_eco.toml side by side, then
signoff/pdsch_jd_lp.toml, and then compares each database's view SPEF
with the sign-off's extraction, in about two and a half hours and up to
30 GB. The metal-only counter fix and the compact derivative are not
built (see Release).
`SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `SIGNOFF_FLAGS=--release`
applies the release bars.

Other targets: `make synth`, `make placed`, `make final`, `make gds`,
`make kit-update`, `make eco`, `make views` (and `make publish-views` to copy
the small views into views/), `make impact` (the base timed with the updated
kit), `make ir-endfed` and `make ir-endfed-eco`, `make sram-derate`,
`make metal-trial`, `make metal-checks`, `make views-metal`,
`make metal-signoff` and `make metal-spef-check` (the metal-only stage, its
own checks, its hand-off views, its study sign-off and the views' SPEF
against that sign-off's extraction, METAL_CHANGE naming the change file),
`make fix-src` (the counter fix's patched sources; the fix database's own
targets run at commit 91daaa7), `make lp-synth`,
`make lp-equivalence`, `make lp-placed`, `make lp`, `make lp-checks`,
`make lp-xprop`, `make views-lp` and `make publish-views-lp`,
`make views-spef-check-lp`, `make signoff-run-lp`, `make lp-trial`,
`make ir-endfed-lp` and `make lp-picture` (the low-power database),
`make compact-placed`, `make compact`, `make compact-checks`,
`make compact-outline-test`, `make mode-stop-check`, `make views-compact`
and `make publish-views-compact`, `make views-spef-check-compact`,
`make signoff-run-compact`, `make ir-endfed-compact` and
`make compact-picture` (the compact derivative),
`make spare-reach`, `make spare-check`,
`make views-spef-check`, `make worst-paths`,
`make picture`, `make equivalence`, `make bench`, `make model-check`. The
layout stages save one database each under build/pnr/, build/eco/,
build/lp/ and build/compact/, and a
stage runs again only when its inputs change. build/ may be a link to a
folder elsewhere.

The project needs the sign-off command `signoff` (version 1.6 or later), the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under $PDK_ROOT,
the OpenROAD flow platform files under $FLOW_HOME, OpenSTA (`sta`), Python 3
with NumPy, pytest and the klayout module, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names with their
versions and steps.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-accurate reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs, the metal-only trial's change file, the outlines that the floorplan stage must refuse |
| tests/faults/ | planted faults of the review's findings, of the counter fix and of the behaviour before the function mends |
| eco/ | the counter fix: patches of the RTL, model, bench and design description, and the metal-only change file of release 1.4 |
| tests/kit_update/ | test of the updated kit's copy |
| tb/ | testbench, SRAM simulation models, scan and four-state benches |
| constraints/ | SDC by mode |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout stages, spare stage, kit update, ECO and metal-only stages, hand-off views, studies, the base's released pin list |
| scripts/ | floorplan, spare, clock, hold-area and ECO checks, spare list, studies, region densities, picture |
| signoff/ | sign-off configurations, limits, faults, studies |
| views/ | committed hand-off views of the three delivered databases |
| runs/ | run table and records |
