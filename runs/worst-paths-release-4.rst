==========================================
worst-paths-release-4: worst paths
==========================================

The worst paths of the base layout of release-4 were taken from the sign-off
command's own timing reports of that run, in func: setup at ss_100C_1v60 and
hold at ff_n40C_1v95 (``make worst-paths WORST_FROM=FOLDER WORST_OUT=FILE``).
The clock figures include the 5% derate, late on the launch side and early
on the capture side.

1 Tables
========

Written by scripts/worst_paths.py from the sign-off timing reports in build/signoff/pdsch_jd of the release-4 checkout.
Times are in ns. Launch and capture give the clock's arrival at the clock pin after its edge
(for a port, at the reference of its external delay). Data runs from the launch clock pin
to the endpoint. The reports show no input pins, so each stage's delay holds the wire into
its cell.

The 5 worst setup paths of func at ss_100C_1v60 are given below.

===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================
No.  Start                    End                               Check  Slack   Launch  Capture  Data    Largest stages
===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================
1    gen_lane[3].u_lane.      gen_lane[3].u_lane.               setup  +0.929  3.141   2.685    10.763  _049204_/SUM (fa_1) 1.133
     coefficient[1]$_DFF_P_   partial_real_low[22]$_DFF_P_                                              _049120_/COUT (fa_1) 1.020
                                                                                                        _049147_/COUT (fa_1) 0.938
2    gen_lane[3].u_lane.      gen_lane[3].u_lane.u_scale_real.  setup  +0.950  3.116   2.774    10.896  _044674_/SUM (fa_2) 1.153
     reciprocal[5]$_DFFE_PP_  rounded_q[25]$_DFF_P_                                                     _044675_/SUM (fa_2) 1.052
                                                                                                        _044620_/SUM (fa_2) 0.979
3    gen_lane[3].u_lane.      gen_lane[3].u_lane.u_scale_imag.  setup  +1.002  3.116   2.764    10.827  _045387_/SUM (fa_2) 0.984
     reciprocal[5]$_DFFE_PP_  rounded_q[27]$_DFF_P_                                                     gen_lane[3].u_lane.reciprocal[5]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 0.972
                                                                                                        _045290_/COUT (fa_2) 0.816
4    gen_lane[3].u_lane.      gen_lane[3].u_lane.               setup  +1.014  3.141   2.720    10.678  _049204_/SUM (fa_1) 1.133
     coefficient[1]$_DFF_P_   partial_real_low[19]$_DFF_P_                                              _049120_/COUT (fa_1) 1.020
                                                                                                        _049147_/COUT (fa_1) 0.938
5    gen_lane[3].u_lane.      gen_lane[3].u_lane.u_scale_real.  setup  +1.036  3.116   2.886    10.922  gen_lane[3].u_lane.reciprocal[5]$_DFFE_PP_/
     reciprocal[5]$_DFFE_PP_  rounded_q[19]$_DFF_P_                                                     Q (sedfxtp_1) 0.972
                                                                                                        _044793_/SUM (fa_2) 0.961
                                                                                                        _044704_/COUT (fa_2) 0.838
===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================

The 5 worst hold paths of func at ff_n40C_1v95 are given below.

===  ============  ========================  =====  ======  ======  =======  =====  ===========================================
No.  Start         End                       Check  Slack   Launch  Capture  Data   Largest stages
===  ============  ========================  =====  ======  ======  =======  =====  ===========================================
1    des_data[8]   u_in.in_data[8]$_DFF_P_   hold   +0.073  0.762   0.837    0.153  input14248/X (buf_1) 0.092
                                                                                    des_data[8] (in) 0.061
                                                                                    u_in.in_data[8]$_DFF_P_/D (sdfxtp_1) 0.001
2    des_data[36]  u_in.in_data[36]$_DFF_P_  hold   +0.075  0.762   0.843    0.161  input14239/X (buf_1) 0.099
                                                                                    des_data[36] (in) 0.061
                                                                                    u_in.in_data[36]$_DFF_P_/D (sdfxtp_1) 0.001
3    des_data[15]  u_in.in_data[15]$_DFF_P_  hold   +0.076  0.762   0.844    0.162  input14216/X (buf_1) 0.101
                                                                                    des_data[15] (in) 0.061
                                                                                    u_in.in_data[15]$_DFF_P_/D (sdfxtp_1) 0.001
4    des_data[39]  u_in.in_data[39]$_DFF_P_  hold   +0.076  0.762   0.839    0.158  input14242/X (buf_1) 0.097
                                                                                    des_data[39] (in) 0.061
                                                                                    u_in.in_data[39]$_DFF_P_/D (sdfxtp_1) 0.001
5    des_data[30]  u_in.in_data[30]$_DFF_P_  hold   +0.086  0.762   0.843    0.179  input14233/X (buf_1) 0.069
                                                                                    des_data[30] (in) 0.061
                                                                                    hold18524/X (clkbuf_1) 0.050
===  ============  ========================  =====  ======  ======  =======  =====  ===========================================

2 Reading
=========

Each path was read in the report; one line each gives what dominates and
what would be tried next.

===  ====================================================================  ==========================================
No.  What dominates                                                        Next
===  ====================================================================  ==========================================
S1   Lane 3's multiplier: three full adders of about 1 ns each, and the    A faster adder stage (fa_2 or fa_4 on the
     launch flop's clock 0.46 ns later than the capture flop's, within     chain), or a later clock at the capture
     the tree's skew.                                                      flop's cluster.
S2   The scaling multiplier of lane 3 from the reciprocal register, a      A copy of the reciprocal register for each
     sedfxtp_1 that drives both scaling units (0.97 ns clock to output).   scaling unit, or a stronger scan flop.
S3   As S2, for the imaginary unit.                                        As S2.
S4   As S1, to another bit of the same partial sum.                        As S1.
S5   As S2, to a lower bit.                                                As S2.
H1   des_data[8] into the front end's input register: the port has no      A hold margin at the ports in the repair,
     minimum input delay, so 0.15 ns of input buffer and wire face the     about 0.1 ns above the clk_fe skew.
     register's clock, 0.08 ns later than the port's reference.
H2   As H1, des_data[36].                                                  As H1.
H3   As H1, des_data[15].                                                  As H1.
H4   As H1, des_data[39].                                                  As H1.
H5   As H1, des_data[30], which already has one hold buffer.               As H1.
===  ====================================================================  ==========================================
