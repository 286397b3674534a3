================================================
impact-1: signed-off layout under the kit update
================================================

The signed-off layout of release-3 was timed, unchanged, with the updated
kit that flow/kit_update.py writes: met1 to met3 capacitance at 1.15 times
in the extraction rules, and Liberty without the eight banned cells (the
layout holds none of them, so its timing views are the same). The sign-off
command ran its timing checks on the study configuration
pdsch_jd_impact (`--only timing`), which is the base configuration with the
updated corners. The own clock check and the endpoint comparison ran with
the same rules. `make impact` repeats all three on the base layout.

Every sign-off timing check still passes. Wire capacitance rises by 13.4%
at each corner, since met1 to met3 hold 88% of the signal wire. The own
clock check fails: the latest clk_core sink arrives at 3.519 ns at ss,
over the 3.5 ns limit. Every sink is later by 0.095 to 0.139 ns (median
0.112 ns), and the latest ones sit in lane 3 behind the fourth and fifth
branch levels, whose wires run mostly on met3.

The following table gives the figures before and after, from the sign-off
reports (setup, hold, clock figures) and the own clock check (insertion,
skew, clock-pin slew).

==============================  ===========  ================
Figure                          release-3    updated kit
==============================  ===========  ================
Setup func ss (ns)              +0.885       +0.740
Setup shift ss (ns)             +2.561       +2.115
Hold func and shift ff (ns)     +0.0351      +0.0344
Hold func tt (ns)               +0.1085      +0.1082
clk_core insertion ss (ns)      3.401        3.519 (over 3.5)
clk_core skew ss (ns)           0.610        0.627
Clock-pin slew tt (ps)          135          144
Sign-off clock slew (ps)        125.7        134.4
Sign-off port skew (ns)         0.136        0.153
Wire capacitance ss (pF)        542.6        615.2
==============================  ===========  ================

The setup endpoints that lost most are the enables of clock gates and
registers fed by the reset synchronisers' second stages (u_rst_core and
u_fe_reset_core), whose nets reach hundreds of loads across the die on
met1 to met3. They lost up to 0.445 ns but kept 1.8 ns or more of slack.
The worst setup path, in a lane's multiply-accumulate, lost 0.145 ns.
Hold at ff hardly moves: the data paths into the channel table and the
scan shift paths, which hold the least margin, lost at most 12 ps, and
the median endpoint gained 7 ps, because data wires slow down as much as
the clock wires do.

::

  func ss_100C_1v60 max: 25772 endpoints, worst 0.883 -> 0.739 ns, median move -0.026 ns
    -0.445    4.780 ->   4.336  u_build.u_matrix.u_set_gate.u_gate_copy27/GATE  (from u_fe_reset_core.second_stage$_DFF_PP0_/Q)
    -0.421    2.223 ->   1.802  gen_lane[1].u_lane.u_y_gate.u_gate_copy3/GATE  (from u_rst_core.second_stage$_DFF_PN0_/Q)
  func ff_n40C_1v95 min: 25745 endpoints, worst 0.025 -> 0.022 ns, median move +0.007 ns
    -0.011    0.069 ->   0.058  u_build.u_table.word[31]$_DFF_P_/D  (from ch_data[31])
  clk_core sinks at ss: 10513, latest 3.401 -> 3.519 ns, median rise +0.112 ns, least +0.095 ns
    +0.139   3.262 ->  3.402  gen_lane[3].u_lane.partial_real_low[16]$_DFF_P_/CLK

Conclusion for the ECO. Setup, hold and the sign-off's clock checks hold
on the signed-off layout, but the insertion limit does not. The upper
branch inverters are already the largest clock inverters, so the ECO could
only recover the 19 ps by restructuring the upper tree, which adds cells
and reroutes its widest nets. The base therefore gets the margin instead: the
clock tree was reworked (two root inverters and two copies of each
inverter of the next two levels) and signed off again as release-4, whose
tree reaches about 3.29 ns with the updated rules in a trial layout. The
clock-pin slew at typical keeps only a few picoseconds under 150 ps with
the updated rules, so the ECO checks it. Hold keeps its 35 ps because the
rise does not reach it.

Not checked here: the endpoints of the shift mode one by one (its worst
setup and hold come from the sign-off report), and the power and IR drop
under the updated rules. The endpoint timing session differs from the
sign-off's in small ways (its worst hold reads 25 ps where the sign-off
reads 35 ps); only its differences between the two rule sets are used.

The reworked base
=================

`make impact` ran again on release-4's layout, the start of the ECO. Every
sign-off timing check passes with the updated kit, and so does the own
clock check, so the ECO has no timing to repair on this start. The table
below gives the figures.

==============================  ===========  ================
Figure                          release-4    updated kit
==============================  ===========  ================
Setup func ss (ns)              +0.929       +0.791
Setup shift ss (ns)             +2.775       +2.426
Hold func ff (ns)               +0.073       +0.079
clk_core insertion ss (ns)      3.182        3.294
clk_core skew ss (ns)           0.585        0.619
Clock-pin slew tt (ps)          138          148
Sign-off clock slew (ps)        131.3        140.5
Sign-off port skew (ns)         0.137        0.153
Wire capacitance ss (pF)        545.1        617.9
==============================  ===========  ================

Every clk_core sink is later by 0.067 to 0.123 ns (median 0.085 ns). The
setup endpoints that lost most are again loads of the front-end reset's
synchroniser in the output formatter (up to 0.548 ns, with 3.4 ns left),
and the hold endpoints that lost most are the lanes' SRAM read registers,
with 6.5 ns left. The clock-pin slew at typical keeps 2 ps under its limit.
