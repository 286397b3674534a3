==========================================
release-2: sign-off with the reworked tree
==========================================

`make signoff SIGNOFF_FLAGS=--record` ran from a clean checkout of commit
5a28147, with the clock tree of clock-1. All of the project's own checks
passed, the clock check at 3.391 ns of insertion and 0.636 ns of skew at ss.
The sign-off command passed 27 checks and failed one:

::

  FAIL  clocks       20 of 22 items passed
        fail slew/func/tt_025C_1v80: 251.09 ps (at most 150),
        u_build.u_table.g_entry[1].value[77]$_DFF_PP0_/CLK; 2794 of 10748
        pins over
  SIGNOFF FAIL pdsch_jd (not signed off): 27 passed; failed: clocks

release-1's tree had put a clock buffer behind every gate, and its worst
clock-pin slew at tt was 121 ps. The reworked tree lets each gate copy drive
its flops directly, and the copies drove 12 to 14 flops over up to 190 um,
0.05 to 0.07 pF, where an sdlclkp_4 reaches 150 ps at about 0.047 pF. The
project's clock check had reported the slew (0.273 ns at tt) but did not
judge it; it now fails above 150 ps at typical. clock-2 records the fix.

Other figures: setup slack +0.944 ns (func, ss), hold +0.085 ns, power
101.7 mW, cell area 707,520 um2, hold buffers 87 (0.09% of cell area).
