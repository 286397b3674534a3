==================================
synth-1: first synthesis
==================================

The first synthesis of the full-size RTL (four lanes, four lane SRAMs, two
history SRAMs) ran at ss_100C_1v60 with the technology and cell LEFs for wire
estimates, registers kept and instantiated clock gates kept.

====================  ======
Figure                Value
====================  ======
cells                 48,714
flip-flops            10,748
logic cells           37,638
buffers               269
clock gates           51
macros                6
mux2i_1 (banned)      2
delay cells (banned)  0
====================  ======

Flip-flops by unit: u_build 4,027, u_est 1,844, u_out 1,033, the lanes 769,
769, 769 and 697, u_in 181, u_regs 179, u_hist 165, u_ctrl 112. The largest
logic blocks are the eight scaling multipliers of the lanes (about 1,440 cells
each) and the matrix stage of jd_build (about 5,300).

The count lands above the planned 36,000 cells, not far below, so LANES stays
at 4 and the design keeps six macros. The cell area is about 557,000 um2
against the planned 400,000 um2, so the floorplan stage sizes the outline from
the synthesized area (section 8.1 of the specification).

The synthesis tool's layout estimate met 12.8 ns with 0.33 ns to spare. The
ideal-clock report without wires showed -4.1 ns on clk_core and large misses
on the reset nets, all on nets of high fan-out that placement buffers.
