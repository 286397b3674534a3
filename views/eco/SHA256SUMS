ab050e1b9a81b951a24f3f17ff36f5edfe70e856c87ac7b6b3bf52101f104b47  build/views/eco/pdsch_jd.gds
e8ed62a9b22adae788f51c6147fa298ba3ef9204be831ab0dfcdcb3b6c5573e8  build/views/eco/pdsch_jd.v
72c9ff86f7026421a2672d2393605b32b1ef3d4c49d1e0454cb37a190b5cdfcd  build/views/eco/pdsch_jd_pg.v
abaefe34f453a9927a30fde06cde113134f3953916a46330c285e3da6d0c5ad2  build/views/eco/pdsch_jd.tt_025C_1v80.spef
38089077a406563990825282e4479f4cf505804a3e7729480ff43dc626d9716a  build/views/eco/pdsch_jd.ss_100C_1v60.spef
a997fbca8453239717a1e6bdb9d09c20e2e19cbe2d338d538467dc40923b5492  build/views/eco/pdsch_jd.ff_n40C_1v95.spef
