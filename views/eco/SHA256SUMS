6060e8a38ad1e59f0e935f93572c5a4e5843ab683a667e1a95904781bdd32ec9  build/views/eco/pdsch_jd.gds
a6a7bd6640a129cd637f8f53bb339ef6ee13c12d6081750bf920f6b61f402f3a  build/views/eco/pdsch_jd.v
d3093db4c43d5a9d65937660d614f2d7f50e63a86d8f624f460ba5b99fc52de1  build/views/eco/pdsch_jd_pg.v
cd3076b95548990de49e8d397715aa886b456e08a24579f4a0ceeaa06de43405  build/views/eco/pdsch_jd.tt_025C_1v80.spef
890239943544ba2ad9db99d2287477800cc5ec50fd5992f729596e9708447e7e  build/views/eco/pdsch_jd.ss_100C_1v60.spef
cbc9e80d48f3a027b1996548dbc74473d20daee84231132c446e9b2fd5a1e061  build/views/eco/pdsch_jd.ff_n40C_1v95.spef
