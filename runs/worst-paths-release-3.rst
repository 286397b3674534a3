==========================================
worst-paths-release-3: worst paths
==========================================

The worst paths of the signed-off layout (release-3) were taken from the
sign-off command's own timing reports of that run, in func: setup at
ss_100C_1v60 and hold at ff_n40C_1v95. Each report lists the five worst
paths of every path group, which holds the five worst of the whole report,
so no timing session was opened. The clock figures include the 5% derate,
late on the launch side and early on the capture side, and the clock
reconvergence pessimism removal (CRPR) returns it on the common part of the
tree.

1 Tables
========

scripts/worst_paths.py wrote the fragment below from build/signoff/pdsch_jd
of the release-3 checkout (``make worst-paths WORST_FROM=FOLDER
WORST_OUT=FILE`` runs it), and it stands here unchanged.

Written by scripts/worst_paths.py from the sign-off timing reports in build/signoff/pdsch_jd.
Times are in ns. Launch and capture give the clock's arrival at the clock pin after its edge
(for a port, at the reference of its external delay). Data runs from the launch clock pin
to the endpoint. The reports show no input pins, so each stage's delay holds the wire into
its cell.

The 5 worst setup paths of func at ss_100C_1v60 are given below.

===  ============================  ================================  =====  ======  ======  =======  ======  ===========================================
No.  Start                         End                               Check  Slack   Launch  Capture  Data    Largest stages
===  ============================  ================================  =====  ======  ======  =======  ======  ===========================================
1    gen_lane[0].u_lane.           gen_lane[0].u_lane.               setup  +0.885  3.197   2.927    10.927  _070252_/SUM (fa_1) 1.030
     operand[12]$_DFF_P_           partial_real_low[22]$_DFF_P_                                              gen_lane[0].u_lane.operand[12]$_DFF_P_/
                                                                                                             Q (sdfxtp_4) 0.951
                                                                                                             _070322_/COUT (fa_1) 0.937
2    gen_lane[3].u_lane.           gen_lane[3].u_lane.u_scale_imag.  setup  +0.899  3.197   2.966    10.978  _044456_/SUM (fa_1) 1.109
     accumulator_imag[31]$_DFF_P_  rounded_q[27]$_DFF_P_                                                     _044466_/SUM (fa_1) 1.089
                                                                                                             _044455_/COUT (fa_1) 1.054
3    gen_lane[2].u_lane.           gen_lane[2].u_lane.u_scale_real.  setup  +0.907  3.390   3.005    10.914  _067561_/SUM (fa_2) 1.188
     reciprocal[4]$_DFFE_PP_       rounded_q[13]$_DFF_P_                                                     _067504_/SUM (fa_2) 1.096
                                                                                                             _067518_/SUM (fa_2) 0.957
4    gen_lane[2].u_lane.           gen_lane[2].u_lane.u_scale_imag.  setup  +0.928  3.307   2.885    10.772  _068768_/SUM (fa_2) 1.211
     reciprocal[6]$_DFFE_PP_       rounded_q[25]$_DFF_P_                                                     gen_lane[2].u_lane.reciprocal[6]$_DFFE_PP_/
                                                                                                             Q (sedfxtp_1) 0.990
                                                                                                             _068767_/SUM (fa_2) 0.958
5    gen_lane[2].u_lane.           gen_lane[2].u_lane.u_scale_real.  setup  +0.929  3.307   2.992    10.992  gen_lane[2].u_lane.reciprocal[6]$_DFFE_PP_/
     reciprocal[6]$_DFFE_PP_       rounded_q[25]$_DFF_P_                                                     Q (sedfxtp_1) 0.990
                                                                                                             _068051_/SUM (fa_2) 0.987
                                                                                                             _068175_/SUM (fa_2) 0.964
===  ============================  ================================  =====  ======  ======  =======  ======  ===========================================

The 5 worst hold paths of func at ff_n40C_1v95 are given below.

===  ===========  ================================  =====  ======  ======  =======  =====  ============================
No.  Start        End                               Check  Slack   Launch  Capture  Data   Largest stages
===  ===========  ================================  =====  ======  ======  =======  =====  ============================
1    ch_data[35]  u_build.u_table.word[35]$_DFF_P_  hold   +0.035  1.123   1.236    0.160  ch_data[35] (in) 0.061
                                                                                           input14215/X (buf_1) 0.054
                                                                                           hold18866/X (clkbuf_1) 0.045
2    ch_data[2]   u_build.u_table.word[2]$_DFF_P_   hold   +0.038  1.123   1.241    0.168  ch_data[2] (in) 0.061
                                                                                           input14209/X (buf_1) 0.060
                                                                                           hold18869/X (clkbuf_1) 0.047
3    ch_data[8]   u_build.u_table.word[8]$_DFF_P_   hold   +0.039  1.123   1.255    0.183  hold18846/X (clkbuf_4) 0.068
                                                                                           ch_data[8] (in) 0.061
                                                                                           input14232/X (buf_1) 0.054
4    ch_data[42]  u_build.u_table.word[42]$_DFF_P_  hold   +0.039  1.123   1.240    0.168  ch_data[42] (in) 0.061
                                                                                           input14223/X (buf_1) 0.054
                                                                                           hold18858/X (clkbuf_2) 0.053
5    ch_data[6]   u_build.u_table.word[6]$_DFF_P_   hold   +0.039  1.123   1.254    0.183  hold18847/X (clkbuf_4) 0.068
                                                                                           ch_data[6] (in) 0.061
                                                                                           input14230/X (buf_1) 0.054
===  ===========  ================================  =====  ======  ======  =======  =====  ============================

2 Setup Paths
=============

Every setup path below is one of the lanes' arithmetic stages, and in each
the full adders of the product take the largest share of the data delay.

1. Stage 1 of the complex multiply in lane 0. Seven full adders in series
   (five fa_1, two fa_2) take 6.27 ns of the 10.93 ns, and operand[12] (sdfxtp_4 driving 10 pins)
   adds 0.95 ns clock-to-output. The two flops sit behind gate copies
   whose branches part at the root (clk_core_branch_438), so the launch
   arrives 0.27 ns after the capture, nearly all of it derate on 2.7 ns of
   unshared tree (nominally 3.04 against 3.08 ns), and CRPR returns only
   0.11 ns. Next: cluster each multiply stage's flops under one branch,
   worth up to 0.16 ns, or have synthesis use faster full adders in the
   partial products.
2. Scaling stage 1 of lane 3 (clamp, 28 x 17 product, rounding). The clamp
   decision on accumulator_imag[34:27] (nor2, a41o_4) reaches the operand
   bits through inv_8 stages with fan-outs of 27 and 16, 1.75 ns from the
   flop's output. Three fa_1 take 3.25 ns and the final adder and
   rounding another 4.8 ns in about twenty gates. The clock costs 0.07 ns
   after CRPR. Next: register the clamp flags a cycle early from the
   accumulator's next value, which takes the select off this path.
3. Scaling stage 1 of lane 2 from the reciprocal's mantissa bit 4. The bit
   leaves a sedfxtp_1 (0.78 ns), passes eight repair inverters and buffers
   (0.91 ns) and an and2b_4 of 0.68 ns, whose inv_12 drives 14 pins. Four
   fa_2 take 3.97 ns. The flops share the tree down to
   clk_core_branch_299. Below it the launch side (clk_core_branch_293 with
   171 fF, then gate copy 41) is 0.065 ns slower than the capture side
   even without derate, and CRPR returns 0.25 of the 0.385 ns. Next: give
   each of the two scaling units its own copy of the reciprocal register,
   which halves the mantissa's fan-out, and a stronger flop there.
4. Scaling stage 1 of lane 2 (imaginary part) from mantissa bit 6. The
   sedfxtp_1 output takes 0.99 ns, and an inv_12 and an inv_16 spread the
   bit to 8 and then 25 pins. Five fa_2 take 4.65 ns. This path pays the
   most clock of the five: the capture flop is on the other side of
   clk_core_branch_437, the launch arrives 0.42 ns later, nominally 0.11
   ns, and CRPR returns 0.16 ns. Next: the reciprocal copy of path 3, and
   the lane's scaling registers under one branch.
5. The same mantissa bit into the real scaling unit. Nine repair buffers
   and inverters on the fan-out take 1.23 ns and five fa_2 4.32 ns. Both
   flops hang from clk_core_branch_294, so the clock costs only 0.04 ns
   after CRPR. Next: the reciprocal copy of path 3.

3 Hold Paths
============

All five hold paths run from the channel input into the channel table
(u_build.u_table). The port's minimum input delay is 0 from the mean clock
arrival of the register clock pins (1.123 ns at ff with the early derate),
while the table registers hang behind padding buffers of early clusters.
The layout's worst hold slack at the fast corner was 0.100 ns after the
hold repair (margin 0.1 ns, placement wires), 0.083 ns on the global routes,
and the sign-off finds 0.035 ns on the extracted wires.

1. ch_data[35]: the capture clock arrives 0.114 ns after the reference
   (clk_core_leaf_41 behind clk_core_pad_451). The data takes 0.160 ns:
   the port's modelled driver (buf_2 into 24 fF) 0.061, the input buffer
   (buf_1) 0.054 and one hold buffer (clkbuf_1) 0.045. Next: a hold repair
   on the global routes with the same 0.1 ns margin, so that routing
   cannot take it back.
2. ch_data[2]: as path 1, with the capture 0.118 ns after the reference
   and a clkbuf_1 hold buffer of 0.047 ns. Next: as path 1.
3. ch_data[8]: the capture clock is 0.132 ns after the reference
   (clk_core_leaf_45 behind clk_core_pad_455), and the hold buffer is a
   clkbuf_4 of 0.068 ns. Next: as path 1, or a clock leaf for the table
   registers nearer the mean arrival.
4. ch_data[42]: the capture 0.117 ns after the reference, a clkbuf_2 hold
   buffer of 0.053 ns. Next: as path 1.
5. ch_data[6]: shares clk_core_leaf_45 with path 3 (capture 0.132 ns after
   the reference) and a clkbuf_4 hold buffer of 0.068 ns. Next: as path 3.
