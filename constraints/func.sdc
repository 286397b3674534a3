# ---------------------------------------------------------------
# func.sdc  functional mode
# ---------------------------------------------------------------
set core_period    12.8
set fe_period      32.552
set reg_period     52.083

set despread_delay 14.6
set channel_delay  5.1
set symbol_delay   6.4
set register_delay 26.0

# Functional operation holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds the reset synchroniser bypass off
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
