=====================================================
worst-paths-release-1.1: worst paths of release 1.1
=====================================================

The worst paths of both release 1.1 databases were taken from the sign-off
command's own timing reports of the release run release-1.1 (clean
checkout of a50467a), in func: setup at ss_100C_1v60 and hold at
ff_n40C_1v95 (``make worst-paths WORST_FROM=FOLDER WORST_OUT=FILE``). The
base is timed with the original kit, the ECO database with the updated kit.

1 Base
======

Times are in ns. Launch and capture give the clock's arrival at the clock pin after its edge
(for a port, at the reference of its external delay). Data runs from the launch clock pin
to the endpoint. The reports show no input pins, so each stage's delay holds the wire into
its cell.

The 5 worst setup paths of func at ss_100C_1v60 are given below.

===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================
No.  Start                    End                               Check  Slack   Launch  Capture  Data    Largest stages
===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================
1    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_real.  setup  +0.916  3.163   2.722    10.762  _066114_/SUM (fa_2) 1.129
     reciprocal[4]$_DFFE_PP_  rounded_q[17]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.023
                                                                                                        _066115_/SUM (fa_2) 1.016
2    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_imag.  setup  +0.996  3.163   2.719    10.673  _065747_/SUM (fa_2) 1.148
     reciprocal[4]$_DFFE_PP_  rounded_q[23]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.023
                                                                                                        _065660_/SUM (fa_2) 0.995
3    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_real.  setup  +1.007  3.163   2.772    10.738  _066114_/SUM (fa_2) 1.129
     reciprocal[4]$_DFFE_PP_  rounded_q[27]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.023
                                                                                                        _066115_/SUM (fa_2) 1.016
4    gen_lane[3].u_lane.      gen_lane[3].u_lane.u_scale_imag.  setup  +1.022  3.146   2.790    10.814  _045276_/SUM (fa_2) 1.129
     reciprocal[2]$_DFFE_PP_  rounded_q[27]$_DFF_P_                                                     gen_lane[3].u_lane.reciprocal[2]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.086
                                                                                                        _045230_/SUM (fa_2) 0.985
5    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_real.  setup  +1.030  3.163   2.861    10.789  _066114_/SUM (fa_2) 1.129
     reciprocal[4]$_DFFE_PP_  rounded_q[13]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.023
                                                                                                        _066115_/SUM (fa_2) 1.016
===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================

The 5 worst hold paths of func at ff_n40C_1v95 are given below.

===  ============  ================================  =====  ======  ======  =======  =====  ===========================================
No.  Start         End                               Check  Slack   Launch  Capture  Data   Largest stages
===  ============  ================================  =====  ======  ======  =======  =====  ===========================================
1    des_data[38]  u_in.in_data[38]$_DFF_P_          hold   +0.066  0.761   0.842    0.152  input14246/X (buf_1) 0.091
                                                                                            des_data[38] (in) 0.061
                                                                                            u_in.in_data[38]$_DFF_P_/D (sdfxtp_1) 0.001
2    des_data[8]   u_in.in_data[8]$_DFF_P_           hold   +0.068  0.761   0.841    0.153  input14253/X (buf_1) 0.092
                                                                                            des_data[8] (in) 0.061
                                                                                            u_in.in_data[8]$_DFF_P_/D (sdfxtp_1) 0.001
3    des_data[37]  u_in.in_data[37]$_DFF_P_          hold   +0.068  0.761   0.842    0.154  input14245/X (buf_1) 0.093
                                                                                            des_data[37] (in) 0.061
                                                                                            u_in.in_data[37]$_DFF_P_/D (sdfxtp_1) 0.001
4    ch_data[8]    u_build.u_table.word[8]$_DFF_P_   hold   +0.074  1.064   1.210    0.231  input14212/X (buf_1) 0.067
                                                                                            ch_data[8] (in) 0.061
                                                                                            hold18063/X (clkbuf_2) 0.059
5    ch_data[27]   u_build.u_table.word[27]$_DFF_P_  hold   +0.076  1.064   1.195    0.218  ch_data[27] (in) 0.061
                                                                                            input14186/X (buf_1) 0.057
                                                                                            hold18061/X (clkbuf_2) 0.056
===  ============  ================================  =====  ======  ======  =======  =====  ===========================================

2 ECO database
==============

Times are in ns. Launch and capture give the clock's arrival at the clock pin after its edge
(for a port, at the reference of its external delay). Data runs from the launch clock pin
to the endpoint. The reports show no input pins, so each stage's delay holds the wire into
its cell.

The 5 worst setup paths of func at ss_100C_1v60 are given below.

===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================
No.  Start                    End                               Check  Slack   Launch  Capture  Data    Largest stages
===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================
1    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_real.  setup  +0.731  3.264   2.805    10.934  _066114_/SUM (fa_2) 1.130
     reciprocal[4]$_DFFE_PP_  rounded_q[17]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.036
                                                                                                        _066115_/SUM (fa_2) 1.020
2    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_real.  setup  +0.837  3.264   2.859    10.900  _066114_/SUM (fa_2) 1.130
     reciprocal[4]$_DFFE_PP_  rounded_q[27]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.036
                                                                                                        _066115_/SUM (fa_2) 1.020
3    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_real.  setup  +0.860  3.264   2.958    10.964  _066114_/SUM (fa_2) 1.130
     reciprocal[4]$_DFFE_PP_  rounded_q[13]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.036
                                                                                                        _066115_/SUM (fa_2) 1.020
4    gen_lane[0].u_lane.      gen_lane[0].u_lane.u_scale_imag.  setup  +0.864  3.264   2.821    10.812  _065747_/SUM (fa_2) 1.151
     reciprocal[4]$_DFFE_PP_  rounded_q[23]$_DFF_P_                                                     gen_lane[0].u_lane.reciprocal[4]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.036
                                                                                                        _065660_/SUM (fa_2) 1.004
5    gen_lane[3].u_lane.      gen_lane[3].u_lane.u_scale_imag.  setup  +0.888  3.272   2.896    10.938  _045276_/SUM (fa_2) 1.131
     reciprocal[2]$_DFFE_PP_  rounded_q[27]$_DFF_P_                                                     gen_lane[3].u_lane.reciprocal[2]$_DFFE_PP_/
                                                                                                        Q (sedfxtp_1) 1.101
                                                                                                        _045230_/SUM (fa_2) 0.992
===  =======================  ================================  =====  ======  ======  =======  ======  ===========================================

The 5 worst hold paths of func at ff_n40C_1v95 are given below.

===  ============  ================================  =====  ======  ======  =======  =====  ===========================================
No.  Start         End                               Check  Slack   Launch  Capture  Data   Largest stages
===  ============  ================================  =====  ======  ======  =======  =====  ===========================================
1    des_data[38]  u_in.in_data[38]$_DFF_P_          hold   +0.074  0.775   0.856    0.159  input14246/X (buf_1) 0.097
                                                                                            des_data[38] (in) 0.061
                                                                                            u_in.in_data[38]$_DFF_P_/D (sdfxtp_1) 0.001
2    des_data[8]   u_in.in_data[8]$_DFF_P_           hold   +0.076  0.775   0.856    0.161  input14253/X (buf_1) 0.099
                                                                                            des_data[8] (in) 0.061
                                                                                            u_in.in_data[8]$_DFF_P_/D (sdfxtp_1) 0.001
3    des_data[37]  u_in.in_data[37]$_DFF_P_          hold   +0.076  0.775   0.856    0.162  input14245/X (buf_1) 0.100
                                                                                            des_data[37] (in) 0.061
                                                                                            u_in.in_data[37]$_DFF_P_/D (sdfxtp_1) 0.001
4    ch_data[32]   u_build.u_table.word[32]$_DFF_P_  hold   +0.077  1.096   1.230    0.223  ch_data[32] (in) 0.062
                                                                                            hold18055/X (clkbuf_2) 0.055
                                                                                            input14192/X (buf_1) 0.054
5    ch_data[27]   u_build.u_table.word[27]$_DFF_P_  hold   +0.077  1.096   1.228    0.220  ch_data[27] (in) 0.062
                                                                                            input14186/X (buf_1) 0.058
                                                                                            hold18061/X (clkbuf_2) 0.056
===  ============  ================================  =====  ======  ======  =======  =====  ===========================================
