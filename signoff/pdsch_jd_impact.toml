# ---------------------------------------------------------------
# pdsch_jd_impact.toml  base layout timed with the updated kit
# ---------------------------------------------------------------
# A study configuration: the signed-off base layout, unchanged, timed
# with the updated kit's Liberty and extraction rules. Run with --only
# timing and its own --out (make impact).
include = "signoff/pdsch_jd.toml"
name    = "pdsch_jd_impact"

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"
lib  = "build/kit_update/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx  = "build/kit_update/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"
lib  = "build/kit_update/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx  = "build/kit_update/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"
lib  = "build/kit_update/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx  = "build/kit_update/rcx/rules.openrcx.sky130A.min.calibre"
