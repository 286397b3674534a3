# ---------------------------------------------------------------
# shift.sdc  scan shift mode, 25 MHz on every clock
# ---------------------------------------------------------------
set core_period    40.0
set fe_period      40.0
set reg_period     40.0

# The tester drives and strobes every port 10 ns after the clock edge,
# the functional ones as it does the scan data
set despread_delay 10.0
set channel_delay  10.0
set symbol_delay   10.0
set register_delay 10.0

# Scan shift holds every chain in shift and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Scan shift bypasses the reset synchronisers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
