====================================
clock-1: clk_core insertion and skew
====================================

release-1 missed the clock targets at ss with OCV: 3.941 ns of insertion and
0.733 ns of skew against 3.5 and 0.7 ns. The latest and earliest sinks were
traced stage by stage. Three causes accounted for the excess:

- Each clock gate drove a leaf clock buffer (0.54 ns for the gate, 0.38 ns
  for the buffer). At ss a clock buffer costs at least 0.36 ns of its own, a
  large clock inverter about 0.16 ns.
- The upper branches were built bottom-up from the centres of the groups, so
  paths crossed the die back and forth: one sink 250 um from the root went
  484 um west, 620 um east and back, through stages of 0.56 to 0.72 ns with
  slews up to 0.65 ns.
- Tree cells whose group centre fell on an SRAM were legalised to the macro's
  edge, up to 200 um from their group.

The attempts below were judged at the clock-tree stage and then routed.

===  ==============================================  =============  =============  =============
No.  Change                                          Tree stage     Routed         Setup / hold
===  ==============================================  =============  =============  =============
0    release-1 scripts                               3.937 / 0.721  3.941 / 0.733  0.779 / 0.061
1    gates and cluster buffers drive sinks directly  4.009 / 0.654  -              -
2    + trunk stage inverts (polarity)                3.758 / 0.630  -              -
3    + top-down split with equal fanouts             3.736 / 0.627  -              -
4    + fanouts 2, 4, 4, 4                            3.508 / 0.606  -              -
5    + at most 14 sinks a cluster                    3.432 / 0.605  3.422 / 0.633  0.722 / 0.092
7    + clkinv_8 trunk, macro-aware cell position     3.397 / 0.595  3.391 / 0.636  0.767 / 0.079
8    7 + weaker driver on early clusters             3.398 / 0.533  3.437 / 0.632  0.585 / 0.080
9    7 + wide rule on the root and second level      3.387 / 0.594  3.591 / 0.648  0.275 / 0.081
10   7 + spacing-only rule on the trunk              3.432 / 0.598  3.408 / 0.633  0.058 / 0.082
===  ==============================================  =============  =============  =============

Figures are insertion / skew in ns at ss; attempt 6 (clusters split by load)
was worse and dropped. The wide rule of attempt 9 only added capacitance,
since met3 and met4 resistance is small, and the finer corrections of
attempt 8 were no larger than the difference between estimated and routed
delays. Attempt 7 was kept: 3.391 ns and 0.636 ns, with 0.11 ns and
0.064 ns of margin. The latest sinks are now gate copies driving 14 flops,
whose rising output at ss is slow (0.55 to 0.66 ns with 0.45 ns slew), and
the skew is mostly the 0.3 ns padding step plus the OCV spread.
