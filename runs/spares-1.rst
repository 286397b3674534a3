=======================================
spares-1: spare cell groups in the base
=======================================

The release 1.0 layout had no spare cells, so no functional change could be
made on the metal layers alone. This run added the spare stage (5_spares,
flow/spares.tcl) between scan stitching and detailed placement, built the
base from the floorplan to the final views in build/pnr with the clock
change of run clock-3, and ran the kit-update ECO on it in build/eco. The
stage and its settings are described in the PDSCH_JD Specification,
section 12.

1 Placement of the groups
=========================

The stage bins the placed cells and the signal pins at 10 um, widens each
bin by 120 um, and covers what results with groups. Of the checkerboard's
two phases the second needed fewer groups and was kept::

  Lattice phase 0: 145 groups, 93 on the lattice
  Lattice phase 1: 136 groups, 94 on the lattice
  Spare groups: 136 at a pitch of 134.0 um
  Spare cells: 1496 in 136 groups, with 136 tie cells

The stage legalises the groups with the placed cells, which moved cells by
1.0 um on average, and then fixes them. Every one of the 1,632 spare and
tie cells stands in the routed base and in the ECO database exactly where
the stage's list (spares.txt) put it.

2 Spare check
=============

scripts/check_spares.py reads a DEF and the settings. On the placed layout
(make spare-check) and on the routed base (make final-spare-check) it gave
the following lines, identical apart from the cell area.

::

  Group contents
    136 groups of 11 spares and a tie cell
  Ties
    3672 spare inputs tied
  Reach
    ... farthest 144 um from a group centre (... limit 150 um)
    every spare within 25.4 um of its group centre
  Area
    spares 18207 um2 against 650739 um2 of standard cells: 2.80% (from 1 to 3%)   (placed)
    spares 18207 um2 against 744263 um2 of standard cells: 2.45% (from 1 to 3%)   (routed)
  check_spares: PASS

On the ECO database with the updated kit's LEF (make eco-spare-check) it
passed with the same figures and 744,293 um2 of standard cells. The ECO
count found no cell moved (moved 0), so no spare moved.

make spare-check-test copies the placed DEF without the group nearest the
core's centre and requires the check to fail on it. It did::

  === placed layout without spare group 071, which must fail
    FAIL 733 bins of cells are beyond 150 um from every group, such as 1170 885 um (153 um), ...
  check_spares: FAIL (1 faults)
  spare-check-test: passed

The floorplan check reports the starting utilization with the spares and
keeps the spare flops off the chains::

  starting utilization 45.0% (target 45%)
  starting utilization with 18207 um2 of spare groups 45.4%
  10748 of 10748 scan flops on 8 chains
  272 spare scan flops off the chains, SCE and SCD tied low
  check_floorplan: PASS

3 Layout
========

The table gives the flow's final report (slow corner setup with 0.4 ns of
uncertainty, fast corner hold) and the own clock check (insertion and skew
at ss with OCV, slew at tt) beside release 1.0's.

=================================  ============  ============  ============  ============
Figure                             rel-1.0 base  spares-1      rel-1.0 ECO   spares-1 ECO
=================================  ============  ============  ============  ============
setup, flow final report (ns)      +0.752        +0.732        +0.569        +0.525
hold, flow final report (ns)       +0.069        +0.070        +0.078        +0.079
clk_core insertion, ss (ns)        3.182         3.221         3.294         3.317
clk_core skew, ss (ns)             0.585         0.562         0.619         0.594
clock-pin slew, tt (ps)            138           122           148           131
ECO changes                        -             -             9             8
=================================  ============  ============  ============  ============

The ECO added three buf_1 and five clkbuf_1 as hold buffers (0.01% of the
start), and changed no spare. The spares keep the clock check's sink count
at 10,513, because their clock pins are tied and not on the tree.

4 Not run
=========

The sign-off command's figures of these layouts are those of the release
1.1 run. The groups' reach is measured to the placed cells of the layout,
not to the nets that a future change will touch.
