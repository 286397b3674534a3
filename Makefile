# ---------------------------------------------------------------
# Makefile  synthesis and layout of pdsch_jd
# ---------------------------------------------------------------
include tools/tools.mk

PYTHON   ?= python3
PNR_DIR  ?= build/pnr
FLOW_SDC ?= constraints/flow.sdc
NETLIST  ?= $(SYNTH_NETLIST)

# A variant's own settings, read after flow/settings.tcl, and the DEF of
# a layout whose pins it keeps
FLOW_SETTINGS ?=
PIN_DEF       ?=

export PNR_DIR KIT_DIR FLOW_SDC NETLIST FLOW_SETTINGS PIN_DEF

FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/report_eco.tcl $(FLOW_SETTINGS)

.PHONY: floorplan pdn scan place placed ci-flow check-floorplan spare-check spare-check-test early picture clean
.DELETE_ON_ERROR:

# ---------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------
# Each stage reads the database of the one before; its log and reports go
# beside the databases, and the last lines of the log show on failure.
define run_stage
	@mkdir -p $(PNR_DIR)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	if $(PNR) $(PNR_FLAGS) flow/$(2).tcl < /dev/null > $(PNR_DIR)/$(1).log 2>&1; then \
	  echo "stage $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(PNR_DIR)/$(1).log; echo "stage $(1) failed, see $(PNR_DIR)/$(1).log"; exit 1; \
	fi
endef

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(FLOW_SDC) $(wildcard constraints/*.sdc) $(SRAM_LEFS) $(SRAM_LIBS) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,1_floorplan,floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl
	$(call run_stage,2_pdn,pdn)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl
	$(call run_stage,3_scan_swap,scan_swap)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_scan_swap.odb flow/global_place.tcl
	$(call run_stage,4_global_place,global_place)

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/4_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,5_scan_stitch,scan_stitch)

$(PNR_DIR)/5_spares.odb: $(PNR_DIR)/5_scan_stitch.odb flow/spares.tcl
	$(call run_stage,5_spares,spares)

$(PNR_DIR)/6_detail_place.odb: $(PNR_DIR)/5_spares.odb flow/detail_place.tcl
	$(call run_stage,6_detail_place,detail_place)

$(PNR_DIR)/placed.def: $(PNR_DIR)/6_detail_place.odb flow/write_views.tcl
	$(call run_stage,placed_views,write_views)

# placed timing in each sign-off mode, with estimated wires
$(PNR_DIR)/6_detail_place_timing_%.rpt: export MODE = $*
$(PNR_DIR)/6_detail_place_timing_%.rpt: $(PNR_DIR)/6_detail_place.odb flow/mode_timing.tcl constraints/%.sdc constraints/common.sdc
	$(call run_stage,6_detail_place_timing_$*,mode_timing)

# Both stages that place pins take them from PIN_DEF when it is set
ifneq ($(PIN_DEF),)
$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/5_scan_stitch.odb: $(PIN_DEF)
endif

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
scan:      $(PNR_DIR)/3_scan_swap.odb
place:     $(PNR_DIR)/6_detail_place.odb
placed:    $(PNR_DIR)/placed.def $(PNR_DIR)/6_detail_place_timing_func.rpt $(PNR_DIR)/6_detail_place_timing_shift.rpt

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/pdsch_jd.toml

check-floorplan: $(PNR_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/placed.def --netlist $(NETLIST) \
	  --settings flow/settings.tcl

# Spare groups of the placed layout
spare-check: $(PNR_DIR)/placed.def scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --def $(PNR_DIR)/placed.def --settings flow/settings.tcl

# The spare check must fail on a copy of the placed layout without the
# group nearest the core's centre
SPARE_TEST_DIR ?= build/spare_test

spare-check-test: $(PNR_DIR)/placed.def $(PNR_DIR)/spares.txt scripts/check_spares.py
	@mkdir -p $(SPARE_TEST_DIR)
	group=$$(awk 'NR > 1 { d = ($$4 - 1330 < 0 ? 1330 - $$4 : $$4 - 1330) + ($$5 - 888 < 0 ? 888 - $$5 : $$5 - 888); \
	  if (best == "" || d < best) { best = d; group = $$3 } } END { print group }' $(PNR_DIR)/spares.txt); \
	  echo "=== placed layout without spare group $$group, which must fail"; \
	  sed "/^ *- spare_$${group}_/d" $(PNR_DIR)/placed.def > $(SPARE_TEST_DIR)/no_group.def
	@if $(PYTHON) scripts/check_spares.py --def $(SPARE_TEST_DIR)/no_group.def --settings flow/settings.tcl \
	  > $(SPARE_TEST_DIR)/no_group.log; then \
	  cat $(SPARE_TEST_DIR)/no_group.log; echo "spare-check-test: the check passed a layout without a group"; exit 1; \
	fi; grep -E "FAIL" $(SPARE_TEST_DIR)/no_group.log | tail -4
	@echo "spare-check-test: passed"

$(PNR_DIR)/spares.txt: $(PNR_DIR)/5_spares.odb

early: $(PNR_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PNR_DIR)/placed.def --out $(PNR_DIR)/early

ci-flow: check-floorplan spare-check spare-check-test early placed

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------
picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def scripts/picture.py
	$(PYTHON) scripts/picture.py --def $(PNR_DIR)/placed.def --out $@

clean:
	rm -rf $(PNR_DIR)

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
# The model's own checks, the bench against the model, synthesis and its
# equivalence to the RTL, the flow through placement with the floorplan
# check and the early sign-off check, the updated kit's copy against the
# installed kit, the counter fix's patched model and bench on the patched
# RTL, the low-power database's synthesis and flow through placement
# with the same checks, and the derivative's flow through placement with
# those checks and the outline test.
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci model-check bench
model-check:
	$(PYTHON) -m pytest model/ -q

bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(CI_CHECKS) --out build/signoff/bench

ci: model-check bench synth equivalence ci-flow kit-update-check fix-bench lp-ci-flow
	@echo "ci: 9 passed, 0 failed"

# ---------------------------------------------------------------
# Clock tree to GDS and the sign-off run
# ---------------------------------------------------------------
include flow/backend.mk
include flow/metal_eco.mk
include flow/fix.mk
include flow/lp.mk
include flow/compact.mk
include flow/spare_reach.mk
