======================================================
reach-1: spare groups near the register bank and lanes
======================================================

The spare stage spreads its 136 groups over every standard-cell region of
the core, so the sparse north and east margins hold as many groups per
area as the central channel, where the lanes' logic stands. A metal-only
change to the register bank or to a lane can only use the groups within
reach of that unit's cells. This run counts them on the ECO database of
release 1.1 (build/eco/final.def, with the updated kit's cell LEF and the
SRAM LEFs). The spare groups are described in the PDSCH_JD Specification,
section 12.

1 Method
========

scripts/spare_reach.py reads the components and the net connections of a
routed DEF and takes the spare prefix, the groups' functions and the
150 um reach from the flow settings. A unit is the set of instances whose
names start with u_regs. or gen_lane[N]. (the DEF escapes the brackets).
The SRAM macro of each lane is listed and left out of the count and the
distances. Distances are Manhattan, from the centre of each cell of the
unit to the centre of each group, where a group's centre is the middle of
the box around its cells' centres, as in the spare check. A spare is free
when no other pin is on its output nets and its inputs are on its own
group's tie nets. The script fails when a unit has no cell, when the DEF
has no spare group, or when a component or net statement, a LEF macro or a
group's tie cell is missing or cannot be read.

``make spare-reach`` (flow/spare_reach.mk) ran it in 7 s and wrote
build/records/spare_reach.txt. Its summary lines were::

  # 136 spare groups in build/eco/final.def, 1496 free spares, reach 150 um
  u_regs         179 cells    7 groups within 150 um  farthest cell  132.1 um
  gen_lane[0]    922 cells   21 groups within 150 um  farthest cell  135.1 um
  gen_lane[1]    912 cells   15 groups within 150 um  farthest cell  134.8 um
  gen_lane[2]    909 cells   17 groups within 150 um  farthest cell  135.1 um
  gen_lane[3]    822 cells   12 groups within 150 um  farthest cell  136.6 um
  spare_reach: PASS

2 Results
=========

The table gives each unit's cells, bounding box (lower left and upper right
corners in um), the groups within 150 um with their free spares, the
nearest of those groups and the largest distance from a cell of the unit to
its nearest group.

===========  =====  ===========================  ======  ====  ==========  =========
Unit         Cells  Bounding box (um)            Groups  Free  Nearest     Farthest
                                                               group (um)  cell (um)
===========  =====  ===========================  ======  ====  ==========  =========
u_regs       179    483.5 21.8, 791.7 342.7      7       77    012, 2.3    132.1
gen_lane[0]  922    749.8 889.4, 2026.3 1651.0   21      231   072, 1.4    135.1
gen_lane[1]  912    1533.6 916.6, 2392.5 1659.2  15      165   098, 1.7    134.8
gen_lane[2]  909    749.8 125.1, 2019.9 933.0    17      187   048, 2.9    135.1
gen_lane[3]  822    1533.6 127.8, 2103.6 957.4   12      132   061, 3.9    136.6
===========  =====  ===========================  ======  ====  ==========  =========

Every spare of the ECO database is free, and each group within reach
offers its full set of 11 spares. The register bank at the south edge has
groups 012, 001 and 030 within 18 um. The lanes share groups in the
channel between them. Group 073, for example, is within reach of all four
lanes. Counted from the report, 52 of the 136 groups are within 150 um of
at least one of the five units, and the other 84 serve only the rest of
the logic. Every cell of the five units lies within 137 um of a group's
centre, under the 150 um limit.

On a copy of the DEF with the spare components removed from COMPONENTS,
the target failed as it should::

  spare_reach: FAIL: no spare group (spare_NNN_) in /tmp/sr/no_spares.def
  make: *** [flow/spare_reach.mk:12: spare-reach] Error 1

Copies without the u_regs. components, and with one spare's FIXED keyword
misspelt, failed with "no cell of u_regs" and "component not understood".
On the metal-only trial's layout (build/metal/final.def) the script counts
1,494 free spares, the two used inverters of group 068 being the
difference.

3 Not checked
=============

Synthesis flattened the units' combinational logic into cells named
_NNNNNN_, so only the named cells count here: flip-flops, clock gates and
tie cells. A change would also touch the gates between them, which lie in
the same region but were not attributed to a unit. A lane's bounding box
includes the tie cells beside its SRAM, which stand far from its logic.
Reach is measured to cell centres, not to the pins or nets that a change
would move, and the length of the patch wires was not estimated.
