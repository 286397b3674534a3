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

## Targets and results

The table gives each target against the figure of the latest full sign-off
run from a clean checkout and the run that gave it (runs/README.rst lists
the runs and their records). SRAM timing and power rest on the macros'
typical-only views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off command, every mode and corner | SIGNOFF PASS | SIGNOFF PASS (28 checks; lock, frozen, rebuilt, levels, faults, record not applicable) | release-3 |
| Project's own checks | all pass | floorplan, scan shift, four-state, clock, hold area pass | release-3 |
| Throughput, clk_core cycles per symbol | at most 325 | 308 | release-3, bench workload |
| Bench runs against the reference model | all pass | 12 of 12 | release-3 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | release-3 |
| Coverage, lines / branches | 90% | 100% / 99.3% | release-3 |
| Setup slack, ss_100C_1v60 with 5% OCV, 0.4 ns | at least 0 | func +0.885 ns, shift +2.56 ns | release-3 |
| Hold slack, every corner | at least 0 | +0.035 ns (ff_n40C_1v95) | release-3 |
| clk_core insertion at ss with OCV, latest sink | at most 3.5 ns | 3.401 ns | release-3, clock check |
| clk_core skew at ss with OCV | at most 0.7 ns | 0.610 ns (sign-off's own figure 0.326 ns) | release-3, clock check |
| Clock-pin slew at typical | at most 150 ps | 135 ps | release-3, clock check |
| Port budgets from the mean clock arrival | as specified | met; port skew 0.136 ns | release-3 |
| Outline | 1.5:1 at 45% | 2660.2 x 1776.2 um (1.498:1), 45.0% at the floorplan | release-3 |
| Static IR drop per rail, 6 mW per SRAM | at most 2% | 1.0 mV (0.064%), supplies ideal at the block's met5 pins | release-3 |
| Hold buffers | under 8% of cell area | 96 buffers, 0.06% | release-3 |
| Signals on met1 to met4 | met5 grid only | met5 signal wire 0 um | release-3 |
| DRC, LVS, antennas | clean | 0 DRC, LVS pass, antennas pass | release-3 |
| Macro area | at least 1,519,000 um2 | 1,519,579 um2 | release-3 |
| Cells | about 36,000 planned, 72,000 ceiling | 48,675 synthesized, 62,856 placed and routed | release-3 |
| Weighted ECO estimate (R9) | at most 5% of instances | 1.59% (no banned instance left) | release-3 |
| Kit update ECO | no banned cell, at most 8% changed | not started | |

## Status

The pre-ECO design passed the sign-off command and all of the project's own
checks in one `make signoff` from a clean checkout (release-3, commit
9fb10b0). `make views` writes the hand-off views of that layout (GDS, abstract
LEF, SPEF, a Liberty timing view for each corner, netlist, SDC) into
build/views; the timing views count the clock ports' driving cell and leave
out exceptions with -through or -to, so the top should treat them as
slightly pessimistic. The later kit update and its ECO have not been
started, so no views for the updated kit exist yet. The cell count is about
35% above the plan's 36,000 (the eight scaling multipliers of the lanes take
about 11,500 cells); it stays under the ceiling of the limits. The IR drop
figure takes the supplies as ideal at every met5 pin shape of the block, as
a block sees its top's grid, and the SRAM figures rest on typical-only views.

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
supplies, the banned-cell estimate), the floorplan and scan check, and
`signoff run --early` on the placed DEF. `.ci/run` installs the Python
packages and calls it; it takes about 8 minutes.

`make signoff` rebuilds every result from a clean checkout (synthesis, every
layout stage, GDS) and runs the project's own checks (floorplan and scan
check, scan shift simulation of the routed netlist, four-state run of the
RTL, clk_core insertion and skew, hold-buffer area) and the whole sign-off
command, in about 35 minutes and up to 30 GB. `make signoff
SIGNOFF_FLAGS=--record` also writes runs/signoff.csv. Other targets:
`make synth`, `make placed`, `make final`, `make gds`, `make views`, `make picture`,
`make equivalence`, `make bench`, `make model-check`. The layout stages save one
database each under build/pnr/, and a stage runs again only when its inputs
change. build/ may be a link to a folder elsewhere.

The project needs the sign-off command `signoff` (version 1.6 or later), the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under $PDK_ROOT,
the OpenROAD flow platform files under $FLOW_HOME, Python 3 with NumPy and
pytest, and the synthesis, layout, simulation and equivalence tools that
tools/README.rst names with their versions and steps.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-accurate reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs |
| tb/ | testbench, SRAM simulation models, scan and four-state benches |
| constraints/ | SDC by mode |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout stages |
| scripts/ | floorplan, clock and hold-area checks, picture |
| signoff/ | sign-off configuration, limits and open items |
| runs/ | run table and records |
