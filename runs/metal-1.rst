================================================
metal-1: spare inverter pair on the ECO database
================================================

The metal-only stage (flow/metal_eco.mk, flow/metal_eco.tcl) was tried on
the ECO database with the change file tests/cases/metal_trial.txt. The
stage copies build/eco (11_final.odb, final.def and its extraction) into
build/metal, applies the edits of the change file, reroutes the touched
nets on met1 to met4, checks the result and writes final.def, final.v,
final_pg.v and final.gds with the updated kit. The copy was taken from the
ECO of the current working tree, which carries the 136 spare groups (its
11_final.odb and final.def kept the same checksums for the whole run).
`make metal-trial` took 32 s: the stage 24 s, the GDS about 7 s. The study
sign-off pdsch_jd_metal took 41 minutes, while the base's sign-off ran on
the same machine.

Choice of net
=============

A scan of the ECO database's own timing (its final extraction under the
flow constraints, which cover func and shift) listed, for every spare
group, the signal nets whose driver and loads lie within 40 um in x and in
y of the group's first inverter and that have one to three loads and no
port, SRAM or clock pin. The scan was a scratch script and is not
committed. The closest candidates with over 9 ns of setup slack are given
below, with the slack through the net's driver and the largest distance
from the group's first inverter to a pin's cell.

=====  ===========  ========  ========  ========  =======  =======
Group  Net          Distance  Setup ss  Setup ff  Hold ss  Hold ff
=====  ===========  ========  ========  ========  =======  =======
068    _022070_     28.4 um   +9.323    +11.465   +1.750   +0.569
071    _010894_     24.2 um   +9.793    +11.619   +1.270   +0.374
073    _000589_     54.2 um   +9.563    +11.459   +1.633   +0.486
072    _024077_     57.1 um   +9.212    +11.372   +1.957   +0.561
=====  ===========  ========  ========  ========  =======  =======

Slacks are in ns. Group 001's register-port nets on clk_reg had over 46 ns
of setup slack, but a net of the core clock was taken as the more usual
case. _022070_ of group 068 was chosen for its hold slack, the largest of
the close candidates. It is the output of the nand3 _061860_ in
u_build.u_gain, between the register capture_valid and the enables (DE)
of product_real, through the nor2 cells _061903_ and _061861_. The path
is non-critical: it leaves 9.3 ns of the 12.8 ns clk_core period unused
at ss, and its hold slack at ff is seven times the design's worst (0.079
ns). An inverter pair adds delay, so it can only raise the hold slack.

Change
======

The change file takes both inverters of group 068 into use. Their inputs
leave the tie net spare_068_low, and the pair is put in series between
_061860_ and both loads of _022070_:

::

  spare    spare_068_inv_0
  spare    spare_068_inv_1
  net      metal_trial_inverted
  net      metal_trial_restored
  connect  spare_068_inv_0/A  _022070_
  connect  spare_068_inv_0/Y  metal_trial_inverted
  connect  spare_068_inv_1/A  metal_trial_inverted
  connect  spare_068_inv_1/Y  metal_trial_restored
  connect  _061903_/B         metal_trial_restored
  connect  _061861_/B         metal_trial_restored

The stage report (build/metal/1_metal.rpt) gives the following:

::

  spares used                               2  spare_068_inv_0 spare_068_inv_1
  touched nets                              4  _022070_ spare_068_low metal_trial_inverted metal_trial_restored
  wires removed                             2
  nets rerouted                             4
  placement changes, fill included          0
  router violations                         0
  antenna violations                        0
  signal wire on met5 (um)               0.00

The router moved no other net. The touched nets' wires are given below, in
um by layer, before and after the change. None of them has wire on met4 or
met5.

======================  =======  =======  =======  =======  ====
Net                     Layout   met1     met2     met3     Vias
======================  =======  =======  =======  =======  ====
_022070_                start    17.24    1.70     0        5
_022070_                final    16.10    9.86     0        4
spare_068_low           start    47.62    16.32    0        32
spare_068_low           final    45.20    15.98    0        30
metal_trial_inverted    final    6.32     1.70     0        4
metal_trial_restored    final    3.56     15.98    2.76     8
all four                start    64.86    18.02    0        37
all four                final    71.18    43.52    2.76     46
======================  =======  =======  =======  =======  ====

The touched nets went from 82.9 um to 117.5 um of wire. A separate
comparison of build/metal/start.def with build/metal/final.def (a scratch
script) found all 397,969 components, fill included, with the same
master, place and orientation, the special nets, pins and die area
unchanged, and only the four nets above with other wiring.

Timing
======

The stage times the start with the ECO's own extraction, and the result
after extracting it again with the updated rules. The worst slacks of the
layout did not move:

::

  corner  setup WNS    setup TNS   hold WNS     hold TNS
  slow        0.525        0.000      0.369        0.000
  fast        4.540        0.000      0.079        0.000

The slack through the changed pins moved as below (ns).

==============  ======  ========  ========  =======  =======
Pin             Layout  Setup ss  Setup ff  Hold ss  Hold ff
==============  ======  ========  ========  =======  =======
_061903_/B      start   +9.323    +11.465   +1.750   +0.569
_061903_/B      final   +9.087    +11.395   +1.939   +0.628
_061861_/B      start   +9.359    +11.498   +1.947   +0.634
_061861_/B      final   +9.139    +11.429   +2.137   +0.696
==============  ======  ========  ========  =======  =======

At ss the inverters take 0.191 ns and 0.100 ns, and setup through the net
fell by 0.236 ns. The sign-off's slack check was also run on the ECO
database itself (`--only slack`, in build/metal/signoff_eco_slack). Every
slack figure equals the trial's but func setup at ff, which is 10 fs lower
(4.589517 to 4.589507 ns).

========================  ==========  ==========
Sign-off figure (ns)      ECO         metal-1
========================  ==========  ==========
setup, func, ss           +0.731      +0.731
setup, shift, ss          +3.317      +3.317
setup, func, ff           +4.590      +4.590
hold, ff (both modes)     +0.074      +0.074
hold, ss (both modes)     +0.356      +0.356
========================  ==========  ==========

Sign-off
========

`make metal-signoff` ran `signoff run signoff/pdsch_jd_metal.toml -j 4`
into build/signoff/pdsch_jd_metal. Every check that judges the layout
passed. The only failure is the record check:

::

  PASS  frozen       6 of 6 items passed, 428 s
  PASS  routing      5 of 5 items passed, 1403 s
  PASS  drc          3 of 3 items passed, 1999 s
  PASS  lvs          11 of 11 items passed, 1217 s
  PASS  equiv        6 of 6 items passed, 260 s
  PASS  slack        45 of 45 items passed, 464 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pdsch_jd_metal: run once with --record, and commit it
  SIGNOFF FAIL pdsch_jd_metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check held base layers, logic, ports, pins, pin order and
outline against the start (0 changes each), with cells_added,
cells_removed, cells_resized and cells_moved all 0 and nets_rerouted 4.
The record check failed because the new configuration had no figures in
runs/signoff.csv yet, which is not a fault of the layout.

The whole sign-off then ran again with `--record -j 4` on the same layout
(build/metal/signoff_record.log, 40 minutes beside the ECO's figure run).
It wrote the pdsch_jd_metal rows of runs/signoff.csv, and every check
passed:

::

  PASS  frozen       6 of 6 items passed, 370 s
  PASS  slack        45 of 45 items passed, 540 s
  PASS  lvs          11 of 11 items passed, 1579 s
  PASS  routing      5 of 5 items passed, 1614 s
  PASS  drc          3 of 3 items passed, 1919 s
  SIGNOFF PASS pdsch_jd_metal: 30 passed; not applicable: rebuilt, levels, faults, record

A third run, `make metal-signoff` without `--record`, then judged the
same layout against those rows (build/metal/signoff.log, 42 minutes beside
the release run), and every check passed, the record check among them:

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pdsch_jd_metal: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the ECO database's, but for the wire: setup +0.731 ns
(func, ss), +3.317 ns (shift, ss), hold +0.074 ns (ff), clock-pin slew
125 ps at tt, 112.6 mW, 3,040,520 um of wire against 3,040,490.

Checks of the stage and the spare check
=======================================

The stage's own guards were each run once on a bad input, in scratch
folders under build/metal. Each failed the stage:

::

  [ERROR FLW-0951] ..., line 1: spare_068_inv_0 is a spare that no spare line takes into use
  [ERROR FLW-0951] ..., line 2: _022070_ is driven by _061860_ already
  [ERROR FLW-0954] _061903_/B is left open
  [ERROR FLW-0951] ..., line 1: spare_068_inv_1/A is off its tie nets
  [ERROR FLW-0956] 1 instances added, removed, moved or resized, see .../1_metal.rpt

The fourth ran the trial's result as the start, so the spare was in use.
The fifth ran a copy of the stage that flips one filler's orientation
after routing.

scripts/check_spares.py passed on the trial's final.def and listed the
two inverters as used:

::

  2 spares in use (output loaded, every input on a net): spare_068_inv_0 spare_068_inv_1
  check_spares: PASS

The check did not judge a used spare's inputs at all, so a used spare with
an open input passed. It now fails such a spare. `make
metal-spare-check-test` leaves spare_068_inv_0/A off the net in a copy of
the final DEF, and the check fails there (the check as it was passed
that copy):

::

  FAIL spare_068_inv_0/A is open, and spare_068_inv_0 is in use
  check_spares: FAIL (1 faults)

Not run
=======

- The layout's own checks (clock, hold area, scan shift, floorplan) were
  not run on the trial's database, and no hand-off views were written.
- The stage's fails on router violations, antenna violations and met5
  wire (FLW-0957 to FLW-0959) were not seen on a bad input. The trial had
  none of them.
- The whole sign-off of the ECO database of this working tree was not
  run here, only its slack check. The figures above compare with that.
