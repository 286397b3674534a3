# ---------------------------------------------------------------
# fix.mk  clear-on-read counters on the metal layers
# ---------------------------------------------------------------
# Included by the Makefile after metal_eco.mk. The frozen RTL, model and
# bench stay as they are. The patches in eco/ are applied to copies under
# FIX_SRC, whose design.json names the copies. The cases come along for
# the model's own checks; the bench reads them where they stand.
FIX_DIR     ?= build/fix
FIX_SRC     := $(FIX_DIR)/src
FIX_PATCHES := $(sort $(wildcard eco/*.patch))
FIX_COPIED  := $(shell find rtl tb model tests/cases -type f -not -name '*.pyc') design.json
FIX_DESIGN  := $(FIX_SRC)/design.json
FIX_RTL      = $(addprefix $(FIX_SRC)/,$(RTL_FILES))

.PHONY: fix-src

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
$(FIX_DESIGN): $(FIX_COPIED) $(FIX_PATCHES) scripts/fix_design.py
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	mkdir -p $(FIX_SRC)/tests
	cp -r rtl tb model $(FIX_SRC)/
	cp -r tests/cases $(FIX_SRC)/tests/
	cp design.json $(FIX_SRC)/design.frozen.json
	cp design.json $(FIX_SRC)/design.json
	for patch in $(FIX_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(FIX_SRC) < $$patch || { echo "fix-src: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/fix_design.py --design $(FIX_SRC)/design.json --prefix $(FIX_SRC) --out $(FIX_DESIGN).tmp
	mv $(FIX_DESIGN).tmp $(FIX_DESIGN)

fix-src: $(FIX_DESIGN)

# The patched model's own checks and the patched bench on the patched
# RTL, which CI runs, under the low-power database's configuration, the
# first delivered database of the patched RTL. The sign-off reads the
# updated kit's corners even for the bench.
.PHONY: fix-bench
fix-bench: $(FIX_DESIGN) $(ECO_KIT_VIEWS)
	cd $(FIX_SRC) && $(PYTHON) -m pytest model/ -q
	signoff run signoff/pdsch_jd_lp.toml -j 4 --only lock,design,bench --out build/signoff/fix_bench

# ---------------------------------------------------------------
# Reference
# ---------------------------------------------------------------
# The patched RTL synthesised with the base's script is the reference
# of the changed layout, and is proved equal to the patched RTL
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_SYNTH     := $(FIX_SYNTH_DIR)/pdsch_jd.v
FIX_RTL_VARS   = SYNTH_DIR=$(FIX_SYNTH_DIR) RTL_FILES="$(FIX_RTL)"

.PHONY: fix-synth fix-equivalence

# The synthesis rule itself runs in a make of its own with the copies as
# RTL_FILES, where this rule must not stand beside it
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(FIX_SYNTH_DIR)))
$(FIX_SYNTH): $(FIX_DESIGN) tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc $(SRAM_LIBS) $(SRAM_LEFS)
	$(MAKE) --no-print-directory $(FIX_RTL_VARS) synth
endif

fix-synth: $(FIX_SYNTH)

fix-equivalence: $(FIX_SYNTH)
	$(MAKE) --no-print-directory $(FIX_RTL_VARS) EQ_NETLIST=$(FIX_SYNTH) EQ_DIR=$(FIX_SYNTH_DIR)/equivalence equivalence

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# The metal-only stage with the fix's change file, folder and sign-off
FIX_CHANGE := eco/fix_change.txt
FIX_VARS    = METAL_DIR=$(FIX_DIR) METAL_CHANGE=$(FIX_CHANGE) \
              METAL_SIGNOFF_TOML=signoff/pdsch_jd_fix.toml METAL_SIGNOFF_DIR=build/signoff/pdsch_jd_fix

.PHONY: fix fix-checks views-fix fix-spef-check fix-signoff

fix:
	$(MAKE) --no-print-directory $(FIX_VARS) metal

fix-checks:
	$(MAKE) --no-print-directory $(FIX_VARS) metal-checks

views-fix:
	$(MAKE) --no-print-directory $(FIX_VARS) views-metal

fix-spef-check:
	$(MAKE) --no-print-directory $(FIX_VARS) metal-spef-check

# ---------------------------------------------------------------
# Counter run on the four designs
# ---------------------------------------------------------------
# The patched bench's counter run must fail on the frozen RTL and on the
# ECO database's routed netlist, and pass on the patched RTL and on the
# changed layout's netlist. Each outcome is built and run on its own; the
# summary fails if any verdict differs from the one expected.
FIX_TEST      ?= stall_counters
FIX_OUTCOMES  ?= $(FIX_DIR)/outcomes
FIX_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
FIX_BENCH      = $(addprefix $(FIX_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
FIX_CELLS      = $(call check_kit_verilog,$(ECO_KIT))/primitives.v $(call check_kit_verilog,$(ECO_KIT))/sky130_fd_sc_hd.v

fix_design.frozen_rtl  = $(FIX_CELLS) $(RTL_FILES)
fix_design.patched_rtl = $(FIX_CELLS) $(FIX_RTL)
fix_design.eco_netlist = $(FIX_CELLS) $(ECO_DIR)/final.v
fix_design.fix_netlist = $(FIX_CELLS) $(FIX_DIR)/final.v

fix_expect.frozen_rtl  := fail
fix_expect.patched_rtl := pass
fix_expect.eco_netlist := fail
fix_expect.fix_netlist := pass

FIX_OUTCOME_NAMES := frozen_rtl patched_rtl eco_netlist fix_netlist

.PHONY: fix-outcomes

# A run passes when it prints BENCH PASS and no BENCH FAIL. The
# simulator adds its own report after the bench's last line.
$(FIX_OUTCOMES)/%.verdict: $(FIX_DESIGN) $(ECO_DIR)/final.v $(FIX_DIR)/final.v
	@test -n "$(fix_expect.$*)" || { echo "fix-outcomes: no design $*"; exit 1; }
	@mkdir -p $(FIX_OUTCOMES)
	rm -rf $(FIX_OUTCOMES)/$*
	$(call sim_bench_build,$(FIX_BENCH_TOP),$(FIX_OUTCOMES)/$*,$(fix_design.$*) $(FIX_BENCH)) \
	  > $(FIX_OUTCOMES)/$*.build.log 2>&1 || { tail -n 20 $(FIX_OUTCOMES)/$*.build.log; exit 1; }
	$(FIX_OUTCOMES)/$*/$(FIX_BENCH_TOP) +verilator+seed+1 +test=$(FIX_TEST) +period_ns=12.8 \
	  > $(FIX_OUTCOMES)/$*.log 2>&1; \
	  if grep -qx "BENCH PASS" $(FIX_OUTCOMES)/$*.log && ! grep -q "BENCH FAIL" $(FIX_OUTCOMES)/$*.log; then \
	    verdict=pass; else verdict=fail; fi; \
	  echo "$* $$verdict $(fix_expect.$*) $$(grep -m 1 'BENCH FAIL' $(FIX_OUTCOMES)/$*.log | cut -c 1-160)" > $@

fix-outcomes: $(addprefix $(FIX_OUTCOMES)/,$(addsuffix .verdict,$(FIX_OUTCOME_NAMES)))
	@printf '%-12s %-8s %-8s %s\n' design verdict expected "first failure" > $(FIX_OUTCOMES)/summary.txt
	@cat $^ | awk '{ printf "%-12s %-8s %-8s", $$1, $$2, $$3; $$1 = $$2 = $$3 = ""; print $$0 }' >> $(FIX_OUTCOMES)/summary.txt
	@cat $(FIX_OUTCOMES)/summary.txt
	@if awk '$$2 != $$3 { bad = 1 } END { exit !bad }' $^; then echo "fix-outcomes: FAIL"; exit 1; fi
	@echo "fix-outcomes: PASS, $(words $^) designs as expected"

# ---------------------------------------------------------------
# Spares in use
# ---------------------------------------------------------------
# The sign-off has no figure for spares, so their ceiling is held here:
# the spare list of the changed layout marks in use exactly the spares
# that the change file takes, and no other.
fix-spares-used: $(FIX_CHANGE)
	@test -f $(FIX_DIR)/views/$(DESIGN_TOP).spares.txt || { echo "fix-spares-used: no spare list, run make views-fix"; exit 1; }
	@awk '$$1 == "spare" { print $$2 }' $(FIX_CHANGE) | sort > $(FIX_DIR)/spares_taken.txt
	@awk '$$1 ~ /^spare_/ && $$NF == "used" { print $$1 }' $(FIX_DIR)/views/$(DESIGN_TOP).spares.txt | sort > $(FIX_DIR)/spares_in_use.txt
	@echo "fix-spares-used: $$(wc -l < $(FIX_DIR)/spares_taken.txt) taken by $(FIX_CHANGE), $$(wc -l < $(FIX_DIR)/spares_in_use.txt) in use"
	@test -s $(FIX_DIR)/spares_taken.txt || { echo "fix-spares-used: FAIL, the change file takes no spare"; exit 1; }
	@cmp -s $(FIX_DIR)/spares_taken.txt $(FIX_DIR)/spares_in_use.txt || \
	  { diff $(FIX_DIR)/spares_taken.txt $(FIX_DIR)/spares_in_use.txt; echo "fix-spares-used: FAIL"; exit 1; }
	@echo "fix-spares-used: PASS"

# ---------------------------------------------------------------
# Masks
# ---------------------------------------------------------------
# Every layer of the changed layout's GDS against the ECO database's,
# flattened and merged. A difference on a layer other than met1 to met4
# and their vias fails.
fix-masks: scripts/gds_layer_diff.py
	@test -f $(FIX_DIR)/final.gds -a -f $(ECO_DIR)/final.gds || { echo "fix-masks: a GDS is missing"; exit 1; }
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(ECO_DIR)/final.gds $(FIX_DIR)/final.gds --top $(DESIGN_TOP) \
	  --out $(FIX_DIR)/gds_layers.txt

# ---------------------------------------------------------------
# Views and sign-off
# ---------------------------------------------------------------
# Small views and checksums of the changed database into views/fix
publish-views-fix: views-fix
	@mkdir -p views/fix
	cp $(addprefix $(FIX_DIR)/views/$(DESIGN_TOP),.lef .pins.txt .spares.txt) \
	  $(foreach corner,$(VIEW_CORNERS),$(FIX_DIR)/views/$(DESIGN_TOP).$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(FIX_DIR)/views/$(DESIGN_TOP).$(mode).sdc) $(FIX_DIR)/views/SHA256SUMS views/fix/

# The whole sign-off run of the changed database, about 40 minutes
signoff-run-fix:
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/pdsch_jd_fix.toml $(SIGNOFF_FLAGS) > $(CHECK_DIR)/signoff_fix.log 2>&1; status=$$?; \
	  tail -n 40 $(CHECK_DIR)/signoff_fix.log; exit $$status

# Own checks of the fix, in make signoff after the base's and the ECO's
FIX_CHECKS := fix-equivalence fix-outcomes fix-checks fix-spares-used fix-masks signoff-run-fix fix-spef-check

.PHONY: fix-spares-used fix-masks publish-views-fix signoff-run-fix fix-all

# Every build of the fix: sources, reference, layout, GDS and views
fix-all: $(FIX_DESIGN) $(FIX_SYNTH)
	$(MAKE) --no-print-directory $(FIX_VARS) metal views-metal

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------
# The register bank's corner of the changed layout, with the wires that
# differ from the ECO database's and the spares in use
FIX_WINDOW ?= 440 0 800 360

.PHONY: fix-picture
fix-picture: scripts/fix_picture.py scripts/picture.py $(FIX_CHANGE)
	$(PYTHON_EXE) scripts/fix_picture.py --def $(FIX_DIR)/final.def --start-gds $(ECO_DIR)/final.gds \
	  --gds $(FIX_DIR)/final.gds --change $(FIX_CHANGE) --window $(FIX_WINDOW) --out $(FIX_DIR)/fix.png
