============================================================
metal-2: own checks and hand-off views of the changed layout
============================================================

Run metal-1 signed off the metal-only trial, but the layout's own checks
were not run on its result and it wrote no hand-off views. This run adds
both to the metal-only stage (flow/metal_eco.mk) and runs them on the
trial's layout of metal-1, unchanged (final.def and final.gds have the
checksums that the metal-1 sign-off recorded). It ran in the working tree
after release 1.1, with the build folder of the release 1.1 figure run,
whose base and ECO layouts equal the release run's.

1 Own checks
============

`make metal-checks` runs six checks on the changed layout, each whatever
the ones before gave, and fails if any fails: the floorplan and scan-chain
check, the spare check and its test with a used spare pin left open, the
scan shift through the routed netlist, the clk_core clock check and the
hold-buffer area. They use the recipes of the base and the ECO, with the
kit of the start (the updated kit). The first run failed on the hold-buffer
area: the check reads the list of hold buffers beside the layout, which
the stage did not carry over from its start, and the missing file failed
the check and the target:

::

  FileNotFoundError: [Errno 2] No such file or directory: 'build/metal/hold_buffers.txt'
  metal-checks: FAIL: metal-hold-area

The stage adds no cell, so the start's list holds for the changed layout,
and a rule now copies it. The second run took 2 min 32 s and passed:

::

  check_floorplan: PASS
    starting utilization 45.0% (target 45%)
    starting utilization with 18207 um2 of spare groups 45.4%
    10748 of 10748 scan flops on 8 chains
    272 spare scan flops off the chains, SCE and SCD tied low
  check_spares: PASS
    2 spares in use (output loaded, every input on a net): spare_068_inv_0 spare_068_inv_1
    64381 placed cells in 40021 bins of 5 um, farthest 144 um from a group centre (at 85 365 um; limit 150 um)
    spares 18207 um2 against 744293 um2 of standard cells: 2.45% (from 1 to 3%)
  === changed layout with spare_068_inv_0/A open, which must fail
    FAIL spare_068_inv_0/A is open, and spare_068_inv_0 is in use
  check_spares: FAIL (1 faults)
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  CLOCK CHECK PASS
  hold buffers   190 of 190 listed, 888 um2
  share          0.12% (limit 8%)
  HOLD AREA PASS
  metal-checks: PASS (6 checks)

The clock check's report equals the ECO database's line for line:
insertion 3.317 ns and skew 0.594 ns at ss with OCV, clock-pin slew 131 ps
at tt. The placed cells counted by the spare check rose from 64,373 to
64,381 with the ECO's eight hold buffers; the reach did not move.

2 Hand-off views
================

`make views-metal` (or `make metal-views`) writes the hand-off views of
the changed layout into build/metal/views with the recipes of the base and
the ECO: the SPEF of each corner extracted as the sign-off does, the
Liberty view of each corner in a session of its own, the abstract LEF, the
standalone SDC of each mode, the pin order, the spare list, the netlist
and the GDS. It took 4 min 26 s. The views are not published into views/,
since the trial is not a change to be delivered.

`make metal-spef-check` compares them with the parasitics of the study
sign-off of metal-1 (build/signoff/pdsch_jd_metal/parasitics). Every
corner passed with totals and every per-net figure equal (ff_n40C_1v95:
68,899 nets, 511.183 pF, 5,645.097 kohm):

::

  spef_compare: ss_100C_1v60: PASS: totals within 1%
  spef_compare: ff_n40C_1v95: PASS: totals within 1%
  views-spef-check: PASS, every corner within 1%

Against the committed views of the ECO database, the LEF, the pin order
and both SDCs differ only in the generated-file note. The spare list
differs in the two inverters, now marked used:

::

  < spare_068_inv_0      inv_2        068 inv         482.080   889.440 FS     FIXED  free
  < spare_068_inv_1      inv_2        068 inv         476.560   886.720 N      FIXED  free
  ---
  > spare_068_inv_0      inv_2        068 inv         482.080   889.440 FS     FIXED  used
  > spare_068_inv_1      inv_2        068 inv         476.560   886.720 N      FIXED  used

The Liberty views keep their structure line for line. Their values moved
by at most 0.02 ps at tt and ff and 0.03 ps at ss (13,604, 10,448 and
13,117 values of 13,975, 12,958 and 13,889 lines). A comparison of the
numbers in each line, by a scratch script not committed, found these
figures. The cause was not traced net by net. The new wires add coupling
capacitance to their neighbours, so a shift this small in the arcs that
pass the clock tree is expected.

3 Not done
==========

The study sign-off was not run again, because the layout it judged has not
changed. Its configuration has no [[rebuilt]] entry for the views, which
are not committed. A change that is to be delivered gets views published
from its own folder and a sign-off that checks them.
