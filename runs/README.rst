==================================
Runs
==================================

Each run below decided something; its record (the .rst of the same name)
gives the reports, the diagnosis and the fix. Slacks are at ss_100C_1v60 in
func with 5% OCV and 0.4 ns setup uncertainty; hold is at ff_n40C_1v95.
Placed figures use wires estimated from placement; routed figures use
extracted parasitics.

=========  =========  =========  ===  =========  ========  ===  ==========  ======
Run        Stage      WNS (ns)   TNS  Hold (ns)  Overflow  DRC  Area (um2)  Cells
=========  =========  =========  ===  =========  ========  ===  ==========  ======
synth-1    synthesis  +0.33 est  0    -          -         -    557,000     48,714
place-1    placement  +0.67      0    -          -         -    689,157     59,657
place-3    placement  +0.74      0    -          -         -    652,307     59,133
route-1    routed     +0.53      0    +0.076     0         0    -           -
release-1  sign-off   +0.948     0    +0.059     0         0    705,356     62,834
release-2  sign-off   +0.944     0    +0.085     0         0    707,520     -
release-3  sign-off   +0.885     0    +0.035     0         0    723,625     62,856
impact-1   study      +0.740     0    +0.034     -         -    723,625     62,856
release-4  sign-off   +0.929     0    +0.073     0         0    722,783     63,211
eco-1      ECO        +0.791     0    +0.079     -         0    722,817     63,220
release-5  record     +0.929     0    +0.073     -         -    722,783     63,211
rel-1.0    sign-off   +0.929     0    +0.073     0         0    722,783     63,211
rel-1.0    ECO        +0.791     0    +0.079     0         0    722,817     63,220
clock-3    slack      +0.968     0    +0.063     -         -    740,707     64,724
spares-1   routed     +0.732     0    +0.070     -         0    762,470     66,005
metal-1    study      +0.731     0    +0.074     -         0    762,500     66,013
rel-1.1    sign-off   +0.916     0    +0.066     0         0    762,470     66,005
rel-1.1    ECO        +0.731     0    +0.074     0         0    762,500     66,013
reach-1    study      -          -    -          -         -    762,500     66,013
fix-1      metal      +0.731     0    +0.074     -         0    762,500     66,013
rel-1.2    sign-off   +0.916     0    +0.066     0         0    762,470     66,005
rel-1.2    ECO        +0.731     0    +0.074     0         0    762,500     66,013
rel-1.2    fix        +0.731     0    +0.074     0         0    762,500     66,013
power-1    study      +0.731     0    +0.074     -         -    762,500     66,013
clock-4    study      -          -    -          -         -    -           -
lp-1       study      -          -    -          -         -    -           -
lp-2       study      -          -    -          -         -    -           -
lp-3       study      -          -    -          -         -    -           -
lp-4       study      -          -    -          -         -    -           -
lp-5       study      -          -    -          -         -    -           -
lp-6       sign-off   +0.504     0    +0.084     0         0    725,254     66,809
rel-1.3    sign-off   +0.916     0    +0.066     0         0    762,470     66,005
rel-1.3    ECO        +0.731     0    +0.074     0         0    762,500     66,013
rel-1.3    fix        +0.731     0    +0.074     0         0    762,500     66,013
rel-1.3    lp         +0.504     0    +0.084     0         0    725,254     66,809
compact-1  routed     +0.694     0    +0.075     48        0    -           -
compact-2  routed     +0.415     0    +0.082     48        0    727,978     68,467
lp-7       study      +0.998     -    -          -         -    725,254     66,809
compact-3  sign-off   +0.539     0    +0.072     0         0    727,978     68,467
rel-1.4    sign-off   +0.916     0    +0.066     0         0    762,470     66,005
rel-1.4    ECO        +0.731     0    +0.074     0         0    762,500     66,013
rel-1.4    fix        +0.731     0    +0.074     0         0    762,500     66,013
rel-1.4    lp         +0.504     0    +0.084     0         0    725,254     66,809
rel-1.4    compact    +0.539     0    +0.072     0         0    727,978     68,467
mend-2     sign-off   +0.720     0    +0.069     0         0    792,803     68,872
mend-2     ECO        +0.630     0    +0.083     0         0    792,892     68,890
mend-2     lp         +0.389     0    +0.086     0         0    -           -
mend-2     compact    +0.373     0    +0.078     -         -    -           -
mend-3     sign-off   +0.949     0    +0.080     0         0    761,170     66,768
mend-3     ECO        +0.860     0    +0.078     0         0    761,418     66,823
mend-3     lp         +0.484     0    +0.071     0         0    734,461     69,267
mend-3     compact    +0.564     0    +0.067     0         0    748,160     69,525
=========  =========  =========  ===  =========  ========  ===  ==========  ======

bench-1 records the first full bench and mutant runs, which changed the
register port and the clock gates, and mutants-1 the surviving mutants.
release-1 failed the own clock check (clock-1 records the fix), release-2 the
clock-pin slew at typical (clock-2), and release-3 passed every check. place-1
ran on a synthesis of RTL that was still being completed; place-3 is the
placement of the RTL as it stands.

impact-1 timed release-3's layout, unchanged, with the updated kit (its
clock insertion passed the limit, so the tree was reworked), and release-4
signed off the reworked base, whose only failure was the record of
release-3's figures. kit-update-1 records the updated kit's copy and its
test, cell-set-1 the cells that the base keeps out, ir-endfed-1 and
sram-derate-1 the studies of the supply feed and the SRAM views, and
worst-paths-release-3 and worst-paths-release-4 the worst paths of each
sign-off run.

eco-1 records the kit-update ECO on release-4's layout and the replacement
on planted banned cells, release-5 the recorded figures of both
configurations (the ECO's row of that run equals eco-1's), and release-1.0
(rel-1.0 in the table, base and ECO rows) the release sign-off of both
databases. worst-paths-eco-1 gives the ECO database's worst paths.

clock-3 records the clock tree's rework for clock-pin slew room (its
figures are the sign-off's slack and clocks checks of the tree on release
1.0's placement), spares-1 the spare cell groups and their check on the
release 1.1 base (the flow's final report), spef-1 the hand-off SPEF's
cause and fix, metal-1 the metal-only stage's trial on the release 1.1 ECO
database (its sign-off's figures), and ir-endfed-2 the end-fed IR drop of
both release 1.1 layouts.

release-1.1 (rel-1.1 in the table, base and ECO rows) records the figure
run with --record and the release sign-off of both release 1.1 databases
from a clean checkout, whose figures equal the figure run's, and
worst-paths-release-1.1 the worst paths of both. metal-2 runs the layout's
own checks and writes the hand-off views on metal-1's layout, unchanged,
with the stage's new targets after release 1.1.

reach-1 counts the spare groups within reach of the register bank and of
each lane on the release 1.1 ECO database. fix-1 records the counter fix
on the metal layers: the reference synthesis and its proof, the first
change file's failed sign-off on slew and the second's passing one with
its figures recorded, the mask comparison and the counter run on the four
designs.

release-1.2 (rel-1.2 in the table, base, ECO and fix rows) records the
release sign-off of the three databases from a clean checkout of 11b4bc9.

power-1 splits the fix database's 112.6 mW of release 1.2 into groups by
instance and estimates what each low-power measure can take. clock-4 tries
the low-power tree on the fix database's placement before the full flow:
104.29 mW from the tree alone, with its clock figures and the enable
slack of every lifted gate.

lp-1 records the first low-power database, whose hoisted pads brought the
sign-off's workload power to 106.27 mW, and the trial without the
placer's own buffering, which gained nothing. The low-power trials have
no sign-off slack, and their rows give no figures.

lp-2 traces the late branch around the western history SRAM at the
placement estimate and keeps a load limit of 0.35 pF on the branch
groups.

lp-3 records the lifting of seldom-enabled gates and the cells at the
clock pins that bring the port arrivals within their limits of the fix
database's.

lp-4 records the retried lifts and the cluster load that keeps the
clock-pin slew within its room.

lp-5 records the sizing of the lowest branches and the final settings,
103.46 mW with insertion, skew and slew within their targets, which run
lp-6 builds again as the database of record.

lp-6 records the low-power database of record: the base's pins kept after
the first attempt failed the frozen pins, the downsizing slew limit after
the second failed the electrical check, and the recorded sign-off, SIGNOFF
PASS at 103.9 mW with every own check passing.


release-1.3 (rel-1.3 in the table) records the release sign-off of the
four databases from a clean checkout of 05d27d8, with the sign-off runs
two at a time.

compact-1 records the derivative's floorplan trial: the released plan at
its least channels failed global route in the narrow channels beside the
history SRAMs, and the history SRAMs at the core's edge with their bands
kept for wiring routed. compact-2 records the flow's closure (downsized
nets over the slew limit, routed setup under the stop, a long clock link,
and the skew), compact-3 the recorded sign-off, whose first attempt
failed electrical on one downsized net. lp-7 traces the low-power
database's worst shift path to the downsizing stage and records the
derivative's reset measures.

release-1.4 (rel-1.4 in the table) records the release sign-off of the
five databases from a clean checkout of 91daaa7.

mend-1 records the three function mends, their tests and the layout
problems that the mended netlist met. mend-2 records the sign-offs of
release 1.5's databases; its compact row gives the flow's routed figures
in the flow's extraction, since the derivative was not signed off.

mend-3 records the mend of a frame's code while it waits in the history,
its tests, the interface's nine points, and the recorded sign-offs of the
four databases laid out again from that RTL; the low-power database and
the derivative end SIGNOFF OPEN on their goals, with their rows from
those runs, and the derivative is no longer delivered.
