====================================
lp-4: cluster load and retried lifts
====================================

In run lp-3 a lift was taken back whole when any of its clusters would
come after the tree's latest one. A lift that fails is now retried
without its late clusters, twice at most, so that the rest of the gate's
early clusters can still lift. The cluster load (clock_gate_load) and the
busy gates that stay at the leaves (clock_busy_gates) were then set
against the power target and the 140 ps of clock-pin slew kept for room.

Tries
=====

The table gives each try's lifts, its power and the own clock check's
figures (insertion and skew at ss with OCV, slew at tt).

===  ========================  =====  ========  ======  =========  =====  =========
Try  Change                    Gates  Clusters  Power   Insertion  Skew   Slew
                                                (mW)    (ns)       (ns)   (ps)
===  ========================  =====  ========  ======  =========  =====  =========
1    0.045 pF, nine busy       95     437       103.53  3.331      0.641  148
     gates
2    0.050 pF, nine busy       131    554       103.05  -          -      over 148
     gates
3    0.041 pF, five busy       138    720       104.19  3.458      0.672  137
     gates, gap 0.1 ns
4    as 3, shared copy for     113    538       104.58  -          -      -
     6 within 150 um
5    as 3, pad step 0.28 ns    -      -         103.82  -          0.753  -
===  ========================  =====  ========  ======  =========  =====  =========

With the nine gates that are enabled in 2% or more of the cycles at the
leaves kept there, 0.045 pF met the power target, but the clock-pin slew
reached 148 ps, over the room. 0.050 pF lifted more and took less power,
with the slew higher still.

At 0.041 pF only the five gates enabled in more than half of the cycles
stay at the leaves, and a cluster lifts when it is early by 0.1 ns
(clock_moved_gap). 138 gates lifted over 720 clusters and insertion, skew
and slew held, but the power of 104.19 mW missed the target. The pads
came to 1,127 (2.76 mW), with 4 root inverters.

A shared copy for up to 6 buffers within 150 um lifted fewer gates and
took more power than try 3. A pad step of 0.28 ns in place of 0.24 ns
saved power but left 0.753 ns of skew, which fails.

Try 3's settings go on to run lp-5, which sizes the lowest branch
inverters down.

Not run
=======

- The sign-off's clocks check was not run on these layouts, so the port
  arrivals were not measured. Apart from the power check, the sign-off
  was not run.
- Insertion and skew of tries 2 and 4, and the slew of tries 4 and 5,
  were not recorded. The flow's latency and slack were not recorded.
