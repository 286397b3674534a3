==========================================
PDSCH_JD Specification
==========================================

1 Design
========

PDSCH_JD is the HS-PDSCH multicode joint detector of a two-antenna HSPA+
modem on sky130, closed at 78.125 MHz. For every 16-chip symbol it takes the
despread values of the fifteen SF16 codes from each antenna's rake, removes the
interference between codes and from the previous and next symbols by parallel
interference cancellation (PIC), and sends fifteen soft symbols to the
demapper. Once per slot it takes the two strongest path gains and delays of
each antenna from the channel estimator.

The detector solves

  y[n] = R-1 x[n-1] + R0 x[n] + R+1 x[n+1] + noise

where y[n] is the sum of the two antennas' despread vectors. The three 15x15
blocks depend on the scrambling code of the symbols involved, the path lags
and the path gains, so they are built again for every symbol.

The block is built flat as one level, pdsch_jd, with six SRAM macros. The
plan counted about 36,000 standard cells as placed; the first synthesis gave
48,700 cells (10,700 flip-flops), of which the eight scaling multipliers of
the lanes take about 11,500, and placement about 59,000 with its buffers. The ports, word formats, registers and resets are given
in the PDSCH_JD Interface.

2 Units
=======

The units and their clocks are listed below.

===========  ===========================================================  =========
Module       Function                                                     Clock
===========  ===========================================================  =========
jd_in        despread capture, symbol numbering, history writes           clk_fe
jd_hist      history read pointer, antenna sum, marker decode             clk_core
jd_ctrl      symbol sequencer, period schedule, lane SRAM addresses       clk_core
jd_corr      scrambling and OVSF codes, chip window, code correlation     clk_core
jd_build     gain products, matrix entries, diagonal, reciprocals,        clk_core
             matched-filter estimates, lane SRAM writes
jd_est       estimate banks and the broadcast port to the lanes           clk_core
jd_lane      coefficient read, complex multiply-accumulate, scaling,      clk_core
             soft slicer (four instances)
jd_out       output formatter, 32-word FIFO                               clk_core
jd_regs      register-port handshake and register bank                    clk_reg,
                                                                          clk_core
===========  ===========================================================  =========

Wrappers hold every kit cell that the RTL names: ram_lane (512x32), ram_hist
(256x32), clock_gate (sdlclkp), sync_bits (two-flop synchroniser) and
reset_sync. The sizing parameter LANES is 4: the first synthesis landed above the
planned cell count, not far below it, so no fifth lane and no seventh SRAM
are added.

3 Memories
==========

3.1 Lane SRAMs
--------------

Each lane has one sky130_sram_2kbyte_1rw1r_32x512_8. Port 0 takes the matrix
builder's writes and port 1 the lane's reads, both on clk_core. Address bit 8
selects the bank: the builder fills one bank with the next symbol while the
lane reads the other. Within a bank, row slot s (0 to 3) of the lane takes the
45 words from 45 s, in this order:

=========  ===================================================
Offset     Word
=========  ===================================================
0 to 14    R-1 (i, k), k = 0 to 14
15 to 29   R+1 (i, k), k = 0 to 14
30 to 44   R0 (i, k), k = 0 to 14; at k = i the reciprocal
=========  ===================================================

Lane l holds rows i = l + 4 s, so lanes 0 to 2 have four rows and lane 3
three. Rows and columns are numbered i = code - 1. A coefficient word is
[15:0] real part and [31:16] imaginary part. The reciprocal word is [15:0]
mantissa q and [20:16] exponent e (section 4.5). Each bank uses 180 of its
256 words.

3.2 History SRAMs
-----------------

Each antenna has one sky130_sram_1kbyte_1rw1r_32x256_8. Port 0 writes on
clk_fe and port 1 reads on clk_core, so the SRAM carries the data across the
clock boundary. Sixteen symbol slots of sixteen words are held. Word c
(1 to 15) of a slot is code c, as [15:0] i and [31:16] q. Word 0 of the slot is
the marker, written in both SRAMs. Bits 20:0 are the same in both, and bits
31:21 carry the 18-bit start state of the frame's scrambling code, the x
sequence after code-number steps, split between them:

=========  ============  ===============================================
Bits       Field         Meaning
=========  ============  ===============================================
11:0       number        symbol number in its frame
12         reserved      0
13         frame_start   symbol 0 of a frame
14         follows       the previous symbol started was stored
16:15      tag           slot number modulo 4
17         first         first symbol of its frame that is stored
19:18      modulation    MODULATION of the symbol's slot
20         reserved      0
31:21      state         antenna 0: bits 10:0 of the start state;
                         antenna 1: bits 17:11 in 27:21, 0 in 31:28
=========  ============  ===============================================

The front end takes modulation when the first word of a slot's first symbol
arrives, and the start state at the first word of a frame's, whether that
symbol is then stored or abandoned, and writes both into every marker of the
slot or frame. first is set where an abandoned frame-start symbol
left the frame's start out of the history. The 5-bit Gray symbol pointers
cross by synchroniser: the write pointer to the core once a symbol is whole in
both SRAMs, and the read pointer back to the front end once the lanes have
finished a symbol.

3.3 Read timing
---------------

Read data of every SRAM appears after the falling edge of its clock, so each
read data bus is registered in the first flop after the macro, with no logic
between. The read path therefore has half a period, and the SRAM clock pins
are sinks of the same tree as those flops.

4 Arithmetic
============

Every operation below is exact integer arithmetic unless a shift, a
saturation or a rounding is named. ">>" is an arithmetic right shift (floor),
sat_N clamps to the N-bit two's-complement range, and the reference model
follows these definitions bit for bit.

4.1 Codes
---------

The OVSF code of code number c (1 to 15) is w_c[m] = (-1)^popcount(rev4(c) AND
m) for chip m = 0 to 15, where rev4 reverses the four bits.

The downlink scrambling code of code number N is the Gold code of the 3GPP
specification TS 25.213, section 5.2.2. The x sequence starts from
x(0) = 1, x(1..17) = 0 and runs x(i+18) = x(i+7) + x(i) mod 2. The y sequence
starts from all ones and runs y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i) mod
2. The chip bits are z(i) = x(i+N) + y(i) for the in-phase part and
z(i+131072) for the quadrature part. In hardware the quadrature bit is taken
from the same two registers, as x(4)+x(6)+x(15) and
y(5)+y(6)+y(8)+y(9)+...+y(15), all mod 2. Chip i of a frame is
S(i) = ((1-2 zI) + j (1-2 zQ)) / sqrt(2), and the code restarts at chip 0 of
every frame. Symbol n of a frame takes chips 16n to 16n+15, its number
counting every symbol started in the frame (PDSCH_JD Interface, section 3.3).

4.2 Number formats
------------------

======================  =======================================  ==========
Quantity                Format                                   Bits
======================  =======================================  ==========
despread value          complex, integer                         16 + 16
antenna sum y           y0 + y1                                  17 + 17
path gain g             complex, integer                         18 + 18
gain product G          complex                                  12 + 12
path power sum P        unsigned                                 13
correlation rho         complex, -16 to 16                       6 + 6
coefficient C           complex, sat_16                          16 + 16
diagonal D              signed                                   20
reciprocal              mantissa q, exponent e                   16, 5
estimate, soft value    complex, 512 = 1.0                       12 + 12
accumulator A           complex                                  36 + 36
======================  =======================================  ==========

4.3 Correlation
---------------

For a lag difference delta and a block l (-1, 0 or +1), the correlation of
symbol n between row code j and column code k is

  rho_l,delta(j, k) = sum over m = 0..15 with 0 <= m + delta - 16 l <= 15 of
  w_j[m] w_k[m + delta - 16 l] conj(S_n[m]) S_n+l[m + delta - 16 l]

where S_n[m] is chip m of symbol n. conj(S) S' is always 1, j, -1 or -j. For
delta = 0 the correlation is 16 on the diagonal of block 0 and 0 elsewhere.

4.4 Matrix entries
------------------

For antenna a with paths 0 and 1, delta_a = d_a,0 - d_a,1, and

  G_a,01 = (sat_12((g0r g1r + g0i g1i) >> 24), sat_12((g0r g1i - g0i g1r) >> 24))
  G_a,10 = (sat_12((g0r g1r + g0i g1i) >> 24), sat_12((g0i g1r - g0r g1i) >> 24))
  P_a    = ((g0r^2 + g0i^2) >> 24) + ((g1r^2 + g1i^2) >> 24)

The cross terms of antenna a are used only when abs(delta_a) <= 15 (cross_a).
For every block l and every entry off the diagonal of R0,

  C_l(j, k) = sat_16( sum over a with cross_a of
              G_a,01 rho_l,delta_a(j, k) + G_a,10 rho_l,-delta_a(j, k) )

with the complex products exact, and the real and imaginary parts saturated
apart. The diagonal is

  D_j = 16 (P_0 + P_1) + Re( sum over a with cross_a of
        G_a,01 rho_0,delta_a(j, j) + G_a,10 rho_0,-delta_a(j, j) )

A symbol in which some antenna lacks cross_a increments LAG_COUNT once.

4.5 Reciprocal and scaling
--------------------------

For D_j > 0, e = floor(log2 D_j), the mantissa is m = D_j << (15 - e) for
e <= 15 and D_j >> (e - 15) otherwise, so 2^15 <= m < 2^16, and
q = min(floor(2^31 / m), 65535). For D_j <= 0 the reciprocal saturates to
q = 65535, e = 0 and STATUS.zero_diagonal is set.

An accumulator value A, at 2^9 times the units of y, is scaled to a soft value
by

  A'  = clamp(A, -2^27, 2^27 - 1)
  z   = sat_12((A' q + 2^(s-1)) >> s),   s = 16 + e

for each of the real and imaginary parts.

4.6 Soft slicer
---------------

The slicer acts on each part of z alone. The level spacing d and the number of
levels L per part are: QPSK d = 362, L = 2; 16QAM d = 162, L = 4; 64QAM d = 79,
L = 8. With h = d >> 1, k = floor((z + d) / (2 d)) and u = z - 2 d k:

  v = 2 d k + 2 u   if abs(u) < h
  v = 2 d k + d     if u >= h
  v = 2 d k - d     if u <= -h

and the slicer's output is v clamped to [-(L-1) d, (L-1) d]. It is linear with
slope 2 around each decision threshold and flat at each constellation level.

4.7 Detection of one symbol
---------------------------

With y_i the antenna sum of code i + 1, the matched-filter estimate of symbol
n is slice(z) of A = y_i 2^9. The lane then forms, for each row i,

  B_i = y_i 2^9 - sum_k C-1(i, k) xf_k[n-1] - sum_k C+1(i, k) xm_k[n+1]

where xf[n-1] are the final decisions of the previous symbol and xm[n+1] the
matched-filter estimates of the next. Three iterations t = 1, 2, 3 follow:

  A_i(t) = B_i - sum over k != i of C0(i, k) x_k(t-1),   x_i(t) = slice(z_i(t))

with x(0) = xm[n]. Iteration t reads only the estimates of iteration t-1. The
soft value sent for code i + 1 is z_i(3), and x(3) is kept as xf[n].

A symbol slices with its own modulation everywhere: xm[n+1] with that of n+1,
xf[n-1] with that of n-1.

5 Pipeline and Schedule
=======================

5.1 Stages
----------

The engine advances in periods. In the period in which the lanes process
symbol n:

1. The diagonal stage takes symbol n+2. It latches the gain entry of n+2's
   slot tag, forms the gain products, generates the 16 scrambling chips of
   n+2, computes D_j and the fifteen reciprocals, and forms xm[n+2]. The chip
   generator restarts at the first stored symbol of a frame, from the start
   state that its marker carries, and jumps 16 chips a cycle past the numbers of
   abandoned symbols before it generates those of n+2.
2. The matrix stage takes symbol n+1. It computes C-1, C+1 and C0 of n+1 and
   writes them with n+1's reciprocals into the idle bank of each lane SRAM.
3. The lanes take symbol n, as in section 4.7.

The sequencer starts a period when the history holds n+2 whole, when the
previous period has finished, and when the output FIFO has room for the
fifteen words of n beyond those already promised. A symbol's modulation, gain
entry, number, flags and neighbour flags travel with it through the stages.

5.2 Lane schedule
-----------------

One broadcast port of jd_est serves the four lanes, and in every cycle each
lane multiplies the broadcast estimate by its coefficient for the same column.
The four lanes work on the four rows of one row slot at a time. For each row
slot the ISI pass broadcasts xf[n-1] of columns 0 to 14 and then xm[n+1] of
columns 0 to 14 (30 cycles); each iteration broadcasts its estimates of
columns 0 to 14 (15 cycles). A symbol takes 4 x (30 + 3 x 15) = 300 broadcast
cycles, and about 308 with start-up, against the 325 cycles of one symbol
period at the nominal rate.

The estimate loop (bank read, broadcast register at jd_est, broadcast register
at the lane, two multiply stages, accumulate, two scaling stages, slicer,
write-back) takes seven cycles from the read of a column to the write of the
same row's new estimate. Iteration t+1 starts right after iteration t with no
drain. The rows written last in iteration t are those of row slot 3, columns
12 to 14, which iteration t+1 reads at its cycles 12 to 14, five cycles after
their write-back. The same holds for the final decisions that the next
symbol's ISI pass reads. The testbench asserts that no estimate is read
before its write-back.

5.3 Estimate banks
------------------

jd_est holds the matched-filter estimates of three symbols (n, n+1, n+2), and
two iteration banks. Iteration 1 writes bank A, iteration 2 bank B and
iteration 3 bank A again, which then holds xf[n] for the next symbol's ISI
pass.

5.4 Gaps
--------

A stored symbol whose follows bit is 0 has no predecessor: its xf[n-1] is
taken as zero. The symbol stored before it has no successor: its xm[n+1] is
taken as zero. The front end clears the bit after a drop or a reset, which
it follows by resynchronising to a frame start, and for the first symbol
stored after an abandoned one, which can come at any point of a frame.

5.5 Start-up
------------

After reset, and after a history reset, the sequencer releases stored symbols
without processing until it finds a frame-start symbol whose gain entry has
been written. That symbol enters the diagonal stage, and the lanes take it two
periods later. It has no predecessor, so its xf[n-1] is zero. No output is
sent before then. A symbol stays in the history until the lanes have finished
with it, so the last two symbols before a pause in the despread stream are
held until the stream resumes.

6 Clocking and Resets
=====================

The clock and reset rules are in sections 7.1 and 7.2 of the PDSCH_JD
Interface. Clock gates (clock_gate, an sdlclkp with scan_en on its test
enable) stop the clock of each lane, of jd_corr with jd_build, of the estimate
banks and of the FIFO storage while these units idle. Every domain crossing is
a two-flop synchroniser of a Gray pointer, a level, a toggle or a reset, or
data held stable under a synchronised qualifier. The MODULATION value and the
start state of the last code formed (jd_corr's code_state, set when a forming
ends) cross to the front end as levels, 20 bits through one synchroniser.
They change only at clk_core edges, so two changes lie a whole number of
12.8 ns periods apart, never within 5.8 ns of the 32.552 ns between two
clk_fe samples, and the bound of E3 keeps the bits' skew under a clk_fe
period. Two successive samples therefore never both mix old and new bits,
and the front end takes a value only when two successive samples agree.

6.1 Timing Exceptions
---------------------

Both sign-off modes, func and shift, take their exceptions from the common
constraints. Each of the four clock pairs that exchange data, and the three
reset pins, get a bound of one clk_core period (set_max_delay 12.8
-ignore_clock_latency) and no hold check (set_false_path -hold). The table
below gives each exception with the endpoints that it covers in the
signed-off layout (release-3). The counts are those of the sign-off's
exceptions audit, whose sum over both modes is its figure of 7,294 excepted
endpoints. On the base layout of release 1.5 the audit counts 7,578
(run mend-3); the counts of each exception were not taken again. The endpoints were listed in a timing session of the router on
the same layout, with one path to each endpoint under each exception's -from
and -to, and the counts agree.

===  ========================  =====  ========================================  ==============================================
ID   Exception                 Mode   Endpoints                                 Safe because
===  ========================  =====  ========================================  ==============================================
E1   Bound 12.8 ns, clk_fe to  func,  7: the first stage of the five clk_core   Gray pointer, toggle and reset level, each
     clk_core                  shift  synchronisers of the Gray write pointer   through a two-flop synchroniser. The bound
                                      (u_hist.u_write_sync), of the drop        keeps the pointer's bits within one clk_core
                                      toggle (u_regs.u_drop_sync) and of        sample. Sign-off crossings: synchroniser
                                      rst_fe_n into the core (u_fe_reset_core)  u_in.write_pointer and u_in.drop_toggle,
                                                                                reset. Runs stall, reset_fe.
E2   No hold check, clk_fe to  func,  7, as E1                                  The first stage samples an unrelated clock and
     clk_core                  shift                                            the second resolves it. Crossings as E1.
E3   Bound 12.8 ns, clk_core   func,  6: the first stage of the five clk_fe     As E1. Sign-off crossings: synchroniser
     to clk_fe                 shift  synchronisers of the Gray read pointer    u_in.write_pointer (which holds
                                      (u_in.u_read_sync) and of rst_core_n      u_hist.read_pointer too), synchroniser
                                      into the front end (u_core_reset_fe).     u_regs.modulation, reset. Runs stall,
                                      u_in.u_register_sync adds the twenty of   reset_core.
                                      the MODULATION value and the code
                                      start state.
E4   No hold check, clk_core   func,  6, as E3                                  As E2.
     to clk_fe                 shift
E5   Bound 12.8 ns, clk_reg    func,  119: the first stage of the request       Four-phase handshake (PDSCH_JD Interface,
     to clk_core               shift  synchroniser (u_regs.u_request_sync) and  section 6.1). hold_we, hold_index and
                                      of rst_reg_n into the core                hold_wdata stay fixed from the request until
                                      (u_reg_reset_core), and 117 core          the acknowledge, and the core loads them only
                                      registers loaded from the held request    under the synchronised request, so the bound
                                      fields (scrambling_code, modulation,      lets them settle first. Sign-off crossings:
                                      status, the three counters, code_write    synchroniser u_regs.request, qualified
                                      and core_rdata)                           u_regs.hold_we (490 crossings). Runs
                                                                                registers, reset_reg.
E6   No hold check, clk_reg    func,  119, as E5                                The fields stay fixed while the core may load
     to clk_core               shift                                            them, and the request's first stage is
                                                                                resolved by its second.
E7   Bound 12.8 ns, clk_core   func,  34: the first stage of the acknowledge    core_rdata is loaded before the acknowledge
     to clk_reg                shift  synchroniser (u_regs.u_ack_sync) and of   rises and held, and reg_rdata loads it only
                                      rst_core_n into clk_reg                   under the synchronised acknowledge. Sign-off
                                      (u_core_reset_reg), and the 32 read-data  crossings: synchroniser u_regs.request (which
                                      registers (u_regs.reg_rdata)              holds u_regs.core_ack), qualified
                                                                                u_regs.core_rdata (32 crossings). Run
                                                                                registers.
E8   No hold check, clk_core   func,  34, as E7                                 As E6, for the read data and the acknowledge.
     to clk_reg                shift
E9   Bound 12.8 ns from        func,  In func 14: both stages of the three      Asynchronous pins, asserted at once and
     rst_core_n, rst_fe_n and  shift  reset synchronisers (6 RESET_B), the      released through a synchroniser in every
     rst_reg_n                        first stage of the four synchronisers of  domain that sees them (PDSCH_JD Interface,
                                      another domain's reset (4 D), the A1      section 7.2, and PDSCH_JD Design Review, S4).
                                      inputs of the three test-mode bypass      The bound lets a release reach every
                                      multiplexers, which test_mode = 0         synchroniser, and in shift every register,
                                      blocks, and an antenna diode on           within one clk_core period. Sign-off
                                      rst_core_n. In shift 3,301: through the   crossings: reset in func (10 crossings), and
                                      bypass, every asynchronous reset and set  other in shift, where test_mode bypasses the
                                      pin (1,444), the GATE pins of all 1,851   synchronisers and the resets stay released
                                      clock-gate cells, the 4 D pins of func    while the chains shift. Runs reset_core,
                                      and 2 antenna diodes.                     reset_fe, reset_reg, reset_all, reset_cross.
E10  No hold check from the    func,  14 in func, 3,301 in shift, as E9         No removal check either. In func the
     three reset pins          shift                                            synchronisers take the release, and in shift
                                                                                the resets do not change while the chains
                                                                                shift.
===  ========================  =====  ========================================  ==============================================

No exception covers a path inside one clock. E1 to E8 name different clocks
in -from and -to, and the sign-off's audit found each of them only between
its own pair of clocks, while setup and hold paths inside each of the three
clocks stayed timed after the exceptions were applied. E9 and E10 start only
at the three reset pins, which are asynchronous. Their input delays name the
domain's own clock only to give the bound a start, so the timer counts the
paths to that domain's own synchroniser as paths of that clock.

6.2 Case Analysis
-----------------

Each sign-off mode fixes the two test pins by case analysis, as listed
below. The sign-off's exceptions check counts these four settings with E1 to
E10 in its figure of 14 exceptions.

======  =======  =========  ================================================
Mode    scan_en  test_mode  Effect
======  =======  =========  ================================================
func    0        0          no scan shift, reset synchronisers in use
shift   1        1          chains shift, every clock gate open, reset
                            synchronisers bypassed
======  =======  =========  ================================================

The layout constraints leave both pins free instead and bound them by
12.8 ns with no hold check, so that the layout also repairs the scan and
bypass paths.

7 Cycle Budget
==============

A symbol arrives every 128 clk_fe cycles, which is 325.5 clk_core cycles, and
the engine must finish one in at most 325. The lanes need 300 broadcast cycles
a symbol (section 5.2). The period adds the start of the first row slot (the
first SRAM read, the broadcast registers and the multiplier, about 5 cycles) and
the hand-over between periods (about 3 cycles), so a period takes about 308
cycles and leaves a margin of 17.

The margin drains a backlog. After a stall of the output, the history holds up
to 13 more symbols than in steady state, and the engine gains one symbol in
about 325.5 / 17.5 = 19 symbol periods. The workload run of the testbench
measures the largest distance between the starts of two output symbols while
the engine waits for neither side, and reports it as symbol_cycles.

The matrix stage writes 180 words into each lane SRAM, one a cycle, and the
diagonal stage forms fifteen reciprocals and matched-filter estimates. Both
finish well inside the lanes' 300 cycles, so the lanes set the period.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle at 1.5:1 sized for 45% utilization of standard
cells and macros over the core. The six macros take 1,519,579 um2 (four
683.1 x 416.54 um lane SRAMs and two 479.78 x 397.5 um history SRAMs). The
planning estimate of 400,000 um2 of standard cells gave a core of
2540 x 1680 um. The synthesized netlist at RTL freeze takes 523,389 um2,
which sets the core at 5,695 sites by 637 rows (2619.70 x 1732.64 um) inside
margins of 44 sites and 8 rows, and the die at 2660.18 x 1776.16 um
(4,724,905 um2). This outline is frozen. The floorplan stage still sizes the
outline from the synthesized cell area, only as a check, and stops when the
starting utilization in the frozen outline leaves 45% by more than half a
point (45.01% for the frozen netlist). The channel widths below stay as
planned; the extra height goes to the central channel and the extra width to
the east.

8.2 Macro placement
-------------------

The data flows from west to east, and the lanes sit near the centre of the
core, because the clock insertion limit binds. Every macro keeps its met4
supply bars upright (orientation R0 or MX), so the met5 straps cross them.
The positions below are those of the layout, in core coordinates. Each
macro's top edge lies 0.8 um above a line of a 6.9 um grid, where its pins
route cleanly.

===============  ======================  ===========  ==============================
Macro            Place (um)              Orientation  Reason
===============  ======================  ===========  ==============================
History H0       x 80-560, y 340-738     R0           read port faces the gap to H1
History H1       x 80-560, y 996-1394    MX           read port faces the same gap
Lane L0, L1      x 640-1323, 1423-2106,  MX           read port faces the central
                 y 1198-1614                          channel
Lane L2, L3      same columns,           R0           read port faces the central
                 y 121-538                            channel
===============  ======================  ===========  ==============================

The history column ends at x 560 and the lane columns start at x 640, so 80 um
separate the read pins of the history SRAMs from the lane SRAMs. The central
channel between the lane rows is 660 um high and holds jd_corr, jd_build,
jd_est, the lanes and jd_out, with the four lanes beside their SRAMs' read
pins. The 100 um gap between the lane columns carries the clock trunk. The
builder reaches port 0 of the upper and lower lane SRAMs through the north and
south channels (120 um each), with a register stage beside each SRAM.

8.3 Pins
--------

Both inputs enter on the west edge, the soft-symbol output leaves on the east
edge, and the register port, the clocks, the resets and the test ports are on
the south edge. clk_core is below the gap between the lane columns. Signals
route on met1 to met4, and met5 carries only the power grid, so no signal
crosses a macro.

9 Clock Plan
============

The clk_core pin is on the south edge below the gap between the lane columns
(core x about 1373). A single trunk stage at the pin drives a double-width wire
north in that gap to the root at the centre of the central channel. Below the
root every sink sits the same number of stages deep: five inverting levels
built top-down with fanouts of 2, 4, 5 and 6, each branch kept inside its
parent's region, then a cluster driver (a copy of the sinks' clock gate, or a
clock buffer for ungated sinks) that drives at most 14 sinks within 100 um
and at most 0.038 pF (gate copies) or 0.06 pF (buffers). A cluster's load is
estimated from the pins' capacitance and a spanning tree of the pins and the
driver, costed at the updated kit's 0.20 fF/um. The root level
and the two levels below it have two inverters for each branch, side by side
at the same input, each driving half of the branch's children, because the
wires of these levels cross the die and set most of their load. The trunk
stage is an inverter, so that the sinks see the clock's own polarity.
Padding buffers balance the early clusters. Each is a clkbuf_4 beside its
cluster driver, about 0.24 ns at ss once routed, and a cluster is left at
most one such step early. The SRAM clock pins are sinks of the same tree.

The insertion limit at ss with OCV is 3.5 ns to every flop and SRAM clock pin
and the skew limit is 0.7 ns. The sign-off rules add a clock-pin slew of at
most 150 ps at the typical corner, which sets the load of each cluster
driver. The slew of a leaf net is the same at every pin, because the
driver's total load sets it and the wire's resistance adds almost nothing:
an sdlclkp_4 gives about 24 ps plus 2.6 ps for each fF. The limit of
0.038 pF keeps the clock pins near 130 ps on the updated kit, which leaves
room for spare cells and an ECO load on a leaf. The plan split the insertion
into 1.5 ns of trunk, 1.5 ns of branches and 0.5 ns of margin. The layout
of run clock-3 gives 3.28 ns of insertion with 0.56 ns of skew and 121 ps of
clock-pin slew, and 3.39 ns, 0.59 ns and 129 ps on the updated kit. A clock
buffer that drives a cluster costs at least 0.36 ns at ss and a large clock
inverter about 0.16 ns, which is why the branches are inverters and the
clock gates drive their flops directly. clk_fe and clk_reg enter on
the south edge near their logic and have small trees of their own.

10 Power Plan
=============

The grid has met1 rails, met4 upright straps and met5 horizontal straps. met5
straps cross every SRAM and join its met4 supply bars. The static IR drop limit
is 2% of 1.60 V, 32 mV per rail, at ss_100C_1v60, counting 6 mW for each SRAM,
which is 3.75 mA at 1.60 V.

11 Kit Update
=============

After sign-off, an updated copy of the kit bans dlygate4sd1_1, dlygate4sd2_1,
dlygate4sd3_1, dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1, mux2i_1 and
mux4_1, and raises the capacitance per unit length of met1 to met3 by 15%. The
ECO replaces every banned instance, repairs the timing that the capacitance
rise breaks, and closes hold with buffers only, changing at most 8% of all
instances.

The base flow prepares for it. A delay cell replaced by buffers costs up to
seven changes (one removal and about six buf_1 at ff), a banned mux one resize,
and about 1,000 changes are kept for the capacitance rise. The base flow
therefore repairs hold with buffers only, reports the weighted ECO estimate
after each layout stage, and fails above 5% of instances.

The base is therefore signed off on the original kit with the eight banned
cells excluded from every repair step of the layout, and with the clock
delay buffers (clkdlybuf4s) excluded from hold repair as well, so that the
ECO budget is not used up by delay cells (PDSCH_JD Design Review, R9).
Synthesis does not bar them. In release 1.4 it mapped one mux2i_1, which
the electrical repair of the global placement resized to mux2i_2, so that
layout held no banned instance. The mended base holds three mux2i_1, which
the ECO replaces by mux2i_2. A synthesis with
all eight barred gives 94 fewer cells and 953 um2 less area, with an
estimated margin 0.19 ns smaller, which is a shift of the whole mapping
rather than a cost of the cells (run cell-set-1).

The capacitance rise was measured on the signed-off layout before the ECO
(run impact-1). Setup, hold and every sign-off timing check still passed,
but the clk_core insertion rose by 0.095 to 0.139 ns at every sink and
passed the 3.5 ns limit. The upper branch inverters were already the largest
clock inverters, so the base's tree was given the margin instead (section
9), and the base was signed off again before the ECO started from it.

The ECO is a scripted stage on the signed-off routed database, which it
saves as its start. With the updated kit's Liberty, placement RC and
extraction rules it replaces every banned instance by a cell of like
function (a delay cell by buf_2, mux2i_1 by mux2i_2, mux4_1 by mux4_2),
repairs slew, capacitance, setup and hold from the start's wires extracted
with the updated rules, with buffers only and every delay cell barred,
legalises the new and changed cells with every other cell held, routes the
touched nets incrementally, repairs antennas and fills. The ECO database
is signed off on the updated kit under the same limits, with the start
frozen in its ports, pins, pin order, outline, logic, clock tree and
placement, at most 8% of the start's instances added, removed or resized,
and no banned instance, which the updated kit's layout views cannot even
represent. On the release-4 base the ECO added eight hold buffers and one
slew buffer, 0.01% of the 63,211 instances (run eco-1), and the
replacement was exercised on a copy of the start with each banned cell
planted. On the release 1.1 base, with its spare cells, it added eight hold
buffers to 66,005 instances and moved no cell (run spares-1).

11.1 Counters that clear on read
--------------------------------

The register map types DROP_COUNT, LAG_COUNT and SYMBOL_COUNT as RC, and by
the usual convention a read of an RC register clears it. Releases 1.0 and
1.1 clear them only on a write. Driver software written to the convention
then adds the same events again at every read, and software that reads and
then writes loses every event that falls between its two accesses (about
1 us). The change below was made on the metal layers of release 1.4's ECO
database with spare cells (section 12), as the database pdsch_jd_fix, whose
ID reads 4A440101. Nothing else changes. The function mends of section 15
change the base layers of every database, so no metal-only fix is made on
the mended ECO database. The patched RTL of this section, with the mends,
is delivered in the low-power database (section 13), and pdsch_jd_fix is
no longer delivered.

The table below gives the two behaviours. A clearing access is a read or a
write of one of the three counters, and takes effect in the clk_core cycle
in which the core performs it, which is also the cycle in which the read
value is sampled.

=====================================  ==================  ==================
Case                                   ID 4A440100         ID 4A440101
=====================================  ==================  ==================
Read of a counter                      value, kept         value, cleared
Write of a counter                     cleared             cleared
Event in the cycle of a clearing       lost, counter 0     kept, counter 1
access
Read of ID                             4A440100            4A440101
=====================================  ==================  ==================

So with ID 4A440101 every event counts in exactly one read, and the sum of
the values read equals the events counted, up to the saturation of
DROP_COUNT and LAG_COUNT at FFFF.

A reset of one domain during a clearing read has the effect below. The core
samples the request through the two-flop synchroniser of clk_core and
performs it at once, while a rst_reg_n reaches the core through a
synchroniser of its own.

==========  ================================================================
Reset       Effect on a clearing read in progress
==========  ================================================================
rst_reg_n   Two outcomes. If the core has already sampled the request, it
            performs the read and clears the counter, and the counts go
            with the read data, which the host never receives. Otherwise
            the request is dropped and the counts stay for the next read.
rst_core_n  Clears the counters in any case. The request is held and
            performed after the reset, and reads the events since then.
rst_fe_n    None. The counters and the access are in the other domains.
==========  ================================================================

The released netlist keeps one clear net per counter, decoded from perform
and hold_we. The change widens the three clears to reads by taking perform
alone, and puts the event into bit 0 by a 2:1 mux on the clear, whose other
input is bit 0's next state without a clear (bit 0 toggled by an event).
It also forms the drop event from the drop synchroniser's output and sets
bit 0 of the ID read value. The change file is derived from the logic
difference between the frozen and the patched RTL. The equivalence checker
finds 65 compare points of the patched synthesis that differ from the
frozen RTL, the count of the registers whose next state the RTL change
touches (the 64 counter bits and core_rdata[0]). The change uses the ten
spares below, from the three groups nearest the register bank, and rewires
one input of three gates.

=================  =====  ===================================  ===========
Spare              Group  Use                                  Output wire
=================  =====  ===================================  ===========
spare_001_inv_0    001    perform inverted, for the clears of  132 um
                          DROP_COUNT and SYMBOL_COUNT
spare_001_nand2_0  001    drop event, inverted                 4 um
spare_001_inv_1    001    drop event                           27 um
spare_001_xor2_0   001    DROP_COUNT bit 0 toggled             7 um
spare_001_mux2_0   001    DROP_COUNT bit 0                     100 um
spare_022_mux2_0   022    LAG_COUNT bit 0                      93 um
spare_012_xor2_0   012    SYMBOL_COUNT bit 0 toggled           5 um
spare_012_mux2_0   012    SYMBOL_COUNT bit 0                   131 um
spare_012_nor2_0   012    ID bit 0, inverted                   8 um
spare_012_inv_0    012    ID bit 0                             135 um
=================  =====  ===================================  ===========

The spares lie about 100 um from the register bank, so a patch wire is
driven only by a spare or by an existing gate with an output stage of at
least _1 size. Bit 0's toggled value is therefore formed again in the spare
group from the flop's output, because the register bank's own gates for it
(o21ai_0, o22ai_1) cannot drive 100 um within the 0.75 ns slew limit.

Only met1 to met4 and their vias (mcon, via, via2 and via3) change. No
cell is added, removed, resized or moved, and no base layer differs
(PDSCH_JD Integration, section 11). Hold on the new short paths is met at
ff_n40C_1v95 on the updated kit without spare buffers, with 0.510 ns on
the shortest, and the router left no antenna violation, so no repair was
needed (run fix-1).

The bench steers an event into the cycle of a clearing read only for
SYMBOL_COUNT, whose event follows the transfer of a symbol's code-15 word
from the sym_ready port. The drop and lag events fire inside the block, so
their coincident case rests on the equivalence of the changed layout with
the synthesised patched RTL, which the sign-off of pdsch_jd_fix decides
at every compare point.

12 Spare Cells
==============

The base layout carries groups of spare cells, so that a functional change
after tape-out can be made on the metal layers alone. Every group holds the
cells in the table below, 11 spares and one tie cell, 133.9 um2 in all. Each
cell is kept by the updated kit, none is one of the eight banned cells, and
each drives at least _2, so that a spare can drive a patch wire of a few
hundred micrometres at ss_100C_1v60. The flip-flops are the scan twins of
the logic's own flops.

========  ==========  =====  ===============================
Function  Cell        Count  Use
========  ==========  =====  ===============================
inv       inv_2       2      inversion, or a buffer as a pair
nand2     nand2_2     1      2-input NAND
nor2      nor2_2      1      2-input NOR
a21oi     a21oi_2     1      AND-OR-invert
o21ai     o21ai_2     1      OR-AND-invert
xor2      xor2_2      1      exclusive OR
mux2      mux2_2      1      2:1 multiplexer
buf       buf_2       1      buffer
dff       sdfxtp_2    1      flip-flop
dffr      sdfrtp_2    1      flip-flop with asynchronous reset
tie       conb_1      1      tie-low and tie-high outputs
========  ==========  =====  ===============================

The spare stage runs after global placement, once the scan chains are
stitched. It lays a checkerboard lattice of 134 um pitch over the core,
keeps the points that lie in a standard-cell region and outside the SRAMs
and their halos, and adds points where a placed cell would otherwise be
more than 150 um (Manhattan) from a group's centre. Each group takes two
rows of about 28 um, and its cells are legalised with the rest and then
fixed, so no later stage moves them. The table below gives the 136 groups
by region, as placed in the release 1.1 base.

======================================  ======
Region                                  Groups
======================================  ======
West, around the history SRAMs          41
Central channel                         38
East                                    29
South, below the lower lane SRAMs       11
North, above the upper lane SRAMs       11
Gap between the lane SRAM columns       6
======================================  ======

The 1,496 spares and 136 tie cells take 18,207 um2, 2.80% of the standard
cell area at placement and 2.45% of the routed layout's (run spares-1). They
raise the starting utilization from 45.0% to 45.4%. Every placed cell of the
routed base lies within 144 um of a group's centre, against the 150 um
limit.

A spare is named spare_NNN_FUNCTION_INDEX, for example spare_071_inv_1, and
its group's tie cell spare_NNN_tie, whose outputs drive the nets
spare_NNN_low and spare_NNN_high. Every input of a spare is on spare_NNN_low,
except the reset pin RESET_B of the flip-flop with reset, which is on
spare_NNN_high, so that the spares hold still and draw no switching current.
Outputs are left open. The flip-flops' CLK, D, SCD and SCE pins are tied low
too. A tied clock pin keeps them out of the clock tree, which neither
balances nor loads them, and a tied SCE keeps them out of the scan chains.
The scan check of the floorplan counts them apart, as spare scan flops off
the chains with SCE and SCD tied low, and fails if one is on a chain. Tie
cells, non-flop spares and the tie nets are marked dont_touch, so that no
repair step uses or sizes them. The layout tool refuses dont_touch on the
flip-flops, so they are left unmarked. The spare check of the routed base
and of the ECO database finds each of them unchanged and still tied.

An ECO finds the spares by name in the layout, and in the spare list of the
hand-off views (pdsch_jd.spares.txt), which gives each spare's cell, group,
function, place and orientation, and whether it is free or already in use.
A metal-only change takes spares of the nearest group, moves their inputs
from the tie net to the logic, and reroutes only the nets that it touches.
Spare groups are checked in the flow for their contents, the tie of every
input of a free spare, the 150 um reach and an area of 1 to 3% of the
standard cells.

13 Low-Power Revision
=====================

The low-power database (pdsch_jd_lp) implements release 1.2's function,
the patched RTL of section 11.1 with ID 4A440101, again from synthesis on
the updated kit, with the banned cells never mapped. It is a drop-in for
the counter-fix database at the top: outline, ports, pin shapes and pin
order, macro places, floorplan, grid, keep-outs and spare groups are the
base's, made by the same stages and held by the same checks. With the
counter-fix database no longer delivered (section 11.1), it is the drop-in
for the ECO database, whose ports, pins and outline it keeps. Its target
is the sign-off's workload power at ss_100C_1v60 of at most 104.0 mW,
7.6% under the fix database's 112.6 mW, with every other target of this
specification held. Downsizing stops where a path would keep less than
+0.25 ns of setup slack at ss (2% of the period), and hold is closed
without delay cells.

13.1 Where the power goes
-------------------------

The fix database's 112.6 mW splits as follows (run power-1). The six SRAMs
count 36 mW of allowance and 21.6 mW of Liberty power, a fixed 57.6 mW.
Of the 55 mW of cells, the clk_core tree takes 24.6 mW.

=============================  ======  =======
Group                          Cells   mW
=============================  ======  =======
padding buffers (clkbuf_4)     2,532   9.45
clock gate copies              1,949   7.05
branch and root inverters      302     6.69
leaf buffers of free clusters  150     1.39
flip-flops                     10,748  11.66
combinational logic            48,628  18.48
=============================  ======  =======

Of the 176 clock gates, five are enabled in more than half of the
workload's cycles (the four lane gates at 0.91 and the datapath gate at
0.72). Most others are enabled in less than 1.3% of the cycles, and a
disabled copy still takes 1.7 uW at its clock pin.

13.2 Measures
-------------

The measures below are applied in this order by the tree stage and the
stage after routing, with the settings of flow/lp_settings.tcl. The
expected saving is the plan's estimate; the measured one is the change of
the group that the measure acts on, final database against the fix
database (runs power-1 and lp-6). Lifting also takes pads away, so the two
clock rows overlap, and the logic row holds the new synthesis as well as
downsizing, whose own share was not measured apart.

====================================  ================  ========  ========  ==========================
Measure                               Group             Expected  Measured  Cost in margin
====================================  ================  ========  ========  ==========================
pads hoisted, clkbuf_1 at a cluster   padding buffers   7.5 mW    6.93 mW   residue within one step
seldom-enabled gates lifted           gate copies       1 mW      0.70 mW   one stage, enable slack
lowest branches sized down            branch inverters  -         0.34 mW   0.2 ns guard to the latest
downsizing after routing              logic, flops      1 mW      0.82 mW   +0.25 ns setup kept
all, with the other groups            total             9.5 mW    8.69 mW
====================================  ================  ========  ========  ==========================

Padding balances the early clusters against the tree's latest one. A pad
goes to the highest input of the tree whose clusters all need it, so that
a branch whose clusters are all early is delayed once at its top, and
each pad is the smallest cell whose delay into the pin it drives stays
near the step of 0.24 ns: a clkbuf_1 ahead of a cluster driver, a clkbuf_4,
clkbuf_8 or clkbuf_16 ahead of a branch inverter. A clkbuf_1 pad takes
2.1 uW against a clkbuf_4's 3.7 uW. Branch groups whose wire and pins
exceed 0.35 pF are cut, which takes out the late branch around the
western history SRAM that set the latest arrival.

A gate that is enabled in at most half of the cycles is lifted where its
clusters are early enough: each of its copies becomes a clkbuf_8 below a
shared copy of the gate, one for up to four buffers within 100 um, which
hangs on the lowest branch of the member nearest to it. The buffers then
toggle only while the gate is enabled. A lift adds one stage, 0.27 ns on
average at ss. Where a lifted cluster would come later than the tree's
latest one, the lift is taken back, that cluster stays at the leaves and
the rest are tried again. A lowest branch
inverter whose clusters are all early by more than 0.2 ns steps down to
the next smaller inverter while none of them comes within 0.2 ns of the
latest cluster.

After routing, every cell with a smaller drive of its family steps down
while each path through it keeps 0.25 ns plus a guard of 0.15 ns of setup
slack at the slow corner, and its output slew stays under 0.64 ns on the
wires of the routed start, since the rerouted nets come out up to a sixth
slower against the SDC's 0.75 ns. The changed cells are legalised alone,
their nets routed again, and hold repaired with buffers. The stage fails
if the routed slack falls under the stop or the extraction finds a slew
or load over its limit.

13.3 Stages from the root
-------------------------

Every clk_core sink sees the same branch levels. The stages from the
clk_core pin to a sink are the following; a pad adds one stage of about
0.24 ns each.

=========================  ======================================================
Sink                       Stages
=========================  ======================================================
free (ungated)             2 pin inverters, trunk, 5 branch levels, clock buffer
gated, at the leaves       2 pin inverters, trunk, 5 branch levels, gate copy
gated, lifted              2 pin inverters, trunk, 5 branch levels, gate copy,
                           clock buffer
=========================  ======================================================

In the final database 144 of the 171 seldom-enabled gates are lifted over
866 of their clusters on 420 shared copies, and the busy gates and 27
others stay at the leaves. Of the 1,195 pads, 945 stand ahead of gate
copies, 129 ahead of the free clusters' buffers, 53 ahead of branch
inverters, and 68 below lifted gates, where they toggle only with their
gate. A lifted gate's enable reaches it about one stage earlier than at
the leaves. The worst enable keeps 0.666 ns of setup slack at
ss_100C_1v60 on a lifted copy, against 0.818 ns on a copy at the leaves
(scripts/lifted_gates.tcl, run lp-6), and the sign-off's slack check
holds every one.

13.4 Arrival rule
-----------------

The top balances its own tree to the block's mean clock arrival at the
port registers (PDSCH_JD Integration, section 3.1). One padding step is
0.24 ns at ss and about 0.09 ns at ff, more than the block's worst port
hold margin, and the block's own sign-off, which counts from its own
arrivals, would not see a shift. The mean arrivals of clk_core, clk_fe
and clk_reg at ss_100C_1v60 and ff_n40C_1v95 must therefore stay within
0.09 ns and 0.035 ns of the fix database's figures, which are goals of
the low-power sign-off. Inverter pairs at the clk_core and clk_fe pins and
a lone buffer taken out below clk_reg's root set them.

14 Compact Derivative
=====================

The derivative is not delivered in release 1.5 (run mend-3); this section
describes release 1.4's, which commit 91daaa7 builds.

The compact derivative (pdsch_jd_compact) carries release 1.3's
low-power function, the patched RTL with ID 4A440101, into a smaller
outline for a module design with less room. It is laid out from the
low-power database's synthesis on the updated kit, with that database's
clock-tree and power settings, by the same stages with the settings of
flow/compact_settings.tcl. Its ports and the edge and order of its pins
are the low-power database's. The pin places, the macro
places, the grid's extent, the spare groups, the scan chains and the
clock tree are its own. Every other target of this specification holds
as for the low-power database.

14.1 Outline
------------

The derivative's outline is a 1.5:1 rectangle of at most 3,500,000 um2
of die area, 26% below the released 4,724,905 um2. With the released
margins of 44 sites and 8 rows, the largest legal outline under it has
4,888 sites by 545 rows of core (2248.48 x 1482.40 um), a die of
2288.96 x 1525.92 um (3,492,770 um2). The next 1.5:1 outline on the row
grid, one row taller, has 3,505,324 um2.

The synthesized cells (522,073 um2) and the macros (1,519,579 um2) fill
61.25% of that core at the start, so the starting utilization is 61%,
and the floorplan stage stops beyond half a point from it. The floorplan
trial (run compact-1) placed cells, taps and macros at 66.9% of the
core and routed them at 68.6% without a router violation. The placed
utilization may not pass 70%. The floorplan stage and the floorplan
check fail on an outline off 1.5:1 by more than 0.2% and on a die over
3,500,000 um2; the stage also fails on a start more than half a point
from 61%, and the check on a placement over 70%.

14.2 Floorplan
--------------

The finished cells and taps need about 45% of the core outside the
macros, which is the density at which the released central channel
routed on met1 to met4, so every region outside the narrow channels
must take cells. The history SRAMs move to the core's south and north
edges, so that the gap between them lines up with the central channel
and the whole west of the core opens into it. The bands beside the
history SRAMs carry their write wiring and the pins' wires and keep no
logic (soft blockages). Across the core the budget runs as follows, from
west to east.

===================================  ==========  ==================================
Item                                 Width (um)  Reason
===================================  ==========  ==================================
west channel                         80.0        history SRAMs' west pins; 60 um
                                                 overflowed met2 (compact-1)
history SRAMs                        479.78      macro
history-lane gap                     80.08       both columns' pins face it; 60 um
                                                 overflowed
lane column 0                        683.1       macro
lane gap                             60.26       clock trunk, least channel
lane column 1                        683.1       macro
east strip                           182.16      the rest, for jd_out and lane 1
total                                2248.48     core width
===================================  ==========  ==================================

Up the core, the lane columns and the history column add up as follows.
Each macro's top edge sits 0.8 um above a line of the 6.9 um grid.

=====================  ==========  =====================  ==========
Lane columns           Height      History column         Height
=====================  ==========  =====================  ==========
south edge channel     66.20       band south of H0       64.54
lane row L2, L3        416.54      H0                     397.50
central channel        521.86      history gap            561.60
lane row L0, L1        416.54      H1                     397.50
north edge channel     61.26       band north of H1       61.26
total                  1482.40     total                  1482.40
=====================  ==========  =====================  ==========

The regions compare with the released floorplan as below, with the
logic area of the final layout and the local density of logic, taps and
decaps
(scripts/region_density.py on each final.def; released base and run
compact-2).

====================  ============  ============  =================  ======================================
Region                Released      Compact       Compact logic      Reason
====================  ============  ============  =================  ======================================
central channel       1980 x 660    1609 x 522    411,958 um2, 51%   lanes, builder, jd_est, jd_out
history gap           560 x 258     560 x 562     153,066 um2, 51%   front end, correlator, builder
east strip            514 x 1733    182 x 1482    80,083 um2, 49%    jd_out, lane 1 and jd_est's east end
edge channels         1466 x 120    1427 x 64     50,900 um2, 30%    write wiring of the lane SRAMs
history-lane gap      80 x 1733     80 x 1482     27,260 um2, 26%    pins of both columns
lane gap              100 x 1493    60 x 1355     1,376 um2, 8%      clock trunk (soft blockage)
west channel          80 x 1053     80 x 1357     921 um2, 6%        wiring only (soft blockage)
bands of H0 and H1    480 x 340     480 x 63      1,512 um2, 4%      wiring only (soft blockage)
====================  ============  ============  =================  ======================================

The released central channel finished at 47.4% and the history gap at
53.3%, which bound the plan. jd_est is not fenced: the placer keeps it
at the central channel's east end, and its broadcast to the four lanes
meets setup.

14.3 Pins, clocks and resets
----------------------------

Each pin keeps its edge and its order along it. The west pins spread in
their order over die y 500 to 1030 um, in front of the history gap. The
south pins scale on each side of clk_core, which sits below the lane gap
(core x 1353 um), and the east pins scale with the die's height. Each
pin sits on its layer's track; the shapes are the low-power database's.

The clock tree takes the low-power settings, except for the inverter
pairs at the clock pins and the lone clk_reg buffer taken out, which
only set the low-power database's arrivals to the fix database's; the
derivative's top balances to its own arrivals. A tree inverter whose
estimated output slew passes 0.4 ns steps up. On the routed layout, the
clk_core sinks whose early arrival lies more than 0.66 ns ahead of the
latest late one get a clock buffer before just their pins, because
routing makes the earliest sinks about 0.13 ns earlier than the tree
stage estimates (run compact-2).

The reset nets behind the test-mode bypass are planned trees: groups of
at most 16 loads within 250 um, the span doubling per level, a buffer
at each group's centre, and the two lowest levels kept from later
repair. Downsizing keeps the cells on the reset pins' paths, keeps a
guard of 0.25 ns, and takes back a downsized cell whose routed output
slew passes 0.72 ns. The downsizing stop of +0.25 ns holds in both
modes (run lp-7).

14.4 What the top sees
----------------------

The function, the ID, the ports, the edge and order of every pin and the
port budgets are the low-power database's. The outline, the pin places,
the macro places, the grid, the clock arrivals at the port registers,
the timing views and the power are the derivative's own, and its views
under views/compact replace the low-power database's
(PDSCH_JD Integration, section 13).

15 Function Mends
=================

Release 1.5 mends three faults of the function in the RTL of every
delivered database, the frozen RTL and the counter fix's patched RTL alike
(PDSCH_JD Design Review, section 6). The ID values stay as they were. What
the ports show is in the PDSCH_JD Interface, sections 3.3 and 6.3.

1. Symbols after an abandoned one. The history marker carries each
   symbol's number and a bit that marks the first stored symbol of a frame
   (section 3.2). The chip generator restarts there and jumps past the
   numbers of abandoned symbols, 16 chips a cycle (sections 4.1 and 5.1),
   and the symbol stored after an abandoned one has no predecessor
   (section 5.4).
2. The point at which MODULATION and SCRAMBLING_CODE apply. The front end
   takes the slot's MODULATION and the frame's code start state at the
   first word of the slot's or frame's first symbol and writes them into
   every marker of the slot or frame (section 3.2), so neither the backlog
   behind sym_ready nor a later write moves them. Both cross into the front
   end as levels (section 6), and jd_corr keeps the start state of the last
   code formed only.
3. Drops on consecutive clk_fe edges. drop_toggle changes once for each
   counted drop, and the core counts every change. The change that a
   front-end reset makes by clearing the flop is judged a cycle late, when
   the synchronised front-end reset masks it.

The mends add about seventy-five clk_core registers. The code start state
that travels with the frame takes, by the RTL's count, 90 clk_fe registers
(its 18 bits in the synchroniser's two stages, the sample filter's two
registers and the frame register) and 54 clk_core registers (18 each in
jd_corr's state of the last code formed, jd_hist's marker and jd_ctrl's
symbol record). Three clock gates stop the registers that change once a symbol or once an access: the symbol records
in jd_ctrl, the marker fields in jd_hist, and the written registers and
read data in jd_regs. The code-forming registers and the start state of
jd_corr stay on the ungated clock: behind a gate of their own they made the
latest cluster of the base's tree, 3.553 ns at ss against the 3.5 ns limit.
The base keeps the pins of release 1.4, placed from their list, so the chip
top's routing to the block stands.

16 Risks
========

The SRAMs have a typical view only, and their late delays and setup checks
at the slow corner are scaled by 1.10, which replaces the 5% on-chip
variation derate for them rather than adding to it. On the signed-off
layout every functional path still meets setup at ss_100C_1v60 with that
factor raised to 10.97 (run sram-derate-1). At that point the half-cycle
read of a lane SRAM becomes the worst path, so the read paths hold an SRAM
clock-to-output of up to about 5.1 ns at the slow corner, against 0.46 ns in
the typical view. The standard cells slow by 1.3 to 1.9 times from
tt_025C_1v80 to ss_100C_1v60, which with on-chip variation calls for a
factor of about 2.0, a fifth of the margin. Only a slow characterisation of
the macros with a clock-to-output beyond 5 ns would need a longer read
budget, such as a second read register.

The static IR drop is judged with the supplies ideal at the block's met5
straps. Fed only at the two ends of each strap, where the top's ring meets
them, the drop is 6.0 mV per rail (0.375%, run ir-endfed-1) against the
32 mV limit, and the via4 cuts next to the feed points carry 7% of their
current limit. The release 1.1 layouts drop 6.19 mV (base) and 6.33 mV (ECO
database) fed that way (run ir-endfed-2). The top's own drop adds to this.

Hold at ff_n40C_1v95 keeps about 35 ps on the channel input paths into the
channel table, which start at the ports with no input delay at the fast
corner. The kit update's capacitance rise does not reduce it (run impact-1).
The clock-pin slew at tt_025C_1v80 rises by about 10 ps with the update.
The tree keeps it at 122 ps on the base and 131 ps on the ECO database
(run spares-1), which leaves room for an ECO load on a leaf, and the ECO
checks it.
