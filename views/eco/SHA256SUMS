18bd1590218a0ef45da2058e1870cb8da4cc9766660ef303f266eea47f04ccd6  build/views/eco/pdsch_jd.gds
ec667c78b5ab3d649af80496a4255d18de65b2b789296aa9a3a095b58c4833d0  build/views/eco/pdsch_jd.v
e52efdaef9067af1aff30dda4c730eb86218142eec393e514aded9ebd64677cb  build/views/eco/pdsch_jd_pg.v
e4d0f755a13dd6e152513b19afb35ac2da3b3ed8706ef1f9d205d8da6ebbe14d  build/views/eco/pdsch_jd.tt_025C_1v80.spef
a32798ca63b9a4174a64f518ad70524daf46b0b6724480f15c759b0b6625d3b5  build/views/eco/pdsch_jd.ss_100C_1v60.spef
bb2982e20ac535a066b7fbd8721e58b2a25e47d28ab21df411755fba035e6c9f  build/views/eco/pdsch_jd.ff_n40C_1v95.spef
