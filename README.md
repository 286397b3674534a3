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

The picture shows the routed design (cells only): the two history SRAMs on the west, the
four lane SRAMs in two rows around the central channel that holds the
engine, inputs on the west edge, the output on the east edge, and the
register port, clocks, resets and test ports on the south edge.

## Release

Release 1.0 is commit 971eac6. `make signoff SIGNOFF_FLAGS=--release` ran
from a clean checkout standing beside the locked limits (at 9b6d1d9, which
differs from 971eac6 only in run records, documents and one recorded
figure) and gave SIGNOFF PASS for pdsch_jd, with every own check of both
databases passing. pdsch_jd_eco failed only its record check, for the ECO's
goal figure that the figure run had not written; once recorded (971eac6),
its sign-off with the release bars in the same checkout gave SIGNOFF PASS
(run release-1.0). signoff/pending and tb/pending are empty. Later commits
change only documents and run records.

Two databases are delivered. The base layout is signed off on the original
kit. The ECO database absorbs the kit update (eight banned cells, met1 to
met3 capacitance raised by 15%) by a scripted ECO on the signed-off routed
base, and is signed off on the updated kit. Both come with GDS, netlist,
abstract LEF, Liberty timing views and SPEF for each corner, a standalone
SDC and the pin order (views/README.rst); doc/integration.rst holds the
notes for the chip top.

## Targets and results

The table gives each target against the figures of the release run,
release-1.0, unless a row names another run (runs/README.rst lists the runs
and their records). The base is timed with the original kit, the ECO with
the updated kit. SRAM timing and power rest on the macros' typical-only
views and are estimates.

| Target | Limit | Base, original kit | ECO, updated kit |
|---|---|---|---|
| Sign-off command with the release bars | SIGNOFF PASS | SIGNOFF PASS, 32 checks (frozen, levels not applicable) | SIGNOFF PASS, 32 checks (levels, faults not applicable) |
| Project's own checks | all pass | floorplan, scan shift, four-state, clock, hold area pass | the same, and the ECO count and the planted replacement pass |
| Throughput, clk_core cycles per symbol | at most 325 | 308 | 308 |
| Bench runs against the reference model | all pass | 12 of 12 | 12 of 12 |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 15 of 20 | the same |
| Coverage, lines / branches | 90% | 100% / 99.3% | the same |
| Planted faults of the review's findings | every one caught | 15 of 15 | (base configuration) |
| Setup slack at ss_100C_1v60, 5% OCV, 0.4 ns, func / shift | at least 0 | +0.929 / +2.775 ns | +0.791 / +2.426 ns |
| Hold slack, every corner | at least 0 | +0.073 ns (ff_n40C_1v95) | +0.079 ns (ff_n40C_1v95) |
| clk_core insertion at ss with OCV, latest sink | at most 3.5 ns | 3.182 ns | 3.294 ns |
| clk_core skew at ss with OCV | at most 0.7 ns | 0.585 ns (sign-off's own figure 0.338 ns) | 0.619 ns (0.384 ns) |
| Clock-pin slew at typical | at most 150 ps | 138 ps | 148 ps |
| Port budgets from the mean clock arrival | as specified | met, port skew 0.137 ns | met, port skew 0.153 ns |
| Outline | 1.5:1 at 45%, 4,700,000 to 4,726,000 um2 | 2660.18 x 1776.16 um (4,724,905 um2), 45.01% | the same |
| Static IR drop per rail, 6 mW per SRAM | at most 2% | 1.0 mV (0.064%) with ideal met5 straps; 6.0 mV (0.375%) fed at the strap ends (ir-endfed-1, release-3's grid) | 1.0 mV (0.064%) |
| Hold buffers | under 8% of cell area | 211, 0.13% | 219, 0.14% |
| Signals on met1 to met4 | met5 grid only | no signal wire on met5 | the same |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass, antennas pass | 0 DRC, LVS pass, antennas pass |
| Macro area | at least 1,519,000 um2 | 1,519,579 um2 | the same |
| Cells | about 36,000 planned, 72,000 ceiling | 48,675 synthesized, 63,211 placed and routed | 63,220 |
| Banned cells | none left | none (section 11 of the specification) | none |
| ECO changes | at most 8% of instances | | 9 of 63,211 (0.014%): 8 hold buffers, 1 slew buffer; frozen ports, pins, pin order, outline, logic, clock tree and placement pass |
| Power on the workload at ss | (reported) | 107.4 mW | 108.9 mW |

## Status

Closed in this release:

- The outline is a constant of the floorplan, 2660.18 x 1776.16 um, and the
  floorplan keeps the sizing from the cell area as a check (45.01%).
- The kit update is a Python script (flow/kit_update.py) that writes an
  updated copy of the kit under build/; its entry-by-entry test runs in CI
  and fails on an unchanged copy (kit-update-1).
- The signed-off layout of release-3 was timed with the updated kit
  (impact-1): every sign-off timing check passed, but clk_core insertion
  rose to 3.519 ns, over 3.5 ns. The clock tree was reworked (two inverters a
  branch at the root and the two levels below it) and signed off again as
  release-4, whose only failure was the record of release-3's figures. It
  reaches 3.294 ns with the updated kit.
- The base is signed off on the original kit with the eight banned cells
  excluded from every repair step, and the clock delay buffers excluded from
  hold repair, so that the ECO's 8% budget is not used up by delay cells
  (review finding R9). Synthesis does not bar them and maps one mux2i_1,
  which the placement's repair resizes, so the ECO finds no banned instance
  in the base. A synthesis with the eight barred gives 94 fewer cells and
  953 um2 less area (cell-set-1).
- The ECO (`make eco`) runs on the signed-off routed base with the updated
  kit and adds nine buffers (eco-1). The replacement of banned cells was
  exercised on a copy of the start with each of the eight planted.
- Hand-off views of both databases, with the small ones committed under
  views/ and checked by the sign-off's rebuilt check; integration notes in
  doc/integration.rst.
- Fifteen planted faults of the review's function findings, each caught by
  the bench; the stall run was made to catch a missed resynchronisation
  (S1), which it did not before.
- The IR drop with the supplies fed only at the met5 strap ends
  (ir-endfed-1), the SRAMs' derate margin at ss (sram-derate-1), the
  exceptions table of the specification, and the worst paths of each
  sign-off run.

Open and known weaknesses:

- The cell count, 48,675 synthesized, is 35% above the plan's 36,000 (the
  eight scaling multipliers take about 11,500 cells), under the ceiling of
  72,000.
- The clock tree differs from the plan's clkbuf_16 trunk (specification,
  section 9). With the updated kit the clock-pin slew at typical keeps only
  2 ps under its 150 ps limit.
- The SRAMs have typical-only views; their late derate margin at ss is
  10.97 times the typical view on release-3's layout (sram-derate-1). The
  end-fed IR figure was measured on release-3's layout, whose grid is the
  same.
- Equivalence against the RTL is not a full proof: 1,176 of 32,660 compare
  points rest on random cycles, as the sign-off reports. Six mutants survive
  (runs/mutants-1.rst).
- The ECO's sign-off reads the eight banned cells' Liberty views, copied from
  the original kit, as extra libraries, only to read the synthesized
  reference netlist, which holds the one mux2i_1; the layout's views lack
  them.
- The Liberty timing views leave out exceptions with -through or -to. Their
  SPEF is now extracted as the sign-off extracts it and equals the sign-off's
  at every corner (545.110 pF at ss in run spef-1, which gives the cause of
  the earlier 10% excess). The Liberty views committed in views/ are still
  those of the earlier SPEF until they are published again.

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
`signoff run --early` on the placed DEF, and the test of the updated kit's
copy against the installed kit. `.ci/run` installs the Python packages and
calls it; it takes about 8 minutes.

`make signoff` rebuilds every result from a clean checkout: synthesis, every
layout stage and the GDS of the base, the updated kit's copy, the ECO on the
base's routed database, and the hand-off views of both databases. It then
runs the project's own checks on both (floorplan and scan check, scan shift
simulation of the routed netlist, four-state run of the RTL, clk_core
insertion, skew and clock-pin slew, hold-buffer area, and for the ECO the
change count and the replacement of planted banned cells) and the whole
sign-off command for each configuration, signoff/pdsch_jd.toml and
signoff/pdsch_jd_eco.toml, in about 75 minutes and up to 30 GB.
`SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `SIGNOFF_FLAGS=--release`
applies the release bars.

Other targets: `make synth`, `make placed`, `make final`, `make gds`,
`make kit-update`, `make eco`, `make views` (and `make publish-views` to copy
the small views into views/), `make impact` (the base timed with the updated
kit), `make ir-endfed`, `make sram-derate`, `make worst-paths`,
`make picture`, `make equivalence`, `make bench`, `make model-check`. The
layout stages save one database each under build/pnr/ and build/eco/, and a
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
| tests/cases/ | generated stimulus and expected outputs |
| tests/faults/ | planted faults of the review's findings |
| tests/kit_update/ | test of the updated kit's copy |
| tb/ | testbench, SRAM simulation models, scan and four-state benches |
| constraints/ | SDC by mode |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout stages, kit update, ECO stages, hand-off views, studies |
| scripts/ | floorplan, clock, hold-area and ECO checks, studies, picture |
| signoff/ | sign-off configurations, limits, faults, studies |
| views/ | committed hand-off views of both databases |
| runs/ | run table and records |
