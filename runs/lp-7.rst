Run lp-7: worst shift-mode path of the low-power database
=========================================================

In the release 1.3 sign-off of pdsch_jd_lp (timing, shift,
ss_100C_1v60, setup report) the worst path runs from rst_core_n through
the test-mode reset bypass to a lane 3 gate copy, against the 12.8 ns
max_delay on the reset pins, with +0.998 ns. The fix database's worst
shift path kept +3.316 ns. The path was timed at each stage of the
low-power database in build/lp, with the stage's own extraction and the
shift SDC, by short timing sessions of the layout tool (scripts kept
beside the build, not in the project). On the final layout they read
0.995 ns with the sign-off's SPEF against the sign-off's 0.998 ns, and
3.317 ns on the fix database against 3.316 ns.

.. code-block:: text

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: gen_lane[3].u_lane.u_lane_gate.u_gate_copy17
      0.48 ^ input15827/X (buf_1)
      2.21 v _044809_/X (mux2_1)
      ... 27 load_slew and rebuffer stages ...
     10.14 v _073808_/Y (nand3_1)
     11.36 v gen_lane[3].u_lane.u_lane_gate.u_gate_copy17/GATE
     12.80   max_delay, -0.44 library setup time
      0.998  slack (MET)

Cause
-----

The time goes into a long chain, not into fanout. The bypass mux sits by
the port at (413, 307) um and the lane 3 enable nand3 at (1973, 835) um.
Between them 18 buffers each drive one load over 90 to 240 um, and the
path's nets add up to 4,628 um routed, about as long as the fix
database's path to the same gate (4,596 um).

The slack was lost in the downsizing stage, which the fix database never
ran. The flow's SDC already carries the same 12.8 ns max_delay from the
reset pins through the bypass, so downsizing saw the path's 3.1 ns and
stepped 25 of its 37 cells down (mux2_4 to mux2_1, nand3_4 to nand3_1,
twelve buf_12 to buf_2 to buf_8, four buf_6 to buf_1) until the stage's
floor of 0.40 ns (stop 0.25 plus guard 0.15) before routing.

==========================================  =============  ==================
Stage of the low-power database             Buffers on it  Slack (ns), shift
==========================================  =============  ==================
8_repair, placement estimate                35             3.166
10_droute, its extraction                   35             3.122
10_downsize, its extraction                 36             0.784
11_final, its extraction                    36             0.755
11_final, sign-off's extraction             36             0.995
10_downsize, 222 reset-path cells resized   36             2.859
back to their routed sizes
==========================================  =============  ==================

The buffer tree that the low-power flow's repair built behind the bypass
is deeper than the fix database's (197 buffers and 31 levels against 156
and 25), but before downsizing it cost only 0.2 to 0.46 ns on this gate.

Fix in the derivative's flow
----------------------------

The low-power database is released and stays as it is. The derivative's
flow (flow/compact_settings.tcl) takes three measures:

* The downsizing stage keeps the size of every cell on the paths from
  rst_core_n, rst_fe_n and rst_reg_n (downsize_keep_from; 3,292 cells).
* The reset nets behind the bypass are planned trees
  (planned_nets_from): the timing-driven placer is kept from buffering
  them, and once their loads are placed each net is split into groups of
  at most 16 loads within 250 um, doubling the span per level, with a
  buffer at each group's centre and one at the top. The tree's two
  lowest levels stay out of every later repair.
* The stop is held in both modes on the routed layout
  (make mode-stop-check, func and shift SDC at ss).

==========================================  ==================
Derivative's flow (build/compact)           Worst shift slack
==========================================  ==================
downsizing keeps the reset paths            2.07 ns
first planned tree, chained again by        1.63 ns
repair after placement
planned tree, lowest levels kept            2.66 ns
final configuration (compact-2)             1.83 ns (sign-off 1.97 ns)
==========================================  ==================

The worst shift path of the final configuration runs from rst_core_n to
a lane 1 base gate copy: 2.7 ns from the port to the bypass mux near
the centre of its loads, 3.4 ns of repair buffers from the mux to the
planned tree's top, 1.5 ns through the tree and 1.7 ns to the gate
through the enable logic. The tree itself no longer binds; the route
from the south-west pins to the tree's centre does. The stop in shift
mode, +0.25 ns, holds with 1.58 ns to spare.

Not checked
-----------

The low-power database was not rebuilt with these measures. The
different slacks of the planned trees also reflect the tree stage's
changes between those runs, which move cells; each run's figure is
from make mode-stop-check on its own routed layout.
