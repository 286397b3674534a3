# ---------------------------------------------------------------
# pdsch_jd_fix.toml  sign-off of the clear-on-read counter fix
# ---------------------------------------------------------------
# The ECO database with the counter fix made on spare cells and routed on
# met1 to met4 by the metal-only stage, timed on the updated kit as the
# ECO is. The RTL, model and bench are the patched copies.
include = ["signoff/pdsch_jd.limits.toml", "signoff/pdsch_jd_fix.faults.toml"]
name    = "pdsch_jd_fix"
design  = "build/fix/src/design.json"

[vars]
layout = "build/fix"
kit    = "build/kit_update"

# The logic changes, so the synthesis of the patched RTL is the reference
[files]
synth = "build/fix/synth/pdsch_jd.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------
# As for the ECO: the banned cells' Liberty views, copied from the
# original kit by the stage's make file, only serve to read the
# synthesised reference, which is mapped with the original kit.
[[corner]]
name      = "ss_100C_1v60"
role      = "slow"
rc        = "max"
lib       = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
extra_lib = ["$layout/banned_views/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx       = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name      = "tt_025C_1v80"
role      = "typical"
rc        = "nom"
lib       = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
extra_lib = ["$layout/banned_views/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx       = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name      = "ff_n40C_1v95"
role      = "fast"
rc        = "min"
lib       = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
extra_lib = ["$layout/banned_views/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx       = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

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
reason = "drop event of the front end, through sync_bits into the core, where its edge counts a drop"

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
# Frozen start
# ---------------------------------------------------------------
# The ECO database that the stage copied, with the reason for each kept
# item:
#   base_layers  every instance, fill included, keeps its master, place
#                and orientation, so the base masks are reused
#   placement    no start cell moves, as base_layers implies for the cells
#                that carry function
#   clock_tree   the tree's cells, places and sinks stay, so its insertion
#                and skew are those signed off for the ECO database
#   ports        the block's ports are those of the top's netlist
#   pins         the pin shapes are those of the abstract the top uses
#   pin_order    the top's routing to the block stays
#   outline      the die and core stay those of the floorplan
# The logic changes, so it is not kept; the equivalence checks judge it
# against the patched RTL.
[frozen]
start = "$layout/start.def"
keep  = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------
# Change goals
# ---------------------------------------------------------------
# The change takes spares into use and rewires, and no cell is added,
# removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change file's edits touch 32 nets: the ten new ones, the nets that
# the moved pins leave or join, and the three groups' tie nets. The
# ceiling leaves the router 8 more, a quarter, to move out of their way.
[[goal]]
figure = "nets_rerouted"
max    = 40

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# make views-fix writes them into build/fix/views and copies the small
# ones, with the checksums of the large ones, into views/fix
[[rebuilt]]
committed = "views/fix/*.lef"
built     = "build/fix/views/*.lef"

[[rebuilt]]
committed = "views/fix/*.lib"
built     = "build/fix/views/*.lib"

[[rebuilt]]
committed = "views/fix/*.sdc"
built     = "build/fix/views/*.sdc"

[[rebuilt]]
committed = "views/fix/*.pins.txt"
built     = "build/fix/views/*.pins.txt"

[[rebuilt]]
committed = "views/fix/*.spares.txt"
built     = "build/fix/views/*.spares.txt"

[[rebuilt]]
committed = "views/fix/SHA256SUMS"
built     = "build/fix/views/SHA256SUMS"
