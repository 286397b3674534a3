# ---------------------------------------------------------------
# fix_change.txt  clear-on-read counters on spare cells
# ---------------------------------------------------------------
# Metal-only change of the ECO database for the counters that clear on a
# read. Net and cell names are the ECO database's. In its netlist the
# clears of the three counters are decoded from perform and hold_we:
#   _063976_  and2b_4  _024269_ = !_024260_ & index 4   (DROP_COUNT clear)
#   _064064_  and3_2   _024357_ = perform & index 5 & hold_we   (LAG_COUNT)
#   _064111_  or2_1    _024404_ = _024260_ | index not 6 (SYMBOL_COUNT, low)
# where _024260_ = !(perform & hold_we) and _024120_ is perform before its
# buffer. Bit 0 of a counter takes the event while its clear is high, and
# otherwise its old next state, through a 2:1 mux on the clear.
#
# Weak gates of the register bank (o21ai_0, o22ai_1, inv_1) drive short
# nets only. Where a spare needs a bit 0 next state that such a gate
# forms, the spare group forms it again from the flop and the event, and
# every long patch wire has a spare or a gate of at least _1 with an
# output stage behind it.

# ---------------------------------------------------------------
# Clears widened to reads
# ---------------------------------------------------------------
# DROP_COUNT and SYMBOL_COUNT take perform inverted in place of _024260_,
# which still serves the STATUS write. LAG_COUNT's and3 takes its index
# input twice in place of hold_we.
spare    spare_001_inv_0
net      fix_perform_n

connect  spare_001_inv_0/A  _024120_
connect  spare_001_inv_0/Y  fix_perform_n
connect  _063976_/A_N       fix_perform_n
connect  _064111_/A         fix_perform_n
connect  _064064_/C         _024140_

# ---------------------------------------------------------------
# DROP_COUNT bit 0
# ---------------------------------------------------------------
# The drop event is drop_seen (net1103) and not drop_seen_last (_024265_).
# Without a clear, bit 0 toggles on an event below saturation (_024277_).
spare    spare_001_nand2_0
spare    spare_001_inv_1
spare    spare_001_xor2_0
spare    spare_001_mux2_0
net      fix_drop_event_n
net      fix_drop_event
net      fix_drop_toggle
net      fix_drop_count_0

connect  spare_001_nand2_0/A  net1103
connect  spare_001_nand2_0/B  _024265_
connect  spare_001_nand2_0/Y  fix_drop_event_n
connect  spare_001_inv_1/A    fix_drop_event_n
connect  spare_001_inv_1/Y    fix_drop_event
connect  spare_001_xor2_0/A   u_regs.drop_count\[0\]
connect  spare_001_xor2_0/B   _024277_
connect  spare_001_xor2_0/X   fix_drop_toggle
connect  spare_001_mux2_0/A0  fix_drop_toggle
connect  spare_001_mux2_0/A1  fix_drop_event
connect  spare_001_mux2_0/S   _024269_
connect  spare_001_mux2_0/X   fix_drop_count_0
connect  u_regs.drop_count\[0\]$_DFFE_PP0P_/D  fix_drop_count_0

# ---------------------------------------------------------------
# LAG_COUNT bit 0
# ---------------------------------------------------------------
# net170 is lag_exceeded and _024357_ the LAG_COUNT clear
spare    spare_022_mux2_0
net      fix_lag_count_0

connect  spare_022_mux2_0/A0  _024360_
connect  spare_022_mux2_0/A1  net170
connect  spare_022_mux2_0/S   _024357_
connect  spare_022_mux2_0/X   fix_lag_count_0
connect  u_regs.lag_count\[0\]$_DFFE_PP0P_/D  fix_lag_count_0

# ---------------------------------------------------------------
# SYMBOL_COUNT bit 0
# ---------------------------------------------------------------
# net1080 is symbol_sent and _024405_ the SYMBOL_COUNT clear. Without a
# clear, bit 0 toggles on every symbol sent.
spare    spare_012_xor2_0
spare    spare_012_mux2_0
net      fix_symbol_toggle
net      fix_symbol_count_0

connect  spare_012_xor2_0/A   u_regs.symbol_count\[0\]
connect  spare_012_xor2_0/B   net1080
connect  spare_012_xor2_0/X   fix_symbol_toggle
connect  spare_012_mux2_0/A0  fix_symbol_toggle
connect  spare_012_mux2_0/A1  net1080
connect  spare_012_mux2_0/S   _024405_
connect  spare_012_mux2_0/X   fix_symbol_count_0
connect  u_regs.symbol_count\[0\]$_DFFE_PP0P_/D  fix_symbol_count_0

# ---------------------------------------------------------------
# ID bit 0
# ---------------------------------------------------------------
# _024215_ is a read of ID being performed, so core_rdata[0] loads 1 then
spare    spare_012_nor2_0
spare    spare_012_inv_0
net      fix_rdata_0_n
net      fix_rdata_0

connect  spare_012_nor2_0/A  _024139_
connect  spare_012_nor2_0/B  _024215_
connect  spare_012_nor2_0/Y  fix_rdata_0_n
connect  spare_012_inv_0/A   fix_rdata_0_n
connect  spare_012_inv_0/Y   fix_rdata_0
connect  u_regs.core_rdata\[0\]$_DFFE_PP_/D  fix_rdata_0
