==================================
bench-1: first full bench run
==================================

The twelve runs of the testbench ran against the full RTL and the model's
cases in Verilator. Eleven passed at the first try; the workload run gave
symbol_cycles 308.

reset_cross failed:

::

  BENCH FAIL at 213730.4 ns in run reset_cross: reg_ack fell while reg_req
  was still high

The run writes 0x200 to SCRAMBLING_CODE and lets rst_core_n fall three
clk_reg cycles after reg_req rises. reg_ack rose at 213626 ns, and the
synchronised core reset cleared the clk_reg side of the handshake at
213678 ns, while the host still held reg_req. The register port now drops
only a request that is not yet acknowledged, which it takes again after the
reset, and lets an acknowledged access finish its four phases. All twelve
runs then passed, and `signoff run --only lock,design,bench` passed (17 of
17 items, bench_symbol_cycles 308).

The first mutant run could not start: its baseline run of reset_all with a
random start state (Verilator seed 29) hung on the RTL as the mutant tool
reads it. Seeds 146, 345, 362, 429 and 445 showed the cause in the plain
bench build: flops with asynchronous reset behind a clock gate kept their
power-up value when the synchronised reset started low with no edge and the
gate was closed. Every clock gate now stays open while its domain is in
reset, and all those seeds pass. On silicon the reset acts on its level, so
this only concerns simulation from a random state, which gate-level runs of
sign-off also use.
