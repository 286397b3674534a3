# ---------------------------------------------------------------
# spare_reach.mk  spare groups near the register bank and lanes
# ---------------------------------------------------------------
SPARE_REACH_DEF  ?= $(ECO_DIR)/final.def
SPARE_REACH_LEFS ?= $(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
SPARE_REACH_OUT  ?= build/records/spare_reach.txt

.PHONY: spare-reach

spare-reach: $(SPARE_REACH_DEF) $(SPARE_REACH_LEFS) scripts/spare_reach.py
	@mkdir -p $(dir $(SPARE_REACH_OUT))
	$(PYTHON) scripts/spare_reach.py --def $(SPARE_REACH_DEF) $(addprefix --lef ,$(SPARE_REACH_LEFS)) \
	  --settings flow/settings.tcl --out $(SPARE_REACH_OUT)
