# ---------------------------------------------------------------
# pdsch_jd_compact.toml  sign-off of the derivative in the smaller outline
# ---------------------------------------------------------------
# The low-power database's netlist, laid out again in the derivative's
# 1.5:1 outline of at most 3,500,000 um2 on the updated kit. The RTL,
# model and bench are the fix's patched copies.
include = ["signoff/pdsch_jd_compact.limits.toml", "signoff/pdsch_jd_fix.faults.toml"]
name    = "pdsch_jd_compact"
design  = "build/fix/src/design.json"

[vars]
layout = "build/compact"
kit    = "build/kit_update"

# The low-power database's synthesis with the updated kit's views is the
# reference; it holds no banned cell, so no view of one is read
[files]
synth = "build/lp/synth/pdsch_jd.v"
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
# Ports of the low-power database
# ---------------------------------------------------------------
# The low-power database's layout, with the reason for each kept item:
#   ports      the block's ports are those of the top's netlist, so the
#              top's netlist takes the derivative unchanged
#   pin_order  each pin stays on its edge and in its order along it, so
#              the top's bus routing to the block keeps its order
# The outline, the pin places and shapes, the macros, the grid, the
# cells and the clock tree are new.
[frozen]
start = "build/lp/final.def"
keep  = ["ports", "pin_order"]

# ---------------------------------------------------------------
# Outline and power
# ---------------------------------------------------------------
# The derivative's outline: a 1.5:1 die of at most 3,500,000 um2
[[goal]]
figure = "die_area_um2"
max    = 3500000

# The workload's power at ss_100C_1v60 with the 6 mW allowance for each
# SRAM, as for the low-power database
[[goal]]
figure = "power_mw"
max    = 104.0

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# make views-compact writes them into build/compact/views and copies the
# small ones, with the checksums of the large ones, into views/compact
[[rebuilt]]
committed = "views/compact/*.lef"
built     = "build/compact/views/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built     = "build/compact/views/*.lib"

[[rebuilt]]
committed = "views/compact/*.sdc"
built     = "build/compact/views/*.sdc"

[[rebuilt]]
committed = "views/compact/*.pins.txt"
built     = "build/compact/views/*.pins.txt"

[[rebuilt]]
committed = "views/compact/*.spares.txt"
built     = "build/compact/views/*.spares.txt"

[[rebuilt]]
committed = "views/compact/SHA256SUMS"
built     = "build/compact/views/SHA256SUMS"
