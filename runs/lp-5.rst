================================
lp-5: lowest branches sized down
================================

The 0.041 pF settings of run lp-4 held insertion, skew and slew at
104.19 mW, over the power target. A lowest branch inverter whose
clusters are all early can step down to a smaller inverter, which takes
less power and leaves less for the pads to fill. With clock_branch_sizing set, each such
inverter steps down one size at a time while none of its clusters comes
within clock_sizing_guard of the tree's latest cluster at placement.

Tries
=====

The tries ran on the 0.041 pF settings unless the table says otherwise.
It gives the steps down, the power and the own clock check's figures.

===  ==============================  =====  ======  =========  =====  ====
Try  Change                          Steps  Power   Insertion  Skew   Slew
                                            (mW)    (ns)       (ns)   (ps)
===  ==============================  =====  ======  =========  =====  ====
1    guard 0                         300    102.42  3.511      0.782  -
2    guard 0.1 ns                    121    103.28  -          0.729  -
3    guard 0.2 ns                    75     103.73  3.490      0.694  -
4    guard 0.2 ns, step 0.22 ns      -      103.46  -          0.713  -
5    guard 0.2 ns, step 0.24 ns,     -      103.70  3.340      0.687  141
     clkinv_4 pair at clk_core
6    0.040 pF, routed pads on 50     -      -       3.504      0.793  -
     clusters
7    0.040 pF, routed pads on 77     -      -       3.523      0.803  -
     clusters
8    0.040 pF, guard 0.2 ns,         79     103.46  3.309      0.637  130
     clkinv_4 pair at clk_core
===  ==============================  =====  ======  =========  =====  ====

Without a guard the tree took 300 steps down, and both insertion and
skew failed once routed. A guard of 0.1 ns still left 0.729 ns of skew.
At 0.2 ns insertion and skew held, but the mean clk_core arrival at the
port registers moved to +0.125 ns at ss and +0.038 ns at ff from the fix
database's, out of its limits. The clkbuf_2 at the clk_core pin now came
too late, and a pair of clkinv_4 replaced it. A padding step of 0.22 ns
left 0.713 ns of skew. With the step at 0.24 ns and the pair, insertion
and skew held, but the slew of 141 ps was just over the room.

Tries 6 and 7 added a pad after routing ahead of each cluster more than
0.30 ns before the latest one, on 50 and 77 clusters. The routed pads
made the tree later and wider, and the step was taken out of the flow.

Final settings
==============

Try 8 is kept: clock_gate_load 0.040, clock_sizing_guard 0.2 and the
clkinv_4 pair at clk_core in flow/lp_settings.tcl. The tree stage made 79
steps down and lifted 135 gates over 715 clusters, which added 0.271 ns
on average and 0.575 ns at most. It left 1,447 gate copies and 1,094
pads. The power of 103.46 mW meets the target, with insertion at
3.309 ns, skew at 0.637 ns and slew at 130 ps. The groups are given below
beside the fix database's (run power-1).

========================  =======  ======  =======  ======
Group                     Fix              lp-5
                          Cells    mW      Cells    mW
========================  =======  ======  =======  ======
padding buffers           2,532    9.45    1,094    2.29
clock gates               1,949    7.05    1,623    6.53
branch inverters          300      6.55    -        6.16
root inverters            2        0.14    -        0.26
leaf buffers              150      1.39    -        1.36
lifted buffers            -        -       715      0.07
flip-flops                10,748   11.66   -        11.32
logic                     48,628   18.48   -        17.60
logic, rebuffer*          9,839    5.85    -        6.35
SRAMs                     6        57.59   6        57.57
power_mw                  -        112.6   -        103.46
========================  =======  ======  =======  ======

A pad now takes 2.09 uW on average, against 3.73 uW for the clkbuf_4
pads of the fix database. This layout is built again as the database of
record in run lp-6.

Not run
=======

- Of the port arrivals only clk_core's on try 3 is recorded. The final
  settings' arrivals were not measured in this run.
- Apart from the power check, the sign-off was not run. The flow's
  latency and slack were not recorded.
- Blank figures in the table were not recorded, among them the slew of
  tries 1 to 4, 6 and 7 and the power of tries 6 and 7.
