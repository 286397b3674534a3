# ---------------------------------------------------------------
# common.sdc  clocks, ports and crossings of every mode
# ---------------------------------------------------------------
# The mode file sets the clock periods and the port delays first.

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe   -period $fe_period   [get_ports clk_fe]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------
# Read data leaves each SRAM on the falling clock edge (falling_edge arcs
# from clk0 and clk1 to dout0 and dout1 in its Liberty), so the first flop
# after it gets half a period. That path is timed as it stands.

# The SRAMs have a TT 1.8 V 25 C view only, so their delays take twice the
# derate and their setup times 10% more; figures that rest on them at the
# slow and fast corners are estimates. Their hold times are negative, and
# a factor there would only shrink the margin.
set srams [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
set_timing_derate -late  1.10 -cell_check $srams

# ---------------------------------------------------------------
# Drivers, loads and slew
# ---------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# The SRAMs' Liberty limits their address and mask pins to 0.04 ns, below
# any cell's output slew. Sign-off holds those pins to this design-wide
# limit instead, which is half the cells' own 1.5 ns at the slow corner.
set_max_transition 0.75 [current_design]

# ---------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Scan ports take a quarter of their chain's clock period each way, which
# is 10 ns in shift. Chains 0 to 5 run on clk_core, 6 on clk_fe, 7 on clk_reg.

# clk_fe: despread input, scan chain 6
set outside  [at_mean_arrival clk_fe]
set despread [get_ports {des_valid des_data[*]}]
set_input_delay  {*}$outside -max $despread_delay $despread
set_input_delay  {*}$outside -min 0.0             $despread

set scan_budget [expr {0.25 * $fe_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[6]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[6]}]

# clk_core: channel input, soft-symbol output, scan chains 0 to 5
set outside [at_mean_arrival clk_core]
set channel [get_ports {ch_valid ch_data[*]}]
set_input_delay  {*}$outside -max $channel_delay $channel
set_input_delay  {*}$outside -min 0.0            $channel

set_input_delay  {*}$outside -max $symbol_delay [get_ports sym_ready]
set_input_delay  {*}$outside -min 0.0           [get_ports sym_ready]
set_output_delay {*}$outside -max $symbol_delay [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$outside -min 0.0           [get_ports {sym_valid sym_data[*]}]

set scan_budget  [expr {0.25 * $core_period}]
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0          $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0          $scan_outputs

# clk_reg: register port, scan chain 7
set outside  [at_mean_arrival clk_reg]
set requests [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -max $register_delay $requests
set_input_delay  {*}$outside -min 0.0             $requests
set_output_delay {*}$outside -max $register_delay [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0             [get_ports {reg_ack reg_rdata[*]}]

set scan_budget [expr {0.25 * $reg_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[7]}]

# ---------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------
# Every bound is one clk_core period, the faster clock of each pair. The
# two-flop synchronisers take the hold risk, so hold is not timed there.

# clk_fe to clk_core: the Gray write pointer's bits stay within one
# sample of each other, and the drop toggle
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# clk_fe to clk_core: synchronised, no hold check
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# clk_core to clk_fe: Gray read pointer and core reset level, as above,
# and the MODULATION value and code start state, whose bits the bound keeps
# within one clk_fe sample of each other
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# clk_core to clk_fe: synchronised, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# clk_reg to clk_core: the request level, and the request fields held
# until acknowledged, which settle before the synchronised request
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# clk_reg to clk_core: synchronised or held, no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg: the acknowledge level, and the read data held
# before it, which settles before the synchronised acknowledge
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# clk_core to clk_reg: synchronised or held, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ---------------------------------------------------------------
# Reset pins
# ---------------------------------------------------------------
set reset_pins [get_ports {rst_core_n rst_fe_n rst_reg_n}]

# Each reset pin starts its paths on its own domain's clock, and the bound
# below replaces the timing against that clock
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fe   [get_ports rst_fe_n]
set_input_delay 0.0 -clock clk_reg  [get_ports rst_reg_n]

# Asynchronous pins: a release reaches every reset synchroniser, and in
# test mode every register, within one clk_core period
set_max_delay 12.8 -ignore_clock_latency -from $reset_pins
# Asynchronous pins: no hold or removal check against any clock
set_false_path -hold -from $reset_pins
