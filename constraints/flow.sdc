# ---------------------------------------------------------------
# flow.sdc  layout constraints covering func and shift
# ---------------------------------------------------------------
# The layout closes both modes against this one file: functional clocks,
# with scan_en and test_mode left free so that the scan paths and the reset
# bypass of test mode are repaired too. A shift path gets less time here
# than in shift and the same hold check.
set core_period    12.8
set fe_period      32.552
set reg_period     52.083

set despread_delay 14.6
set channel_delay  5.1
set symbol_delay   6.4
set register_delay 26.0

source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------
set test_pins [get_ports {scan_en test_mode}]

# Both pins are static within a mode; they start on clk_core here only to
# give their fan-out trees a bound
set_input_delay 0.0 -clock clk_core $test_pins
# Static pins: their trees settle within one clk_core period
set_max_delay 12.8 -ignore_clock_latency -from $test_pins
# Static pins: no hold check against any clock
set_false_path -hold -from $test_pins
