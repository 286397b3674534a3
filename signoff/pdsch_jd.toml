# ---------------------------------------------------------------
# pdsch_jd.toml  sign-off configuration of pdsch_jd
# ---------------------------------------------------------------
include = ["signoff/pdsch_jd.limits.toml", "signoff/pdsch_jd.faults.toml"]
design  = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/pdsch_jd.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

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
# Hand-off views
# ---------------------------------------------------------------
# make views-base writes them into build/views/base and copies the small
# ones, with the checksums of the large ones, into views/base
[[rebuilt]]
committed = "views/base/*.lef"
built     = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built     = "build/views/base/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built     = "build/views/base/*.sdc"

[[rebuilt]]
committed = "views/base/*.pins.txt"
built     = "build/views/base/*.pins.txt"

[[rebuilt]]
committed = "views/base/*.spares.txt"
built     = "build/views/base/*.spares.txt"

[[rebuilt]]
committed = "views/base/SHA256SUMS"
built     = "build/views/base/SHA256SUMS"
