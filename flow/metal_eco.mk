# ---------------------------------------------------------------
# metal_eco.mk  metal-only change on the ECO database
# ---------------------------------------------------------------
# Included by the Makefile after backend.mk. The stage reads a copy of
# the ECO database and a change file, and writes to METAL_DIR alone. A
# functional change on the metals runs the same targets with its own
# METAL_CHANGE (and METAL_DIR); the trial's change file is the default.
METAL_DIR          ?= build/metal
METAL_START        ?= $(ECO_DIR)
METAL_KIT          ?= $(ECO_KIT)
METAL_CHANGE       ?= tests/cases/metal_trial.txt
METAL_SIGNOFF_TOML ?= signoff/pdsch_jd_metal.toml
METAL_SIGNOFF_DIR  ?= build/signoff/pdsch_jd_metal
METAL_TEST_DIR     ?= $(METAL_DIR)/spare_test
METAL_CHECK_DIR    ?= $(METAL_DIR)/checks

ifneq ($(filter $(call eco_path,$(METAL_DIR)),$(call eco_path,$(METAL_START) $(PNR_DIR) $(ECO_DIR) $(ECO_PLANT))),)
  $(error METAL_DIR must be none of METAL_START, PNR_DIR, ECO_DIR and ECO_PLANT)
endif

METAL_KIT_VIEWS := $(METAL_KIT)/kit_update.json
METAL_KIT_LEFS  := $(METAL_KIT)/lef/sky130_fd_sc_hd.tlef $(METAL_KIT)/lef/sky130_fd_sc_hd_merged.lef
METAL_KIT_GDS   := $(METAL_KIT)/gds/sky130_fd_sc_hd.gds
METAL_START_DB  := $(addprefix $(METAL_DIR)/,0_start.odb start.def 0_start.slow.spef 0_start.fast.spef)
METAL_VIEWS     := $(addprefix $(METAL_DIR)/,1_metal.odb final.def final.v final_pg.v)
METAL_BANNED    := $(addprefix $(METAL_DIR)/banned_views/sky130_fd_sc_hd__,ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib)

.PHONY: metal metal-banned metal-trial metal-gds metal-spare-check metal-spare-check-test metal-signoff \
        metal-floorplan metal-scan-sim metal-clock-check metal-hold-area metal-checks metal-views metal-spef-check

# ---------------------------------------------------------------
# Stage
# ---------------------------------------------------------------
# The start is copied with its extraction, so that the stage times it as
# the ECO's final report did.
$(METAL_START_DB) &: $(METAL_START)/11_final.odb $(METAL_START)/final.def
	mkdir -p $(METAL_DIR)
	cp $(METAL_START)/11_final.odb $(METAL_DIR)/0_start.odb
	cp $(METAL_START)/final.def $(METAL_DIR)/start.def
	cp $(METAL_START)/11_final.slow.spef $(METAL_DIR)/0_start.slow.spef
	cp $(METAL_START)/11_final.fast.spef $(METAL_DIR)/0_start.fast.spef

# The stage runs as the layout stages do (run_stage), with PNR_DIR set to
# METAL_DIR and KIT_UPDATE_DIR to the kit of the start.
$(METAL_VIEWS): private override PNR_DIR = $(METAL_DIR)
$(METAL_VIEWS): private override export KIT_UPDATE_DIR := $(METAL_KIT)
$(METAL_VIEWS): private export METAL_CHANGE := $(METAL_CHANGE)
$(METAL_VIEWS) &: $(METAL_START_DB) $(METAL_CHANGE) flow/metal_eco.tcl $(ECO_COMMON) $(METAL_KIT_VIEWS)
	$(call run_stage,1_metal,metal_eco)

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/gds.py $(SRAM_LEFS) $(METAL_KIT_VIEWS)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  $(addprefix --lef ,$(METAL_KIT_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --gds ,$(METAL_KIT_GDS) $(SRAM_GDS)) --top $(DESIGN_TOP) --out $@

# The sign-off reads the synthesised netlist, which holds banned cells,
# with their own Liberty views (see eco.mk)
$(METAL_BANNED) &: $(METAL_KIT_VIEWS) flow/eco_banned_lib.tcl
	tclsh flow/eco_banned_lib.tcl $(METAL_KIT) $(METAL_DIR)/banned_views

metal:        $(METAL_VIEWS) $(METAL_DIR)/final.gds $(METAL_BANNED)
metal-banned: $(METAL_BANNED)
metal-trial:  metal
metal-gds:    $(METAL_DIR)/final.gds

# ---------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------
# The used spares are listed, and the groups must still pass
metal-spare-check: $(METAL_VIEWS) scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --def $(METAL_DIR)/final.def --settings flow/settings.tcl \
	  --lef $(METAL_KIT)/lef/sky130_fd_sc_hd_merged.lef

# The check must fail on a copy of the changed layout in which the first
# spare pin that the change file connects is left open
metal-spare-check-test: $(METAL_VIEWS) $(METAL_CHANGE) scripts/check_spares.py
	@mkdir -p $(METAL_TEST_DIR)
	pin=$$(awk '$$1 == "connect" && $$2 ~ /^$(SPARE_FORM)/ { print $$2; exit }' $(METAL_CHANGE)); \
	  test -n "$$pin" || { echo "metal-spare-check-test: $(METAL_CHANGE) connects no spare pin"; exit 1; }; \
	  echo "=== changed layout with $$pin open, which must fail"; \
	  awk -v pin="( $${pin%/*} $${pin##*/} )" '{ at = index($$0, pin); if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); print }' \
	    $(METAL_DIR)/final.def > $(METAL_TEST_DIR)/open_input.def
	@if $(PYTHON) scripts/check_spares.py --def $(METAL_TEST_DIR)/open_input.def --settings flow/settings.tcl \
	  --lef $(METAL_KIT)/lef/sky130_fd_sc_hd_merged.lef > $(METAL_TEST_DIR)/open_input.log; then \
	  cat $(METAL_TEST_DIR)/open_input.log; echo "metal-spare-check-test: the check passed a used spare with an open pin"; exit 1; \
	fi; grep -E "FAIL" $(METAL_TEST_DIR)/open_input.log | tail -4
	@echo "metal-spare-check-test: passed"

# ---------------------------------------------------------------
# Own checks of the changed layout
# ---------------------------------------------------------------
# The layout's floorplan and scan-chain check, the scan shift through the
# routed netlist, the clk_core insertion, skew and clock-pin slew, and the
# hold-buffer area, with the recipes of the base and the ECO (backend.mk)
# under the kit of the start
metal-floorplan: $(METAL_VIEWS)
	$(PYTHON) scripts/check_floorplan.py --def $(METAL_DIR)/final.def --netlist $(NETLIST) --settings flow/settings.tcl

metal-scan-sim: $(METAL_VIEWS) $(METAL_KIT_VIEWS) tb/scan/scan_tb.sv $(SRAM_MODELS)
	$(call scan_sim,$(METAL_DIR),$(METAL_CHECK_DIR),$(METAL_KIT))

metal-clock-check: $(METAL_VIEWS) $(METAL_KIT_VIEWS) scripts/clock_check.tcl
	$(call clock_check,$(METAL_DIR),$(METAL_CHECK_DIR),$(METAL_KIT))

# The stage adds no cell, so the start's list of hold buffers holds for
# the changed layout
$(METAL_DIR)/hold_buffers.txt: $(METAL_START)/hold_buffers.txt
	@mkdir -p $(@D)
	cp $< $@

metal-hold-area: $(METAL_VIEWS) $(METAL_DIR)/hold_buffers.txt $(METAL_KIT_VIEWS) scripts/hold_area.py
	$(call hold_area,$(METAL_DIR),$(METAL_CHECK_DIR),$(METAL_KIT))

# Each check runs, whatever the ones before gave, and any failure fails
# the target
METAL_CHECKS := metal-floorplan metal-spare-check metal-spare-check-test metal-scan-sim metal-clock-check metal-hold-area

metal-checks: $(METAL_VIEWS)
	@failed=""; \
	for check in $(METAL_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-checks: FAIL:$$failed"; exit 1; fi; \
	echo "metal-checks: PASS ($(words $(METAL_CHECKS)) checks)"

# ---------------------------------------------------------------
# Hand-off views of the changed layout
# ---------------------------------------------------------------
# A changed database goes to the top with views of its own, written by
# the recipes of the base and the ECO (views.mk) into METAL_DIR/views.
# They are not published into views/: that takes a change that is to be
# delivered, and its own sign-off with [[rebuilt]] on them.
view_layout.metal := $(METAL_DIR)
view_dir.metal    := $(METAL_DIR)/views
view_kit.metal    := $(METAL_KIT)

# The views read the final database under the name that the layout and
# ECO stages give it
$(METAL_DIR)/11_final.odb: $(METAL_DIR)/1_metal.odb
	cp $< $@

$(eval $(call view_rules,metal))

metal-views: views-metal

# The views' SPEF against the study sign-off's own extraction, after
# make metal-signoff
metal-spef-check: scripts/spef_compare.py
	$(call spef_check,$(view_dir.metal),$(METAL_SIGNOFF_DIR)/parasitics)

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# The study's whole sign-off run, about 40 minutes and up to 30 GB
metal-signoff: $(METAL_VIEWS) $(METAL_DIR)/final.gds $(METAL_BANNED)
	@mkdir -p $(METAL_SIGNOFF_DIR)
	signoff run $(METAL_SIGNOFF_TOML) -j 4 --out $(METAL_SIGNOFF_DIR) > $(METAL_DIR)/signoff.log 2>&1; status=$$?; \
	  tail -n 40 $(METAL_DIR)/signoff.log; exit $$status
