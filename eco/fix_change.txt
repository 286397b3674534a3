# ---------------------------------------------------------------
# fix_change.txt  clear-on-read counters on spare cells
# ---------------------------------------------------------------
# Metal-only change of the ECO database for the counters that clear on a
# read. Net and cell names are the ECO database's. In its netlist the
# clears of the three counters are decoded from perform and hold_we:
#   _063976_  and2b_4  _024269_ = !_024260_ & index 4   (DROP_COUNT clear)
#   _064064_  and3_2   _024357_ = perform & index 5 & hold_we   (LAG_COUNT)
#   _064111_  or2_1    _024404_ = _024260_ | index not 6 (SYMBOL_COUNT, low)
# where _024260_ = !(perform & hold_we) and net3320 is perform. Each
# counter's bit 0 next state (_024281_, _024360_, _024409_) is 0 while
# its clear is high, so a 2:1 mux on the clear puts the event there.

# ---------------------------------------------------------------
# Clears widened to reads
# ---------------------------------------------------------------
# DROP_COUNT and SYMBOL_COUNT take perform inverted in place of _024260_,
# which still serves the STATUS write. LAG_COUNT's and3 takes perform on
# its hold_we pin.
spare    spare_001_inv_0
net      fix_perform_n

connect  spare_001_inv_0/A  net3320
connect  spare_001_inv_0/Y  fix_perform_n
connect  _063976_/A_N       fix_perform_n
connect  _064111_/A         fix_perform_n
connect  _064064_/C         net3320

# ---------------------------------------------------------------
# Drop event
# ---------------------------------------------------------------
# drop_seen & !drop_seen_last, from drop_seen inverted (net1102)
spare    spare_022_nor2_0
net      fix_drop_event

connect  spare_022_nor2_0/A  net1102
connect  spare_022_nor2_0/B  u_regs.drop_seen_last
connect  spare_022_nor2_0/Y  fix_drop_event

# ---------------------------------------------------------------
# DROP_COUNT bit 0
# ---------------------------------------------------------------
spare    spare_001_mux2_0
net      fix_drop_count_0

connect  spare_001_mux2_0/A0  _024281_
connect  spare_001_mux2_0/A1  fix_drop_event
connect  spare_001_mux2_0/S   _024269_
connect  spare_001_mux2_0/X   fix_drop_count_0
connect  u_regs.drop_count\[0\]$_DFFE_PP0P_/D  fix_drop_count_0

# ---------------------------------------------------------------
# LAG_COUNT bit 0
# ---------------------------------------------------------------
# net170 is lag_exceeded and net4072 the buffered LAG_COUNT clear
spare    spare_022_mux2_0
net      fix_lag_count_0

connect  spare_022_mux2_0/A0  _024360_
connect  spare_022_mux2_0/A1  net170
connect  spare_022_mux2_0/S   net4072
connect  spare_022_mux2_0/X   fix_lag_count_0
connect  u_regs.lag_count\[0\]$_DFFE_PP0P_/D  fix_lag_count_0

# ---------------------------------------------------------------
# SYMBOL_COUNT bit 0
# ---------------------------------------------------------------
# net1080 is symbol_sent and _024405_ the SYMBOL_COUNT clear
spare    spare_012_mux2_0
net      fix_symbol_count_0

connect  spare_012_mux2_0/A0  _024409_
connect  spare_012_mux2_0/A1  net1080
connect  spare_012_mux2_0/S   _024405_
connect  spare_012_mux2_0/X   fix_symbol_count_0
connect  u_regs.symbol_count\[0\]$_DFFE_PP0P_/D  fix_symbol_count_0

# ---------------------------------------------------------------
# ID bit 0
# ---------------------------------------------------------------
# _024215_ is a read of ID being performed, so core_rdata[0] loads 1 then
spare    spare_001_nor2_0
spare    spare_001_inv_1
net      fix_rdata_0_n
net      fix_rdata_0

connect  spare_001_nor2_0/A  _024139_
connect  spare_001_nor2_0/B  _024215_
connect  spare_001_nor2_0/Y  fix_rdata_0_n
connect  spare_001_inv_1/A   fix_rdata_0_n
connect  spare_001_inv_1/Y   fix_rdata_0
connect  u_regs.core_rdata\[0\]$_DFFE_PP_/D  fix_rdata_0
