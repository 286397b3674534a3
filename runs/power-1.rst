===================================================
power-1: power of the counter-fix database by group
===================================================

The release 1.2 sign-off gave pdsch_jd_fix 112.6 mW on the workload run in
mode func at ss_100C_1v60. scripts/power_breakdown.py splits that figure
into groups from the power check's own table of instance power, the
activity file that the check applied and the routed netlist
build/fix/final.v. That netlist equals the release build's, and
build/fix/final.def has the hash that the sign-off report lists for the
layout. The table and the netlist hold the same 397,969 instances with the
same masters. Nothing was rebuilt or changed, and no tool was run again.

1 Groups
========

The six SRAMs account for 21.59 mW of Liberty power in the table. The
power check adds the 6 mW for each SRAM that the power section of the
sign-off limits sets, and this allowance appears only in power_mw and
macro_power_mw. The table's internal, switching and leakage power sum to
76.61 mW, as the report's own three figures do, and power_mw exceeds them
by 36.00 mW.
The clock trees' 24.877 mW equal the report's clock_power_mw.

Synthesis leaves the combinational cells at the top with bare numbers
(_012345_), so they carry no unit in their names. Each of them was put with
the unit whose registers, clock-gate enables or SRAM pins its output
reaches. The 185 cells that reach more than one unit have their own line,
and four cells drive nothing (_063988_ and _064116_ lost their loads in the
counter fix). Cells that the layout stages added (rebuffer, remap,
load_slew, hold, input, output and a few others) keep their own prefixes
and have a line each. The table below gives every group.

==================  ===============================  =======  ======  =====
Group               Line                             Cells    mW      %
==================  ===============================  =======  ======  =====
SRAM                Liberty power                    6        21.587  19.2
SRAM                allowance, 6 mW each             -        36.000  32.0
clk_core tree       padding buffers (clkbuf_4)       2,532    9.446   8.4
clk_core tree       clock gates (sdlclkp_4)          1,949    7.049   6.3
clk_core tree       branch inverters                 300      6.553   5.8
clk_core tree       leaf buffers (clkbuf_8)          150      1.392   1.2
clk_core tree       root inverters                   2        0.135   0.1
clk_core tree       trunk                            1        0.047   0.0
clk_fe and clk_reg  clk_fe buffers                   23       0.214   0.2
clk_fe and clk_reg  clk_reg buffers                  9        0.041   0.0
flip-flops          sdfxtp_1                         7,637    5.464   4.9
flip-flops          sdfxtp_2                         897      2.674   2.4
flip-flops          sdfrtp_1                         1,366    1.391   1.2
flip-flops          sedfxtp_1                        499      1.150   1.0
flip-flops          sdfxtp_4                         178      0.576   0.5
flip-flops          sedfxtp_2                        75       0.174   0.2
flip-flops          sdfrtp_2                         65       0.156   0.1
flip-flops          sedfxtp_4                        18       0.035   0.0
flip-flops          sdfstp_1                         8        0.019   0.0
flip-flops          sdfrtp_4                         5        0.019   0.0
logic               rebuffer*                        9,839    5.854   5.2
logic               gen_lane[1]                      5,105    2.403   2.1
logic               gen_lane[2]                      5,037    2.370   2.1
logic               gen_lane[0]                      5,045    2.245   2.0
logic               gen_lane[3]                      5,023    2.044   1.8
logic               u_build                          10,049   2.031   1.8
logic               remap*                           1,782    0.493   0.4
logic               u_est                            3,606    0.419   0.4
logic               load_slew*                       597      0.357   0.3
logic               several units                    185      0.143   0.1
logic               u_ctrl                           184      0.025   0.0
logic               max_cap*                         18       0.023   0.0
logic               u_out                            907      0.017   0.0
logic               antbuf*                          26       0.012   0.0
logic               u_in                             236      0.012   0.0
logic               hold*                            193      0.009   0.0
logic               u_hist                           148      0.008   0.0
logic               input*                           121      0.005   0.0
logic               output*                          74       0.003   0.0
logic               u_regs                           416      0.001   0.0
logic               antload*                         20       0.001   0.0
logic               u_hist_ram0, u_hist_ram1         10       0.000   0.0
logic               u_*_reset_* (three units)        3        0.000   0.0
logic               no load                          4        0.000   0.0
physical, spare     spares (spare_*)                 1,632    0.009   0.0
physical, spare     fill, tap, decap, diode          331,989  0.000   0.0
==================  ===============================  =======  ======  =====

The groups add up to the report's figure::

  sum of groups          112.608 mW, 397969 cells
  power_mw               112.608 mW (112.6 mW on the run test=workload, mode func, corner ss_100C_1v60)
  difference              +0.000 mW (+0.000 %)

Group totals are 57.587 mW for the SRAMs, 24.622 mW for the clk_core tree,
0.256 mW for clk_fe and clk_reg, 11.658 mW for the 10,748 flip-flops and
18.476 mW for logic. No clock gate sits on clk_fe or clk_reg.

2 Clock gates and padding
=========================

The 1,949 gate copies belong to 176 RTL gates. A copy's enabled share is
the toggle rate of its GCLK pin over that of clk_core (1.56248e8 per
second), both from the activity file, which names pins and not nets. The
copies of one gate share its enable, and their shares are equal for every
gate. Five gates are enabled for more than half of the clock (the four
u_lane_gate at 0.906 and u_datapath_gate at 0.718), and 167 for less than
1.3%. The eight gates enabled for less than 0.1% of the clock (259 copies)
draw 1.699 uW per copy, which is taken as the clock-pin power of a disabled
copy.

A pad chain feeds a cluster driver, a gate copy or a leaf buffer, through
one to three clkbuf_4 in series. The counts below cover the 2,099 cluster
drivers.

==================================  =======
Padding on clk_core                 Value
==================================  =======
padding buffers                     2,532
power (mW)                          9.446
mean per pad (uW)                   3.73
pads in front of gates (mW)         8.608
pads in front of leaf buffers (mW)  0.838
drivers with 0 pads                 205
drivers with 1 pad                  1,261
drivers with 2 pads                 628
drivers with 3 pads                 5
==================================  =======

3 Measures
==========

Moving a gate to the root of its branch leaves one copy, which feeds new
leaf drivers that switch only while it is enabled. The saving of a gate is
its copies' clock-pin power and the pads in front of them, less the new
gate's own power (the mean of a copy) and one new leaf driver for each copy
at 2.6 uW, scaled by the enabled share. The 15 gates of largest saving
among those enabled below 0.5 are listed below, with the running sum.

==  =================================================  ======  ====  ======  ======  ======
#   Gate                                               Copies  Pads  Share   Saving  Sum
                                                                             (uW)    (mW)
==  =================================================  ======  ====  ======  ======  ======
1   u_build.u_matrix.u_active_gate.u_gate              76      73    0.1348  376.1   0.376
2   u_build.u_table.g_entry[3].u_entry_gate.u_gate     48      64    0.0006  320.0   0.696
3   u_build.u_table.g_entry[0].u_entry_gate.u_gate     48      61    0.0007  308.9   1.005
4   u_build.u_table.g_entry[2].u_entry_gate.u_gate     46      61    0.0007  304.6   1.310
5   u_build.u_table.g_entry[1].u_entry_gate.u_gate     48      52    0.0007  276.4   1.586
6   u_build.u_matrix.u_set_gate.u_gate                 33      39    0.0035  200.3   1.786
7   u_build.u_gain.u_latch_gate.u_gate                 31      35    0.0036  182.3   1.968
8   u_build.u_matrix.g_stage[0].u_stage_gate.u_gate    31      33    0.1348  163.7   2.132
9   u_build.u_matrix.g_stage[2].u_stage_gate.u_gate    32      31    0.1348  157.7   2.290
10  u_build.u_matrix.g_stage[1].u_stage_gate.u_gate    27      28    0.1348  139.8   2.430
11  u_build.u_table.g_stage[1].u_stage_gate.u_gate     19      28    0.0009  134.7   2.564
12  u_build.u_table.g_stage[3].u_stage_gate.u_gate     18      24    0.0009  118.8   2.683
13  u_build.u_table.g_stage[2].u_stage_gate.u_gate     16      22    0.0009  107.8   2.791
14  u_build.u_table.g_stage[0].u_stage_gate.u_gate     16      22    0.0009  107.1   2.898
15  gen_lane[2].u_lane.gen_base[1].u_base_gate.u_gate  15      21    0.0035  101.5   3.000
==  =================================================  ======  ====  ======  ======  ======

All 171 gates below 0.5 together give 8.743 mW, of which 6.739 mW is the
power of the pads in front of their copies.

Downsizing can touch at most the cells of drive 2 and above, whose power
is given below.

===========  ======  ======
Cells        Count   mW
===========  ======  ======
logic        13,951  10.378
flip-flops   1,238   3.634
both         15,189  14.012
===========  ======  ======

Padding can take at most its 9.45 mW, and only if the skew that the pads
balance is met another way. The second and third pads of a chain (638
buffers) come to about 2.4 mW at the mean pad power. Moving gates takes up
to 8.74 mW, 3.0 mW of it from the first 15 gates, but most of that is pad
power, so it overlaps the padding figure and the two must not be added.
Downsizing's 14.0 mW is the whole power of the cells that it could change.
The saving is only the part of their internal power and input load that a
smaller cell removes, within the timing, and it was not estimated. The SRAM
allowance of 36 mW, a third of the total, is a fixed figure of the limits
and none of the measures changes it.

4 Command
=========

The tables above and the table of clock gates were written by::

  S=/var/cache/pdsch_jd/rel12_build/signoff/pdsch_jd_fix
  python3 scripts/power_breakdown.py --instances $S/power/instances.tsv \
      --activity $S/activity/activity.tcl --netlist build/fix/final.v \
      --report $S/report.json --gates /tmp/power_gates.tsv

The script fails on a missing file, on a line that it cannot read, on a
table that does not match the netlist and on groups that miss power_mw by
more than 0.5%. It stopped with an error, as it must, on a copy of the table
cut after 2,000 lines and ended by a broken line (line 2001, 4 fields), on
a copy of the activity file with one line cut short, and on a copy of the
report with power_mw raised by 1 mW::

  POWER BREAKDOWN FAIL: groups sum to 112.608 mW, power_mw is 113.608 mW

5 Not run
=========

- No measure was made on the layout. The savings are estimates from the
  sign-off's table and were not timed or checked.
- The activity comes from a run without cell delays, so glitch power is
  left out, as the power check notes.
- The gate move leaves out the change in load on the branch inverters and
  any pads that the new leaf drivers would need. The 2.6 uW of a new leaf
  driver is below the present leaf buffers' own internal power at full
  activity (5.58 uW, and 9.28 uW with their load). At 9.28 uW the first 15
  gates give 2.85 mW and all 171 give 8.57 mW.
- The gate table was written outside the project and is not kept.
- The grouping of synthesis cells by the units that they reach was not
  compared with a hierarchical netlist.
