==================================
release-3: SIGNOFF PASS
==================================

`make signoff SIGNOFF_FLAGS=--record` ran from a clean checkout of commit
9fb10b0 (the clock tree of clock-2) in 31 minutes: 5 minutes of synthesis,
layout and GDS, the project's own checks, and 26 minutes of the sign-off
command on every mode and corner. It wrote runs/signoff.csv.

::

  check_floorplan: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  XPROP PASS: sym_valid, reg_ack and scan_out known for 2000 clk_core
  cycles after reset
  CLOCK CHECK PASS
  HOLD AREA PASS
  PASS  slack        45 of 45 items passed
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS pdsch_jd: 28 passed; not applicable: lock, frozen,
  rebuilt, levels, faults, record
  signoff: all checks passed

lock was not applicable only because the clean checkout did not stand beside
the locked limits; CI runs lock on every landing. record was not compared
because this run wrote the file.

======================================  ===============================
Figure                                  Value
======================================  ===============================
setup slack, func / shift, ss           +0.885 ns / +2.56 ns
hold slack, ff                          +0.035 ns
clk_core insertion / skew, ss (own)     3.401 ns / 0.610 ns
clock_latency_ns / clock_skew_ns        3.09 / 0.326
clock-pin slew, tt (worst)              135 ps (own), 126 ps (sign-off)
port_skew_ns                            0.136
IR drop                                 1.0 mV (0.064%)
power (workload)                        105.7 mW (SRAMs 57.6 mW)
cells, synthesized / placed and routed  48,675 / 62,856
cell area                               723,625 um2
die                                     2660.2 x 1776.2 um
utilisation                             50.5%
hold buffers                            96 (0.06% of cell area)
banned cells / weighted ECO estimate    0 / 1.59%
wire length                             3.00 m (met5: 0)
DRC, router violations                  0, 0
coverage, lines / branches              100% / 99.3%
mutants, all / control                  29 of 30 / 15 of 20
======================================  ===============================

Not run here: the kit update and its ECO. The SRAM timing and power rest on
typical-only views, and the IR drop takes the supplies as ideal at the
block's met5 pin shapes.
