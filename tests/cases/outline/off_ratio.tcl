# ---------------------------------------------------------------
# off_ratio.tcl  outline within the area, off 1.5:1
# ---------------------------------------------------------------
# expect FLW-0204
set core_sites 4888
set core_rows  520
