===================================
eco-1: kit-update ECO on release-4
===================================

`make eco` ran on the base layout of release-4 with the updated kit of
kit-update-1, and the ECO's own checks and sign-off configuration were run
on its result. The whole ECO took 44 s: replacement 9 s, repair 6 s,
incremental routing 7 s, final views 13 s, GDS about 10 s.

The base holds no banned instance, so the replacement stage replaced
nothing. The repair stage read the start's wires extracted with the updated
rules (setup +0.569 ns and hold +0.078 ns in its own timing) and found one
slew violation and no setup or hold violation. The electrical repair added
one buf_1. The hold repair padded ten endpoints that met hold by less than
its allowance for coupling and variation with eight clkbuf_1, although none
was below its 0.02 ns margin. The ECO rerouted 21 nets and left every other
cell where it was. The own count gives the changes below.

::

  counted    cells of sky130_fd_sc_hd__* but fill, tap and decap; SRAMs left out
  start        63211  build/eco/start.def
  final        63220  build/eco/final.def
  added            9  hold18637 ... hold18644 load_slew18636
  removed          0
  resized          0
  moved            0
  changes          9  added, removed and resized: 0.01% of the start (limit 8%)
  banned           0
  ECO COUNT PASS

The own checks of the ECO database, under the updated kit, gave the
following figures.

===================================  ================  ================
Figure                               release-4 (base)  eco-1
===================================  ================  ================
clk_core insertion / skew, ss (ns)   3.182 / 0.585     3.294 / 0.619
clock-pin slew, tt (ps)              138               148
hold buffers, share of cell area     211, 0.13%        219, 0.14%
scan shift, 8 chains                 pass              pass
floorplan and scan check             pass              pass
===================================  ================  ================

The sign-off configuration pdsch_jd_eco ran on the same ECO result in a
scratch checkout, first with the function, logic, timing and layout groups
and the goals (23 checks passed, eco_change_share 0.000142), then with the
decks (DRC and LVS passed). Setup is +0.791 ns in func and +2.426 ns in
shift at ss, and hold +0.079 ns at ff, the same as the unchanged base timed
with the updated kit (impact-1). The frozen check holds ports, pins, pin
order, outline, logic, clock tree and placement: no start cell moved or was
removed.

Replacement exercised
=====================

`make eco-plant-test` planted each of the eight banned cells in a copy of
the start, two of each delay cell, one mux2i_1 and two mux4_1 (built from
mux2 cells with tied selects, so that the function holds), routed the copy,
and ran the replacement stage and the count on it. The count failed on the
planted layout and passed after replacement:

::

  banned       1  sky130_fd_sc_hd__mux2i_1
  banned       2  sky130_fd_sc_hd__mux4_1
  ECO COUNT FAIL: 15 banned instances in build/eco_plant/final.def
  ...
  replaced                                                                 15
  grown, legalised                                                          1
  ECO COUNT PASS

Every planted delay cell became a buf_2, the mux2i_1 a mux2i_2 and the
mux4_1 cells mux4_2. A whole ECO on the planted start also routed clean,
with 27 changes. The sign-off of the ECO cannot read a layout that holds a
banned cell, because the updated kit's LEF, GDS and CDL lack them; that
was not run on the planted layout.

Notes
=====

The synthesized netlist, the sign-off's reference for equivalence, holds
the one mux2i_1 that synthesis mapped (cell-set-1). The ECO configuration
reads the eight cells' Liberty views, copied from the original kit, as extra
libraries so that the reference can be read; the layout's views still lack
them. The same ECO run on release-3's layout during development passed every
check but the own clock check (insertion 3.519 ns), as impact-1 found.
