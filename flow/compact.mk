# ---------------------------------------------------------------
# compact.mk  derivative in the smaller outline
# ---------------------------------------------------------------
# Included by the Makefile after lp.mk. The low-power database's netlist
# is laid out again in COMPACT_DIR by the base's stages, with the
# low-power settings and the derivative's own outline, macro places and
# pin places on top. Each rule calls make again with the variables
# below, so that the base's stage rules name COMPACT_DIR's files.
#
# The derivative is no longer delivered, and make signoff and CI leave it
# out. These rules build the layout of the mended RTL that run mend-3
# records; at commit 91daaa7 (release 1.4) they build the signed-off
# derivative of that release.
COMPACT_DIR       ?= build/compact
COMPACT_SETTINGS  ?= flow/lp_settings.tcl flow/compact_settings.tcl
COMPACT_CHECK_DIR := $(COMPACT_DIR)/checks

# The pins keep the low-power database's edges and order, which are the
# base's; their places are moved onto the smaller outline
COMPACT_PIN_DEF   := $(LP_PIN_DEF)

COMPACT_VARS = PNR_DIR=$(COMPACT_DIR) NETLIST=$(LP_SYNTH) KIT_UPDATE_DIR=$(LP_KIT) \
               FLOW_SETTINGS="$(COMPACT_SETTINGS)" PIN_DEF=$(COMPACT_PIN_DEF) \
               FINAL_START=10_downsize CHECK_DIR=$(COMPACT_CHECK_DIR) SPARE_TEST_DIR=$(COMPACT_DIR)/spare_test \
               RTL_FILES="$(FIX_RTL)" SIGNOFF_CONFIG=signoff/pdsch_jd_compact.toml \
               GDS_CELL_LEFS="$(ECO_KIT_LEFS)" GDS_CELL_GDS=$(ECO_KIT_GDS)

.PHONY: compact-placed compact-ci-flow compact compact-checks compact-picture compact-outline-test

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# Through placement with the floorplan, spare and early checks, which CI
# runs, and to GDS
compact-placed: $(LP_SYNTH) $(COMPACT_PIN_DEF)
	$(MAKE) --no-print-directory $(COMPACT_VARS) placed

compact-ci-flow: $(LP_SYNTH) $(COMPACT_PIN_DEF)
	$(MAKE) --no-print-directory $(COMPACT_VARS) ci-flow
	$(MAKE) --no-print-directory compact-outline-test

compact: $(LP_SYNTH) $(COMPACT_PIN_DEF) $(LP_KIT)/kit_update.json
	$(MAKE) --no-print-directory $(COMPACT_VARS) final gds

# The committed picture is runs/compact.png, a copy of this one
compact-picture: compact
	$(PYTHON) scripts/picture.py --def $(COMPACT_DIR)/final.def --out $(COMPACT_DIR)/final.png

# ---------------------------------------------------------------
# Outline test
# ---------------------------------------------------------------
# The floorplan stage must stop on each outline of tests/cases/outline,
# and the floorplan check on the placed layout moved into a larger die:
# one past 3,500,000 um2, one off 1.5:1, and one whose start is over the
# utilization.
COMPACT_OUTLINE_DIR := $(COMPACT_DIR)/outline_test
COMPACT_OUTLINES    := $(sort $(wildcard tests/cases/outline/*.tcl))

compact-outline-test: $(COMPACT_DIR)/placed.def $(COMPACT_OUTLINES)
	@mkdir -p $(COMPACT_OUTLINE_DIR)
	@for case in $(COMPACT_OUTLINES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# expect //p' $$case); \
	  if PNR_DIR=$(COMPACT_OUTLINE_DIR)/$$name NETLIST=$(LP_SYNTH) KIT_UPDATE_DIR=$(LP_KIT) \
	     FLOW_SETTINGS="$(COMPACT_SETTINGS) $$case" PIN_DEF=$(COMPACT_PIN_DEF) \
	     $(PNR) $(PNR_FLAGS) flow/floorplan.tcl < /dev/null > $(COMPACT_OUTLINE_DIR)/$$name.log 2>&1; then \
	    echo "compact-outline-test: the floorplan stage passed outline $$name"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(COMPACT_OUTLINE_DIR)/$$name.log \
	    || { tail -n 5 $(COMPACT_OUTLINE_DIR)/$$name.log; echo "compact-outline-test: $$name did not stop on $$expected"; exit 1; }; \
	  echo "outline $$name: floorplan stage stopped on $$expected"; \
	done
	awk '/^DIEAREA/ { print "DIEAREA ( 0 0 ) ( 2293100 1528640 ) ;"; next } { print }' $(COMPACT_DIR)/placed.def \
	  > $(COMPACT_OUTLINE_DIR)/larger.def
	@if PNR_DIR=$(COMPACT_DIR) FLOW_SETTINGS="$(COMPACT_SETTINGS)" KIT_UPDATE_DIR=$(LP_KIT) $(PYTHON) scripts/check_floorplan.py \
	  --def $(COMPACT_OUTLINE_DIR)/larger.def --netlist $(LP_SYNTH) --settings flow/settings.tcl > $(COMPACT_OUTLINE_DIR)/larger.log; then \
	  echo "compact-outline-test: the floorplan check passed a die of 3,505,324 um2"; exit 1; \
	fi; grep "FAIL die area" $(COMPACT_OUTLINE_DIR)/larger.log
	@echo "compact-outline-test: passed"

# ---------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------
# The low-power database's own checks on the derivative: floorplan and
# scan chains, the spare groups and their failing test, the scan shift
# through the routed netlist, the clk_core insertion, skew and clock-pin
# slew, the hold-buffer area, the downsizing stop in both modes, the
# outline test, and the four-state run of the patched RTL,
# which the two databases share (lp-xprop). Each check runs, whatever the
# ones before gave, and any failure fails the target.
COMPACT_OWN_CHECKS := check-floorplan spare-check spare-check-test final-spare-check scan-sim clock-check hold-area \
                      mode-stop-check

compact-checks:
	@failed=""; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  echo "=== compact $$check"; \
	  $(MAKE) --no-print-directory $(COMPACT_VARS) $$check || failed="$$failed $$check"; \
	done; \
	for check in compact-outline-test lp-xprop; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-checks: FAIL:$$failed"; exit 1; fi; \
	echo "compact-checks: PASS ($(words $(COMPACT_OWN_CHECKS) compact-outline-test lp-xprop) checks)"

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
view_layout.compact := $(COMPACT_DIR)
view_dir.compact    := $(COMPACT_DIR)/views
view_kit.compact    := $(LP_KIT)

$(eval $(call view_rules,compact))

spef_view_dir.compact    := $(COMPACT_DIR)/views
spef_signoff_dir.compact := build/signoff/pdsch_jd_compact/parasitics

.PHONY: views-spef-check-compact signoff-run-compact compact-all
views-spef-check-compact: scripts/spef_compare.py
	$(call spef_check,$(spef_view_dir.compact),$(spef_signoff_dir.compact))

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
signoff-run-compact:
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/pdsch_jd_compact.toml $(SIGNOFF_FLAGS) > $(CHECK_DIR)/signoff_compact.log 2>&1; status=$$?; \
	  tail -n 40 $(CHECK_DIR)/signoff_compact.log; exit $$status

compact-all: $(LP_SYNTH) compact views-compact

COMPACT_CHECKS := compact-checks signoff-run-compact views-spef-check-compact

# ---------------------------------------------------------------
# End-fed IR drop
# ---------------------------------------------------------------
# The supplies fed only at the ends of the met5 straps, at the
# derivative's own workload power (see studies.mk)
ENDFED_COMPACT_CONFIG ?= signoff/pdsch_jd_compact_endfed.toml
ENDFED_COMPACT_OUT    ?= build/signoff/pdsch_jd_compact_endfed

.PHONY: ir-endfed-compact
ir-endfed-compact: $(COMPACT_DIR)/final.def scripts/endfed_sources.py
	@mkdir -p $(STUDY_DIR)
	$(PYTHON) scripts/endfed_sources.py --def $(COMPACT_DIR)/final.def --base signoff/pdsch_jd_compact.toml \
	  --out $(ENDFED_COMPACT_CONFIG)
	signoff run $(ENDFED_COMPACT_CONFIG) -D layout=$(COMPACT_DIR) --only power,ir -j 4 -v --out $(ENDFED_COMPACT_OUT) \
	  > $(STUDY_DIR)/ir_endfed_compact.log 2>&1; status=$$?; \
	  grep -E "drop/|note:|SIGNOFF" $(STUDY_DIR)/ir_endfed_compact.log; \
	  grep -q "drop/VPWR" $(STUDY_DIR)/ir_endfed_compact.log && grep -q "drop/VGND" $(STUDY_DIR)/ir_endfed_compact.log || status=1; \
	  exit $$status
