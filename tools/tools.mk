# ---------------------------------------------------------------
# tools.mk  tool commands, synthesis and equivalence rules
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Tool commands
# ---------------------------------------------------------------
GATESYN ?= gatesyn
PNR     ?= laypnr
PNR_FLAGS ?= -exit
SIM     ?= poppy
EQCHECK ?= eqcheck

# ---------------------------------------------------------------
# Design and kit views
# ---------------------------------------------------------------
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PDK_LIBS   ?= $(PDK_ROOT)/sky130A/libs.ref
KIT_DIR    ?= build/kit
SRAMS      := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS  := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS  := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
SLOW_LIB   := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The same script writes the LEF copies, which the layout's rule names
$(SRAM_LIBS) &: flow/kit_views.py
	python3 flow/kit_views.py --out $(KIT_DIR)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pdsch_jd.v
SYNTH_SDC     ?= constraints/flow.sdc

# Library cells that synthesis may not use, and an updated kit copy in
# place of the installed views, read by the synthesis script
SYNTH_DONT_USE ?=
SYNTH_KIT      ?=
export SYNTH_DONT_USE SYNTH_KIT

$(SYNTH_NETLIST): design.json $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc $(SRAM_LIBS) $(SRAM_LEFS) $(if $(SYNTH_KIT),$(SYNTH_KIT)/kit_update.json)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(KIT_DIR) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "\[FLOW-040\]|^synth:" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------
# make equivalence [EQ_NETLIST=NETLIST EQ_DIR=FOLDER] proves a netlist equal
# to the RTL. The checker refuses paths through the build link, so the
# job runs in the folder's real path.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR     ?= $(SYNTH_DIR)/equivalence
EQ_LIBS    := $(SLOW_LIB) $(SRAM_LIBS)

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SRAM_LIBS)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) \
		> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --dir "$$(realpath $(EQ_DIR))" --netlist $(EQ_NETLIST) --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(EQ_LIBS)) --clock clk_core --clock clk_fe --clock clk_reg \
		--constant scan_en=0 --constant test_mode=0 --remove-port scan_out --hints $(SYNTH_DIR)/stages
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -E "Verdict|ERROR" run.log | tail -5; exit $$status
