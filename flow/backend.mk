# ---------------------------------------------------------------
# backend.mk  clock tree to GDS, and the sign-off run
# ---------------------------------------------------------------
# Included by the Makefile, which sets PNR_DIR, NETLIST and the tools.
include tools/checks.mk
include flow/kit_update.mk
include flow/impact.mk
include flow/studies.mk
include flow/records.mk

PYTHON_EXE    ?= python3
ROUTE_THREADS ?= 4
CHECK_DIR     ?= build/backend/checks
SIGNOFF_TOML  ?= signoff/pdsch_jd.toml
SIGNOFF_FLAGS ?=

PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
CELL_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_GDS      := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS      := $(foreach sram,$(SRAMS),$(PDK_LIBS)/sky130_sram_macros/gds/$(sram).gds)
KIT_VERILOG   := $(PDK_LIBS)/sky130_fd_sc_hd/verilog
SRAM_MODELS   := $(foreach sram,$(SRAMS),tb/models/$(sram).v)

BACKEND_COMMON := flow/settings.tcl flow/common.tcl flow/corners.tcl flow/report_eco.tcl $(FLOW_SETTINGS)
FINAL_VIEWS    := $(addprefix $(PNR_DIR)/,11_final.odb final.def final.v final_pg.v)

# The database that the final stage reads
FINAL_START   ?= 10_droute

export ROUTE_THREADS FINAL_START

.PHONY: cts repair groute route downsize final gds signoff signoff-run clock-check hold-area scan-sim xprop

# ---------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------
# Each stage runs as the Makefile's placement stages do (run_stage).

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_detail_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_tree.tcl $(BACKEND_COMMON)
	$(call run_stage,7_cts,cts)

$(PNR_DIR)/8_repair.odb: $(PNR_DIR)/7_cts.odb flow/repair_post_cts.tcl
	$(call run_stage,8_repair,repair_post_cts)

$(PNR_DIR)/9_groute.odb: $(PNR_DIR)/8_repair.odb flow/global_route.tcl
	$(call run_stage,9_groute,global_route)

$(PNR_DIR)/10_droute.odb: $(PNR_DIR)/9_groute.odb flow/detail_route.tcl
	$(call run_stage,10_droute,detail_route)

# Power recovery on the routed layout, for a variant that asks for it
# with FINAL_START = 10_downsize
$(PNR_DIR)/10_downsize.odb: $(PNR_DIR)/10_droute.odb flow/downsize.tcl flow/eco_common.tcl
	$(call run_stage,10_downsize,downsize)

$(FINAL_VIEWS) &: $(PNR_DIR)/$(FINAL_START).odb flow/finish.tcl
	$(call run_stage,11_final,finish)

# The cell views of the merge: the installed kit's, or an updated copy's
GDS_CELL_LEFS ?= $(TECH_LEF) $(CELL_LEF)
GDS_CELL_GDS  ?= $(CELL_GDS)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py $(SRAM_LEFS)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  $(addprefix --lef ,$(GDS_CELL_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELL_GDS) $(SRAM_GDS)) --top $(DESIGN_TOP) --out $@

cts:    $(PNR_DIR)/7_cts.odb
repair: $(PNR_DIR)/8_repair.odb
groute: $(PNR_DIR)/9_groute.odb
route:  $(PNR_DIR)/10_droute.odb
downsize: $(PNR_DIR)/10_downsize.odb
final:  $(FINAL_VIEWS)
gds:    $(PNR_DIR)/final.gds

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
include flow/views.mk

# ---------------------------------------------------------------
# Own checks of the final layout
# ---------------------------------------------------------------
# The base and the ECO share these recipes, each called with the layout
# folder, the check folder and the kit folder. An empty kit is the
# installed one. No check calls make again with another PNR_DIR, because
# the base's stage rules would then name the ECO's files.
#
# The base's checks pass on a KIT_UPDATE_DIR from the command line or the
# environment, as the base's stages see it. The impact study relies on
# this to time the base's clock tree under the updated kit.
CHECK_KIT := $(if $(filter command line environment%,$(origin KIT_UPDATE_DIR)),$(KIT_UPDATE_DIR))

check_cell_lef    = $(if $(1),$(1)/lef/sky130_fd_sc_hd_merged.lef,$(CELL_LEF))
check_kit_verilog = $(if $(1),$(1)/verilog,$(KIT_VERILOG))

# clk_core insertion and skew, one session per mode and corner
CLOCK_MODES   := func shift
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

define clock_check
	@mkdir -p $(2)
	rm -f $(2)/clock_check.tsv $(2)/clock_check.rpt
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  KIT_UPDATE_DIR=$(3) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(1)/final.def \
	  CLOCK_REPORT=$(2)/clock_check.tsv \
	    $(PNR) -exit scripts/clock_check.tcl < /dev/null > $(2)/clock_check_$${mode}_$${corner}.log 2>&1 \
	    || { tail -n 20 $(2)/clock_check_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	tclsh scripts/clock_check.tcl judge $(2)/clock_check.tsv > $(2)/clock_check.rpt; status=$$?; \
	  cat $(2)/clock_check.rpt; exit $$status
endef

# Buffers that hold repair added, against the cell area
define hold_area
	$(PYTHON) scripts/hold_area.py --def $(1)/final.def --lef $(call check_cell_lef,$(3)) \
	  $(addprefix --lef ,$(SRAM_LEFS)) --list $(1)/hold_buffers.txt
endef

# Scan shift through all eight chains of the routed netlist. The spare
# flip-flops are on no chain, so they are not counted.
SPARE_FORM := spare_[0-9]+_

define scan_sim
	@mkdir -p $(2)
	rm -rf $(2)/scan
	$(call sim_netlist_build,scan_tb,$(2)/scan,$(call check_kit_verilog,$(3))/primitives.v \
	  $(call check_kit_verilog,$(3))/sky130_fd_sc_hd.v $(SRAM_MODELS) $(1)/final.v tb/scan/scan_tb.sv) \
	  > $(2)/scan_build.log 2>&1 || { tail -n 20 $(2)/scan_build.log; exit 1; }
	$(2)/scan/scan_tb +scan_flops=$$(grep -E '^ *sky130_fd_sc_hd__s(e)?df' $(1)/final.v | grep -cvE '^ *[^ ]+ $(SPARE_FORM)') \
	  +verilator+rand+reset+2 > $(2)/scan_sim.log 2>&1; status=$$?; \
	  grep -E '^chain|SCAN' $(2)/scan_sim.log; exit $$status
endef

# Routed setup slack at the slow corner in each sign-off mode, against
# the downsizing stop
.PHONY: mode-stop-check
mode-stop-check: $(PNR_DIR)/11_final.odb flow/mode_stop.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(CHECK_DIR)
	for mode in $(CLOCK_MODES); do \
	  MODE=$$mode $(PNR) $(PNR_FLAGS) flow/mode_stop.tcl < /dev/null > $(CHECK_DIR)/mode_stop_$$mode.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/mode_stop_$$mode.log; exit 1; }; \
	  grep "worst setup slack" $(CHECK_DIR)/mode_stop_$$mode.log; \
	done

clock-check: $(PNR_DIR)/final.def scripts/clock_check.tcl
	$(call clock_check,$(PNR_DIR),$(CHECK_DIR),$(CHECK_KIT))

hold-area: $(PNR_DIR)/final.def scripts/hold_area.py
	$(call hold_area,$(PNR_DIR),$(CHECK_DIR),$(CHECK_KIT))

scan-sim: $(PNR_DIR)/final.v tb/scan/scan_tb.sv $(SRAM_MODELS)
	$(call scan_sim,$(PNR_DIR),$(CHECK_DIR),$(CHECK_KIT))

# Four-state run of the RTL: the control outputs must be known after reset
xprop: tb/xprop/xprop_tb.sv $(RTL_FILES) $(SRAM_MODELS)
	@mkdir -p $(CHECK_DIR)
	$(call sim_four_state,xprop_tb,$(RTL_FILES) $(SRAM_MODELS) tb/xprop/xprop_tb.sv,\
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v) > $(CHECK_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -E 'XPROP|unknown control output' $(CHECK_DIR)/xprop.log; exit $$status

# ---------------------------------------------------------------
# Kit-update ECO
# ---------------------------------------------------------------
include flow/eco.mk

# Spare groups of both routed layouts
final-spare-check: $(PNR_DIR)/final.def scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --def $(PNR_DIR)/final.def --settings flow/settings.tcl

eco-spare-check: $(ECO_VIEWS) $(ECO_KIT_VIEWS) scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --def $(ECO_DIR)/final.def --settings flow/settings.tcl \
	  --lef $(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef

# The layout's own checks on the ECO's database: floorplan and scan
# chains, and the scan shift through its routed netlist
eco-floorplan: $(ECO_VIEWS)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_DIR)/final.def --netlist $(NETLIST) --settings flow/settings.tcl

eco-scan-sim: $(ECO_VIEWS) $(ECO_KIT_VIEWS) tb/scan/scan_tb.sv $(SRAM_MODELS)
	$(call scan_sim,$(ECO_DIR),$(ECO_CHECK_DIR),$(ECO_KIT))

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# Every result of the three delivered databases is built first (from a
# clean checkout, everything): the base on the installed kit, the ECO on
# the updated kit, the low-power database from the counter fix's patched
# RTL (lp.mk), and the hand-off views of each. The own checks then run,
# then the three sign-off runs, the base's and the ECO's side by side,
# then the view SPEF checks against those runs. The metal-only counter
# fix (fix.mk) is no longer built here: its change file names cells and
# nets of the layout of release 1.4. Nor is the compact derivative
# (compact.mk), which is no longer delivered. Each check
# runs, whatever the ones before gave, and any failure fails the target.
# A sign-off run takes 35 to 45 minutes and about 12 GB, so two fit side
# by side.
SIGNOFF_ECO_TOML ?= signoff/pdsch_jd_eco.toml
BASE_CHECKS := check-floorplan spare-check-test final-spare-check scan-sim xprop clock-check hold-area signoff-run views-spef-check-base
ECO_CHECKS  := eco-check eco-floorplan eco-spare-check eco-scan-sim eco-clock-check eco-hold-area eco-plant-test signoff-run-eco views-spef-check-eco

.PHONY: signoff-run-eco eco-floorplan eco-scan-sim final-spare-check eco-spare-check

signoff_all_checks = $(BASE_CHECKS) $(ECO_CHECKS) $(LP_CHECKS)
signoff_runs       = signoff-run signoff-run-eco signoff-run-lp
signoff_spef       = $(filter views-spef-check-%,$(signoff_all_checks))
signoff_own        = $(filter-out $(signoff_runs) $(signoff_spef),$(signoff_all_checks))

signoff: $(SYNTH_NETLIST) $(PNR_DIR)/placed.def $(FINAL_VIEWS) $(PNR_DIR)/final.gds eco views lp-all
	@status=0; \
	for check in $(signoff_own); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "=== $$check FAILED"; status=1; }; \
	done; \
	for pair in "signoff-run signoff-run-eco" "signoff-run-lp"; do \
	  echo "=== $$pair"; \
	  $(MAKE) --no-print-directory -j 2 -f $(firstword $(MAKEFILE_LIST)) $$pair || { echo "=== $$pair FAILED"; status=1; }; \
	done; \
	for check in $(signoff_spef); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "=== $$check FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: all checks passed"; else echo "signoff: checks failed"; fi; \
	exit $$status

signoff-run:
	@mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_TOML) $(SIGNOFF_FLAGS) > $(CHECK_DIR)/signoff.log 2>&1; status=$$?; \
	  tail -n 40 $(CHECK_DIR)/signoff.log; exit $$status

signoff-run-eco:
	@mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_ECO_TOML) $(SIGNOFF_FLAGS) > $(CHECK_DIR)/signoff_eco.log 2>&1; status=$$?; \
	  tail -n 40 $(CHECK_DIR)/signoff_eco.log; exit $$status
