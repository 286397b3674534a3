# ---------------------------------------------------------------
# over_area.tcl  next 1.5:1 outline, past the die area
# ---------------------------------------------------------------
# expect FLW-0205
set core_sites 4897
set core_rows  546
