# PDSCH_JD

PDSCH_JD is the HS-PDSCH multicode joint detector of a two-antenna HSPA+
modem, on sky130 (sky130_fd_sc_hd and six sky130 SRAM macros) at 78.125 MHz.
For every 16-chip symbol it takes the despread values of the fifteen SF16
codes from each antenna's rake, removes the interference between codes and
from the neighbouring symbols by parallel interference cancellation in four
complex multiply-accumulate lanes, and sends fifteen soft symbols to the
demapper. The block is hardened flat as one level, so flat timing across a
hierarchy does not apply to it.

![Placed layout](runs/placed.png)

The picture shows the placed design: the two history SRAMs on the west, the
four lane SRAMs in two rows around the central channel that holds the
engine, inputs on the west edge, the output on the east edge, and the
register port, clocks, resets and test ports on the south edge.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it (runs/README.rst lists the runs).
The design is not signed off.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, clk_core cycles per symbol | at most 325 | 308 | bench, workload |
| Bench runs against the reference model | all pass | 12 of 12 | bench |
| Synthesized netlist equal to the RTL | proved | equivalent | CI, equivalence |
| Cells (planned about 36,000; ceiling 72,000) | | 48,489 synthesized, 59,133 placed | place-3 |
| Outline | 1.5:1 at 45% | 2681.8 x 1789.8 um (1.498:1), 45.0% | place-3 |
| Macro area | at least 1,519,000 um2 | 1,519,579 um2 | place-3 |
| Placed setup slack, func, ss_100C_1v60, OCV 5%, 0.4 ns | at least -0.64 ns | +0.74 ns (estimated wires) | place-3 |
| Placed setup slack, shift | met | +17.9 ns | place-3 |
| Weighted ECO estimate (R9) | at most 5% of instances | 1.70% | place-3 |
| Clock insertion at ss with OCV | at most 3.5 ns | not yet measured on the final layout | |
| Clock skew at ss with OCV | at most 0.7 ns | not yet measured on the final layout | |
| Setup and hold after routing, every mode and corner | met | not yet run | |
| Static IR drop per rail | at most 2% | not yet run by sign-off | |
| Hold buffers | under 8% of cell area | not yet measured | |
| Signals on met1 to met4 | met5 grid only | set in the flow | place-3 |
| Kit update ECO | no banned cell, at most 8% changed | not started | |

Open items stand in signoff/pending with their figures.

## Build and test

The test command is

    make ci

It runs the reference model's own checks, `signoff run signoff/pdsch_jd.toml
--only lock,design,bench` (the bench against the model), synthesis, the
equivalence proof of the synthesized netlist against the RTL, the layout flow
through detailed placement with its checks (unconstrained endpoints,
unmatched constraints, illegal macros, open supplies, the banned-cell
estimate), the floorplan and scan check, and `signoff run --early` on the
placed DEF. `.ci/run` calls it after installing the Python packages.

Other targets: `make synth`, `make placed`, `make picture`, `make eqcheck`,
`make bench`, `make model-check`. The layout stages save one database each
under build/pnr/, and a stage runs again only when its inputs change.
build/ may be a link to a folder elsewhere.

The project needs the sign-off command `signoff` (version 1.6 or later), the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under $PDK_ROOT,
the OpenROAD flow platform files under $FLOW_HOME, Python 3 with NumPy, and
the synthesis, layout, simulation and equivalence tools that tools/README.rst
names with their versions.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-accurate reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs |
| tb/ | testbench and the SRAM simulation models |
| constraints/ | SDC by mode |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout stages |
| scripts/ | floorplan and scan check, picture |
| signoff/ | sign-off configuration and limits |
| runs/ | run table and records |
