# PDSCH_JD sign-off limits of the speed grade, from the specification.
# They are the block's limits with the core clock at 10.85 ns, just
# under the 10.851 ns of 92.16 MHz, three times the front-end clock.

kind = "block"
kit  = "sky130hd"

# ceiling: twice the planned 36,000 cells
cells = 72000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met4"

# Static IR drop at ss 1.60 V, 6 mW for each SRAM
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Clocks, functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 10.85
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func"]
period_ns      = 32.552
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 52.083
uncertainty_ns = [0.05, 0.4]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# Despread input, front-end clock
[[timing.port]]
name     = "des_*"
modes    = ["func"]
input_ns = [0.0, 14.6]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 20

# Channel input, core clock
[[timing.port]]
name     = "ch_*"
modes    = ["func"]
input_ns = [0.0, 5.1]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 20

# Soft-symbol output to the demapper, core clock
[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Register port, register-port clock
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 26.0]
output_ns = [0.0, 26.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Scan data in shift mode
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Every other port
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput: one symbol of fifteen codes every 325 core cycles
[[goal]]
figure = "bench_symbol_cycles"
max    = 325

# Six SRAM macros at full size
[[goal]]
figure = "macro_area_um2"
min    = 1519000

# Outline at RTL freeze: the 1.5:1 rectangle that holds the frozen
# netlist's cells and the six SRAMs at 45% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 4700000
max    = 4726000
