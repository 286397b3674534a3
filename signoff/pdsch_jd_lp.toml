# ---------------------------------------------------------------
# pdsch_jd_lp.toml  sign-off of the low-power database
# ---------------------------------------------------------------
# The patched RTL of the counter fix, synthesised again and laid out on
# the updated kit with the low-power clock tree and power recovery. The
# RTL, model and bench are the fix's patched copies.
include = ["signoff/pdsch_jd.limits.toml", "signoff/pdsch_jd_fix.faults.toml"]
name    = "pdsch_jd_lp"
design  = "build/fix/src/design.json"

[vars]
layout = "build/lp"
kit    = "build/kit_update"

# The synthesis with the updated kit's views is the reference; it holds
# no banned cell, so no view of one is read
[files]
synth = "$layout/synth/pdsch_jd.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"
lib  = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx  = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"
lib  = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx  = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"
lib  = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx  = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

[platform]
lef     = ["$kit/lef/sky130_fd_sc_hd.tlef", "$kit/lef/sky130_fd_sc_hd_merged.lef"]
gds     = ["$kit/gds/sky130_fd_sc_hd.gds"]
netlist = ["$kit/cdl/sky130_fd_sc_hd.cdl"]

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The limits give each port a budget in one mode only. In shift the tester
# drives and strobes the functional ports as it does the scan data, and in
# func the scan ports take the same quarter of their clock's period.
[[timing.port]]
name       = ["des_*", "ch_*", "sym_*", "reg_*"]
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 25]
output_pct = [0, 25]

# ---------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------
# The LEF copies give each input pin a gate area, which the kit's lack
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["gen_lane*.u_ram.u_sram/addr0*", "gen_lane*.u_ram.u_sram/addr1*", "gen_lane*.u_ram.u_sram/wmask0*",
          "u_hist_ram*.u_sram/addr0*", "u_hist_ram*.u_sram/addr1*", "u_hist_ram*.u_sram/wmask0*"]
reason = "the SRAMs' Liberty limits these pins to 0.04 ns, below the output slew of any cell; the SDC's design-wide 0.75 ns holds them instead"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the flops for scan flops and stitches eight chains; the RTL ties scan_out low and leaves scan_in unread"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ch_data[47]"]
reason = "bit 47 of the channel word is reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
          "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 15 bits of a write, so the upper write data bits are ignored"

# ---------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_in.write_pointer", "u_hist.read_pointer"]
reason = "Gray symbol pointers of the history, each through sync_bits in the reading domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in.drop_toggle"]
reason = "drop toggle of the front end, through sync_bits into the core, where each change counts a drop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.modulation", "u_build.u_corr.code_state"]
reason = "MODULATION value and the start state of the last code formed, through sync_bits into the front end, which takes a value only when two successive samples agree: the bits change at clk_core edges, and no two changes are one clk_fe period apart, so two successive samples cannot both mix values"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.core_ack"]
reason = "four-phase register handshake: request and acknowledge levels, each through sync_bits"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_we", "u_regs.hold_index", "u_regs.hold_wdata"]
reason = "request fields, held in clk_reg registers from the request until the acknowledge; the core reads them only under the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "read data, held in the core before the acknowledge rises; clk_reg loads it only under the synchronised acknowledge"

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous pins: each reaches its own domain's reset_sync and the sync_bits of the other domains that see it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the resets stay released while the chains shift"

# ---------------------------------------------------------------
# Drop-in for the ECO database
# ---------------------------------------------------------------
# The ECO database's layout, whose pins and outline the counter fix kept,
# with the reason for each kept item:
#   ports      the block's ports are those of the top's netlist
#   pins       the pin shapes are those of the abstract the top uses
#   pin_order  the top's routing to the block stays
#   outline    the die and core stay those of the floorplan, so the
#              block keeps its place in the top's floorplan
# Every layer, the cells, the clock tree and the logic's mapping are
# implemented again, so nothing else is kept.
[frozen]
start = "build/eco/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
# The workload's power at ss_100C_1v60 with the 6 mW allowance for each
# SRAM: 7.6% under the fix database's 112.6 mW
[[goal]]
figure = "power_mw"
max    = 104.0

# ---------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------
# The top balances its own tree to the block's mean clock arrival at the
# port registers. These bounds hold the new tree to the fix database's
# figures (release 1.2 sign-off) within 0.09 ns at ss_100C_1v60 and
# 0.035 ns at ff_n40C_1v95, so that the top's budgets and its hold margin
# of 0.074 ns at the ports stand as they are.
#   clock    ss_100C_1v60   ff_n40C_1v95
#   clk_core 3.027          1.154
#   clk_fe   2.117          0.816
#   clk_reg  0.999          0.385
[[goal]]
figure = "clock_arrival_clk_core_func_ss_100C_1v60_ns"
min    = 2.937
max    = 3.117

[[goal]]
figure = "clock_arrival_clk_core_func_ff_n40C_1v95_ns"
min    = 1.119
max    = 1.189

[[goal]]
figure = "clock_arrival_clk_fe_func_ss_100C_1v60_ns"
min    = 2.027
max    = 2.207

[[goal]]
figure = "clock_arrival_clk_fe_func_ff_n40C_1v95_ns"
min    = 0.781
max    = 0.851

[[goal]]
figure = "clock_arrival_clk_reg_func_ss_100C_1v60_ns"
min    = 0.909
max    = 1.089

[[goal]]
figure = "clock_arrival_clk_reg_func_ff_n40C_1v95_ns"
min    = 0.350
max    = 0.420

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# make views-lp writes them into build/lp/views and copies the small
# ones, with the checksums of the large ones, into views/lp
[[rebuilt]]
committed = "views/lp/*.lef"
built     = "build/lp/views/*.lef"

[[rebuilt]]
committed = "views/lp/*.lib"
built     = "build/lp/views/*.lib"

[[rebuilt]]
committed = "views/lp/*.sdc"
built     = "build/lp/views/*.sdc"

[[rebuilt]]
committed = "views/lp/*.pins.txt"
built     = "build/lp/views/*.pins.txt"

[[rebuilt]]
committed = "views/lp/*.spares.txt"
built     = "build/lp/views/*.spares.txt"

[[rebuilt]]
committed = "views/lp/SHA256SUMS"
built     = "build/lp/views/SHA256SUMS"
