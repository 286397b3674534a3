# ---------------------------------------------------------------
# eco.mk  kit-update ECO on the signed-off routed layout
# ---------------------------------------------------------------
# Included by backend.mk. The stages read the start's database and the
# updated copy of the kit, and write to ECO_DIR alone.
ECO_DIR       ?= build/eco
ECO_START     ?= $(PNR_DIR)
ECO_START     := $(ECO_START)
ECO_KIT       ?= $(or $(KIT_UPDATE_DIR),build/kit_update)
ECO_KIT       := $(ECO_KIT)
ECO_PLANT     ?= build/eco_plant
ECO_CHECK_DIR ?= $(ECO_DIR)/checks

# Each folder holds one database, because the stage rules name their files
# by folder alone. Folders are compared through links where they exist.
eco_path    = $(foreach folder,$(1),$(or $(realpath $(folder)),$(abspath $(folder))))
eco_folders := $(call eco_path,$(PNR_DIR) $(ECO_DIR) $(ECO_PLANT) $(ECO_PLANT)/eco)
ifneq ($(words $(eco_folders)),$(words $(sort $(eco_folders))))
  $(error PNR_DIR, ECO_DIR, ECO_PLANT and ECO_PLANT/eco must be four different folders)
endif
ifneq ($(filter $(call eco_path,$(ECO_START)),$(wordlist 2,4,$(eco_folders))),)
  $(error ECO_START must be none of ECO_DIR, ECO_PLANT and ECO_PLANT/eco)
endif
ifeq ($(call eco_path,$(CHECK_DIR)),$(call eco_path,$(ECO_CHECK_DIR)))
  $(error CHECK_DIR and ECO_CHECK_DIR must be different folders)
endif

# The kit copy's record is written last, so it stands for the whole copy
ECO_COMMON    := $(BACKEND_COMMON) flow/eco_common.tcl
ECO_KIT_VIEWS := $(ECO_KIT)/kit_update.json
ECO_KIT_LEFS  := $(ECO_KIT)/lef/sky130_fd_sc_hd.tlef $(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef
ECO_KIT_GDS   := $(ECO_KIT)/gds/sky130_fd_sc_hd.gds
ECO_VIEWS     := $(addprefix $(ECO_DIR)/,11_final.odb final.def final.v final_pg.v)

.PHONY: eco eco-replace eco-repair eco-route eco-final eco-gds eco-check eco-clock-check eco-hold-area eco-plant-test

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------
# Each stage runs as the layout stages do (run_stage), with PNR_DIR set
# to ECO_DIR and KIT_UPDATE_DIR to the updated kit for its own session
# only, so that a start that must be built first is built as the base.
# The settings override the command line, where PNR_DIR names the base.
ECO_STAGES := $(addprefix $(ECO_DIR)/,1_replace.odb 2_repair.odb 3_route.odb) $(ECO_VIEWS)
$(ECO_STAGES): private override PNR_DIR = $(ECO_DIR)
$(ECO_STAGES): private override export KIT_UPDATE_DIR := $(ECO_KIT)

# The frozen start, with the list of hold buffers that its repair stage
# wrote beside it
$(ECO_DIR)/0_start.odb $(ECO_DIR)/start.def &: $(ECO_START)/11_final.odb $(ECO_START)/final.def
	mkdir -p $(ECO_DIR)
	cp $(ECO_START)/11_final.odb $(ECO_DIR)/0_start.odb
	cp $(ECO_START)/final.def $(ECO_DIR)/start.def
	cp $(ECO_START)/hold_buffers.txt $(ECO_DIR)/start_hold_buffers.txt

$(ECO_DIR)/1_replace.odb: $(ECO_DIR)/0_start.odb flow/eco_replace.tcl $(ECO_COMMON) $(ECO_KIT_VIEWS)
	$(call run_stage,1_replace,eco_replace)

$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/1_replace.odb flow/eco_repair.tcl
	$(call run_stage,2_repair,eco_repair)

$(ECO_DIR)/3_route.odb: $(ECO_DIR)/2_repair.odb flow/eco_route.tcl
	$(call run_stage,3_route,eco_route)

$(ECO_VIEWS) &: $(ECO_DIR)/3_route.odb flow/eco_final.tcl
	$(call run_stage,11_final,eco_final)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py $(SRAM_LEFS) $(ECO_KIT_VIEWS)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  $(addprefix --lef ,$(ECO_KIT_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --gds ,$(ECO_KIT_GDS) $(SRAM_GDS)) --top $(DESIGN_TOP) --out $@

# The synthesised netlist, the sign-off's reference, was mapped with the
# original kit and may hold banned cells, and so may the frozen start.
# Their own Liberty views and LEF, copied from the original kit, let the
# sign-off read both; the layout's views still lack them.
ECO_BANNED_LIBS := $(addprefix $(ECO_DIR)/banned_views/sky130_fd_sc_hd__,ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib) \
                   $(ECO_DIR)/banned_views/sky130_fd_sc_hd_banned.lef

$(ECO_BANNED_LIBS) &: $(ECO_KIT_VIEWS) flow/eco_banned_lib.tcl flow/eco_banned_lef.tcl
	tclsh flow/eco_banned_lib.tcl $(ECO_KIT) $(ECO_DIR)/banned_views
	tclsh flow/eco_banned_lef.tcl $(ECO_KIT) $(ECO_DIR)/banned_views/sky130_fd_sc_hd_banned.lef

eco-replace: $(ECO_DIR)/1_replace.odb
eco-repair:  $(ECO_DIR)/2_repair.odb
eco-route:   $(ECO_DIR)/3_route.odb
eco-final:   $(ECO_VIEWS)
eco-gds:     $(ECO_DIR)/final.gds
eco:         $(ECO_VIEWS) $(ECO_DIR)/final.gds $(ECO_BANNED_LIBS)

# ---------------------------------------------------------------
# Own checks of the ECO's layout
# ---------------------------------------------------------------
eco-check: $(ECO_DIR)/start.def $(ECO_DIR)/final.def scripts/eco_count.py
	$(PYTHON) scripts/eco_count.py --start $(ECO_DIR)/start.def --final $(ECO_DIR)/final.def \
	  --settings flow/settings.tcl --list $(ECO_DIR)/eco_changes.txt

# The layout's clock and hold-buffer checks on the ECO's views, under the
# updated kit, with the base's recipes (backend.mk)
eco-clock-check: $(ECO_VIEWS) $(ECO_KIT_VIEWS) scripts/clock_check.tcl
	$(call clock_check,$(ECO_DIR),$(ECO_CHECK_DIR),$(ECO_KIT))

eco-hold-area: $(ECO_VIEWS) $(ECO_KIT_VIEWS) scripts/hold_area.py
	$(call hold_area,$(ECO_DIR),$(ECO_CHECK_DIR),$(ECO_KIT))

# ---------------------------------------------------------------
# Replacement on planted banned cells
# ---------------------------------------------------------------
# The base holds one banned instance at most, so the replacement stage
# and the count are also tried on a copy of the start with some of each
# banned cell planted. The count must fail on the planted layout and pass
# after replacement.
$(ECO_PLANT)/11_final.odb $(ECO_PLANT)/final.def: private override PNR_DIR = $(ECO_PLANT)
$(ECO_PLANT)/11_final.odb $(ECO_PLANT)/final.def: private override export ECO_START := $(ECO_START)
$(ECO_PLANT)/11_final.odb $(ECO_PLANT)/final.def &: $(ECO_START)/11_final.odb flow/eco_plant.tcl $(ECO_COMMON)
	$(call run_stage,plant,eco_plant)

$(ECO_PLANT)/eco/0_start.odb: $(ECO_PLANT)/11_final.odb $(ECO_PLANT)/final.def
	mkdir -p $(ECO_PLANT)/eco
	cp $(ECO_PLANT)/11_final.odb $(ECO_PLANT)/eco/0_start.odb
	cp $(ECO_PLANT)/final.def $(ECO_PLANT)/eco/start.def

$(ECO_PLANT)/eco/1_replace.odb: private override PNR_DIR = $(ECO_PLANT)/eco
$(ECO_PLANT)/eco/1_replace.odb: private override export KIT_UPDATE_DIR := $(ECO_KIT)
$(ECO_PLANT)/eco/1_replace.odb: $(ECO_PLANT)/eco/0_start.odb flow/eco_replace.tcl $(ECO_COMMON) $(ECO_KIT_VIEWS)
	$(call run_stage,1_replace,eco_replace)

eco-plant-test: $(ECO_PLANT)/eco/1_replace.odb scripts/eco_count.py
	@echo "=== count on the planted layout, which must fail"
	@if $(PYTHON) scripts/eco_count.py --start $(ECO_PLANT)/final.def --final $(ECO_PLANT)/final.def \
	  --settings flow/settings.tcl > $(ECO_PLANT)/count_planted.log; then \
	  cat $(ECO_PLANT)/count_planted.log; echo "eco-plant-test: the count passed a layout with banned cells"; exit 1; \
	fi; cat $(ECO_PLANT)/count_planted.log
	@echo "=== count after replacement, which must pass"
	@$(PYTHON) scripts/eco_count.py --start $(ECO_PLANT)/final.def --final $(ECO_PLANT)/eco/1_replace.def \
	  --settings flow/settings.tcl > $(ECO_PLANT)/count_replaced.log; status=$$?; \
	  cat $(ECO_PLANT)/count_replaced.log; exit $$status
	@echo "eco-plant-test: passed"
