==========================================
worst-paths-eco-1: worst paths of the ECO
==========================================

The worst paths of the ECO database on the updated kit were taken from the
sign-off command's own timing reports of the configuration pdsch_jd_eco in
the figure run release-5, in func: setup at ss_100C_1v60 and hold at
ff_n40C_1v95 (``make worst-paths WORST_FROM=FOLDER WORST_OUT=FILE``). The
release run of both configurations times the same layouts; the base's worst
paths are those of worst-paths-release-4.

1 Tables
========

Written by scripts/worst_paths.py from the sign-off timing reports in build/signoff/pdsch_jd_eco of the release-5 checkout.
Times are in ns. Launch and capture give the clock's arrival at the clock pin after its edge
(for a port, at the reference of its external delay). Data runs from the launch clock pin
to the endpoint. The reports show no input pins, so each stage's delay holds the wire into
its cell.

The 5 worst setup paths of func at ss_100C_1v60 are given below.

===  ============================  ================================  =====  ======  ======  =======  ======  ===========================================
No.  Start                         End                               Check  Slack   Launch  Capture  Data    Largest stages
===  ============================  ================================  =====  ======  ======  =======  ======  ===========================================
1    gen_lane[3].u_lane.           gen_lane[3].u_lane.u_scale_real.  setup  +0.791  3.229   2.874    11.051  _044674_/SUM (fa_2) 1.159
     reciprocal[5]$_DFFE_PP_       rounded_q[25]$_DFF_P_                                                     _044675_/SUM (fa_2) 1.059
                                                                                                             gen_lane[3].u_lane.reciprocal[5]$_DFFE_PP_/
                                                                                                             Q (sedfxtp_1) 0.983
2    gen_lane[3].u_lane.           gen_lane[3].u_lane.               setup  +0.799  3.257   2.783    10.882  _049204_/SUM (fa_1) 1.135
     coefficient[1]$_DFF_P_        partial_real_low[22]$_DFF_P_                                              _049120_/COUT (fa_1) 1.023
                                                                                                             _049147_/COUT (fa_1) 0.943
3    gen_lane[3].u_lane.           gen_lane[3].u_lane.u_scale_imag.  setup  +0.863  3.229   2.863    10.962  _045387_/SUM (fa_2) 0.989
     reciprocal[5]$_DFFE_PP_       rounded_q[27]$_DFF_P_                                                     gen_lane[3].u_lane.reciprocal[5]$_DFFE_PP_/
                                                                                                             Q (sedfxtp_1) 0.983
                                                                                                             _045290_/COUT (fa_2) 0.820
4    gen_lane[3].u_lane.           gen_lane[3].u_lane.u_scale_real.  setup  +0.864  3.229   2.992    11.097  gen_lane[3].u_lane.reciprocal[5]$_DFFE_PP_/
     reciprocal[5]$_DFFE_PP_       rounded_q[19]$_DFF_P_                                                     Q (sedfxtp_1) 0.983
                                                                                                             _044793_/SUM (fa_2) 0.965
                                                                                                             _044704_/COUT (fa_2) 0.847
5    gen_lane[1].u_lane.           gen_lane[1].u_lane.u_scale_imag.  setup  +0.878  3.219   2.753    10.726  _074230_/SUM (fa_2) 1.126
     accumulator_imag[30]$_DFF_P_  rounded_q[16]$_DFF_P_                                                     _074209_/SUM (fa_1) 1.110
                                                                                                             _074246_/SUM (fa_2) 0.966
===  ============================  ================================  =====  ======  ======  =======  ======  ===========================================

The 5 worst hold paths of func at ff_n40C_1v95 are given below.

===  ============  ========================  =====  ======  ======  =======  =====  ===========================================
No.  Start         End                       Check  Slack   Launch  Capture  Data   Largest stages
===  ============  ========================  =====  ======  ======  =======  =====  ===========================================
1    des_data[8]   u_in.in_data[8]$_DFF_P_   hold   +0.079  0.775   0.852    0.160  input14248/X (buf_1) 0.099
                                                                                    des_data[8] (in) 0.061
                                                                                    u_in.in_data[8]$_DFF_P_/D (sdfxtp_1) 0.001
2    des_data[39]  u_in.in_data[39]$_DFF_P_  hold   +0.083  0.775   0.854    0.166  input14242/X (buf_1) 0.104
                                                                                    des_data[39] (in) 0.062
                                                                                    u_in.in_data[39]$_DFF_P_/D (sdfxtp_1) 0.001
3    des_data[36]  u_in.in_data[36]$_DFF_P_  hold   +0.084  0.775   0.857    0.170  input14239/X (buf_1) 0.107
                                                                                    des_data[36] (in) 0.062
                                                                                    u_in.in_data[36]$_DFF_P_/D (sdfxtp_1) 0.001
4    des_data[15]  u_in.in_data[15]$_DFF_P_  hold   +0.085  0.775   0.858    0.171  input14216/X (buf_1) 0.109
                                                                                    des_data[15] (in) 0.061
                                                                                    u_in.in_data[15]$_DFF_P_/D (sdfxtp_1) 0.001
5    des_data[23]  u_in.in_data[23]$_DFF_P_  hold   +0.089  0.775   0.858    0.184  hold18513/X (clkbuf_4) 0.068
                                                                                    des_data[23] (in) 0.061
                                                                                    input14225/X (buf_1) 0.055
===  ============  ========================  =====  ======  ======  =======  =====  ===========================================

2 Reading
=========

Each path was read in the report; one line each gives what dominates and
what would be tried next. The paths are those of the base, each slower by
the capacitance rise.

===  ====================================================================  ==========================================
No.  What dominates                                                        Next
===  ====================================================================  ==========================================
S1   Lane 3's scaling multiplier from the reciprocal register, a           A copy of the reciprocal register for each
     sedfxtp_1 that drives both scaling units (0.98 ns clock to output),   scaling unit, or a stronger scan flop.
     then two full adders of 1.06 to 1.16 ns.
S2   Lane 3's multiplier: three full adders of about 1 ns each, and the    A faster adder stage on the chain, or a
     launch flop's clock 0.47 ns later than the capture flop's, within     later clock at the capture flop's
     the tree's skew.                                                      cluster.
S3   As S1, for the imaginary unit.                                        As S1.
S4   As S1, to a lower bit.                                                As S1.
S5   Lane 1's scaling multiplier from its accumulator: three full adders   As S2.
     of 0.97 to 1.13 ns.
H1   des_data[8] into the front end's input register: the port has no      A hold margin at the ports in the repair,
     minimum input delay, so 0.16 ns of input buffer and wire face the     about 0.1 ns above the clk_fe skew.
     register's clock, 0.08 ns later than the port's reference.
H2   As H1, des_data[39].                                                  As H1.
H3   As H1, des_data[36].                                                  As H1.
H4   As H1, des_data[15].                                                  As H1.
H5   As H1, des_data[23], which already has one hold buffer.               As H1.
===  ====================================================================  ==========================================
