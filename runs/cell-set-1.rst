==================================
cell-set-1: the base's cell set
==================================

The kit update bans dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1,
dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1, mux2i_1 and mux4_1. The
signed-off base layout (release-3) was built with these eight barred from
every repair step of the layout, because hold delay cells would use up the
ECO budget of 8% of instances (finding R9 of the PDSCH_JD Design Review).
Synthesis does not bar them, and the base's synthesis mapped one mux2i_1
(_076536_, in the multiplier of lane 1), which the electrical repair of the
global placement resized to mux2i_2.

1 Synthesis
===========

One synthesis ran with the eight cells barred (``make synth
SYNTH_DIR=build/synth_barred SYNTH_DONT_USE='sky130_fd_sc_hd__dlygate4sd1_1
... sky130_fd_sc_hd__mux4_1'``), from the same RTL and constraints as the
base. A second run with SYNTH_DONT_USE empty wrote a netlist identical byte
for byte to release-3's, so the variable leaves the base's synthesis
unchanged. The two syntheses compare as follows.

=================================  ================  ================
Figure                             Base (release-3)  Eight cells barred
=================================  ================  ================
cells                              48,681            48,587
flip-flops                         10,748            10,748
logic cells                        37,394            37,332
buffers                            355               323
clock gates                        176               176
standard-cell area (um2)           523,389           522,436
mux2i_1, mux4_1                    1, 0              0, 0
dlygate*, dlymetal*, clkdlybuf*    0, 0, 0           0, 0, 0
worst slack, layout estimate       +0.26 ns          +0.07 ns
worst slack, ideal clocks          -2.70 ns          -3.05 ns
=================================  ================  ================

The standard-cell area is the synthesis's cell area less the six SRAMs
(1,519,579 um2). The layout estimate (FLOW-040) counts wires, the clock tree
and port buffers. The ideal-clock slack has neither wires nor repair, and
the placed layout of the base met 12.8 ns with +0.74 ns (place-3).

Barring the cells changed the mapping all through the design: 161 cell
kinds changed their count, the largest being fa_2 (-165) against fa_1
(+166) and a22oi_1 (-335) against o221ai_1 (+330). The barred netlist is 94 cells and 953 um2
(0.18%) smaller, and its estimated margin is 0.19 ns less. These figures
measure the shift of the whole mapping, not the price of one multiplexer.
No layout was run from the barred netlist.

2 Layout
========

Every stage that repairs (global and detailed placement, the repair after
the clock tree and the global routing) bars the eight cells together with
probe_p_8, probec_p_8 and the lpflow cells, and so do the detailed routing
and the final stage. The clock tree stage builds from named cells only
(clkinv, clkbuf and sdlclkp sizes). Neither synthesis nor the layout bars
the clkdlybuf4s cells, which the kit update keeps, and the hold repair
picks them: 8 of the 96 hold buffers of release-3 are clkdlybuf4s15_1 (6)
and clkdlybuf4s18_2 (2).

The counts below are taken from the base's netlist and the layout's DEF
files of release-3.

===========================  ============  ==========  ================
View                         Banned cells  dlygate*,   clkdlybuf*
                                           dlymetal*
===========================  ============  ==========  ================
synthesized netlist          1 (mux2i_1)   0           0
placed layout                0             0           0
final layout                 0             0           8 (hold buffers)
===========================  ============  ==========  ================

The final layout holds no instance of the eight banned cells. The weighted
ECO estimate after the final stage is therefore the 1,000 changes kept for
the capacitance rise alone, 1.59% of 62,862 instances, and the ECO of the
kit update finds no banned instance to replace.
