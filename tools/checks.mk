# ---------------------------------------------------------------
# checks.mk  simulator commands of the layout's own checks
# ---------------------------------------------------------------
# $(call sim_netlist_build,TOP,BUILD_DIR,FILES) builds a two-state
# executable BUILD_DIR/TOP from a netlist with the kit's cell models.
sim_netlist_build = $(SIM) verilate --binary --timing -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(1) -Mdir $(2) -o $(1) $(3)

# $(call sim_four_state,TOP,FILES,LIBRARY_FILES) compiles and runs a
# four-state simulation; modules of the library files are never tops.
sim_four_state = $(SIM) sim $(2) -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(3)) --top $(1) --seed 1

# $(call sim_bench_build,TOP,BUILD_DIR,FILES) builds the top-level bench,
# two-state as the sign-off builds it, on RTL or on a netlist
sim_bench_build = $(SIM) verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	-Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(2) -o $(1) $(3)
