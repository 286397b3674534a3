# ---------------------------------------------------------------
# studies.mk  IR drop and SRAM derate studies of a layout
# ---------------------------------------------------------------
# Included by the Makefile, which sets PNR_DIR, PNR and PYTHON.
STUDY_DIR      ?= build/studies
SIGNOFF_DIR    ?= build/signoff/pdsch_jd
ENDFED_CONFIG  := signoff/pdsch_jd_endfed.toml
ENDFED_OUT     ?= build/signoff/endfed
ECO_DIR        ?= build/eco
ENDFED_ECO_CONFIG := signoff/pdsch_jd_eco_endfed.toml
ENDFED_ECO_OUT ?= build/signoff/endfed_eco

.PHONY: ir-endfed ir-endfed-eco sram-derate

# ---------------------------------------------------------------
# Static IR drop with end-fed supplies
# ---------------------------------------------------------------
# The study configuration is committed; this rewrites it from the layout
# at hand, so a changed grid shows as a change of that file.
ir-endfed: $(PNR_DIR)/final.def scripts/endfed_sources.py
	@mkdir -p $(STUDY_DIR)
	$(PYTHON) scripts/endfed_sources.py --def $(PNR_DIR)/final.def --out $(ENDFED_CONFIG)
	signoff run $(ENDFED_CONFIG) -D layout=$(PNR_DIR) --only power,ir -j 4 -v --out $(ENDFED_OUT) \
	  > $(STUDY_DIR)/ir_endfed.log 2>&1; status=$$?; \
	  grep -E "drop/|note:|SIGNOFF" $(STUDY_DIR)/ir_endfed.log; \
	  grep -q "drop/VPWR" $(STUDY_DIR)/ir_endfed.log && grep -q "drop/VGND" $(STUDY_DIR)/ir_endfed.log || status=1; \
	  exit $$status

# The ECO database on the updated kit, from its own sign-off configuration
ir-endfed-eco: $(ECO_DIR)/final.def scripts/endfed_sources.py
	@mkdir -p $(STUDY_DIR)
	$(PYTHON) scripts/endfed_sources.py --def $(ECO_DIR)/final.def --base $(SIGNOFF_ECO_TOML) --out $(ENDFED_ECO_CONFIG)
	signoff run $(ENDFED_ECO_CONFIG) -D layout=$(ECO_DIR) --only power,ir -j 4 -v --out $(ENDFED_ECO_OUT) \
	  > $(STUDY_DIR)/ir_endfed_eco.log 2>&1; status=$$?; \
	  grep -E "drop/|note:|SIGNOFF" $(STUDY_DIR)/ir_endfed_eco.log; \
	  grep -q "drop/VPWR" $(STUDY_DIR)/ir_endfed_eco.log && grep -q "drop/VGND" $(STUDY_DIR)/ir_endfed_eco.log || status=1; \
	  exit $$status

# ---------------------------------------------------------------
# SRAM late derate margin at ss
# ---------------------------------------------------------------
# Reads the sign-off run's ss parasitics, so the sign-off comes first.
sram-derate: $(PNR_DIR)/final.def $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef scripts/sram_derate.tcl
	@mkdir -p $(STUDY_DIR)/sram_derate
	DERATE_DEF=$(PNR_DIR)/final.def DERATE_SPEF=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  DERATE_DIR=$(STUDY_DIR)/sram_derate $(PNR) $(PNR_FLAGS) scripts/sram_derate.tcl < /dev/null \
	  > $(STUDY_DIR)/sram_derate/sram_derate.log 2>&1 \
	  || { tail -n 20 $(STUDY_DIR)/sram_derate/sram_derate.log; exit 1; }
	grep -E "^(baseline|margin)" $(STUDY_DIR)/sram_derate/sram_derate.rpt
