d02d94887c48aaa8deccc206465f5dd892ea71fc26f2c8bc3e5c09605719a535  build/views/eco/pdsch_jd.gds
7bc7a0c6370148112235f0258ed0432ab16211a491410019f3c97ef01abeacc9  build/views/eco/pdsch_jd.v
ed5c97184fd943f81dd259d0dbb39fa3d3e524e4acf4715212cc2bd38cbfc9a5  build/views/eco/pdsch_jd_pg.v
f9d882a16f0e2f34fd6ba968a369e94e5b1b6f44fe2eeb5be67efc571f544a78  build/views/eco/pdsch_jd.tt_025C_1v80.spef
1cc0d2ed36edfd494f6e6224cd0e6ffda904d399b2c0427d45468577598ef0d6  build/views/eco/pdsch_jd.ss_100C_1v60.spef
e5edf43d145c2c6d8c41a137e3690bc39c0862e9d55f0764b7b7e5a43460fd93  build/views/eco/pdsch_jd.ff_n40C_1v95.spef
