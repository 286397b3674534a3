======================================
kit-update-1: the updated kit's copy
======================================

flow/kit_update.py (`make kit-update`) wrote the updated copy of the kit into
build/kit_update, and its test (`make kit-update-check`, also in CI) compared
the copy with the installed kit entry by entry. The script removed the eight
banned cells from each of the three Liberty corners, the cell LEF, GDS, CDL,
SPICE netlist and Verilog models, and scaled met1 to met3 capacitance by
1.15: one figure a layer in the placement RC, two a layer in the technology
LEF, and 344, 366 and 340 table rows for met1, met2 and met3 in each of the
three extraction rule files. Coupling from li1, met4 and met5 to met1-met3
belongs to those other layers' tables and stays unchanged. The whole run
took 6 s, the test 2 s.

The test was run once against an unchanged copy of the installed files in
the same folder layout (KIT_UPDATE_DIR=build/kit_update_unchanged) and
failed as it must:

::

  E AssertionError: lib/sky130_fd_sc_hd__tt_025C_1v80.lib: 8 banned cells still in the copy: sky130_fd_sc_hd__dlygate4sd1_1, ...
  E AssertionError: setRC.tcl: 3 faults: line 4 field 5: 1.72375E-04, expected 1.15 x 1.72375E-04; ...
  E AssertionError: lef/sky130_fd_sc_hd.tlef: 6 faults: line 116 field 2: 40.567E-6, expected 1.15 x 40.567E-6; ...
  E AssertionError: rcx/rules.openrcx.sky130A.nom.calibre: 899 faults: line 320 field 2: 0.000105491, expected 1.15 x 0.000105491; ...
  14 failed, 2 passed in 1.49s

The two that passed check the unchanged primitives.v and the file list.
Against the real copy all 16 pass. The script itself stops with a message
naming the file and line on each of 13 bad inputs that were tried (a missing
Liberty corner, a banned cell missing from a view, a missing layer in the
placement RC, an unparsed rule row, a changed layer count, an output folder
inside the installed kit, and others).

Not checked: the copied GDS was not read by Magic, and the copied
extraction rules were read by the extractor only through the impact study
(impact-1), whose figures equal those of an independent scaling of the same
rules.
