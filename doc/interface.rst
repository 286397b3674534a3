==========================================
PDSCH_JD Interface
==========================================

1 Overview
==========

PDSCH_JD sits between the two rake receivers of the HS-PDSCH and the
demapper. It takes the despread values of the fifteen SF16 codes of each
antenna on the front-end clock, the channel estimator's path gains and delays
on the core clock, and a register port on its own clock, and sends fifteen
soft symbols for every 16-chip symbol to the demapper on the core clock.

All three clocks are asynchronous to each other. Every input of an interface
is sampled on the rising edge of that interface's clock, and every output is
driven from a register of that clock.

2 Ports
=======

The ports are grouped by interface in the table below. Directions are seen
from the block.

================  =====  =====  ==========  ===============================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  ===============================
clk_core          in     1                  core clock, 78.125 MHz
clk_fe            in     1                  front-end clock, 30.72 MHz
clk_reg           in     1                  register-port clock, 19.2 MHz
rst_core_n        in     1      async       core-domain reset, active low
rst_fe_n          in     1      async       front-end reset, active low
rst_reg_n         in     1      async       register-port reset, active low
des_valid         in     1      clk_fe      despread word valid
des_data          in     40     clk_fe      despread word
ch_valid          in     1      clk_core    channel word valid
ch_data           in     48     clk_core    channel word
sym_valid         out    1      clk_core    soft-symbol word valid
sym_data          out    32     clk_core    soft-symbol word
sym_ready         in     1      clk_core    demapper ready
reg_req           in     1      clk_reg     register request
reg_we            in     1      clk_reg     write (1) or read (0)
reg_addr          in     16     clk_reg     byte address
reg_wdata         in     32     clk_reg     write data
reg_ack           out    1      clk_reg     register acknowledge
reg_rdata         out    32     clk_reg     read data
scan_en           in     1      shift       scan shift enable
test_mode         in     1      static      test mode
scan_in           in     8      shift       scan chain inputs
scan_out          out    8      shift       scan chain outputs
================  =====  =====  ==========  ===============================

In functional operation scan_en and test_mode are 0 and scan_in is ignored.

3 Despread Input
================

3.1 Transfer
------------

A word is taken on every rising clk_fe edge at which des_valid is 1. There is
no back-pressure. At most one word is given per clk_fe cycle, and thirty words
make one symbol: one for each of codes 1 to 15 on each antenna, in any order.
The first word of a symbol carries the symbol-start flag, and the frame-start
and slot-start flags are read from that word only. The rake gives one symbol
every 128 clk_fe cycles (66.67 us per slot of 160 symbols, 2,400 symbols per
10 ms radio frame).

3.2 Despread word
-----------------

The despread word has the following fields.

=========  ============  ===============================================
Bits       Field         Meaning
=========  ============  ===============================================
15:0       i             in-phase value, two's complement
31:16      q             quadrature value, two's complement
35:32      code          SF16 code number, 1 to 15 (0: word ignored)
36         antenna       0 or 1
37         sym_start     first word of a symbol
38         slot_start    the symbol is the first of a slot
39         frame_start   the symbol is the first of a radio frame
=========  ============  ===============================================

The value is the rake output after path combining for the antenna, in the
units of section 4.4 of the PDSCH_JD Specification. A word with code 0 is
ignored and not counted.

3.3 Symbol numbering and acceptance
-----------------------------------

The block numbers the symbols and the slots of a frame from the flags. A
symbol with frame_start is symbol 0 of slot 0 and also starts a slot. Every
other symbol is the previous symbol's number plus one, and every slot_start
advances the slot number by one. The number of a slot modulo 4 is its slot tag.
Every sym_start word that is taken starts a symbol and numbers it, whether the
symbol is then stored, abandoned or dropped. A symbol of number n is detected
with chips 16n to 16n+15 of its frame's scrambling code.

A symbol is stored in the history when its thirtieth word is taken. A word
with sym_start before thirty words are counted abandons the symbol in
progress, which is then neither stored nor counted as dropped. The abandoned
symbol keeps its number and its flags, so the next symbol stored is two
numbers on from the last one stored. After an abandoned frame-start symbol,
the symbols stored next are numbers 1, 2 and on of the new frame, with that
frame's chips from its start. Duplicate words of one code and antenna
overwrite each other and each counts; the code and antenna pair that is then
left without a word holds an undefined value.

A symbol is dropped when its sym_start word arrives while all sixteen history
slots are in use. A slot is in use from the storing of its symbol until the
lanes have finished with it; a symbol still in progress holds none. A drop increments DROP_COUNT (section 6.2) and puts the front
end into resynchronisation, as does a reset of either the front-end or the
core domain. In resynchronisation every word is discarded until a sym_start
word with frame_start, so the stored stream always resumes with symbol 0 of a
frame. Each sym_start word discarded in the resynchronisation that follows a
drop counts in DROP_COUNT as a dropped symbol too. Every drop and every such
word counts once, also when they arrive on consecutive clk_fe edges. A drop
in the last two clk_fe cycles before rst_fe_n falls can go uncounted.

The first symbol stored after resynchronisation or after an abandoned symbol
is marked as not following its predecessor. The core then treats the
neighbouring symbols as absent (section 5.4 of the PDSCH_JD Specification):
the symbol stored before the gap gets no next-symbol estimates and the symbol
stored after it no previous-symbol decisions.

4 Channel Input
===============

4.1 Transfer
------------

A word is taken on every rising clk_core edge at which ch_valid is 1. There is
no back-pressure, and words may come back to back. An update is four words,
one for each path of each antenna, in any order, and the fourth carries the
last flag. The update is stored on the word with the last flag, under the slot
tag of that word, in one of four table entries. A fifth word or a repeated
path before the last flag overwrites the earlier word of that path.

4.2 Channel word
----------------

=========  ============  ===============================================
Bits       Field         Meaning
=========  ============  ===============================================
17:0       gain_i        in-phase path gain, two's complement
35:18      gain_q        quadrature path gain, two's complement
41:36      delay         path delay in chips, 0 to 63
42         path          path index, 0 or 1
43         antenna       antenna index, 0 or 1
45:44      tag           slot tag: slot number modulo 4
46         last          last word of the update
47         reserved      ignored
=========  ============  ===============================================

4.3 When an update applies
--------------------------

A symbol uses the table entry of its own slot tag, as it stands when the
symbol enters the diagonal stage (section 5 of the PDSCH_JD Specification),
and keeps those gains through the matrix stage and the lanes. An update for
slot S is therefore used by every symbol of S if its last word is taken
before the first symbol of S is stored in the history, and after the last
symbol of the previous slot with the same tag has entered the diagonal stage.
Slot numbers restart at every frame start, so that slot can be three or four
slots earlier. Within that window the
result does not depend on when the update arrives, nor on sym_ready. An update
that arrives later applies from the next symbol of S that enters the diagonal
stage.

Until an entry has been written after reset, it holds zero gains and zero
delays. The core
starts after reset with the first stored frame-start symbol whose entry has
been written; earlier symbols are released without output.

5 Soft-Symbol Output
====================

5.1 Transfer
------------

A word is transferred on every rising clk_core edge at which both sym_valid
and sym_ready are 1. sym_valid stays 1 and sym_data stays unchanged until the
word is transferred. sym_ready may be held low at any time; it can fall and
rise in any cycle.

The fifteen words of a symbol leave in code order, 1 to 15. A symbol enters
the output FIFO only whole, so a symbol that the engine abandons (section 8)
never appears in part.

5.2 Soft-symbol word
--------------------

=========  ============  ===============================================
Bits       Field         Meaning
=========  ============  ===============================================
11:0       soft_i        in-phase soft value, two's complement
23:12      soft_q        quadrature soft value, two's complement
27:24      code          SF16 code number, 1 to 15
28         sym_start     1 on the word of code 1
29         frame_start   1 on the word of code 1 of symbol 0 of a frame
31:30      modulation    0 QPSK, 1 16QAM, 2 64QAM
=========  ============  ===============================================

The soft value is the last iteration's value ahead of the slicer, in units of
1/512 of the unit-power constellation (section 4.2 of the PDSCH_JD
Specification), saturated to 12 bits.

5.3 Tolerated stall
-------------------

With the despread input at its nominal rate, sym_ready can be held low for up
to 12 symbol periods (3,900 clk_core cycles, 50 us) without loss. A longer
stall fills the history, and the front end then drops the symbol that
arrives, resynchronises and resumes at the next frame start. The output then
continues with the symbols stored before the drop, and then with symbol 0 of
the next stored frame; its frame_start flag marks the resumption.

The 12 periods hold from steady state. The engine drains the backlog that a
stall leaves at about one symbol in 19 symbol periods (PDSCH_JD
Specification, section 7); until it has drained, a further stall is tolerated
for 12 periods less the symbols still waiting.

6 Register Port
===============

6.1 Transfer
------------

The register port is a four-phase handshake on clk_reg. The host drives
reg_we, reg_addr and reg_wdata and raises reg_req, and holds all four until it
sees reg_ack high. The block performs the access in the core domain and raises
reg_ack, with reg_rdata valid for a read. The host then lowers reg_req, and the
block lowers reg_ack. The host raises reg_req again only after it has seen
reg_ack low. reg_rdata holds its value until the next read completes or
rst_reg_n clears it.

An access takes about 3 clk_reg cycles and 4 clk_core cycles each way. Writes
and reads are performed in the order of their requests. A request is not
acknowledged while the register bank is held in reset; it is performed once
rst_core_n has been released. An access that the core performed before
rst_core_n was asserted is either acknowledged, even while the core is held
in reset, or performed again once the core is out of reset.

6.2 Register map
----------------

Addresses are byte addresses of 32-bit registers. A read of an address not in
the table returns 0, and a write there is ignored. Bits not listed read 0.

========  ===============  ====  ========  ====================================================
Address   Name             Type  Reset     Contents
========  ===============  ====  ========  ====================================================
0x0000    ID               RO    4A440100  block identifier, base and ECO database (pdsch_jd, pdsch_jd_eco)
0x0000    ID               RO    4A440101  block identifier, low-power database (pdsch_jd_lp)
0x0004    SCRAMBLING_CODE  RW    0         [14:0] scrambling code number
0x0008    MODULATION       RW    0         [1:0] 0 QPSK, 1 16QAM, 2 64QAM
0x000C    STATUS           RW1C  0         see below
0x0010    DROP_COUNT       RC    0         [15:0] symbols dropped, saturating
0x0014    LAG_COUNT        RC    0         [15:0] symbols with a lag over 15 chips
0x0018    SYMBOL_COUNT     RC    0         [31:0] symbols sent, wrapping
========  ===============  ====  ========  ====================================================

RC registers are cleared by a write, and with ID 4A440101 by a read as well,
as section 6.4 gives in full. The other registers behave alike under both ID
values. A write of 3 to MODULATION is ignored.
zero_diagonal and lag_exceeded are set during the period in which the symbol
concerned is in the diagonal stage, so they are set before that symbol's
soft-symbol words leave.

STATUS has these bits:

=====  ==============  ====  ==============================================
Bit    Name            Type  Meaning
=====  ==============  ====  ==============================================
0      zero_diagonal   W1C   a diagonal of R0 was zero or negative
1      dropped         W1C   a symbol was dropped by the history
2      lag_exceeded    W1C   an antenna's paths lay more than 15 chips apart
8      code_busy       RO    the scrambling-code start state is being formed
9      running         RO    the engine has started since the last reset of
                               the core or the front end
=====  ==============  ====  ==============================================

An event in the cycle of a W1C write keeps its bit set.

6.3 When register writes take effect
------------------------------------

The front end fixes the modulation of a slot and the scrambling code of a
frame when it takes the first word of the slot's or frame's first symbol, the
sym_start word with slot_start or frame_start. This holds whether that symbol
is then stored or abandoned. Every symbol of the slot is sliced with that
modulation, in all three iterations, in the matched-filter estimates and when
it serves as another symbol's estimates, and the value goes out in its
soft-symbol words. Every symbol of the frame is detected with that code. Where
a write lands therefore depends only on its timing against the despread
input, never on sym_ready or on how many symbols wait in the history.

A write to SCRAMBLING_CODE starts forming the code's start state, which takes
the code number plus 4 clk_core cycles, with code_busy set. A second write
while code_busy is set restarts the forming. The host may write
SCRAMBLING_CODE at any time: a frame keeps the code fixed at its first word
whatever is written later.

The table below gives the window of each write in terms of the ports. Times
run from the rising edge of reg_ack or reg_req for the write to the clk_fe
edge that takes the first word of the first symbol of slot S or frame F. A
write between the two bounds applies either from S or F or from the next slot
or frame.

===============  ===============================================  ==============================================
Register         Applies from slot S or frame F when              Never applies to slot S or frame F when
===============  ===============================================  ==============================================
MODULATION       reg_ack rises at least 150 ns before the first   reg_req rises after the first word of S
                 word of S
SCRAMBLING_CODE  reg_ack rises at least (code number + 4)          reg_req rises after the first word of F
                 clk_core cycles plus 150 ns before the first
                 word of F
===============  ===============================================  ==============================================

The host therefore writes the modulation of slot S during slot S-1, and the
code of frame F during frame F-1.

Reads of the counters and STATUS while the engine runs return their value at
the time of the access.

6.4 Counter reads
-----------------

DROP_COUNT, LAG_COUNT and SYMBOL_COUNT count events in the core domain. An
access that clears a counter is a clearing access. It clears the counter in
the clk_core cycle in which the core performs the access, and a read returns
the counter's value at the start of that cycle. The two behaviours are given
below by ID value.

=======================================  ================================  ==================================
Case                                     ID 4A440100                       ID 4A440101
=======================================  ================================  ==================================
Write to a counter                       The write clears the counter.     The write clears the counter.
Read of a counter                        The read returns the value and    The read returns the value and
                                         leaves the counter unchanged.     clears the counter.
Event in the cycle of a clearing access  The event is lost, and the        The event is kept as the first
                                         counter is 0 after the write.     count of the next period, and the
                                                                           counter is 1 after the access.
Events between two successive reads      Every event is counted, since no  Every event is counted and
                                         read clears the counter.          returned by one read only.
=======================================  ================================  ==================================

With ID 4A440101 the values returned by successive reads of a counter add up
to the events counted between them, unless DROP_COUNT or LAG_COUNT reaches
its saturation value FFFF.

A reset during a clearing read with ID 4A440101 has the effects in the table
below. The core samples a request about two clk_core cycles after the request
level reaches the core's synchroniser.

============  ================================================================
Reset         Effect on the counters
============  ================================================================
rst_reg_n     If the core has already sampled the request, it performs the
              read and clears the counter. Those counts go with the read data,
              which the host never receives. Otherwise the request is dropped
              and the counter keeps its counts.
rst_core_n    Clears the counters, whether or not the read was performed.
rst_fe_n      Leaves the counters unchanged.
============  ================================================================

With ID 4A440100 a read clears nothing, and of the resets only rst_core_n
clears the counters.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

=========  ==========  ==========  ==========================================
Clock      Frequency   Period      Drives
=========  ==========  ==========  ==========================================
clk_core   78.125 MHz  12.8 ns     engine, register bank, output, history reads
clk_fe     30.72 MHz   32.552 ns   despread capture, history writes
clk_reg    19.2 MHz    52.083 ns   register-port handshake
=========  ==========  ==========  ==========================================

Every clock must run while its reset is asserted. The clocks run without
stopping in functional operation.

7.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchroniser, so the domain leaves reset on the second
rising edge of its clock after the pin rises. Each other domain sees the reset
through a two-flop synchroniser of its own clock and applies it as a
synchronous clear, so no domain's registers are cleared asynchronously by
another domain's reset.

The effect of each reset alone is given below.

============  ================================================================
Reset         Effect
============  ================================================================
rst_core_n    Clears the engine, the history read side, the output FIFO (a
              symbol partly sent is cut short), the channel table and the
              registers. The front end sees it and resynchronises; the history
              is emptied. The register port holds any request until the core
              domain is out of reset.
rst_fe_n      Clears the front end, which then resynchronises. The core sees it
              and empties the history, abandons every symbol in the engine, and
              waits for the next frame start; symbols already whole in the
              output FIFO are still sent. Registers and the channel table keep
              their contents.
rst_reg_n     Clears the register-port handshake. The core sees it and drops a
              request that it has not yet performed. A performed write stays,
              and so does the clear of a performed counter read with ID
              4A440101 (section 6.4).
============  ================================================================

The minimum lengths below cover two synchroniser stages and one cycle of the
slowest clock that must see the reset, with margin.

============  ==============  =================================
Reset         Minimum low     Slowest clock that sees it
============  ==============  =================================
rst_core_n    210 ns          clk_reg
rst_fe_n      140 ns          clk_fe
rst_reg_n     210 ns          clk_reg
============  ==============  =================================

A despread word or channel word given before its domain leaves reset is
ignored: the first word taken is one sampled on the third rising edge after
the pin rises. A register request raised earlier is held by the handshake and
performed.

7.3 Modes
---------

In the functional mode (func) scan_en and test_mode are 0. In scan shift
(shift) scan_en and test_mode are 1, all three clock ports run at 25 MHz, and
eight chains run from scan_in[k] to scan_out[k]. Chains 0 to 5 hold clk_core
registers, chain 6 clk_fe registers and chain 7 clk_reg registers. test_mode
bypasses the reset synchronisers, and scan_en enables every clock gate.
