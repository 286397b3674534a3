# ---------------------------------------------------------------
# pdsch_jd_eco.toml  sign-off of the kit-update ECO of pdsch_jd
# ---------------------------------------------------------------
include = "signoff/pdsch_jd.limits.toml"
name    = "pdsch_jd_eco"
design  = "design.json"

[vars]
layout = "build/eco"
kit    = "build/kit_update"

# The ECO changes no logic, so the synthesised netlist stays the reference
[files]
synth = "build/synth/pdsch_jd.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------
# Liberty without the eight banned cells, and extraction rules with the
# capacitance of met1 to met3 raised by 15%. The synthesised netlist was
# mapped with the original kit and holds mux2i_1 instances, so the banned cells'
# own Liberty views, copied from the original kit by the ECO's make file,
# come as extra libraries for reading it. The layout's technology and cell
# LEF, GDS and CDL lack the eight.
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

# The start holds the base's mux2i_1 instances, which the ECO replaces, so
# the banned cells' LEF, copied from the original kit by the ECO's make file,
# comes last for reading it. The ECO's own count holds the final layout
# free of banned instances.
[platform]
lef     = ["$kit/lef/sky130_fd_sc_hd.tlef", "$kit/lef/sky130_fd_sc_hd_merged.lef",
           "$layout/banned_views/sky130_fd_sc_hd_banned.lef"]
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
# Frozen start
# ---------------------------------------------------------------
# The signed-off layout before the ECO. The ECO sizes cells and adds
# buffers, so the logic keeps its form, and the clock tree and every
# start cell keep their places. The check leaves fill cells out, so the
# fillers that the routing stage replaces need no entry.
[frozen]
start  = "$layout/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["_073734_", "_076205_"]
reason = "_073734_ and _076205_ are two of the base's three mux2i_1 instances, a cell that the kit update bans; the ECO replaces each by a mux2i_2, 1.38 um wider, and the legaliser places these two again (_073734_ 0.46 um left and one row up, _076205_ 5.52 um left), while the third keeps its place"

# ---------------------------------------------------------------
# ECO goals
# ---------------------------------------------------------------
# Instances added, removed and resized together, at most 8% of the
# start's instances. The frozen check's figures leave fill cells out, and
# placed_cells also leaves out taps, decaps and the SRAMs, none of which
# the ECO changes. Both count the standard cells with the clock tree,
# buffers and diodes, so the start's count is placed_cells less the added
# and plus the removed cells.
[[goal]]
figure = "eco_change_share"
value  = "(cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 0.08

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# make views-eco writes them into build/views/eco and copies the small
# ones, with the checksums of the large ones, into views/eco
[[rebuilt]]
committed = "views/eco/*.lef"
built     = "build/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built     = "build/views/eco/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built     = "build/views/eco/*.sdc"

[[rebuilt]]
committed = "views/eco/*.pins.txt"
built     = "build/views/eco/*.pins.txt"

[[rebuilt]]
committed = "views/eco/*.spares.txt"
built     = "build/views/eco/*.spares.txt"

[[rebuilt]]
committed = "views/eco/SHA256SUMS"
built     = "build/views/eco/SHA256SUMS"
