# ---------------------------------------------------------------
# over_utilization.tcl  smaller 1.5:1 outline, start over target
# ---------------------------------------------------------------
# expect FLW-0203
set core_sites 4755
set core_rows  530
