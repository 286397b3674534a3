# ---------------------------------------------------------------
# lp.mk  low-power database of the patched RTL
# ---------------------------------------------------------------
# Included by the Makefile after fix.mk. The patched RTL under FIX_SRC is
# synthesised again with the updated kit's views, and the base's stages
# build it in LP_DIR with the low-power settings: the same floorplan,
# grid, scan and spares, a clock tree with hoisted padding, and power
# recovery on the routed layout. Each rule calls make again with the
# variables below, so that the base's stage rules name LP_DIR's files.
LP_DIR       ?= build/lp
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH     := $(LP_SYNTH_DIR)/pdsch_jd.v
LP_SETTINGS  ?= flow/lp_settings.tcl
LP_CHECK_DIR := $(LP_DIR)/checks
LP_KIT       := $(ECO_KIT)

# The pins, their shapes and their order are the base's, which the ECO
# and fix databases keep, so the base's placed layout gives them
LP_PIN_DEF   := $(PNR_DIR)/placed.def

LP_VARS = PNR_DIR=$(LP_DIR) NETLIST=$(LP_SYNTH) KIT_UPDATE_DIR=$(LP_KIT) FLOW_SETTINGS=$(LP_SETTINGS) \
          PIN_DEF=$(LP_PIN_DEF) \
          FINAL_START=10_downsize CHECK_DIR=$(LP_CHECK_DIR) SPARE_TEST_DIR=$(LP_DIR)/spare_test \
          RTL_FILES="$(FIX_RTL)" SIGNOFF_CONFIG=signoff/pdsch_jd_lp.toml \
          GDS_CELL_LEFS="$(ECO_KIT_LEFS)" GDS_CELL_GDS=$(ECO_KIT_GDS)

.PHONY: lp-synth lp-equivalence lp-placed lp-ci-flow lp lp-checks lp-picture

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# The synthesis rule runs in a make of its own with the patched copies as
# RTL_FILES and the updated kit, where this rule must not stand beside it
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(LP_SYNTH_DIR)))
$(LP_SYNTH): $(FIX_DESIGN) tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc $(SRAM_LIBS) $(SRAM_LEFS) $(LP_KIT)/kit_update.json
	$(MAKE) --no-print-directory SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(FIX_RTL)" SYNTH_KIT=$(LP_KIT) synth
endif

lp-synth: $(LP_SYNTH)

# The synthesised netlist, proved equal to the patched RTL. The routed
# netlist is judged against this one and against the RTL by the
# sign-off's equiv and rtl checks: a proof of it against the RTL alone
# ended undecided, unable to pair the gate copies with the RTL's gates
# (run lp-6).
lp-equivalence: $(LP_SYNTH)
	$(MAKE) --no-print-directory SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(FIX_RTL)" EQ_NETLIST=$(LP_SYNTH) \
	  EQ_DIR=$(LP_SYNTH_DIR)/equivalence equivalence

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# Through placement with the floorplan, spare and early checks, which CI
# runs, and to GDS
lp-placed: $(LP_SYNTH) $(LP_PIN_DEF)
	$(MAKE) --no-print-directory $(LP_VARS) placed

lp-ci-flow: $(LP_SYNTH) $(LP_PIN_DEF)
	$(MAKE) --no-print-directory $(LP_VARS) ci-flow

lp: $(LP_SYNTH) $(LP_PIN_DEF) $(LP_KIT)/kit_update.json
	$(MAKE) --no-print-directory $(LP_VARS) final gds

# The committed picture is runs/lp.png, a copy of this one
lp-picture: lp
	$(PYTHON) scripts/picture.py --def $(LP_DIR)/final.def --out $(LP_DIR)/final.png

# ---------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------
# The base's own checks on the low-power layout, each in a make with the
# low-power variables: floorplan and scan chains, the spare groups and
# their failing test, the scan shift through the routed netlist, the
# four-state run of the patched RTL, the clk_core insertion, skew and
# clock-pin slew, and the hold-buffer area. Each check runs, whatever
# the ones before gave, and any failure fails the target.
LP_OWN_CHECKS := check-floorplan spare-check spare-check-test final-spare-check scan-sim clock-check hold-area

lp-checks:
	@failed=""; \
	for check in $(LP_OWN_CHECKS); do \
	  echo "=== lp $$check"; \
	  $(MAKE) --no-print-directory $(LP_VARS) $$check || failed="$$failed $$check"; \
	done; \
	echo "=== lp-xprop"; \
	$(MAKE) --no-print-directory lp-xprop || failed="$$failed lp-xprop"; \
	if [ -n "$$failed" ]; then echo "lp-checks: FAIL:$$failed"; exit 1; fi; \
	echo "lp-checks: PASS ($(words $(LP_OWN_CHECKS) lp-xprop) checks)"

# Four-state run of the patched RTL. The four-state bench reads ID once
# and expects the frozen RTL's 4A440100; the run takes a copy of it that
# expects the patched 4A440101, and fails unless that one line changed.
LP_XPROP_DIR := $(LP_DIR)/xprop

.PHONY: lp-xprop
lp-xprop: tb/xprop/xprop_tb.sv $(FIX_DESIGN) $(SRAM_MODELS)
	@mkdir -p $(LP_XPROP_DIR)
	sed "s/32'h4A44_0100/32'h4A44_0101/" tb/xprop/xprop_tb.sv > $(LP_XPROP_DIR)/xprop_tb.sv
	@test "$$(diff tb/xprop/xprop_tb.sv $(LP_XPROP_DIR)/xprop_tb.sv | grep -c '^>')" = 1 \
	  || { echo "lp-xprop: the bench's ID line did not change exactly once"; exit 1; }
	$(call sim_four_state,xprop_tb,$(FIX_RTL) $(SRAM_MODELS) $(LP_XPROP_DIR)/xprop_tb.sv,\
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v) > $(LP_XPROP_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -E 'XPROP|unknown control output' $(LP_XPROP_DIR)/xprop.log; exit $$status

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# Written by the recipes of the other databases (views.mk) into
# LP_DIR/views; publish-views-lp copies the small ones to views/lp
view_layout.lp := $(LP_DIR)
view_dir.lp    := $(LP_DIR)/views
view_kit.lp    := $(LP_KIT)

$(eval $(call view_rules,lp))

spef_view_dir.lp    := $(LP_DIR)/views
spef_signoff_dir.lp := build/signoff/pdsch_jd_lp/parasitics

.PHONY: views-spef-check-lp signoff-run-lp lp-all
views-spef-check-lp: scripts/spef_compare.py
	$(call spef_check,$(spef_view_dir.lp),$(spef_signoff_dir.lp))

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# The whole sign-off run of the low-power database, about 40 minutes
signoff-run-lp:
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/pdsch_jd_lp.toml $(SIGNOFF_FLAGS) > $(CHECK_DIR)/signoff_lp.log 2>&1; status=$$?; \
	  tail -n 40 $(CHECK_DIR)/signoff_lp.log; exit $$status

# Every build of the low-power database, and its checks in make signoff
# after the fix's
lp-all: $(LP_SYNTH) lp views-lp

LP_CHECKS := lp-equivalence lp-checks signoff-run-lp views-spef-check-lp

# ---------------------------------------------------------------
# Clock-tree trial
# ---------------------------------------------------------------
# The low-power tree on the base's placed layout, which the fix database
# keeps, under the updated kit: the tree stage to the routed layout with
# the base's stages, the own clock check, the sign-off's power and clock
# checks, and the enable-path slack of each lifted gate. The trial's
# netlist is the frozen RTL's, so the ECO's configuration times it.
LP_TRIAL_DIR ?= build/lp_trial
LP_TRIAL_VARS = PNR_DIR=$(LP_TRIAL_DIR) KIT_UPDATE_DIR=$(LP_KIT) FLOW_SETTINGS=$(LP_SETTINGS) \
                CHECK_DIR=$(LP_TRIAL_DIR)/checks GDS_CELL_LEFS="$(ECO_KIT_LEFS)" GDS_CELL_GDS=$(ECO_KIT_GDS)

.PHONY: lp-trial
# The copy is made in the outer make alone, where PNR_DIR is the base's
ifneq ($(abspath $(PNR_DIR)),$(abspath $(LP_TRIAL_DIR)))
$(LP_TRIAL_DIR)/6_detail_place.odb: $(PNR_DIR)/6_detail_place.odb
	@mkdir -p $(@D)
	cp $< $@
endif

lp-trial: $(LP_TRIAL_DIR)/6_detail_place.odb $(ECO_BANNED_LIBS)
	$(MAKE) --no-print-directory $(LP_TRIAL_VARS) -o $(LP_TRIAL_DIR)/6_detail_place.odb final gds
	$(MAKE) --no-print-directory $(LP_TRIAL_VARS) -o $(LP_TRIAL_DIR)/6_detail_place.odb clock-check
	rm -rf $(LP_TRIAL_DIR)/banned_views
	cp -r $(ECO_DIR)/banned_views $(LP_TRIAL_DIR)/
	signoff run signoff/pdsch_jd_eco.toml -D layout=$(LP_TRIAL_DIR) -j 4 --only power,clocks \
	  --out build/signoff/lp_trial > $(LP_TRIAL_DIR)/signoff.log 2>&1; status=$$?; tail -n 12 $(LP_TRIAL_DIR)/signoff.log; \
	  grep -q "SIGNOFF PARTIAL" $(LP_TRIAL_DIR)/signoff.log && ! grep -q "^FAIL" $(LP_TRIAL_DIR)/signoff.log || exit 1
	LIFT_DEF=$(LP_TRIAL_DIR)/final.def LIFT_SPEF=build/signoff/lp_trial/parasitics/ss_100C_1v60.spef \
	  LIFT_REPORT=$(LP_TRIAL_DIR)/lifted_gates.txt KIT_UPDATE_DIR=$(LP_KIT) \
	  $(PNR) $(PNR_FLAGS) scripts/lifted_gates.tcl < /dev/null > $(LP_TRIAL_DIR)/lifted_gates.log 2>&1 \
	  || { tail -n 20 $(LP_TRIAL_DIR)/lifted_gates.log; exit 1; }
	cat $(LP_TRIAL_DIR)/lifted_gates.txt

# ---------------------------------------------------------------
# End-fed IR drop
# ---------------------------------------------------------------
# The supplies fed only at the ends of the met5 straps, at the low-power
# database's own workload power (see studies.mk)
ENDFED_LP_CONFIG ?= signoff/pdsch_jd_lp_endfed.toml
ENDFED_LP_OUT    ?= build/signoff/pdsch_jd_lp_endfed

.PHONY: ir-endfed-lp
ir-endfed-lp: $(LP_DIR)/final.def scripts/endfed_sources.py
	@mkdir -p $(STUDY_DIR)
	$(PYTHON) scripts/endfed_sources.py --def $(LP_DIR)/final.def --base signoff/pdsch_jd_lp.toml --out $(ENDFED_LP_CONFIG)
	signoff run $(ENDFED_LP_CONFIG) -D layout=$(LP_DIR) --only power,ir -j 4 -v --out $(ENDFED_LP_OUT) \
	  > $(STUDY_DIR)/ir_endfed_lp.log 2>&1; status=$$?; \
	  grep -E "drop/|note:|SIGNOFF" $(STUDY_DIR)/ir_endfed_lp.log; \
	  grep -q "drop/VPWR" $(STUDY_DIR)/ir_endfed_lp.log && grep -q "drop/VGND" $(STUDY_DIR)/ir_endfed_lp.log || status=1; \
	  exit $$status
