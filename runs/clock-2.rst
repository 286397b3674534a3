==================================
clock-2: clock-pin slew at typical
==================================

release-2 failed the clock-pin slew limit of the sign-off rules, 150 ps at
tt_025C_1v80, on 2,794 pins behind gate copies (release-2 records the
cause). Each attempt below was judged at the clock-tree stage and the
candidates were routed; figures are ss insertion / skew and the worst tt
clock-pin slew, in ns.

===  ===============================================  ====================  ====================  =============
No.  Change                                           Tree stage            Routed                Setup / hold
===  ===============================================  ====================  ====================  =============
0    clock-1 tree                                     3.398 / 0.595, 0.282  3.391 / 0.636, 0.273  0.766 / 0.079
A    gate clusters at most 0.036 pF, buffers 0.06 pF  3.544 / 0.609, 0.132  -                     -
B    gate clusters at most 0.040 pF                   3.565 / 0.611, 0.134  -                     -
D    B + fanouts 2, 4, 5, 5                           3.445 / 0.602         -                     -
G    B + fanouts 2, 4, 5, 6                           3.423 / 0.597, 0.134  3.401 / 0.610, 0.135  0.700 / 0.074
J    B + fanouts 2, 4, 6, 6                           3.427 / 0.598, 0.134  3.392 / 0.592, 0.135  0.632 / 0.090
===  ===============================================  ====================  ====================  =============

Capping the gate clusters by load raised the number of gate copies from
1,061 to about 1,700, and the lowest branch inverters then drove up to 17
gates with 0.26 ns of slew at ss, which cost the insertion of A and B.
Wider fanouts at the lower branch levels took that back. Fanouts 2, 5, 5, 5
and 2, 5, 5, 6 and a load cap at the lowest branch level were slower and
dropped. G was kept over J because it keeps more setup margin. The tree then
has 1,675 gate copies and 1,633 other tree cells (1,195 of them padding
buffers), and adds 951 cells (16,105 um2).
