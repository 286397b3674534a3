48780526e7cb1d06367027409b3bbe6231e97dd6e79b8d81ebfb130ebbb692a5  build/views/eco/pdsch_jd.gds
94b6925e8d387553079a1551f5f16eb75e0539ed417eb17f6b66e27edfed97c1  build/views/eco/pdsch_jd.v
ca1551f3e11f9af06d4483c63f8be5fb718c5038cd5ffe3f8fd29bdedd5cfb9f  build/views/eco/pdsch_jd_pg.v
43228712e00a061fccfe5bfee58e85d5ac4c1a1a22152ca1a3c5ccb4e0b85843  build/views/eco/pdsch_jd.tt_025C_1v80.spef
9d2f9b61dc41b1d2563355a5fcbd1b612e7ba526d19bdc31f539dcbf31bc1456  build/views/eco/pdsch_jd.ss_100C_1v60.spef
97f0823ffef003f9c417103b54b2d1cbf09c9cd0c131c91cc9b8e8e5eddc614a  build/views/eco/pdsch_jd.ff_n40C_1v95.spef
