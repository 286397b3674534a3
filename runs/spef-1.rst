=========================================
spef-1: hand-off SPEF against sign-off
=========================================

The hand-off views of rel-1.0 carried a SPEF with about 10% more
capacitance than the sign-off's own extraction of the same layout (599.430
against 545.110 pF at ss_100C_1v60), so every timing view was written from
parasitics that the block was not signed off with. This run found the cause,
moved the hand-off extraction onto the sign-off's settings, and rebuilt the
views of both rel-1.0 layouts (base in the rel-1.0 pnr folder, eco with the
updated kit) into build/views_spef. The per-net figures come from
scripts/spef_compare.py, which sums each net's ground and coupling
capacitance and its resistors from the ``*CAP`` and ``*RES`` sections,
through the name map and in the file's units.

1 Cause
=======

The sign-off builds its database from final.def and the LEFs, sets one
resistance for each via cut (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and
via4 0.38 ohm), and extracts with OpenROAD's OpenRCX and the kit's rules
(nom, max and min for tt, ss and ff), model 0, at the default coupling
threshold of 0.1 fF. The hand-off script read 11_final.odb and ran the
router's own extraction with the same rules file and model. Each difference
was then removed in turn on the base layout at ss_100C_1v60, as listed in
the following table.

===  ==============================================  =========  ===========  =======  =======
No.  Extraction                                      Cap (pF)   R (kohm)     Cap      R
===  ==============================================  =========  ===========  =======  =======
0    hand-off as built: router, .odb                 599.430    6,879.3      +9.96%   -4.08%
1    0 with the sign-off's cut resistances           599.430    6,950.6      +9.96%   -3.09%
2    1 read from final.def and the LEFs              599.430    6,950.6      +9.96%   -3.09%
3    1 with threshold, merge and context given       599.430    6,950.6      +9.96%   -3.09%
     as OpenRCX's defaults (0.1 fF, 50 ohm, 10, 5)
4    1 on the router's three older engines           564.580    6,985.6      +3.57%   -2.60%
5    1 with a context of 3 tracks and 1 layer        588.399    6,950.6      +7.94%   -3.09%
6    OpenROAD, final.def, sign-off cut resistances   545.110    7,172.1      +0.00%   +0.00%
===  ==============================================  =========  ===========  =======  =======

Step 0 reproduced the rel-1.0 view within 0.01%. The database holds the cut
resistances that the placement RC script leaves there (9.25, 4.5, 3.37,
0.377 and 0.0058 ohm), against the sign-off's 3.41 ohm on via3 and 0.38 ohm
on via4, which accounts for about a quarter of the resistance difference.
The layer capacitances that the same script stores in the database, the
read from .odb against DEF and the coupling threshold change nothing (steps
2 and 3); the layout has no fill and only VPWR and VGND as special nets. The
capacitance difference is the router's extraction engine itself. Against the
sign-off it gives 24.6% more ground and 14.1% less coupling capacitance, and
by net class +13% on short nets (fewer than 5 resistors), +8% on medium and
+10% on long ones and +4% on the clock nets, though several clock nets
have the largest single shortfalls (section 4). No setting of it came within 1%.

Step 6 changes only the extractor, keeping the sign-off's inputs. Its SPEF
is byte-identical to the sign-off's file apart from the date line, at four
threads against the sign-off's one. The 18 nets that the router's SPEF has
beyond the sign-off's are ch_data[47] and reg_wdata[31:15], inputs that
are not read inside the block and have no wire (0.055 to 0.104 fF each).

2 Fix
=====

flow/handoff.tcl now runs in two steps for each corner. In the extraction
step OpenROAD reads final.def with the technology, cell and SRAM LEFs of the
database's kit, sets the sign-off's cut resistances and writes the SPEF with
the corner's rules; the date in the header is blanked so that a rebuild
gives the same checksum. In the model step the layout tool reads
11_final.odb, reads that SPEF back, and writes the Liberty view and, at
typical, the abstract, as before. flow/views.mk runs both sessions and
rebuilds the views when final.def changes. The build of both layouts took
about 4 minutes each, run side by side.

The router's session reads the new SPEF with 302 unannotated drivers
against 284 with the old one. The 18 more are the unread inputs above, and
the rest are unconnected outputs in both (adder carry outputs, unused SRAM
read ports, tie cells). In the base ss_100C_1v60 view the first value of each of its 1,151
tables changed by -0.178 to +0.088 ns (mean -0.006 ns), and at
ff_n40C_1v95 by -0.046 to +0.050 ns. The first max_clock_tree_path value of
clk_core at ss went from 2.316 to 2.312 ns.

3 Totals
========

The totals of each corner, before (the rel-1.0 views) and after (the views
rebuilt in this run), are compared with the rel-1.0 sign-off runs of each
database in the following table. Capacitance is ground plus coupling, summed
over all nets.

========  ============  =============  =============  ============  ===========  ===========  ===========
Database  Corner        Before (pF)    After (pF)     Sign-off      Before R     After R      Sign-off R
                                                      (pF)          (kohm)       (kohm)       (kohm)
========  ============  =============  =============  ============  ===========  ===========  ===========
base      tt_025C_1v80  532.913 +7.15  497.363 +0.00  497.363       5,979.6      6,215.5      6,215.5
base      ss_100C_1v60  599.430 +9.96  545.110 +0.00  545.110       6,879.3      7,172.1      7,172.1
base      ff_n40C_1v95  473.889 +6.08  446.742 +0.00  446.742       5,344.9      5,540.7      5,540.7
eco       tt_025C_1v80  604.203 +7.12  564.054 +0.00  564.054       5,979.9      6,215.8      6,215.8
eco       ss_100C_1v60  679.683 +9.99  617.937 +0.00  617.937       6,879.6      7,172.4      7,172.4
eco       ff_n40C_1v95  537.041 +6.05  506.423 +0.00  506.423       5,345.2      5,541.0      5,541.0
========  ============  =============  =============  ============  ===========  ===========  ===========

The percentages are against the sign-off. The resistance before was 3.5 to
4.1% low at every corner.

4 Per-net differences
=====================

After the fix every net of every corner of both databases has the same
capacitance and resistance as in the sign-off's SPEF, so the ten largest
per-net differences that the check lists are all 0.000 fF and no cause
remains. Before the fix the ten largest at ss_100C_1v60 on base were as
given below, and all come from the router's engine (step 6 removes them
with no other change).

========================  ========  ========  ========
Net                       View fF   Sign-off  Diff fF
========================  ========  ========  ========
clknet_3_4__f_clk_fe      133.067   152.773   -19.706
net985                    88.433    106.819   -18.386
net9571                   141.424   124.396   +17.028
clk_core_branch_net_152   179.679   196.250   -16.571
net9570                   200.621   184.510   +16.111
clknet_0_clk_fe           111.786   127.674   -15.888
net14677                  182.448   166.864   +15.584
net14438                  165.600   150.212   +15.389
net12398                  98.916    113.542   -14.626
net2574                   98.010    112.443   -14.433
========================  ========  ========  ========

5 Check
=======

make views-spef-check compares each corner's view SPEF of one database
(SPEF_DATABASE, base or eco) with the sign-off's, and fails when a total of
capacitance or resistance differs by more than 1% or a file is missing. On
the rebuilt views it passed for both databases, with SPEF_VIEW_DIR and
SPEF_SIGNOFF_DIR pointing at build/views_spef and the rel-1.0 sign-off runs.
On the rel-1.0 views it failed for both, at every corner:

::

  spef_compare: ss_100C_1v60: FAIL: total cap (pF) differs by +9.96%; resistance (kohm) differs by -4.08% (limit 1%)
  spef_compare: ff_n40C_1v95: FAIL: total cap (pF) differs by +6.08%; resistance (kohm) differs by -3.53% (limit 1%)
  views-spef-check: FAIL

It also failed on a view folder that held only a tt SPEF with one line
replaced by garbage:

::

  spef_compare: tt_025C_1v80: FAIL: build/views_spef/bad/pdsch_jd.tt_025C_1v80.spef:200000: unparsed line in section name_map: *CAP 12 garbage
  views-spef-check: ss_100C_1v60: FAIL: build/views_spef/bad/pdsch_jd.ss_100C_1v60.spef is missing

The logs are in build/views_spef (check_base.log, check_eco.log,
check_old_base.log, check_old_eco.log and check_bad.log).

6 Not run
=========

publish-views was not run, so views/base and views/eco still hold the
Liberty views and checksums written from the old SPEF, and the sign-off's
rebuilt check will differ from a new build until they are published.
build/views was not rebuilt. No sign-off was run on the new views, and no
top-level timing read them. The check is not in any check list of the
build. The new SPEF was built once for each corner and database; its
repeatability rests on the blanked date and on the extraction giving the
sign-off's bytes at another thread count.
