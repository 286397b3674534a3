======================================
release-4: base with the reworked tree
======================================

`make signoff` ran from a clean checkout of commit a41773f, which gives the
clock tree two inverters a branch at the root and the two levels below it
and keeps the clock delay buffers out of hold repair (impact-1 gives the
reason). Synthesis, layout and GDS took 2 minutes, the sign-off command
31 minutes, most of it in DRC.

Every own check and 28 of the sign-off's checks passed. record failed,
because the run compared with the figures of release-3 and the exceptions
now cover 7,254 endpoints instead of 7,294 (the hold repair placed other
buffers, which changes the timed endpoints). Every other recorded figure was
within its 2%. lock was not applicable because the checkout did not stand
beside the locked limits. The run therefore stands as the new base layout
and the start of the ECO, and the record is written anew by the release
runs.

::

  check_floorplan: PASS
  SCAN PASS: 10748 flops in 8 chains, 1815 pattern bits each
  XPROP PASS: sym_valid, reg_ack and scan_out known for 2000 clk_core
  cycles after reset
  CLOCK CHECK PASS
  HOLD AREA PASS
  PASS  slack        45 of 45 items passed, 406 s
  PASS  clocks       22 of 22 items passed, 682 s
  PASS  drc          3 of 3 items passed, 1862 s
  FAIL  record       15 of 16 items passed, 0 s
          fail excepted_endpoints: 7254, recorded as 7294 (within 0.02)
  SIGNOFF FAIL pdsch_jd (not signed off): 28 passed; failed: record;
  not applicable: lock, frozen, rebuilt, levels, faults

The figures below compare the two base layouts.

======================================  ===============  ===============
Figure                                  release-3        release-4
======================================  ===============  ===============
setup slack, func / shift, ss (ns)      +0.885 / +2.561  +0.929 / +2.775
hold slack, ff (ns)                     +0.035           +0.073
clk_core insertion / skew, ss (own)     3.401 / 0.610    3.182 / 0.585
clock-pin slew, tt (own / sign-off)     135 / 126 ps     138 / 131 ps
clock_latency_ns / clock_skew_ns        3.09 / 0.326     2.88 / 0.338
port_skew_ns                            0.136            0.137
hold buffers                            96 (0.06%)       211 (0.13%)
cells placed and routed                 62,856           63,211
cell area (um2)                         723,625          722,783
power, workload (mW)                    105.7            107.4
IR drop                                 1.0 mV           1.0 mV
DRC, LVS                                0, pass          0, pass
======================================  ===============  ===============

Hold at ff gained 38 ps. The hold repair, now without the clock delay
buffers, used 211 plain buffers where release-3 used 96 cells, eight of them
clkdlybuf4s. The worst paths of this run are in worst-paths-release-4.
