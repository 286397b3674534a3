==================================
release-1: first full sign-off
==================================

`make signoff` ran from a clean checkout (commit eca7d1a): synthesis, every
layout stage, the GDS, the project's own checks and the whole sign-off
command in every mode and corner. Building took about 5 minutes and the
sign-off command 28 minutes (DRC 11 of them).

The sign-off command passed 28 checks and failed one:

::

  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for pdsch_jd: run once
          with --record, and commit it
  SIGNOFF FAIL pdsch_jd (not signed off): 28 passed; failed: record

lock was not applicable because the clean checkout stood where no locked
limits lie beside it. Main figures of the run:

===========================  =====================
Figure                       Value
===========================  =====================
setup slack (func, ss)       +0.948 ns
setup slack (shift, ss)      +3.79 ns
hold slack (ff)              +0.059 ns
clock_latency_ns (mean, ss)  3.59
clock_skew_ns                0.378
port_skew_ns                 0.144
IR drop                      1.0 mV (0.064%)
power (workload)             100.9 mW (SRAMs 57.6)
die                          2660.2 x 1776.2 um
utilisation                  50.1%
placed cells                 62,834
synthesized cells            48,675
drc_violations               0
===========================  =====================

Of the project's own checks, the floorplan and scan check, the scan shift
simulation (10,748 flops in eight chains), the four-state run and the
hold-buffer area (281 buffers, 0.20% of cell area) passed. The clock check
failed at ss in both modes:

::

  FAIL func ss_100C_1v60: insertion 3.941 ns at
       gen_lane[3].u_lane.valid[6]$_DFF_PP0_/CLK, over 3.5 ns
  FAIL func ss_100C_1v60: skew 0.733 ns, over 0.7 ns

The sign-off command measures the mean arrival (3.59 ns) and its own skew
(0.378 ns); the project's check takes the latest late arrival to any sink and
the spread from the earliest early one, which is stricter. clock-1 records the
fix. The IR drop is a static estimate with the supplies ideal at every met5
pin shape of the block and the SRAMs at 6 mW each.
