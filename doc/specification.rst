Track Trigger Board Specification
=================================

1 Design
--------

The board finds tracks in four phi sectors of the drift chamber at every bunch crossing and sends
its four best track candidates to the global trigger exactly 32 crossings after their segments
reach its pins. It is built on one LFE5U-85F-8BG756 of speed grade 8, which has 83,640 LUT4,
83,640 flip-flops, 208 DP16KD, four PLLs and 365 user I/O.

The board receives six sectors in phi order. These are the left edge sector L, its own sectors 0
to 3 and the right edge sector R. The edge sectors are replicated at their source and feed pairs
only, so boards never exchange data. Each sector sends four axial superlayers, the inner I1 and I2
and the outer O1 and O2, each on one LVDS pair at 480 Mb/s. This gives 24 segment links. Two more
input pairs carry the experiment's 40 MHz clock and its fast commands. Six output pairs and a
forwarded clock carry the candidates.

The trigger path has five stages:

1. Link receivers deserialize every link, align bits and words, and write each word into a
   crossing buffer at its nominal arrival crossing.
2. Sixteen pair-lookup units, one per sector and inner-outer combination, form segment pairs and
   read a curvature bin and a phi offset from a table.
3. Four map units set one vote bit per combination in a map of 32 phi bins by NCURV curvature
   bins and fire a cell when three of its four combinations agree.
4. The scan suppresses every fired cell that has an earlier fired neighbor, across sector edges
   and into one guard column at each board edge.
5. Four sector sorters and one board sorter select four candidates, which the output framer sends
   at a fixed crossing.

Around the trigger path the board keeps a 512-crossing L1 pipeline. A level-1 accept reads a
four-crossing window out of it, and the window is sent over a gigabit Ethernet port (RGMII) that
also carries register access through a protocol over UDP. A spy writes 12 selected links into two
synchronous SRAMs for calibration, and a QSPI flash holds a working and a golden image.

The main sizes of the design follow from the crossing rate. They are derived in the following table.

==========================  =================================  ==================================================
Quantity                    Value                              Derivation
==========================  =================================  ==================================================
Crossing rate               40.079 MHz                         experiment clock, constrained at 40.08 MHz
Orbit                       3,564 crossings, 88.92 us          3,564 / 40.079 MHz
Core clock                  120.24 MHz                         three cycles per crossing
Link bit rate               480.96 Mb/s, bit period 2.079 ns   12 bits per crossing
Output                      72 bits per crossing               four 18-bit candidates on six 12-bit lanes
Latency                     32 crossings, 798.4 ns             96 core cycles, 384 bit periods
Map cells at 32 bins        4,160                              4 x 32 x 32 plus two guard columns of 32
Map cells at 35 bins        4,550                              4 x 32 x 35 plus two guard columns of 35
Threshold, 32 bins          1.25 GeV/c                         curvature bins of 0.05 c/GeV, Section 12.1
Threshold, 35 bins          1.143 GeV/c                        the same bin width, Section 12.1
Pair lookups                6 per unit and crossing            two table ports for three core cycles
L1 pipeline                 512 crossings, 12.8 us             Section 9.2
Readout                     about 160 Mb/s                     100 kHz x 4 crossings x about 400 bits
Spy stream                  144 bits per crossing, 5.77 Gb/s   12 links x 12 bits x 40.079 MHz
Spy SRAM rate               80.16 Mwords/s, 60.1 percent       two 72-bit words per crossing at 133.33 MHz
Spy depth                   262,144 crossings, 6.54 ms         2 x 512K x 36 bits, two words per crossing
Relock limit                10 ms from the clock's return      Section 8.3
==========================  =================================  ==================================================

2 Crossings and Arrival Offset
------------------------------

An orbit has 3,564 crossings numbered 0 to 3563, and BC0 marks crossing 0. All crossing arithmetic
is modulo 3,564. The board crossing number bx counts crossings at the board, and the crossing whose
fast-command word carries BC0 is board crossing 0. Each crossing lasts three core cycles, numbered
by the crossing phase 0, 1 and 2, where phase 0 is the first cycle. Every core unit receives clk,
rst (synchronous, active high) and phase, and bx where it needs it.

Each link receiver counts the sender's crossing S of every word itself, one word per crossing and
modulo 3,564. The 7-bit label of an idle word is only a check. It must equal S mod 128 of the
receiver's count, and a mismatch is counted as an alignment error. At the orbit wrap the labels run
105, 106, 107, 0, 1 while the count runs 3561, 3562, 3563, 0, 1, because 3563 mod 128 = 107.

A word of sender crossing S has the nominal arrival crossing N = (S + D) mod 3,564. The arrival
offset D is a 12-bit build parameter with the default 16. The host can overwrite it, and it
survives every reset, resync and clock loss. Each receiver reports its measured arrival offset,
which is the board crossing at arrival minus S, modulo 3,564, so that D can be set at commissioning
and drift is seen. The crossing buffer of each link is written at N and read in board crossing
N + 3. A word may arrive later than N by up to the arrival window of Section 4.3 without changing
the output.

The crossing quantities are summarized in the following table.

==================  =====  ==========  =========================================================
Quantity            Bits   Range       Rule
==================  =====  ==========  =========================================================
phase               2      0..2        0 in the first core cycle of a crossing
bx                  12     0..3563     0 in the crossing whose fast-command word carries BC0
S                   12     0..3563     counted by the receiver, one word per crossing
label               7      0..127      S mod 128, sent in idle words, checked only
D                   12     0..3563     default 16, host writable, never reset
N                   12     0..3563     (S + D) mod 3,564
measured offset     12     0..3563     (bx at arrival - S) mod 3,564, one per link
==================  =====  ==========  =========================================================

3 Data Formats
--------------

Every multi-bit word is sent MSB first, and bits of a 12-bit word are numbered 11 down to 0.

3.1 Segment Word
~~~~~~~~~~~~~~~~

Each segment link carries one 12-bit word per crossing at 480 Mb/s. The word is either a valid
segment or an idle word, as the following table shows.

=======  ===================================================  ====================================
Bits     Valid segment                                        Idle word
=======  ===================================================  ====================================
[11]     1                                                    0
[10]     overflow flag                                        pattern bit, 1
[9:7]    position bits 9 to 7                                 pattern bits 0, 1, 0
[6:5]    position bits 6 and 5                                label bits 6 and 5
[4:0]    position bits 4 to 0                                 label bits 4 to 0
=======  ===================================================  ====================================

The idle pattern [10:7] is 4'b1010. A word with [11] = 0 and any other pattern in [10:7] is an
alignment error, which is counted, and the word is treated as idle. The position holds the map bin
in [9:5] (0 to 31) and the fine step in [4:0] (0 to 31), and it increases with phi. The
board-global fine coordinate of a segment in sector k is g = 1024 k + position, with k = -1 for L,
0 to 3 for the board's sectors and 4 for R.

A slot holds one segment. When two or more segments share a slot, the sender keeps the segment with
the lowest position and sets the overflow flag. The board counts these flags per link and crossing.

3.2 Link Numbering
~~~~~~~~~~~~~~~~~~

Link numbers follow link = 4 sector_slot + superlayer, with superlayers I1, I2, O1 and O2 numbered
0 to 3. The sector slots are listed in the following table.

======  ===========  ======  =====
Sector  Sector slot  Links   Side
======  ===========  ======  =====
L       0            0..3    left
0       1            4..7    left
1       2            8..11   left
2       3            12..15  right
3       4            16..19  right
R       5            20..23  right
======  ===========  ======  =====

3.3 Fast-Command Word
~~~~~~~~~~~~~~~~~~~~~

The fast-command link carries one 12-bit word per crossing in the core domain. Its fields are
given in the following table.

=======  ============  ===========================================================
Bits     Field         Content
=======  ============  ===========================================================
[11:8]   frame         pattern 4'b1011
[7]      L1A           level-1 accept
[6]      BC0           start of orbit, crossing 0
[5]      RESYNC        resynchronization
[4]      RUN_BOUNDARY  run boundary, takes an armed table swap
[3:0]    check         extended Hamming (8,4) check of [7:4]
=======  ============  ===========================================================

With d = [7:4], check bit i is d[3] ^ d[2] ^ d[1] ^ d[0] ^ d[i]. The code has distance 4. A word
with a wrong frame pattern or a wrong check is ignored and counted, and no correction is made.
Several flags may be set in one word. The sixteen valid words are listed in the following table.

===========  ======  ======  ======
Flags        d       check   Word
===========  ======  ======  ======
none         0000    0000    0xB00
RB           0001    1110    0xB1E
RS           0010    1101    0xB2D
RS RB        0011    0011    0xB33
BC0          0100    1011    0xB4B
BC0 RB       0101    0101    0xB55
BC0 RS       0110    0110    0xB66
BC0 RS RB    0111    1000    0xB78
L1A          1000    0111    0xB87
L1A RB       1001    1001    0xB99
L1A RS       1010    1010    0xBAA
L1A RS RB    1011    0100    0xBB4
L1A BC0      1100    1100    0xBCC
L1A BC0 RB   1101    0010    0xBD2
L1A BC0 RS   1110    0001    0xBE1
all four     1111    1111    0xBFF
===========  ======  ======  ======

In this table RS stands for RESYNC and RB for RUN_BOUNDARY. The word boundary of the fast-command
link defines the board's bit rotation, and the output framer applies the same rotation. The
commands act as follows.

============  ===============================================================================
Command       Action
============  ===============================================================================
L1A           the event builder reads a four-crossing window out of the L1 pipeline
BC0           the board crossing counter restarts at 0
RESYNC        the datapath state is cleared and the crossing counter restarts at the next BC0
RUN_BOUNDARY  an armed table swap is taken by all sixteen pair-lookup units at one crossing
============  ===============================================================================

3.4 Pair-Table Index and Entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair of an inner and an outer segment gives the signed difference diff = g_outer - g_inner in
board-global fine units, clipped at the full scale of the 35-bin map. The table index has 11 bits.

=================  ===============  =========================================================
Index bits         Field            Content
=================  ===============  =========================================================
upper DIFF_BITS    diff code        clip(diff >>> DIFF_SHIFT), two's complement
lower bits         inner fine code  inner fine step >> (5 - FINE_BITS), 11 - DIFF_BITS bits wide
=================  ===============  =========================================================

DIFF_BITS, DIFF_SHIFT and FINE_BITS are RTL parameters chosen with the model, which sets them to
8, 2 and 3 at both map sizes (Section 12.3). The diff code then covers -512 to +511 fine steps, and
the largest difference at 35 bins, 482 steps, stays 25 steps inside the last unsaturated code. The
two saturated codes collect every larger difference, so their entries are invalid. The table entry
has 18 bits, laid out as follows.

=======  ==================  ==============================================================
Bits     Field               Content
=======  ==================  ==============================================================
[17]     valid               1 when the pair gives a vote
[16:11]  curvature bin       0 to NCURV - 1
[10:4]   phi offset          signed, in map bins
[3]      curvature spill     the vote also sets the cell of the next curvature bin
[2]      direction           1, toward bin + 1
[1]      column spill        the vote also sets the cell of the next column
[0]      direction           1, toward column + 1
=======  ==================  ==============================================================

The spill flags follow Section 12.6. The board spills upward only, so a flag takes effect only
together with its direction bit, and a flag with direction 0 is ignored. The model's table check
refuses such an entry.

The entry is stored as two 9-bit halves, [17:9] and [8:0], in two DP16KD in 2048 by 9 mode. Each
unit has an active and a shadow copy. The four sectors of one combination hold the same content.

3.5 Candidate
~~~~~~~~~~~~~

A candidate has 18 bits, laid out as follows. An invalid candidate has [17:3] = 0.

=======  ==============  ========================================================
Bits     Field           Content
=======  ==============  ========================================================
[17]     valid           1 for a candidate
[16]     q4              1 when all four combinations voted
[15:14]  sector          0 to 3
[13:9]   col             phi bin 0 to 31 within the sector
[8:3]    curvature bin   0 to NCURV - 1
[2:0]    frame bits      three bits of the frame bits T, Section 3.6
=======  ==============  ========================================================

3.6 Output Frame and Forwarded Clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame of one crossing is F[71:0] = {cand0, cand1, cand2, cand3}, where cand0 is the first
candidate in board order. Lane j carries F[71-12j -: 12], MSB first, at 480 Mb/s. The lanes carry
the following bits.

=====  ==========  =================================
Lane   Frame bits  Candidate bits
=====  ==========  =================================
0      F[71:60]    cand0[17:6]
1      F[59:48]    cand0[5:0], cand1[17:12]
2      F[47:36]    cand1[11:0]
3      F[35:24]    cand2[17:6]
4      F[23:12]    cand2[5:0], cand3[17:12]
5      F[11:0]     cand3[11:0]
=====  ==========  =================================

The frame bits T[11:0] = {cand0[2:0], cand1[2:0], cand2[2:0], cand3[2:0]} carry the status of the
frame, as given in the following table.

=======  ===============================  ==========================================================
T bits   Candidate bits                   Content
=======  ===============================  ==========================================================
[11]     cand0[2]                         board_valid of the frame, set as given below
[10:4]   cand0[1:0], cand1[2:0],          N mod 128 of the inputs this frame was computed from
         cand2[2:1]
[3:2]    cand2[0], cand3[2]               board_over
[1]      cand3[1]                         OR of sector_over[3:0]
[0]      cand3[0]                         even parity, so that the 72 bits of F have even parity
=======  ===============================  ==========================================================

The frame's board_valid is set when three conditions hold: the controller's board_valid is set in
the cycle in which the frame is formed, the output buffer holds the entry of crossing N, and
crossing N was good. A crossing is good when its words were read from the crossing buffers with
timing_valid set, in RUN, and with every link in service and its word present in time or declared
dead (Section 4.2). The good bit is registered with xb_bx at the read, travels with the crossing
number to the record (Section 4.9) and is stored with the entry (the framer's input cand_good). A
loss of the clock therefore clears the bit in the next frame that leaves, and no frame is flagged
valid that was computed from a crossing read before RUN, before the first BC0 after a resync or
with a link neither aligned nor declared dead. A frame whose crossing was never written carries
board_valid = 0. With board_valid = 0 every candidate is invalid.

The forwarded clock lane sends 111111000000 in every crossing, and its first 1 leaves with the MSB
of every lane's word, so it is a 40 MHz clock in phase with the frame. After a move of the word
boundary it follows the rule of Section 8.2.

3.7 Truncation Record
~~~~~~~~~~~~~~~~~~~~~

The board records every truncation per crossing. The record is compared between the RTL and the
model in every crossing and is stored in the L1 pipeline. Its fields are given in the following
table.

==================  ======  =================================================================
Field               Bits    Content
==================  ======  =================================================================
vote_drop[16]       2 x 16  votes dropped by compaction in unit u, 0 to 3
sector_over[4]      1 x 4   1 when sector s had more than four survivors
board_over          2       valid sector candidates beyond four, saturating at 3
link overflow[24]   1 x 24  overflow flag of each link's segment word
==================  ======  =================================================================

Packed into 64 bits, as the model writes it, the record holds vote_drop[15] to vote_drop[0] in
[61:30] (unit 15 first), sector_over[3:0] in [29:26], board_over in [25:24] and the link overflow
flags in [23:0] (link 23 first). Bits [63:62] are zero.

4 Trigger Path
--------------

4.1 Link Receivers
~~~~~~~~~~~~~~~~~~

The link receivers (link_top) take the 24 segment links and the fast-command link, assign every
segment word to its nominal arrival crossing N = (S + D) mod 3,564, and present the words of one
crossing to the pair-lookup units four crossings after N. They also derive the crossing phase and
the board crossing counter from the fast-command link and decode its commands.

Every input pin passes through a DELAYF and an IDDRX2F, clocked by its side's edge clock at 240.48
MHz and its word clock at 120.24 MHz. The deserializer delivers four bits per core cycle, earliest
bit first, so twelve bits per crossing. The left pins (links 0 to 11 and the fast-command link) use
the core clock as word clock. The right pins (links 12 to 23) use the right word clock, and their
words cross to the core through one dual-clock FIFO per link. Each link has a lane with the word
extraction, the counts S and N, the label check and the error counters. Each side has one scan
sequencer, which aligns the lanes of its side one at a time and tests all twelve rotations of a lane
at once, and the fast-command receiver has its own. Each link has a crossing buffer in the core
domain, and the core domain keeps the state of every link (Section 4.2).

A lane keeps the last eleven bits and the current group of four as a fifteen-bit window and
extracts one word in every third cycle, at a bit offset of 0 to 3. The word cycle and the offset
form the rotation, 4 x word cycle + (3 - offset), from 0 to 11, and one step up moves the word
boundary one bit later. The ALIGNWD inputs of IDDRX2F and CLKDIVF are not used, so the realignment
of one link never moves the word clock of the others.

The build parameters of the link receivers are given in the following table.

==============  =======  ======================================================================
Parameter       Default  Meaning
==============  =======  ======================================================================
ARRIVAL_OFFSET  16       D after configuration
DWELL           32       words per alignment test
MIN_GOOD        8        idle words with continuing labels needed to pass a test
SETTLE          8        cycles between a tap or rotation change and the next test
TAP_SHIFT       0        sweep step of 2^TAP_SHIFT taps, 0 in the production image
MIN_EYE         24       narrowest eye in taps that a sweep accepts
TIMEOUT         255      cycles before a right-side handshake gives up
HOLDOFF         2048     core cycles out of service before a link in RUN is declared dead
RESTART_WAIT    480960   core cycles of the settle timer, the 4.0 ms alignment deadline
==============  =======  ======================================================================

The area and the out-of-context timing of the link receivers are given in the following table for
the present design, for 1ed9fea, whose right-side FIFOs were read without a register, for d036a4e,
whose crossing buffers were indexed by N alone, and for the designs before and after the
rotation-parallel sweep and the link states. The area is that of link_top
synthesized alone with the board's synthesis settings (make link-area), in LUT4 sites (LUT4 plus two
per CCU2C). The timing is nextpnr-ecp5 out of context with register stand-ins for the pin cells
(make link-ooc-seeds) on placement seeds 1, 2 and 3, whose goal is a third of margin over 120.24
MHz, 160.32 MHz. The target fails when a clock misses it on any seed.

================================  ==========  ==========  =====================  =====================
Design                            LUT4 sites  Flip-flops  Core clock, MHz        Right word clock, MHz
================================  ==========  ==========  =====================  =====================
ed96c4b, one rotation at a time   10,690      6,083       162.3, 168.3, 179.9    162.2, 154.4, 157.4
47f2ef4, rotation-parallel sweep  12,287      7,602       165.2, 166.4, 156.6    173.5, 175.5, 177.5
and link states
d036a4e, buffers indexed by N     12,125      7,604       173.9, 169.6, 174.9    166.2, 170.7, 178.4
1ed9fea, running crossing count   13,423      8,942       162.8, 170.3, 169.7    172.2, 167.0, 169.2
9fc70b7, FIFO read into           13,859      9,507       166.1, 169.1, 168.5    161.9, 170.9, 158.7
registers
================================  ==========  ==========  =====================  =====================

The checkers, the run registers and the walk of the two sequencers, the hit registered ahead and
the late flag of the 24 buffers, the hold-off counters and the link states take most of the
difference between the second design and the first. 1ed9fea adds to d036a4e the running crossing
count, each buffer's registers for the timing unit's offsets, read crossing and drops (Section 4.3),
the slot read at phase 1 into registers, and the gap flags, so every signal from the timing unit
reaches the 24 buffers through registers of their own. The present design reads both candidate
entries of each right-side FIFO into registers (Section 6.4), picks the sweep's confirm verdict by a
one-hot mask and registers the start of the right-side control transfer. It misses the goal in the
right word clock on seed 3, where a lane's word strobe reaches the write enables of the FIFO's two
RAM copies across the side (README, known issues).

4.2 Link Alignment
~~~~~~~~~~~~~~~~~~

A scan sequencer (link_scan with link_sweep) serves the lanes of its side that need alignment one at
a time, in turn. The selected lane's raw group of four bits and its word cycle reach the sequencer
through the same two registers of the lane mux, so the sequencer keeps its own fifteen-bit window,
which equals the lane's two cycles late. Twelve checkers, one per rotation, take the word of their
rotation from that window. They share four compare units, one per bit offset, and each unit keeps
the states of its three rotations in a ring that turns once per cycle.

An idle word is good when its bits [10:7] are 1010 and its label continues the labels of the
previous idle words of the test, by one per word or by a jump of 20 at the orbit wrap (3,564 mod 128
= 108). A word with bit 11 clear and another pattern, or an idle word whose label breaks the count,
fails its checker at once. A checker passes when no word failed and at least MIN_GOOD idle words were
good, so a link needs at least MIN_GOOD idle words in any DWELL consecutive words to align. A word of
a segment has bit 11 set and neither passes nor fails a checker. No real stream passes two rotations
at one tap. One bit late the checker sees bit 11 set in every idle word, two bits late the labels
step by four, and one bit early bit 11 follows the label's low bit and fails.

The sequencer loads tap 0 and moves through the 128 taps in steps of 2^TAP_SHIFT. At every tap it
waits SETTLE cycles and up to two more, so that the test starts after a word of cycle 2, and then
runs one test of DWELL words at all twelve rotations. The test ends early when all twelve checkers
have failed, and its result is a mask of the passing rotations. A run is a sequence of consecutive
passing taps at one rotation. The sequencer walks the twelve runs, one per cycle, while it moves to
the next tap, and keeps the widest run of the sweep as the eye. Of two runs of equal width the one
completed first is kept, and of two completed at the same tap the one of the lower rotation. After
the sweep the sequencer moves to tap start + floor((n - 1) / 2) steps of a run of n steps, sets the
eye's rotation in the lane and confirms it with one more test, which must pass at that rotation.

A sweep whose widest run is narrower than MIN_EYE taps (an empty sweep included), a failed
confirmation and a failed acquisition of S below all end the lane's turn. The lane is marked swept,
the failure is counted in the side's failed-sweep counter, and the sequencer serves the next lane
that needs alignment, so one bad sender holds no other lane. The narrowest accepted eye keeps a
lane away from a sliver of an eye, for example the last taps of an eye whose sender came back during
the sweep.

After the confirmation the sequencer fixes the sender crossing S of one idle word. When no lane of
the side is locked, S comes from the orbit wrap: the first idle word after the wrap carries a label
that jumps 20 ahead, and when fewer than 127 words separate it from the previous idle word, its S
equals its label. When another lane of the side is locked, S is the value with the word's label
(mod 128) nearest to the count of the first locked lane, corrected across the orbit wrap. This
holds while the arrival offsets of the links of one side differ by less than 40 crossings. The
acquisition fails after four label errors within 256 words or when three orbits pass without a wrap.
The sequencer then loads S and N into the lane, which counts both word by word. An S wrong by a
multiple of 128 can only come from a larger spread and shows as label mismatches at the next orbit
wrap, which make the lane relock.

A locked lane unlocks after four alignment errors or label mismatches within one error window of 256
crossings, or when a whole error window passes without an idle word with the right label, which
takes 256 to 512 words. The second rule drops a line stuck high, whose words have bit 11 set and
pass both checks. The sequencer then realigns the lane without the host. A core or right-side
reset, and so every relock after a clock loss, restarts all lanes of its domain from tap 0.

The fast-command receiver keeps the sequencer that tests one rotation at a time (link_align). A
fast-command word is good when its bits [11:8] are 1011 and its check bits are right, and a test
passes when all DWELL words are good. The tap search runs only at commissioning, which is the first
alignment after configuration or an alignment requested by the host. The confirmed tap is stored,
together with the first tap and the width of the eye that its sweep found, in registers that no
reset touches, and every later alignment moves to the stored tap and searches only the rotation. The
DELAYF range of 128 taps of about 25 ps (3.2 ns) exceeds one bit period (2.08 ns), so a new search
could settle one bit away and move the output frame by one bit. Four bad words within 256 unlock the
receiver.

The cycles of each alignment step at the production parameters are given in the following table,
counted from the RTL. A cycle is one core or right word clock cycle of 8.317 ns. Test starts are a
multiple of three cycles apart, so a tap whose test runs its full length takes exactly 114 cycles.

==================================================  ==========  =========  ==========================
Step                                                Cycles      Time       Source
==================================================  ==========  =========  ==========================
Tap 0 reload and first compare                      6           0.05 us    LOAD 4, MOVE 2
Move of k taps                                      5k + 2      0.04k us   one tap per 5 cycles
Settle before a test                                8 to 10     0.08 us    SETTLE, then word cycle 2
Test, full length                                   97          0.81 us    3 x DWELL + 1
Tap step, full-length test                          114         0.95 us    next 1, move 7, settle 9,
                                                                           test 97
Tap step on a dead line                             about 21    0.17 us    all twelve fail at once
Run walk after the last test                        13          0.11 us    12 rotations and the end
Sweep of 128 taps, every test full length           14,604      121.5 us   16 + 127 x 114 + 97 + 13
Move to the center                                  at most     4.84 us    from tap 127 to tap 11 or
                                                    582                    above, since MIN_EYE = 24
Confirmation                                        at most     0.89 us    settle and test
                                                    107
Restart to aligned, bound                           15,293      127.2 us   sum of the three above
Lane turn: select, restart, acquire, hand over      5           0.04 us    IDLE, PICK, restart, ACQUIRE,
                                                                           HAND
S from a locked lane                                at most     0.86 us    two idle words, at most 32
                                                    104                    words while 8 in 32 are idle
S from the orbit wrap, first lane of a side         at most     89.8 us    one orbit and 32 words
                                                    10,796
Lane in service after its hand-over                 48          0.40 us    16 words
One lane, bound                                     15,402      128.1 us   turn, sweep, S from a lane
One side, bound                                     195,564     1.63 ms    12 lanes, the first S from
                                                                           the wrap, the last lane in
                                                                           service
Fast-command tap reload and rotation search         about       17 us      reload, move to the stored
                                                    2,030                  tap, eleven tests failing
                                                                           late, one passing, confirm
First BC0 after fast-command alignment              about       89.2 us    one orbit and the command
                                                    10,700                 latency
==================================================  ==========  =========  ==========================

The bound of one side is 12 x 15,402 + 10,796 - 104 + 48 = 195,564 cycles, 1.63 ms from the release
of the side's reset. Both sides and the fast-command receiver work in parallel, so the link part of
a relock takes at most 1.63 ms. A dead lane is visited once in every round of the lanes that need
alignment, and the first round serves every live lane once, so dead lanes do not lengthen the bound
of the live ones. A sender that returns during the alignment is aligned at most one round after its
return, 12 lane bounds and the failed sweep during which it returned, 1.66 ms, or 1.75 ms when its
lane is the first of its side to lock.

A tap runs its test to the full length whenever one checker neither passes nor fails early, which on
an idle-only stream is the checker one bit late at every live tap. The typical sweep is therefore
close to the bound. In the link sweep bench (make link-smoke) a lane with 20 percent segment words
and 150 ps of edge jitter aligned in 13,074 to 14,227 cycles (109 to 118 us), a clean idle-only
stream with its eye at tap 0 in 15,186 cycles (126.3 us, against 15,293) and a line stuck high failed
after 14,603 cycles (against 14,604). A dead line costs 2,699 cycles (22.4 us) per sweep. At the
pins with the production parameters (make link-relock, design 3f4dd08), with 20 percent segment
words and every bit offset on both sides, the last lane of the left side locked after 180,499 cycles
(1.50 ms) and that of the right side after 182,547 cycles (1.52 ms), against 195,516 cycles for
the same point of the bound, and all 24 links were in service 1.52 ms after the reset.

The core domain keeps the state of every link in the bits of the following table, in link_top.

=============  ==================================================  ================================
State          Set                                                 Cleared
=============  ==================================================  ================================
wanted         the link is in service while run_level is high      when the alignment deadline
                                                                   declares it dead. Its value at
                                                                   configuration is one, and no
                                                                   reset touches it
swept          the side's sequencer ends the lane's turn without   at the lane's hand-over and by
               aligning it                                         the reset of its domain
dead           out of service and (a) align_deadline is high,      when the buffer returns to
               or (b) swept and not wanted, or (c) run_level is    service (a rejoin, counted), and
               high, the settle timer has expired or the link is   by a core reset
               not wanted, and the link has been out of service
               for more than HOLDOFF cycles (at most 9/8 HOLDOFF)
late           the link is in service and its word missed its      by a restart of the lane, a new
               slot in four reads in a row                         D and a core reset
=============  ==================================================  ================================

A link counts as dead when it is declared dead or late, and only the deadline gives up a wanted
link. A link that was in service in RUN is therefore waited for after a loss until the controller's
deadline, and a link already out (never in service in RUN, or given up at a deadline) is declared
dead after one sweep. In RUN a link that leaves service is declared dead after the hold-off and stays
wanted, so a lane that unlocks and realigns costs the frames of about 17 us and not those of its whole
realignment. The hold-off of 2,048 cycles (17 us) lies well above the 1.5 us in which the controller
sees a lost clock and lowers run_level, so a clock loss never declares links dead. The settle timer
runs for RESTART_WAIT cycles after the release of a core reset, a write of D, a LINK_RESTART and the
end of a right-side reset, and while it runs, wanted links are waited for in RUN as in ALIGN. The
swept flags of the right lanes reach the core through two-flop synchronizers, and each flag holds
until its lane's hand-over, so the bits cross as independent levels. Dead links keep being retried
by their sequencer and rejoin when their buffer is back in service.

links_ready is the AND over the 24 links of in service or dead, registered in the core and sent to
the clock-loss controller. link_dead and link_wanted give the states of the table, link_dead
including late links.

4.3 Crossing Buffer and Arrival Window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word of a locked lane is written into its link's crossing buffer with N bits 11, 10 and
5 to 0, which the lane and, on the right side, the FIFO carry with the word. The buffer has sixteen
slots, indexed on write and read by a six-bit running crossing count that goes on through the orbit
wrap and that neither BC0 nor a reset restarts. Each slot holds the word and bits 5 and 4 of its
running count as a tag. During crossing B the slot of the running count of crossing B - 3 is read,
and the word is registered at the next phase 0, so the words of N are presented during crossing
N + 4. A slot whose tag differs from that of the crossing read reads as zero and counts as a missed
slot.

A word is written at its running index, which is N bits 5 to 0 plus the difference between the
running count and the crossing read, taken for N's orbit. That difference grows by 44 (3,564 mod 64)
at every orbit wrap, so a word of the next orbit (N below 1,024 while the crossing read is 2,048 or
above) takes the difference plus 44, and a word of the previous orbit (N of 3,072 or above while the
crossing read is below 1,024) the difference minus 44. The slot of a word is therefore overwritten
only by the word 16 crossings later, across the orbit wrap as well.

A buffer is in service after sixteen consecutive words without a gap of more than six core cycles,
and a gap, a core reset, a new D or a BC0 that moves the board crossing counter takes it out of
service. A moved counter changes the difference, so every buffer drops the words it holds in the
second cycle of the next crossing, before its read, and is back in service sixteen words later. The
buffers take the difference, the crossing read and the drop through registers of their own, one
cycle after the timing unit. The difference changes only at a moved counter or at the orbit wrap,
where the values that words inside the arrival window use stay the same. The service level changes
only at the end of a crossing, so it holds through every read. Because N is counted from S and never from the
arrival time, the presented words do not depend on the link's phase, its tap or the FIFO latency, as
long as each word arrives inside the arrival window.

The words leave the link receivers at the fixed interface of the following table. All five outputs
change only at phase 0 and hold for the three cycles of a crossing.

==========  =====  ============================================================================
Port        Width  Content
==========  =====  ============================================================================
xb_words    288    words of nominal crossing N, link i in [12i+11:12i]
xb_bx       12     N, equal to bx - 4 modulo 3,564
xb_valid    1      timing_valid during the read of this crossing
xb_good     1      xb_valid, run_level and every link either present (xb_link_ok) or dead,
                   all during the read of this crossing
xb_link_ok  24     link in service, not late, and its word for N present in time
==========  =====  ============================================================================

A word in xb_words is the received segment word when bit 11 is set and zero otherwise. Idle words,
words with an alignment error or a label mismatch, late or missing words and words of links out of
service or late are all presented as zero, and xb_link_ok tells them apart from a received idle
word. A crossing with xb_good set therefore holds every word of its links in service, and the
words of dead links read as zero. Each buffer reads its slot at phase 1 and registers the entry and
its hit, and also the word written into that slot in the same cycle with its hit and a flag of that
write, so the presented word and each of the 24 inputs of xb_good select between two sets of
flip-flops. Slot, enable, service and the late flag do not change between phase 1 and phase 2, and
a write in phase 1 is the only change of the slot that a read at phase 2 would still see, so the
registered read equals it. xb_good is registered in four parts of six links and combined at the
output.

A link in service whose word misses its slot in four reads in a row is late. Its words are presented
as zero and it counts as dead (Section 4.2) until a restart of its lane, a new D or a core reset, so
a link that arrives only now and then inside the window never makes a crossing good with a partial
set of words.

Arrival times are counted in bit periods from the start of crossing N as the fast-command link
defines it, and they include the difference between the link's DELAYF delay and the fast-command
link's (at most 3.2 ns or 1.54 bit periods). The first bit of the fast-command word of crossing N
sits in slot k = fc_slot of the phase-0 group. The arrival window of a word whose first bit arrives
at bit time k + t is given in the following table. The early limit is set by the word of N + 16,
which overwrites the slot.

=====  ============================================  =============================
Side   Latest arrival                                Earliest arrival
=====  ============================================  =============================
Left   t at most 32 - k bit periods, 29 for any k    13 crossings before N
Right  t at most 16 - k bit periods, 13 for any k    13 crossings before N
=====  ============================================  =============================

D should be set to the largest measured arrival offset of the 24 links. Every link then arrives at
its nominal crossing or earlier, and t stays below 12 bit periods, inside the window of both sides,
as long as the arrival offsets of all links lie within 12 crossings of each other.

The crossing buffer stamps every word with the running count of the read crossing and the phase
at its write, its bit offset and its running index. Because bx runs three crossings ahead of the
read crossing, the measured arrival offset is A = D + (bx - N) - c modulo 3,564, with bx - N taken
as the stamp's running count plus 3 less the running index, so it holds across the orbit wrap. Here c
(0 to 3) converts the write time into the crossing of the first bit, together with the bit position
p (0 to 11) of the first bit in that crossing. On the right side c assumes a FIFO transfer of three
core cycles, so A and p can be off by up to four bit periods there. A link arriving at its nominal
crossing reports A = D and a small p.

4.4 Fast Commands and Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fast-command word boundary defines the crossing phase. Crossing n of the core starts with the
cycle whose deserialized group carries the first bit of fast-command word n, in slot k = fc_slot
(0 to 3, slot 0 earliest). The output framer places the first bit of an output word in ODDRX2F slot
k of a phase-0 cycle, so the output frame keeps its bit position relative to the experiment's frame
after every relock. The phase is set only while the fast-command receiver is aligned and otherwise
runs freely, so it can jump once when the receiver aligns, while timing_valid is low. The crossing
buffers keep copies of the phase that count on from the timing unit's phase, so they follow such a
jump one cycle late. The board testbench checks in every cycle of every case that a copy differs
only while timing_valid and the buffer's read enable are low.

The commands of word n are presented as one-cycle pulses at phase 0 of crossing n + 2 with
cmd_crossing = n. L1A and RUN_BOUNDARY are presented only while timing_valid is set. BC0 sets the
board crossing counter so that the crossing of its word is 0, and a BC0 that finds the counter at
another value is counted. RESYNC clears timing_valid from its presentation until the next BC0, and
a BC0 in the same word counts as that next BC0. The lanes and the crossing buffers stay in service
through a resync, so the latency after a resync equals the latency before it, and the downstream
units clear their own state on the resync pulse.

The arrival offset D is a 12-bit register whose configuration value is the build parameter. It has
no reset, so it keeps its value through every reset, resync and clock loss. A value of 3,564 or more
is refused. A write of D takes every crossing buffer out of service and restarts every lane of
both sides, so no word is placed with the old D after the crossing in which the write occurs. The
words presented in that one crossing may still follow the old D. The links are back in service
after one realignment.

4.5 Pair Lookup
~~~~~~~~~~~~~~~

The pair-lookup array (pair_array) holds the sixteen units, unit u = 4 s + c for sector s (0 to 3)
and combination c. The combinations are c0 = (I1, O1), c1 = (I1, O2), c2 = (I2, O1) and
c3 = (I2, O2), and a pair is written (inner sector, outer sector). Each unit works through its pair
list in priority order, and each pair gives at most one lookup per crossing because a link carries
one segment per crossing. The pair lists are given in the following table.

======  ======  ======  ======  ======  ======  ======
Sector  P0      P1      P2      P3      P4      P5
======  ======  ======  ======  ======  ======  ======
0       (0,0)   (0,L)   (0,1)   (L,L)   (1,1)   (L,0)
1       (1,1)   (1,0)   (1,2)   (0,0)   (2,2)   none
2       (2,2)   (2,1)   (2,3)   (1,1)   (3,3)   none
3       (3,3)   (3,2)   (3,R)   (2,2)   (R,R)   (R,3)
======  ======  ======  ======  ======  ======  ======

A pair is looked up only when both segment words have bit 11 set. The overflow flag of a segment
word is not read. The entry places the vote in the phi0 map column,
in the unit's sector coordinates,

    col = 32 (k_inner - s) + (inner position >> 5) + phi offset

where k_inner is the sector of the inner segment. A vote in columns 0 to 31 goes to compaction,
except that columns -1 and 0 of sector 0 and columns 31 and 32 of sector 3 are edge columns. A vote
in an edge column goes to the edge port when its pair is one of the sector's four edge pairs and is
dropped otherwise. A vote for any other column is dropped. Neither drop is counted as a truncation.

Each unit keeps two table copies of 2,048 entries, each of two DP16KD in 2048 by 9 mode, so the
array uses 64 DP16KD. The active copy serves two lookups per core cycle through its two ports, so
the six pairs of a crossing are read in its three cycles. The host writes and reads the shadow copy
through its port A. The array's parameters NCURV, DIFF_BITS, DIFF_SHIFT and FINE_BITS have the
ranges 1 to 64, 1 to 10, 0 to 11 and 0 to 5 (at most 11 - DIFF_BITS), and a value outside its range
stops elaboration. The RTL defaults are the earlier 7, 1 and 4, so the image must set them to the
model's values of 8, 2 and 3. An entry whose curvature bin is NCURV or more reads as invalid. The
production image starts with every entry zero, which is invalid, and the host loads the tables.

Times below count core cycles from c0, the phase-0 cycle of the crossing in which xb_words presents
crossing N. P0 and P1 go through the stages of the following table, P2 and P3 one cycle later and P4
and P5 two cycles later.

================================  ==========  ==========================================
Stage                             Cycle       Registered result
================================  ==========  ==========================================
Pair select and difference        c0          difference, fine step, column base
Index, saturation, table read     c0 + 1      DP16KD output
Copy select                       c0 + 2      entry bits 17 to 4, two spill flags
Column and class                  c0 + 3      main, edge or none
================================  ==========  ==========================================

Compaction of the main votes of P0 to P3 takes place in cycle c0 + 5, and the votes of P4 and P5 are
added in cycles c0 + 6 and c0 + 7. The kept votes leave one per cycle in cycles c0 + 6 to c0 + 8, in
priority order from phase 0 on, with the edge votes held over the same three cycles and vote_bx = N.
When none of P0 to P3 gave a main vote, the kept votes of P4 and P5 leave in phases 1 and 2, because
they are classified too late for phase 0. The map sets vote bits by OR, so the order within the
crossing does not matter. Every kept vote and edge vote carries two spill flags (vote_spill and
edge_spill, curvature spill in the upper bit), each the AND of the entry's flag and direction bits.
vote_drop follows with drop_bx = N in cycles c0 + 9 to c0 + 11. The votes
of crossing N therefore fill the crossing two after the one that presented its words, which is
crossing N + 6.

The roles of the two copies change for all sixteen units at one crossing. A RUN_BOUNDARY pulse is
taken when a swap is armed and none is pending. The swap then waits for the crossing in which
xb_bx equals the board crossing of the RUN_BOUNDARY word. In cycle c0 of that crossing the swap
takes effect, and from c0 + 1, the first table read of crossing N, the units use the new tables. The
first crossing looked up in the new tables is therefore the crossing in which the command arrived,
as long as the pulse comes at least one cycle before c0. The link receivers present the pulse at
phase 0 of crossing n + 2 and the words of crossing n in crossing n + 4, six cycles early. A later
pulse is not lost. The swap then takes effect in the first phase-0 cycle, at least two cycles after
the pulse, whose preceding cycle presented a crossing 0 to 1,781 crossings after the command's
(modulo 3,564), and swap_late is set, because the board then differs from the model for the
crossings in between.

The array was synthesized with Yosys and placed and routed out of context with nextpnr-ecp5 at
120.24 MHz, with every port registered and the four DP16KD of each unit fixed on neighboring block
RAM sites. Its figures are given in the following table, where LUT4 counts logic LUTs and each CCU2C
holds two more LUT4 of carry logic.

==============================  =====  =====  =====  ======  ==========
Design                          LUT4   CCU2C  FF     DP16KD  Fmax
==============================  =====  =====  =====  ======  ==========
Unit of sector 0                316    20     289    4
Unit of sector 1 or 2           371    20     251    4
Unit of sector 3                323    20     287    4
Array                           4,726  343    4,544  64
Unit (3, 0), registered ports   321    20     451    4       177.6 MHz
Array, registered ports         4,712  343    5,412  64      154.1 MHz
==============================  =====  =====  =====  ======  ==========

The array takes 5,412 LUT4 with its carry logic, against an estimate of 4,000. A unit is limited by
the DP16KD clock-to-output time in front of its entry register, and the array by the crossing
phase, which comes from one register and reaches every unit. The floorplan keeps the four DP16KD of
a unit on neighboring sites, because the copy select joins both copies in one cycle after the DP16KD
output, and the static placer converges on the tables only when their sites are fixed.

A core reset clears the lookup pipeline and its outputs but keeps both copies, their roles, the arm,
a pending swap with its crossing, the swap count and swap_late, which only configuration clears. A
crossing gives outputs only when rst was low in every cycle from its c0 to the output, so a crossing
cut by a reset gives no votes and a zero vote_drop.

4.6 Vote Compaction and Edge Ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vote is the triple of column, curvature bin and combination. The edge columns are column 0 of
sector 0 with the left guard column -1, and column 31 of sector 3 with the right guard column 32.
They are filled only by the pairs (0,0), (0,L), (L,L) and (L,0) on the left and (3,3), (3,R), (R,R)
and (R,3) on the right, through their own fill port, and are never truncated. A vote of any other
pair that lands in an edge column is dropped and not counted. Both boards at a common edge therefore
see the same votes there and take the same decision.

All other votes pass through compaction. Per unit and crossing at most three votes are kept, the
first three in the pair order P0 to P5, and the rest are dropped and counted in vote_drop[u]. A unit
makes at most six lookups, so vote_drop never exceeds 3. Compaction counts a vote once, before its
spill, and a dropped vote sets no cell.

4.7 Map, Fire and Suppression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell (col, curv) holds four vote bits, one per combination. It has fired when at least three of
the four are set, and q4 is set when all four are. The board-global column is gc = 32 s + col, with
-1 for the left guard column and 128 for the right one.

A vote sets its combination's bit in its own cell. With the column spill flag it also sets the cell
of the next column, with the curvature spill flag the cell of the next curvature bin, and with both
flags the diagonal cell as well, so a vote sets a block of at most 2 by 2 cells. A column spill from
column 31 of sector s sets column 0 of sector s + 1. A vote for the same cell from two pairs of one
combination counts once. The following cells are dropped without effect and without a count:

* a main-port vote for a board-edge column, which only the edge port fills;
* a vote for a curvature bin of NCURV or above, and the curvature spill beyond the last bin;
* the spill of a main vote into the board-edge column 31 of sector 3;
* the spill of an edge vote into column 1 of sector 0;
* every cell of the right guard column.

The spill of an edge vote from the left guard column into column 0 of sector 0 is kept, and so is
the spill of an edge vote of sector 3 from column 31 into the right guard column in the model. The
neighbor board forms the same edge votes, so both boards hold the same bits in their shared
columns.

A fired cell survives unless at least one of its earlier neighbors fired. The earlier neighbors
are (gc-1, curv-1), (gc-1, curv), (gc-1, curv+1) and (gc, curv-1). Guard cells never survive.
Every pair of adjacent cells has one cell among the earlier neighbors of the other, so two adjacent
cells never both survive and a 2 by 2 block holds at most one survivor.

The right guard column cannot change any output of the board, because a cell is suppressed only by
neighbors in lower columns and the spill only goes up. The board therefore drops its votes at the
input, and only the left guard column is held. Column 0 of sectors 1 to 3 takes its lower column
from the fired bits of column 31 of the sector below, and column 0 of sector 0 from the left guard
column.

4.8 Sorting
~~~~~~~~~~~

Each sector sorter orders its survivors by q4 first, then by the phi pair col >> 1 ascending, then
by curvature bin ascending, then by col ascending. It forwards the first four and sets
sector_over[s] when it had more than four. The board sorter orders the up to sixteen sector
candidates by q4 first, then by sector ascending, then in sector order, and forwards the first
four. board_over counts the valid sector candidates beyond four and saturates at 3. Candidates
beyond the number of survivors are all zero.

4.9 Map and Sorter Units
~~~~~~~~~~~~~~~~~~~~~~~~

Each sector has one map unit (map_sector) and one sector sorter (sector_sort), and the board has one
board sorter (board_sort). The map unit holds the crossing's votes as a list rather than as a bit
per cell and combination. A fired cell lacks at most one combination, so it lies in the block of a
vote of combination 0 or 1. These votes are the sources. A column spill from the sector below enters
as a vote in column -1 whose own cell is not part of the map, so the votes of the sector below of
combinations 0 and 1 are sources too. The order (x, k), (x, k+1), (x+1, k), (x+1, k+1) of a block
makes every cell an earlier neighbor of each later one, so a block holds at most one survivor, the
first fired cell of the block. The fired bits, q4 and suppression are computed around every source
by comparing it with every vote, and the result equals that of a full map of vote bits in every
crossing.

Each map unit holds one or two engines (map_engine) over its vote list. The main engine covers
columns 0 to 31 of sectors 1 and 2, columns 1 to 31 of sector 0 and columns 0 to 30 of sector 3.
Sector 0 adds a side engine for its left guard and board-edge columns and sector 3 for its
board-edge column 31. Their votes and sources are given in the following table.

=====================  =====  =======  =======================================================
Engine                 Votes  Sources  Content
=====================  =====  =======  =======================================================
Main, sectors 1 to 3   24     12       own main votes and the main votes of the sector below
Main, sector 0         12     6        own main votes
Side, sector 0 or 3    16     8        edge votes, 4 c + p
=====================  =====  =======  =======================================================

An engine works through its sources in three groups, one per cycle, so its comparison logic is
built for a third of them (four lanes in a main engine of 24 votes). Each lane relates its source to
every vote by column differences of -1 to 2 and curvature differences of -2 to 2, sets the vote bits
of the twelve cells of the window from column x-1 to x+1 and curvature k-1 to k+2 around the source,
fires them, picks the first fired cell of the block and tests it against its earlier neighbors in
the window. A cell in the column below the engine takes the fired bits of that column, which are
column 31 of the sector below, column 0 of the side engine of sector 0, or column 30 of the main
engine of sector 3. A survivor is reported by the first source whose block holds it.

The map unit has the parameters NCURV and EDGE, where EDGE is 0 for sectors 1 and 2, 1 for sector 0
and 2 for sector 3. Its ports are given in the following table. The fields of combination c are at
[5c+4:5c], [6c+5:6c] and [2c+1:2c], of edge vote e = 4c + p at [6e+5:6e] and [2e+1:2e] and of
survivor slot i at [5i+4:5i] and [6i+5:6i]. A spill field holds the curvature spill in its upper
bit and the column spill in its lower bit.

==============  ====  =====  =====================================================================
Port            Dir.  Width  Content
==============  ====  =====  =====================================================================
clk             in    1      core clock
rst             in    1      synchronous reset, active high
phase           in    2      crossing phase
vote_valid      in    4      bit c, combination c presents a main vote in this cycle
vote_col        in    20     column 0 to 31 of each combination's vote, in sector coordinates
vote_curv       in    24     curvature bin of each combination's vote
vote_spill      in    8      spill flags of each combination's vote
below_valid     in    4      vote_valid of the sector below, straight from its pair units
below_col       in    20     vote_col of the sector below
below_curv      in    24     vote_curv of the sector below
below_spill     in    8      vote_spill of the sector below
edge_valid      in    16     bit 4c + p, edge vote of combination c and edge pair p
edge_guard      in    16     bit 4c + p, 1 for the guard column, 0 for the board-edge column
edge_curv       in    96     curvature bin of each edge vote
edge_spill      in    32     spill flags of each edge vote
prev_fired      in    NCURV  fired bits of column 31 of the sector below
last_fired      out   NCURV  fired bits of column 31 of this sector
survivor_valid  out   20     bit i, slot i holds a surviving cell
survivor_q4     out   20     q4 of the cell in slot i
survivor_col    out   100    column of the cell in slot i
survivor_curv   out   120    curvature bin of the cell in slot i
==============  ====  =====  =====================================================================

The edge pairs p = 0 to 3 are (s,s), (s,nb), (nb,nb) and (nb,s), where nb is the edge sector. The
edge port is unused with EDGE = 0, and the below ports and prev_fired of sector 0 and last_fired of
sector 3 are unused. A vote of the sector below is taken only from column 31 with its column spill.
Slots 0 to 2 are the main votes of combination 0 at phases 0, 1 and 2, slots 3 to 5 those of
combination 1, slots 6 to 11 the votes of the sector below in the same order and slots 12 to 19
the edge votes 4c + p of combinations 0 and 1. The slot order carries no ranking, slots 6 to 11 are
empty with EDGE = 1 and slots 12 to 19 with EDGE = 0, and the fields of an empty slot are
undefined. Only surviving cells are reported. Each source slot holds at most one survivor and every
survivor lies in the block of a source, so the slots hold every survivor of the sector.

The sector sorter takes the survivor list and gives four candidates with cand_valid, cand_q4,
cand_col and cand_curv (candidate k at [5k+4:5k] and [6k+5:6k]) and sector_over. Slots with equal
keys keep slot order, which the map unit's output cannot produce. The board sorter takes the sixteen
sector candidates, entry 4 s + j being candidate j of sector s, and the four sector_over bits. Its
outputs are given in the following table.

=================  ====  =====  ==================================================================
Port               Dir.  Width  Content
=================  ====  =====  ==================================================================
board_cand         out   60     candidate k at [15k+14:15k], equal to candidate bits [17:3]
board_over         out   2      valid sector candidates beyond four, saturating at 3
board_sector_over  out   4      sector_over of the same crossing, for the frame and the record
=================  ====  =====  ==================================================================

A board candidate word is {valid, q4, sector, col, curv}, and an absent candidate is zero. The
three units are fixed pipelines without stalls. For the crossing whose main votes are presented in
slot T, that is in core cycles 3T to 3T+2, the port events fall in the cycles of the following
table.

=====================================  ===============  ==========================================
Event                                  Core cycles      Crossing slot and phase
=====================================  ===============  ==========================================
Main votes presented                   3T to 3T+2       slot T, phases 0 to 2
Edge votes held, sampled at 3T+2       3T to 3T+2       slot T, sampled at phase 2
Votes of the sector below sampled      3T to 3T+2       slot T, as they are presented
Engine groups related                  3T+3 to 3T+5     slot T+1, phases 0 to 2
Engine groups picked                   3T+5 to 3T+7     slot T+1 phase 2, slot T+2 phases 0 and 1
last_fired valid                       3T+8 to 3T+10    slot T+2 phase 2, slot T+3 phases 0 and 1
prev_fired used                        3T+8             slot T+2, phase 2
Survivor list valid                    3T+8             slot T+2, phase 2
Survivor list sampled by the sorter    3T+8             slot T+2, phase 2
Sector candidates valid                3T+13 to 3T+15   slot T+4 phases 1 and 2, slot T+5 phase 0
Sector candidates sampled by board     3T+13            slot T+4, phase 1
Board candidates valid                 3T+15 to 3T+17   slot T+5
=====================================  ===============  ==========================================

Inside an engine each group is related in one cycle, its window cells are fired in the next and its
block is picked in the third, so the three groups of slot T finish at phase 1 of slot T+2. Each
lane registers its source and the source's column and curvature steps in the cycle before its
group is related, taking group 0 from the fields that the hold loads in that cycle. The
survivor list is not registered in the map unit. It is formed from the source slots and the column
below in the phase-2 cycle of slot T+2, the one cycle in which the sector sorter samples it, so the
timing at the sorter is that of the map without spill. The sector sorter sorts only the slots its
map unit can fill (12 in sectors 1 and 2, 14 and 20 in the edge sectors). It registers the
survivors at 3T+8, compares every pair of slots once over the three cycles 3T+9 to 3T+11 with a
rotating copy of the list, 70 comparators instead of 190 at 20 slots, and places and selects at
3T+12. The board sorter counts at 3T+13 and places and selects at 3T+14. Map fill, scan and
suppression take slots T and T+1 and two cycles of T+2, the sector sort the rest of slots T+2 and
T+3 and the first cycle of T+4, and the board sort the rest of slot T+4, so the three units
together keep the five crossings that Section 5 allocates to them. A reset clears every vote, flag
and candidate register, so last_fired, survivor_valid and every sorter output are zero from the
cycle after rst is first sampled high. After the release, the first complete crossing is the first
whose phase 0 vote is sampled after it. A crossing cut by the reset is computed from the main votes
that arrived after the release and from its edge votes, which are sampled at phase 2.

The crossing number N, its valid bit (timing_valid at the read) and its good bit (Section 3.6)
travel beside the units in registers only. The pair array takes xb_bx, xb_valid and xb_good at
phase 2 of the crossing in which they are presented and gives them as vote_bx, vote_bx_valid and
vote_bx_good with the votes of slot T, and the trigger core shifts them at phase 0 through five
stages to the record, which presents record_bx, record_good and the board candidates of crossing N
from phase 1 of crossing N + 11. A core reset clears the valid and good bits of every stage. A
resync clears the trigger core's stages in its phase-0 cycle, and the pair array drops the two
crossings it holds and takes in that crossing, so every crossing read before the resync is gone
and none leaves the framer with a number from before the next BC0.

The main engine gives the six votes of the sector below lanes of their own. Those votes always lie
in the column below the sector with the column flag set, which the engine takes as constants, so
synthesis drops most of their window logic. The following table gives the area of the four
sectors and the board sorter in LUT4 sites (LUT4 plus two per CCU2C), from Yosys synth_ecp5
-nowidelut of each flattened sector, before and after these two changes (design 7aa16d9).

============================  ===============  ===============
Unit                          32 bins          35 bins
============================  ===============  ===============
EDGE 0 sector, before         9,099            9,261
EDGE 0 sector, after          6,547            6,803
EDGE 1 sector, after          7,011            7,314
EDGE 2 sector, after          9,919            10,462
Board sorter, after           1,257            1,257
Four sectors and board        31,281           32,639
============================  ===============  ===============

The list form without spill (design 2e9ffd4) took 19,669 LUT4 at 32 bins and 20,150 at 35 bins. The
complete image packed to 66,923 TRELLIS_COMB at 32 bins (80.0 percent of 83,640) and 69,383 at 35
bins (83.0 percent), and to 69,821 at 32 bins once the phase copies and the register-port stages
were kept apart in synthesis (commit 2baf41b). A quarter of the slice halves then sat in carry
chains, 5,310 of them added at packing to bring short chains' carries in and out. Synthesis now
maps adders and compares of up to 8 bits and compares with a constant to LUTs, and the image packs
to 65,428 TRELLIS_COMB at 32 bins (78.2 percent) and 66,279 at 35 bins (79.2 percent), within the
80 percent ceiling (design b7c4c20). The map engines now register each lane's source and its steps
a cycle ahead, so that every relation is one compare with a held field and no held vote carries
step adders, and the image packs to 62,646 TRELLIS_COMB at 32 bins (74.9 percent) and 63,308 at 35
bins (75.7 percent, design 8b7617b). Out of context an
EDGE 2 sector reaches 133.7 MHz at 32 bins and 133.9 MHz at 35 bins (make probe-32 and make
probe-35, seed 1), about 11 percent above the core clock.

4.10 Acceptance Targets
~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact model of Section 12 must find at least 96 percent of the generated tracks above
threshold, with fewer than one fake candidate per hundred crossings when random fake segments fill
5 percent of all 24 slots. The RTL's candidates and truncation records must equal the model's in
every crossing. The model meets the fake target and misses the efficiency target at both map sizes
(Section 12.5).

5 Latency
---------

The latency runs from the first bit of an input word at the pins, at its nominal arrival crossing
N, to the first bit at the pins of the output frame computed from crossing N. It is exactly 32
crossings, which are 96 core cycles and 384 bit periods, plus the fixed delays of the I/O cells and
a term of -1.04 to +2.14 ns set by the phase of the input bits to the edge clock. The frame leaves
383 bit periods after the edge-clock edge that samples the first bit of fast-command word N. That
edge follows the bit at the pin by the DELAYF delay of the stored tap (0 to 3.175 ns) and by the
sampling point within the delayed bit, about half a bit period (1.04 ns) at the center of the eye,
so the term is the DELAYF delay less about 1.04 ns. It stays the same through every reset and resync,
and through every relock as far as the edge clock returns to its phase against the experiment clock
(External Interface Timing Budgets, section 2.3). The latency is allocated as follows, in the order
of the path.

==============================================  =========  ==========
Stage                                           Crossings  Ends after
==============================================  =========  ==========
Deserializer, alignment and crossing buffer     4          4
Pair formation and table read                   1          5
Vote compaction                                 1          6
Map fill                                        1          7
Scan and suppression                            1          8
Sector sort                                     2          10
Board sort                                      1          11
Output crossing buffer                          20         31
Output framer and serializer                    1          32
==============================================  =========  ==========

The output crossing buffer takes the balance, so a change of the pipeline moves no frame. It is
indexed by crossing and releases the candidates of crossing N at a fixed crossing, so the latency
depends neither on synchronizer outcomes nor on link phase. A candidate that reaches the buffer
after its release crossing is a design error, and a monitor counts it. The latency is measured at
the pins by the top-level testbench after reset and after every resync (not yet run).

6 Clocks
--------

6.1 Clock Table
~~~~~~~~~~~~~~~

The board has one experiment clock family, two local PLL clocks and an always-on domain. Every
clock and its source are listed in the following table.

========================  ==========  ===========================================================
Clock                     MHz         Source
========================  ==========  ===========================================================
Experiment reference      40.079      exp_clk_p, LVDS on PCLKT7_1 of bank 7
Local fallback reference  40.000      SRAM PLL CLKOS2
Left and right edge       240.48      edge PLL CLKOP, or the external pair, through ECLKSYNCB
Core                      120.24      left CLKDIVF, half the left edge clock, primary clock
Right word                120.24      right CLKDIVF, half the right edge clock
Ethernet                  125         Ethernet PLL CLKOP
RGMII receive             125         rgmii_rxc from the PHY on PCLKT1_0
SRAM                      133.33      SRAM PLL CLKOP, with CLKOS shifted by 240 degrees
Always-on                 25          osc_25m on PCLKT0_0, no PLL
========================  ==========  ===========================================================

On the local reference the edge clocks run at 240.00 MHz and the core and right word clocks at
120.00 MHz. The constraints set the frequency of exp_clk_p and of the selected reference at 40.08
MHz, of osc_25m at 25 MHz and of rgmii_rxc at 125 MHz. The external build adds ext_clk_l_p and
ext_clk_r_p at 240.48 MHz. nextpnr derives the edge clocks at 240.48 MHz, which reach gearing
cells only, and the core, right word, Ethernet and SRAM clocks. The timing check compares every
clock's constraint with the flow's clock table and requires the derived edge constraints in the
place-and-route log.

6.2 PLLs
~~~~~~~~

Every PLL is set by a fixed divider table, because the phase detector must run at 10 MHz or more
and the VCO between 400 and 800 MHz. The flow's PLL check enforces both and rejects the dividers of
the earlier calculator, which gave 4.45 MHz and 8.33 MHz at the phase detector. The table below
gives the dividers and sites.

============  =========  ==========  ========  =====================  ======  =================================
PLL           Site       Input MHz   CLKI_DIV  Feedback               VCO     Outputs
============  =========  ==========  ========  =====================  ======  =================================
Edge left     EHXPLL_LL  40.08       1         CLKOP, CLKFB_DIV 6     480.96  CLKOP_DIV 2, 240.48
Edge right    EHXPLL_LR  40.08       1         CLKOP, CLKFB_DIV 6     480.96  CLKOP_DIV 2, 240.48
Ethernet      EHXPLL_UR  25          1         CLKOP, CLKFB_DIV 5     500     CLKOP_DIV 4, 125
SRAM          EHXPLL_UL  25          1         CLKOS3 (DIV 32),       800     CLKOP_DIV 6, 133.33.
                                               CLKFB_DIV 1                    CLKOS_DIV 6, 133.33 shifted.
                                                                              CLKOS2_DIV 20, 40.000
============  =========  ==========  ========  =====================  ======  =================================

The SRAM clock outputs are driven from CLKOS with CPHASE 9 and FPHASE 0, which is 4 VCO periods
(5.00 ns) after CLKOP, or 240 degrees at 133.33 MHz. The phase comes from the SRAM timing budget of
Section 9.3, in which every path closes for a shift of 4.1 to 6.2 ns and the earlier 1.875 ns left
a negative write setup margin. In the Trellis routing graph only the PLLs
EHXPLL_LL and EHXPLL_UL reach the left edge clock bridge and only EHXPLL_LR and EHXPLL_UR reach the
right one, so each side's edge PLL is the lower corner PLL of that side. The oscillator enters on
its dedicated pin C17 (PCLKT0_0). The edge PLLs take the selected 40.08 MHz reference of Section
6.3, and they are absent in the external build.

6.3 Reference Select and Edge Clock Path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference of the edge PLLs is the experiment clock or the local 40.000 MHz reference, selected
by one LUT4 in fabric. The architecture, section 4, asks for a DCSC here. nextpnr-ecp5 0.11.1 stops
on an assertion in its router whenever a DCSC output, or logic clocked or driven by one, is routed
toward a PLL reference input, so a DCSC cannot be used. The clock-loss controller moves the select
only while it holds both edge PLLs in reset, which gives the behavior of the DCSC's non-glitchless
mode.
The fabric select adds one LUT and fabric routing to the reference path and some jitter, which the
PLL filters.

The edge PLLs have their reset input enabled (PLLRST_ENA), so the controller can restart them.
Each side's edge clock runs from its PLL's CLKOP through ECLKBRIDGECS (CLK0, select tied to 0) and
ECLKSYNCB (stopped by the controller) to both banks of the side, and then to a CLKDIVF dividing by
2 (reset by the controller). The left divider gives the core clock and the right divider the right
word clock.

The build parameter EDGE_SOURCE selects the edge clock source. With "EXTERNAL", the default and
the production build, the bridges take a 240.48 MHz LVDS pair from an external clock multiplier on
each side (P5/P4 on PCLKT6_1 and N27/N26 on PCLKT2_1), the edge PLLs are absent, and the edge lock
is the multiplier's lock input ext_clk_locked. The controller drives the multiplier's reset
ext_clk_reset_n with the edge PLL reset. With "PLL", the second build, the edge PLLs drive the
bridges. The external build is the production build because the ECP5 data sheet allows a PLL 15
ms to lock, which leaves no room for the relock limit of Section 8.3. The selection cannot be made
at run time through the bridge's second input, because nextpnr routes it on the left side but
cannot route a second source into the right bridge's CLK1.

The multiplier part is not yet chosen. The board relies on the properties in the following table,
whose figures are assumed and must be confirmed with the chosen part.

==================  ==========================================================  ===============================
Property            Requirement                                                 Used by
==================  ==========================================================  ===============================
Output              240.48 MHz on each side, six times the experiment clock     edge clocks, Section 6.1
                    and locked to it, LVDS
Lock time           at most 2 ms from the release of ext_clk_reset_n with the   relock time, Section 8.3
                    reference present (assumed)
Holdover            output kept within 100 ppm of its last frequency (assumed)  output link through a loss,
                    and ext_clk_locked kept high while the experiment clock is  Section 8.2
                    lost, without a short or missing pulse
Free run            after a reset without reference, output near 240.48 MHz     configuration without the
                    and ext_clk_locked high after the lock time (assumed)       experiment clock
Lock indication     low whenever the output is not usable, so the controller    RUN and FALLBACK, Section 8.2
                    can relock on it
Reset               output stopped low and ext_clk_locked low while             PLL_RESET, Section 8.2
                    ext_clk_reset_n is low (26 oscillator cycles, 1.04 us)
Output jitter       at most 50 ps peak to peak (assumed), 2.4 percent of the    link capture, Section 4.1
                    2,079 ps bit period
==================  ==========================================================  ===============================

The capture budget of the links, in which the output jitter takes its share of the eye with the
links' own jitter and the DELAYF tap step, is not yet made.

6.4 Clock Crossings
~~~~~~~~~~~~~~~~~~~

Every clock crossing of the design is listed in the following table, and a crossing outside it is
a defect. Every crossing is in the production top level. The unit documents give the
synchronizers of their own crossings in detail, and the last column names the bound that the
routed delays of each row must meet.

=====================  =====================  ==================================  ==================================================  ====================
From                   To                     Data                                Method                                              Bound
=====================  =====================  ==================================  ==================================================  ====================
Right word             Core                   aligned right-side words            one FIFO of 16 words per link, Gray pointers        Gray, FIFO data 1
                                                                                  through two-flop synchronizers, then the crossing
                                                                                  buffer
Core                   Right word             restart per link, counter clear,    four-phase request and acknowledge handshake        two-flop, fields 2
                                              D
Right word             Core                   link status records                 handshake, the core sends a link index and the      two-flop, fields 1,
                                                                                  right side answers with that lane's record          fields 2
Right word             Core                   swept flags of the right lanes      two-flop synchronizers of levels, each flag held    two-flop
                                                                                  until its lane's hand-over
Right word, core       Core, right word       FIFO flush request and              levels through two-flop synchronizers               two-flop
                                              acknowledge
Always-on              Right word             core reset                          reset synchronizer                                  reset
Edge clocks            Word clocks            link bits                           inside IDDRX2F and ODDRX2F                          gearing
Experiment pin         Always-on              clock presence                      divide by 16, two-flop synchronizer, edge counter   two-flop
Always-on              Core                   core reset                          reset synchronizer                                  reset
Always-on              Core                   board_valid (the run level),        two-flop synchronizers of levels, one register      two-flop
                                              quiet request, align_deadline       for the three
Core                   Always-on              timing_valid, links_ready, lanes    two-flop synchronizers of levels                    two-flop
                                              parked
Edge lock              Always-on              PLL lock or ext_clk_locked          two-flop synchronizer                               two-flop
PLL locks              Always-on              Ethernet and SRAM PLL locks, for    two-flop synchronizers                              two-flop
                                              the LOCKS register
Always-on              Ethernet               bridge open                         two-flop synchronizer of a level                    two-flop
Ethernet               Always-on              always-on register accesses,        four-phase handshake, fields held while the         two-flop, fields 2
                                              DOMAIN_RESET                        request is high (aon_regs)
Always-on              Core, right word,      host domain resets                  OR-ed into the reset synchronizer requests          reset
                       SRAM, Ethernet, RGMII
                       receive
Always-on              Clock cells            select, PLL reset, ECLK stop,       direct, sequenced with the synchronized lock        sequenced
                                              divider reset
Ethernet PLL lock      Ethernet, RGMII        Ethernet and receive resets         reset synchronizers                                 reset
                       receive
SRAM PLL lock          SRAM                   SRAM reset                          reset synchronizer                                  reset
Ethernet               Core                   register transfers, up to 64 write  tagged four-phase handshake with timeout, words in  two-flop, fields 2
                                              words                               a RAM written before the request rises (Register
                                                                                  Engine and Bridge, section 4)
Core                   Ethernet               acknowledges, read words, core      the same handshake, reset mark held until seen      two-flop, fields 2
                                              reset mark
Core                   Ethernet               acknowledge tag and flush flag      the same handshake, compared and registered in      fields 2
                                                                                  every Ethernet cycle, used one cycle after the
                                                                                  level's second stage
Core                   Ethernet               event records                       dual-clock DP16KD derandomizer with Gray pointers   Gray
                                                                                  and the flush handshake (L1 Pipeline and Readout)
Core, Ethernet         Ethernet, core         refused-L1A total, flush request    toggle handshake, two-flop synchronizers            two-flop, fields 2
                                              and acknowledge
Ethernet               Core                   readout enable                      two-flop synchronizer of a level                    two-flop
Core                   SRAM                   spy words, 144 bits per crossing    dual-clock DP16KD FIFO with Gray pointers and       Gray, two-flop
                                                                                  flush
SRAM                   Core                   capture start, stop and selection   levels through two-flop synchronizers, selection    two-flop
                                                                                  held while a capture runs
Ethernet               SRAM                   spy register accesses               toggle handshake, one word per access (SRAM Spy,    two-flop, fields 2
                                                                                  section 6)
SRAM                   Ethernet               spy port closed, FIFO flushing      two-flop synchronizers of levels                    two-flop
RGMII receive          Ethernet               received frames                     receive buffer in DP16KD with Gray-coded            Gray, two-flop
                                                                                  committed and released addresses, flush handshake
RGMII receive          Ethernet               receive counter events              toggles through two-flop synchronizers              two-flop
PHY pins               Ethernet               phy_int_n, MDIO input               two-flop synchronizers                              two-flop
Right word             Ethernet               right word reset level              two-flop synchronizer, for DOMAIN_STATUS            two-flop
=====================  =====================  ==================================  ==================================================  ====================

The bounds are defined in the following table. A path's delay runs from the launching clock pin
through the clock-to-output delay, routing and logic to the capturing pin, with its setup time,
and is taken from the routed SDF of the run. No credit is taken for the delay of the level that
a bound counts from, and T is the period of the capturing clock at its constrained frequency.

==============  =========================================================================================
Bound           Rule
==============  =========================================================================================
two-flop        The first stage is fed by one register or pin, with no logic that merges a second
                signal, and the path is at most T. The first stage drives the second stage alone and
                leaves it at least T/2 to settle.
Gray            Each pointer bit as two-flop. The skew between the bits of one pointer, latest arrival
                less earliest, is at most the shorter period of the two clocks, so a reader never sees
                two bits of one change apart from a third.
FIFO data n     A word written in one clock and read in the other arrives at the reading register within
                n times T. The right-side FIFO registers the entry at its read pointer and the one after it
                from distributed RAM in every cycle. An entry is taken at the edge where the second
                synchronizer stage shows its write, one period after the first stage took the write
                pointer, so n is 1. The RAM's write-clock-to-output delay is taken as 0.72 ns,
                because nextpnr-ecp5 0.11.1 gives none.
fields n        A field held from the rise of its level until the answer arrives at its register within
                n times T. Fields taken after the level's second stage have n of 2, as have the
                acknowledge tag and flush flag of the register bridge, which are compared and registered
                in every cycle and used one cycle after the second stage. The link index of the status
                handshake is compared and registered in every cycle and has n of 1.
reset           The request is a register, or an OR of registers and lock levels in one LUT, and reaches
                only the asynchronous set inputs of the two synchronizer stages, within one period of the
                requesting clock. The release passes both stages of the capturing clock.
sequenced       The control is driven by one always-on register, directly or through the reference
                select, within one always-on period (40 ns). The controller moves consecutive relock steps
                at least one cycle apart (Section 8.2).
gearing         No fabric path. The edge clock of every IDDRX2F and ODDRX2F comes from an ECLKSYNCB and its
                word clock from the CLKDIVF that the same ECLKSYNCB drives.
==============  =========================================================================================

Four levels are formed from two registers of their source clock and are shown glitch-free instead
of coming from one register. The request of the link handshake is decoded from its two-bit state,
and no transition into or out of WAIT passes through WAIT, so the request changes once at each
transition. The register bridge's core reset level is the core reset ORed with the reset mark,
which is high whenever the reset falls (Register Engine and Bridge, section 4). The spy FIFO's
flush call and flush request each OR a side's reset with a flag that the reset sets. Every other
level comes from one register.

Words that cross inside a DP16KD have no fabric path for the check to time: the register bridge's
request and answer words, the event records, the spy words and the received frames. Each of them is
read only after the level or pointer that announces it has passed its synchronizer, and the
DP16KD's own write-to-read time between its two clocks is not modelled by nextpnr-ecp5 0.11.1.

The check (flow/check_crossings.py, make board-crossings) finds every path between two clock
domains in the routed netlist, matches it to one entry of the crossing list (flow/crossings.csv),
which names the cells of each row, and checks it against the row's bounds. A row whose paths are
not found, a path that matches no row and a list that disagrees with this table each fail it.

6.5 Hold Between Clocks
~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11.1 checks hold within each clock net. It applies the delay between two clocks of
one common driver with the wrong sign, and it checks no pair of clocks without one. The hold of
the classes below is therefore checked on the routed SDF (flow/check_hold_sdf.py, make
board-hold-sdf), with the clock relationships given in the following table.

=================================  ====================================================  ====================================================
Clocks                             Relationship                                          Check on the routed SDF
=================================  ====================================================  ====================================================
Registers of one clock root,       one clock, edges at the same time apart from each     hold on every register pair, with the routed
including clocks derived in        pin's insertion delay                                 insertion delay of each clock pin
fabric
Edge clock and its word clock      the word clock is the edge clock divided by two in    gearing rule of Section 6.4 for every IDDRX2F and
                                   the CLKDIVF, aligned by the relock sequence           ODDRX2F, and hold of the word-clock paths into and
                                                                                         out of each cell
Core and right word clock          same frequency, no phase relation, from two           none, every path is a crossing of Section 6.4
                                   separate edge clocks
Clock block controls               moved by the always-on controller in the order of     each earlier step arrives before the later one can,
                                   Section 8.2                                           in always-on cycles (flow/relock_order.csv)
RGMII receive                      rgmii_rxc from its pin, data from the PHY centered    receive cells clocked from the pin through the
                                   on its edges (RGMII and MDIO Timing at the Pins)      primary clock only and fed by their own pads, and
                                                                                         hold within the receive clock
Any other pair of roots            no relation                                           none, every path is a crossing of Section 6.4
=================================  ====================================================  ====================================================

nextpnr-ecp5 0.11.1 gives the primary clock network, the ECLKSYNCB, the CLKDIVF and the I/O cells'
pin paths no delay, and fixed figures of 0.5 ns clock-to-output, 0.1 ns setup and no hold to the
IDDRX2F and ODDRX2F. Hold within the gearing cells and at the receive pins is therefore not judged
from routed delays. It rests on the clocking rule, which the device's gearing and receive
interfaces assume, and on the pin budgets of the interface documents.

7 Resets
--------

Each domain has its own reset. It is asserted at once, without waiting for a clock, so a domain
whose clock is stopped enters reset immediately, and it is released after two edges of the domain's
own running clock. The units sample it as a synchronous reset. No port accepts a transfer while the
logic behind it is in reset, and the register bridge answers an access to a domain in reset with
DOMAIN_IN_RESET. The reset of each domain alone acts as given in the following table.

==========  ================================  ============================================  ===================================
Domain      Reset from                        Clears                                        Keeps
==========  ================================  ============================================  ===================================
Always-on   configuration only                controller state and counters, restart on     nothing
                                              the local reference
Core        clock-loss controller, later      datapath pipelines, crossing buffers (out     D, the fast-command tap and its
            also the host                     of service), left lanes (realign from tap     commissioned flag, both table
                                              0), left-side and timing counters,            copies, their roles, the swap arm,
                                              timing_valid until the next BC0, the dead     a pending swap, the swap count and
                                              and late flags, the rejoin and deadline       swap_late, the wanted flags,
                                              counts. The settle timer restarts. The        configuration
                                              right-side FIFOs flush, and the right lanes
                                              restart through the control handshake.
Right word  the core reset, through its own   right lanes (realign from tap 0), their       the left side, the timing and
            synchronizer                      counters and swept flags. The FIFOs flush,    everything the core reset keeps
                                              and the right crossing buffers leave
                                              service after six quiet cycles.
Ethernet    Ethernet PLL lock, later also     MAC, protocol state and stored response.      core, its clocks and every other
            the host                          The session number changes.                   domain
SRAM        SRAM PLL lock                     spy controller and FIFO sides                 SRAM contents, every other domain
RGMII       Ethernet PLL lock                 receive logic and the receive FIFO's write    every other domain
receive                                       side
==========  ================================  ============================================  ===================================

The IDDRX2F gearboxes of each side have a reset of their own, applied with the CLKDIVF reset in the
relock sequence together with the logic reset of the side. It is kept apart because the IDDRX2F
reset clears the gearbox outputs at once, while a logic reset alone stops the lanes at a clock edge,
so no truncated word enters a buffer or a FIFO and words already in a FIFO are complete and still
placed. The fast-command receiver realigns its rotation at the stored tap after a core reset. The
pair array accepts no host request while its reset is high, and a request accepted before the reset
still gets its response.

A reset on either side of a dual-clock FIFO requests a flush from the other side. For the
right-side link FIFOs the core side raises a flush request, the right side stops writing at the next
word boundary, clears its pointer and acknowledges, and both ports reopen when request and
acknowledge have both returned low. No FIFO port accepts a word while either side is in reset or
flushing. The event and spy FIFOs follow the same rule at a record boundary. Every event record
starts with a marker, the event number and its length, and L1 accepts refused while the readout is
closed or full are counted in the next event header.

A RESYNC command clears timing_valid until the next BC0, and the downstream units clear their own
state on the resync pulse, the crossings read before it included (Section 4.9). The link lanes and the crossing buffers stay in service, and D, the
tables and the fast-command tap are kept, so the latency after a resync equals the latency before
it.

Each reset is to be tested alone, in mid-traffic, with an access in the first cycle after it ends.
The link receivers' scenario run covers a right-side reset in mid-traffic with a status read during
it, a core reset, a resync and a write of D. The other domains' cases are not yet run.

8 Clock Loss and Relock
-----------------------

8.1 Clock Presence
~~~~~~~~~~~~~~~~~~

The clock-loss controller runs in the always-on domain on the 25 MHz oscillator, and only
configuration resets it. It watches the experiment clock pin through a divide-by-16 counter in the
experiment clock's own domain, followed by a two-flop synchronizer and an edge counter. Its
thresholds are given in the following table.

=========================  ================  =======================================================
Item                       Value             Meaning
=========================  ================  =======================================================
Window                     1,024 cycles      40.96 us
Good window                98 to 107 edges   nominal 102.6, so 38.28 to 41.80 MHz are accepted
Present                    25 good windows   1.024 ms without a break
Missing                    32 cycles         1.28 us without a rising edge, clears the good count
=========================  ================  =======================================================

8.2 Sequence
~~~~~~~~~~~~

The controller steps through the states in the following table. A cycle is 40 ns, and a state
that waits for STEP leaves after 9 cycles.

=========  =====================================================  ======================================================
State      Action                                                 Leaves
=========  =====================================================  ======================================================
START      none                                                   after 1 cycle, to PLL_RESET
PLL_RESET  edge PLL reset, edge clocks stopped, dividers and      after 26 cycles (1.04 us), to PLL_LOCK
           core in reset. The reference select moves in the
           third cycle.
PLL_LOCK   PLL reset released                                     on synchronized lock after at least 9 cycles, to
                                                                  ECLK_OFF. After 500,000 cycles (20 ms), to PLL_RESET.
                                                                  On a missing clock, see below
ECLK_OFF   none                                                   after 9 cycles, to DIV_RESET
DIV_RESET  divider reset released at the end                      after 9 cycles, to ECLK_ON
ECLK_ON    edge clocks started, park request withdrawn, core      after 9 cycles, to FALLBACK on the local reference,
           reset released at the end                              else to ALIGN
ALIGN      waits for timing_valid and links_ready                 when both are set, to WAIT_BC0. From 125,000 cycles
                                                                  (5 ms) after the entry on, to PLL_RESET whenever
                                                                  timing_valid is low. On a missing clock, see below
WAIT_BC0   waits for the first BC0                                on BC0, to RUN. After 5,000 cycles (200 us), to ALIGN.
                                                                  On a missing clock, see below
RUN        board_valid 1, register bridge open                    on a lost edge lock, to PLL_RESET. On a missing clock,
                                                                  to PLL_RESET in the PLL build and to FALLBACK in the
                                                                  external build
FALLBACK   board_valid 0, register bridge open                    on a lost edge lock, to PLL_RESET. When the experiment
                                                                  clock is present, to SWITCH
SWITCH     output lanes parked                                    when the lanes are parked and at least 9 cycles have
                                                                  passed, or after 65 cycles (2.6 us), to PLL_RESET
=========  =====================================================  ======================================================

In the trigger board ALIGN waits for the fast-command receiver's timing_valid, which rises at the
first BC0 once the receiver is aligned, and for links_ready, which the link receivers set while
every segment link is in service or declared dead (Section 4.2). WAIT_BC0 waits for timing_valid as
well, so it passes in one cycle after ALIGN. The skeleton has no word alignment. It takes the
fast-command link as aligned while bits [11:8] of the word at its one fixed word phase read 1011,
and it holds links_ready high. Its LEDs, RGMII pins and output data are placeholders, and its
forwarded clock stays high for 10 bit periods once after each core reset.

The alignment deadline align_deadline is a level of the controller. It rises ALIGN_DEADLINE =
100,000 cycles (4.0 ms) after the first entry into ALIGN since the last PLL_RESET and stays high
through ALIGN and WAIT_BC0, a return from WAIT_BC0 to ALIGN included. It falls in the cycle in
which the controller enters RUN or leaves for PLL_RESET or FALLBACK, and it is low in every other
state. It reaches the core through the same two-flop synchronizer as board_valid. At the deadline
the link receivers declare every link still out of service dead, so links_ready follows within a
few core cycles and the board enters RUN with the missing links reported. A link that was in
service before the relock is therefore waited for until the deadline, and never longer. The ALIGN
timeout, 1 ms after the deadline, leads to PLL_RESET only while timing_valid is low, so a missing
segment link never restarts the relock. A missing fast-command link does, because the crossing
counter, the phase and the output rotation all come from it.

In the external build the multiplier keeps its output and its lock through a loss of the
experiment clock (Section 6.3). When RUN, ALIGN or WAIT_BC0 sees a missing clock with the edge lock
still high, the controller clears board_valid, counts the loss, opens the register bridge and
enters FALLBACK. The edge clocks, the dividers and the core keep running, so the output lanes and
the forwarded clock go on without a gap, and every frame carries board_valid = 0 from the crossing
in which the core sees the level fall, or goes on carrying it after a loss during the relock. A
missing clock in PLL_LOCK, after the switch back, leaves the controller in PLL_LOCK, and so does a
loss in SWITCH, which moves on to PLL_RESET and PLL_LOCK. The multiplier's reference is the
experiment clock in either case, so a second reset would only add a second lock after the clock's
return. The lock timeout still applies. Once the multiplier reports lock, on the returned clock or
on its own reference, the sequence goes on to ALIGN, which falls back at once if the clock is still
missing.

The fast-command link is dead during the loss, so its receiver unlocks and searches the rotation.
The output framer keeps the rotation of the receiver's last alignment through the search and takes
a new one only when the receiver aligns again, so every forwarded clock period stays one crossing
through the loss. An alignment moves the word boundary of the lanes through the rotation and the
crossing phase, and the timing unit takes the new slot in the same cycle as the new phase, so the
framer sees one move. The forwarded clock takes its boundary from
the present rotation and phase, not from a register, so no edge falls on the old boundary after a
move. It completes its high half of six bit periods, stays low and rises at the first new
boundary that lies at least 16 bit periods after its last rising edge, and every later edge is on
the new boundary. A move that comes while the clock runs regularly therefore gives one period of
16 to 27 bit periods (1.33 to 2.25 crossings) and no short pulse, and a move that leaves the
boundary where it was keeps the regular period. Two moves in different cycles, where the second
comes while the clock waits, would give up to 35 bit periods (2.92 crossings), because the second
move comes at most 24 bit periods after the last rising edge and its first boundary at most 11 bit
periods later. The timing unit never presents them, and the framer's unit bench keeps them as a
case of the framer alone. A move of the phase reaches the lanes after the rotation's delay of
up to 11 bits, so the first rising edge after it can mark a torn word. All of this happens while
board_valid is 0. After a core reset the forwarded clock stays low and rises at the first boundary,
so the relock's realignment and the restart after the switch back leave no short pulse either.

In the PLL build, and in both builds on a lost edge lock, a loss in RUN makes the controller
assert the edge PLL reset and the core reset at once, close the bridge, clear board_valid and count
a loss of the clock. Two cycles into PLL_RESET it selects the local reference. The board then
relocks on the local reference and waits in FALLBACK, where the output link runs with board_valid
= 0. A lost edge lock in FALLBACK restarts the same relock. In the PLL build, if the clock is lost
while the controller locks or aligns on the experiment clock (PLL_LOCK, ALIGN, WAIT_BC0), it
returns to PLL_RESET on the local reference at once instead of waiting for the lock or alignment
timeout, and the external build does the same in ALIGN and WAIT_BC0 when the edge lock is low as
well. These returns are not counted as losses. At configuration the sequence starts on the local
reference, so the output link runs with board_valid = 0 until the experiment clock is present and
the board reaches RUN. The controller counts every entry into RUN, every counted loss and every
entry into RUN with align_deadline high in 8-bit counters (CLOCK_COUNTS).

Every entry into PLL_RESET raises the edge PLL reset with the state, so the reset, and with it
ext_clk_reset_n, is asserted exactly while the controller is in PLL_RESET, for 26 cycles (1.04 us),
and at configuration from the start. The reference select moves only in PLL_RESET, two cycles after
the edge PLL reset is asserted, so an edge PLL never runs while its reference switches.

Before the planned switch back, SWITCH sends a park request, synchronized to the core clock, to the
output framer. The framer parks every lane and the forwarded clock low from the first output word
boundary at which the forwarded clock may rise, so the last high half of six bit periods and the
last word both leave whole, and it parks slot by slot inside the ODDRX2F group. Its parked level is
the acknowledge that SWITCH waits for, synchronized, so the stop leaves no short pulse on the
forwarded clock. Only a core reset ends the park. The core reset of PLL_RESET, released at the end
of ECLK_ON, releases the lanes, and ECLK_ON withdraws the request. The skeleton parks its lanes at
its crossing boundary, which is its word boundary.

While the edge clocks are stopped, from PLL_RESET to ECLK_ON, the output lanes and the forwarded
clock stop as well. In the external build this happens only at configuration, on the planned switch
back to the experiment clock and after a lost edge lock, never during a loss of the experiment
clock. The switch back still resets the multiplier and stops the edge clocks, because the
multiplier must lock onto the returned clock in a known phase and its lock indication, held high
through the holdover, cannot show when it has done so. The receiver of the output link must treat
a missing forwarded clock as an invalid frame. The register bridge is open in RUN and in FALLBACK
and closed in every other state, so it is closed before any clock stops.

8.3 Relock Time
~~~~~~~~~~~~~~~

When the clock returns, the links must relock and realign within 10 ms without the host. The time
of each step from the clock's return, with the controller waiting in FALLBACK, is given in the
following table for both builds. RUN follows either when every segment link is aligned, at the
latest at the bound of the alignment, or at the deadline with the links that are still missing
declared dead.

================================  =============================  ==============  ===============
Step                              Source                         PLL build       External build
================================  =============================  ==============  ===============
Presence                          25 good windows plus one       1,064.96 us     1,064.96 us
                                  partial window
Switch                            SWITCH, at most 65 cycles      2.60 us         2.60 us
Edge PLL reset                    PLL_RESET, 26 cycles           1.04 us         1.04 us
Edge lock                         lock time plus synchronizer    15,000.08 us    2,000.08 us
Edge clock stop, divider reset,   27 cycles                      1.08 us         1.08 us
edge clock start
ALIGN entry                                                      16.07 ms        3.07 ms
Link alignment, bound             Section 4.2, both sides in     1,626.4 us      1,626.4 us
                                  parallel
links_ready to RUN                synchronizer, ALIGN and        0.25 us         0.25 us
                                  WAIT_BC0
RUN at the bound                                                 17.70 ms        4.70 ms
Deadline                          ALIGN_DEADLINE, 100,000        4,000.00 us     4,000.00 us
                                  cycles
RUN at the deadline                                              20.07 ms        7.07 ms
================================  =============================  ==============  ===============

The alignment bound is that of one side in Section 4.2, 195,564 core cycles, and it includes the
first lane's sender crossing from the orbit wrap, at most 89.2 us.
The fast-command receiver aligns within 17 us and raises timing_valid at the first BC0, at most one
orbit later, so its BC0 lies inside the alignment and adds nothing. The last row allows 5 core
cycles for the deadline to reach the link receivers and for links_ready to be registered, 3
oscillator cycles for its synchronizer and 2 for ALIGN and WAIT_BC0. The switch normally ends after
9 cycles (0.36 us), and the table uses its bound.

The PLL build uses the maximum lock time of the ECP5 data sheet, 15 ms, and misses the 10 ms limit
before any alignment. It stays a known issue. The external build uses an assumed lock time L = 2 ms
for the external multiplier, to be confirmed with the chosen part. It enters RUN 4.70 ms after the
return when every link aligns within the bound, and 7.07 ms after it when a link is still missing
at the deadline. The deadline path sets the longest multiplier lock the production build
tolerates: 10 ms less 5,070.01 us for the other steps, so L may reach 4.92 ms. A sender that returns
later than about 2 ms before the deadline is declared dead at the deadline and rejoins when its
lane has aligned. The ALIGN timeout lies 1 ms after the deadline, so a fast-command link that is
still missing at the deadline holds the board in ALIGN up to 8.07 ms at L = 2 ms, and one that is
missing at the timeout starts the relock again and misses the limit.

A second loss during the relock does not add a multiplier lock in the external build. A loss in
ALIGN or WAIT_BC0 falls back as from RUN, so the table applies again from the last return. A loss
in SWITCH or PLL_LOCK leaves the controller in PLL_LOCK with the multiplier in reset or locking on
the returned clock. ALIGN then follows the last return by at most one lock and 27 cycles, without
the presence wait, or the controller reaches FALLBACK through ALIGN if the multiplier locks on its
own reference before the return, and the table applies again. The worst start is therefore the
table's, in both cases with one multiplier lock after the last return.

If the clock returns while the controller is still locking on the local reference, after
configuration or a lost edge lock, the presence wait is hidden, but the rest of that lock adds up
to one more lock time. ALIGN is then entered 2 L + 6.00 us after the return, 30.01 ms in the PLL
build and 4.01 ms in the external build, and RUN at the deadline follows at 8.01 ms in the external
build. For this start the limit holds up to L = 2.99 ms. The production build therefore meets the
limit with a multiplier that locks within 2.99 ms, and within 4.92 ms when the clock never returns
during a lock on the local reference.

The external build also rests on the holdover of the multiplier in Section 6.3. The select of
Section 6.3 does not reach it, so the multiplier must keep an output and its lock on its own
reference while the experiment clock is lost. Without that, the controller cycles between PLL_RESET
and the lock timeout, the edge clocks stay stopped and no output frame is sent until the clock
returns. The skeleton testbench runs the external build with a model that has this holdover and a
lock time of 2 us. Through a loss of 8.4 us its forwarded clock keeps 40.079 MHz, its longest
period is 24,951 ps, and neither the core reset nor the edge clock stop is asserted (make skel-tb,
variant external). The model's lock time stands in for the assumed 2 ms. The controller's rules for
a loss during the relock, the deadline and the ALIGN timeout are checked in both builds with
shortened timers by the always-on testbench (make aon-tb, tb/skeleton/README.rst, section 10).

The relock was measured at the pins at the design's own settings, with no shortened window, under
Verilator (make relock-run, tb/relock/README.rst), on the RTL of c45ebfd. The experiment clock
stops in mid-traffic and returns, and the times in the following table are counted from its last
return to the first frame with board_valid, from which on every frame flagged valid equals the model.

===============  =============================================================  ==========
Case             Stimulus                                                       Relock
===============  =============================================================  ==========
alive            every link alive, time base shifted at the return              4.64 ms
dead             link 0 dead from configuration                                 4.59 ms
bound            every eye at the low end of the taps, the first lane waiting   4.66 ms
                 nearly an orbit for its wrap
late03           senders back 0.3 ms after the return                           4.63 ms
late34           senders back 0.33 ms after the entry into ALIGN                4.96 ms
late4            senders back 4 ms after the return                             5.49 ms
second_loss      a second loss 17 us into ALIGN                                 4.57 ms
lock_loss        a second loss in PLL_LOCK                                      4.65 ms
rejoin           link 14 silent past the deadline, declared dead, rejoining     7.06 ms
pll              PLL build, 15 ms lock                                          17.65 ms
===============  =============================================================  ==========

Latency is 32 crossings before and after in every case. In bound each side took 192,303 to 192,330
core cycles against the bound of 195,564 of Section 4.2.

9 Memories
----------

9.1 Block RAM
~~~~~~~~~~~~~

The block RAMs are allocated as follows. The counts are those of each unit's own synthesis, and
the packed image of the integrated top level at commit 4aa0c4c holds 101 DP16KD of 208 (49
percent).

================================================  ======  ==============================================
Use                                               DP16KD  Derivation
================================================  ======  ==============================================
Pair tables                                       64      16 units x 2 halves x active and shadow
L1 pipeline                                       12      512 crossings x 432 bits in 512 by 36 mode
Event derandomizer, core to Ethernet              12      128 records of four 432-bit rows
Spy FIFO, core to SRAM                            5       512 entries of 144 bits and a gap mark
Ethernet receive buffer                           2       4,096 bytes, also the RGMII clock crossing
Register engine, bridge and counter totals        6       request slots, response buffers, bridge
                                                          words, counter totals
Flash page buffer                                 1       256 bytes
================================================  ======  ==============================================

The readout has no transmit buffer, because each datagram is sent straight from the derandomizer,
and the spy readback crosses one word at a time by handshake, without a FIFO.

9.2 L1 Pipeline
~~~~~~~~~~~~~~~

The L1 pipeline keeps one row per crossing for 512 crossings, indexed by N mod 512. A row holds the
following fields, 408 of the 432 bits that twelve DP16KD give in 512 by 36 mode.

=======================  =====  ==========================================================
Field                    Bits   Content
=======================  =====  ==========================================================
Segment words            288    the 24 words of crossing N, which include the overflow flags
Output frame             72     F of crossing N, with board_valid, N mod 128 and board_over,
                                built from the record
vote_drop                32     sixteen 2-bit counts
sector_over              4      one bit per sector
Board crossing           12     bx of the row
=======================  =====  ==========================================================

The candidates of crossing N are complete in crossing N + 11 (Section 5), and the row is written in
crossing N + 12, so that a record up to seven crossings early or one crossing late still lands in
its row. The row's frame is built as the output framer builds it, with board_valid = 1 only when
the record's good bit and the controller's board_valid at the record, in phase 1 of crossing N +
11, are both set. The framer takes the controller's level when the frame leaves, in crossing N +
29, so the two copies can differ in the up to 18 crossings whose record lies before a fall of
board_valid (a loss, a core reset or a resync) and whose departure lies after it. The row then
shows board_valid = 1 and the candidates of a frame that left with board_valid = 0 and none. A rise
of board_valid makes no difference, because a crossing read before it is not good. The row stays readable until crossing N + 524 writes the row of crossing N + 512. An L1
accept decoded in board crossing A with an L1 latency of L crossings reads the rows of crossings A -
L - 3 to A - L. The event builder reads the oldest within M = 4 crossings of A for an isolated L1A
and M = 7 with a full queue of four, so the largest L1 latency served is 516, or 513 in the worst
case, above the 500 that L1_LATENCY accepts. The event builder, the derandomizer, the record and
datagram formats and the flush are given in the readout document (L1 Pipeline and Readout).

9.3 Spy
~~~~~~~

The spy captures 12 selected links, 144 bits per crossing, as two 72-bit words in two 512K by 36
synchronous SRAMs that share address and control. It writes 80.16 million words per second, 60.1
percent of the 133.33 MHz SRAM clock, inside the 70 percent budget. The SRAMs hold 262,144
crossings, 6.54 ms or 73.6 orbits. The SRAMs are pipelined ZBT parts whose clock enable, byte
writes and output enable are tied active on the board. Spy readback addresses the SRAM directly,
so a repeated read returns the same words. The capture, the controller, the register port, the
SRAM type and the timing budget at 133.33 MHz at the pins, with the assumed figures of the part
marked, are given in the spy document (SRAM Spy).

10 Flash Images and Reload
--------------------------

The QSPI flash (128 Mbit assumed) holds two images and the fallback jump that the ECP5
configuration engine reads when a load fails. The layout is given in the following table.

=====================  ========================  ========================================================
Region                 Addresses                 Content
=====================  ========================  ========================================================
Working image          0x000000 to 0x3FFFFF      power-up image, BOOTADDR 0
Golden image           0x400000 to 0x7FFFFF      fallback image, BOOTADDR 0
Unused                 0x800000 to 0xFFFEFF      none
Fallback jump          0xFFFF00 to 0xFFFFFF      jump to 0x400000, read when a load fails
=====================  ========================  ========================================================

At power-up the configuration engine loads the working image from address 0. When that load fails
it reads the jump from the last 256 bytes and loads the golden image. Both images carry BOOTADDR 0,
so a reload that the host requests through a register, which pulls reload_n to PROGRAMN, loads the
working image. The golden image never requests a reload by itself. A corrupt working image
therefore leaves the board in golden with Ethernet up, and a good board triggers after a power cut
without the host.

The host writes flash pages through the register protocol. The flash clock leaves through USRMCLK
on the dedicated configuration clock pin. The ecpmulti tool of this tool set does not write the
fallback jump, because its golden option is not implemented, so the project's assembler
(flow/flash_image.py) builds the image and checks it. The controller, its protection of the golden
image and the jump, the reload and the assembler are given in the flash document (Flash Controller,
Reload and Flash Image). The trigger board image of commit 2577124 packs to 2,076,077 bytes, 49.5
percent of its 4 MiB region, or 966,447 bytes compressed.

11 Register Protocol over UDP
-----------------------------

The host reaches the board's registers, tables and spy memory through a request and response
protocol over UDP on the RGMII port, and each datagram carries one operation. The protocol engine
in the Ethernet domain checks each request against a session number and the sequence number of the
last request it executed, and it keeps the response of that last request, so a repeated request is
answered again without being executed twice. Core registers are reached through the register
bridge. One host talks to the board at a time. The rules of this section were model-checked in
Murphi before any RTL was written, and the Python reference in proto/ implements them. The RTL of
the protocol engine, the bridge and the register blocks is described in the register engine
document (Register Engine and Bridge), which also lists the points that this section leaves open
and how the RTL decides them. The Python reference uses a small register map of its own, 16 scratch words from address 0 and the
swap control at address 32'h0000_0100, where a write of bit 0 arms or disarms the swap and a read
returns {active table, armed} in bits [1:0]. The board's map is given in the interface document
(Track Trigger Board Interface, section 3).

11.1 Datagrams
~~~~~~~~~~~~~~

All fields are sent MSB first, byte 0 of the UDP payload first. A request is a 96-bit header H
followed by data words, as given in the following table.

=========  ========  =================================================
Bits of H  Field     Content
=========  ========  =================================================
[95:80]    magic     16'h4C31
[79:64]    session   session number the host expects
[63:48]    sequence  sequence number, 1 to 65535
[47:40]    opcode    operation
[39:32]    count     number of 32-bit words to read or write, 1 to 64, ignored in HELLO
[31:0]     address   word address of the first register
=========  ========  =================================================

A WRITE request is followed by exactly count data words of 32 bits, and READ and HELLO requests carry
no data. A datagram shorter than 12 bytes or with another magic number is dropped without a
response. For example, the request that writes 32'hDEADBEEF and 32'h1 from address 32'h100 with
session 16'h1234 and sequence number 7 is the byte string 4c31 1234 0007 03 02 00000100 deadbeef
00000001. A response is a 104-bit header R followed by data words, as given in the following table.

=========  ========  =================================================
Bits of R  Field     Content
=========  ========  =================================================
[103:88]   magic     16'h4C31
[87:72]    session   the board's current session number
[71:56]    sequence  sequence number of the request
[55:48]    opcode    opcode of the request
[47:40]    status    outcome
[39:32]    count     number of data words that follow
[31:0]     address   address of the request
=========  ========  =================================================

The opcodes are listed in the following table.

======  =====  ===============================================================================
Code    Name   Operation
======  =====  ===============================================================================
8'h01   HELLO  returns the session number and one data word {16'h0, last sequence number}. Its
               session field is not checked, its sequence field is echoed without a check, and
               nothing is stored
8'h02   READ   reads count consecutive words, which the OK response carries
8'h03   WRITE  writes count consecutive words, and the OK response carries none
======  =====  ===============================================================================

A final status is stored for replay and moves the board's last sequence number to the request. A
refusal has no effect and is never stored, so the host may send the same request again. Bit 7 of
the status marks a refusal. The status codes are listed in the following table.

=======  ===============  =======  ======================================================================
Code     Name             Kind     Meaning
=======  ===============  =======  ======================================================================
8'h00    OK               final    executed
8'h01    TIMEOUT_UNKNOWN  final    the bridge timed out or the core was reset. A write may or may not
                                   have taken effect, and a read returns no data
8'h02    BAD_REQUEST      final    unknown opcode, count out of range or a length that does not match the
                                   count. Not executed
8'h03    BAD_ADDRESS      final    an address of the request is not mapped. Not executed
8'h04    REFUSED_BY_UNIT  final    a unit refused a word. The words before it were executed. One data
                                   word carries {8'h0, reason, index of the refused word}, with the
                                   reasons of the interface document, section 3.1
8'h80    WRONG_SESSION    refusal  the expected session is not the current one
8'h81    SEQUENCE_ERROR   refusal  the sequence number is neither the last one nor its successor. One data
                                   word carries {16'h0, last sequence number}
8'h82    DOMAIN_IN_RESET  refusal  the domain of the addressed region is in reset
8'h83    BRIDGE_CLOSED    refusal  the clock-loss controller has closed the bridge
8'h84    BRIDGE_BUSY      refusal  the bridge is flushing after an Ethernet reset or waits for the late
                                   acknowledge of a timed-out transfer
=======  ===============  =======  ======================================================================

11.2 Session and Sequence Numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session register takes the value 1 at configuration. It has no reset and is incremented in the
first cycle after every Ethernet reset, skipping 0, so a session number is never 0 and changes at
every Ethernet reset. Sequence numbers run from 1 to 65535 and then continue at 1. The board keeps
the last sequence number it executed in the current session, 0 after an Ethernet reset, together
with the response of that request. The protocol engine takes every request through the following
checks in order, and the first that applies decides the answer:

1. A HELLO request is answered with the current session and the last sequence number.
2. A request whose expected session is not the current session is refused with WRONG_SESSION,
   before it has any effect.
3. A request whose sequence number equals the last one, when the last one is not 0, gets the stored
   response again and is not executed again.
4. A request whose sequence number is not the successor of the last one is refused with
   SEQUENCE_ERROR, so the first request of a session carries sequence number 1.
5. A malformed request is answered with BAD_REQUEST, which is stored.
6. A request is refused with DOMAIN_IN_RESET while the domain of its region is in reset. A core
   request is refused with BRIDGE_CLOSED while the bridge is closed and with BRIDGE_BUSY while the
   bridge is busy, in that order of priority.
7. Any other request is executed, a core request over the bridge and any other word by word at its
   target. The engine answers it when the last word is done, a unit refuses a word, or the bridge
   gives up, and stores that response.

A request is therefore executed at most once, and requests execute in the order of their sequence
numbers. No register may have a read side effect, because the host repeats a read whose outcome it
does not know under a new sequence number. For the same reason spy readback addresses the SRAM
directly.

11.3 Host Rules
~~~~~~~~~~~~~~~

The host keeps at most two requests in flight, with consecutive sequence numbers. It sends HELLO
when it starts, takes the session from the answer and numbers its next request with the returned
last sequence number plus one. A HELLO carries a number of the host's choice in its sequence field,
and the host takes only the answer that echoes the number of its latest HELLO, because an older
answer may arrive late. A request without a response is sent again, unchanged, after 10 ms.
The host treats each response as the following table gives.

===============  ===================================================================================
Response         Host action
===============  ===================================================================================
OK, BAD_*        The request is done. Every older request still in flight is finished, with an
                 unknown outcome.
TIMEOUT_UNKNOWN  The outcome of the request is unknown, and so is that of every older request still
                 in flight.
SEQUENCE_ERROR   Every request in flight whose sequence number is at or before the returned last one
                 is finished with an unknown outcome. The others are sent again later.
WRONG_SESSION    If the returned session is newer than the host's, every request in flight has an
                 unknown outcome, and the host takes the new session and restarts at sequence
                 number 1. A WRONG_SESSION response from an older session is ignored.
Other refusals   The request is sent again later with the same numbers.
Older session    A response that carries an older session than the host's is ignored.
===============  ===================================================================================

The board stores only one response, so the host cannot learn whether an older request whose
response was lost ended with OK or TIMEOUT_UNKNOWN. Before repeating a write of unknown outcome, the
host reads the affected registers and repeats the write under a new sequence number only if it is
needed. An arm of the table swap is repeated only if the swap status shows the swap neither armed
nor done.

The session register restarts at 1 when the FPGA is configured, so a session number can come back
after a reload. After every reload or power-up of the board that it starts or notices, the host
sends a new HELLO, treats its requests in flight as of unknown outcome and continues with the
returned session. A reload that the host does not notice is not detected by the protocol, and a
SEQUENCE_ERROR cannot reveal it, because a late SEQUENCE_ERROR from earlier in the same session also
carries an old last sequence number. The random walks of the Python reference showed this on a
first version of the host rules.

11.4 Register Bridge
~~~~~~~~~~~~~~~~~~~~

Each request that reaches the core travels over the bridge as one transfer with a 4-bit tag, the
opcode, the address, the count and the write data. The core half executes the words of a transfer in
address order and returns an acknowledge with the same tag, the status and the read data. The
Ethernet half accepts only an acknowledge whose tag matches the transfer it waits for and discards
every other one. Its states are given in the following table.

=======  ===========================================================================================
State    Behavior
=======  ===========================================================================================
IDLE     A new transfer may be sent, tagged with the previous tag plus one.
WAIT     A transfer is outstanding, and the matching acknowledge completes the request. After 65,536
         Ethernet cycles (524 us) the request is answered TIMEOUT_UNKNOWN and the bridge moves to
         BLOCKED.
BLOCKED  No new transfer is sent. The late acknowledge, once it arrives, is discarded, and the
         bridge returns to IDLE.
FLUSH    Entered at an Ethernet reset. A flush transfer with a new tag is sent, and every
         acknowledge is discarded until the flush acknowledge with that tag arrives. The bridge then
         returns to IDLE.
=======  ===========================================================================================

The core half takes one transfer at a time and sends its acknowledge only after the previous one
has been taken, so acknowledges arrive in the order of their transfers, and a flush acknowledge
arrives after the acknowledge of any transfer taken before the flush. The core reset level reaches
the Ethernet half through a two-flop synchronizer and is held until the Ethernet half has seen it.
On seeing it, the Ethernet half withdraws a transfer that the core half has not taken, answers a
waiting request with TIMEOUT_UNKNOWN, leaves WAIT or BLOCKED for IDLE, and in FLUSH sends the flush
again with a new tag, because the reset may have dropped it. Requests are refused with
DOMAIN_IN_RESET until the reset has ended. The tag register has no reset, so every flush and every
transfer after any reset carries a new tag. A stale acknowledge could be taken for a new one only if
its tag came round again while it was in flight. BLOCKED keeps timeouts from adding such
acknowledges, so only resets add them, one per reset, and the 4-bit tag leaves a wide margin.

The clock-loss controller closes the bridge before it stops a clock, and from then on requests are
refused with BRIDGE_CLOSED. After a clock loss the controller does not wait for an outstanding
transfer, so a transfer caught by the stop ends in the bridge timeout as TIMEOUT_UNKNOWN, which the
model covers because its timeout may fire at any moment. The core restarts with a core reset, and
the controller reopens the bridge in RUN.

The effect of each reset on the protocol state is given in the following table.

======================  ===================================  ===================================
State                   Ethernet reset                       Core reset
======================  ===================================  ===================================
Session number          incremented, skipping 0              kept
Last sequence number    cleared to 0                         kept
Stored response         cleared                              kept
Request in the engine   dropped without response             answered TIMEOUT_UNKNOWN
Bridge, Ethernet half   FLUSH with a new tag                 transfer withdrawn, IDLE, or flush
                                                             sent again
Bridge, core half       finishes its transfer, then answers  transfer dropped
                        the flush
Tag register            kept, incremented for the flush      kept
Core registers, swap    kept                                 kept
arm, active table
======================  ===================================  ===================================

The Ethernet side drops datagrams during its reset, and the first request after it must carry the
new session and sequence number 1. A request arriving in the first cycle after a core reset has
ended is executed normally. A write burst is one transfer, and a core reset during it leaves an
unknown part of it written, which TIMEOUT_UNKNOWN reports.

11.5 Request Pipeline
~~~~~~~~~~~~~~~~~~~~~

The protocol engine handles requests in four stages, and every stage reads the registers as they
stood at the start of the cycle. The stages are given in the following table.

=======  ======================================================================================
Stage    Work
=======  ======================================================================================
Parse    takes the 12-byte header from the receive FIFO
Decide   compares the header with the session register and the replay table and picks one of the
         seven answers of Section 11.2. A refusal, a HELLO answer or a replay becomes a transmit
         job at once
Execute  sends the transfer over the bridge and waits for its acknowledge or the timeout
Commit   writes the response into the free response buffer, updates the replay table and queues
         the response for transmission
=======  ======================================================================================

The stages share the tables of the following table.

================  ================================================================================
Table             Content
================  ================================================================================
Session register  current session number
Replay table      last sequence number, index of the buffer that holds its response, valid flag
Response buffers  two buffers of 13 + 4 x 64 bytes, one holding the stored response while the commit
                  stage writes the other
Transmit queue    two jobs, each naming a response buffer or carrying a header-only response built
                  by the decide stage
Bridge state      IDLE, WAIT, BLOCKED or FLUSH, and the tag
================  ================================================================================

The pipeline has three stalls and no bypass:

1. The decide stage holds its request while the execute or the commit stage holds one. The replay
   table is read in decide and written in commit, so without this stall a repeated request would be
   judged against a table that does not yet show its predecessor.
2. The commit stage holds while a queued or transmitting job still reads the buffer it is about to
   write.
3. The decide and commit stages hold while the transmit queue is full.

With a queue of two jobs, stall 3 already covers every case of stall 2, which is kept so that a
deeper queue stays correct.

11.6 Model Checking
~~~~~~~~~~~~~~~~~~~

Two Murphi models were checked with rumur 2025.02.02, with the generated C compiled with -std=c11,
-O2 and -mcx16. The message model (murphi/proto.m) holds a host, a lossy and duplicating network of
two slots in each direction, the protocol engine with its session, sequence numbers and stored
response, both halves of the bridge with tags and timeout, the core registers with the table swap,
an Ethernet reset, a core reset and a clock loss. The pipeline model (murphi/pipe.m) follows the
request pipeline cycle by cycle, with all its tables and only the stated stalls. A message that a
state does not expect stops the run with an error, and so does a cover point that no state reaches.
The message model has 15 cover points, among them a replay, every refusal, a late acknowledge, a
discarded stale acknowledge, a repeated flush, a withdrawn transfer, a new session and a read after
a write of unknown outcome, and the pipeline model has 8. The message model checks the properties of
the following table.

==============================================  =============================================
Property                                        Checks
==============================================  =============================================
acknowledge paired with another request         ownership of the bridge
response belongs to another request             ownership of the stored response
request executed twice                          at most once for writes
requests executed out of order                  order of execution
read returned a value never written             a read returns the last write or a write of
                                                unknown outcome
unexpected acknowledge or flush acknowledge,    messages that a state does not expect
response to a request never sent, response
from a session the host never used
tables swapped more than once, host finished    the swap case of the design review, P5
without its swap
every operation settles, bridge returns to      liveness, these states are reachable from
idle                                            every state
deadlock                                        rumur, mode stuck
==============================================  =============================================

The pipeline model checks that every decision equals the one an engine taking each request whole
would make, that no sequence number executes twice in a session, that no response buffer is
overwritten before it is sent, that a replay sends the response of the same request, and that the
pipeline can always drain. make model performs the runs of the following table, each within five
minutes on two threads. Their times are to be recorded from the final run.

==========  ======================================================  =========  ==============
Run         Configuration                                           States     Seconds
==========  ======================================================  =========  ==============
proto       two operations in flight (write 1 to address 0, read    4,110,126  to be recorded
            it back), two addresses, one-bit data, one reset of
            each kind, one clock loss, one bridge timeout, two
            tags
proto_swap  a host that arms a table swap as request 7 after a      750,501    to be recorded
            HELLO and checks the swap state after every doubtful
            outcome, run boundaries at any time, one Ethernet
            reset, one core reset
pipe        sequence numbers 1 to 3, stale-session and HELLO        558,845    to be recorded
            arrivals, transmit queue of two, one reset, one
            timeout
==========  ======================================================  =========  ==============

The models found the counterexamples of the following table. Each is a test in tests/cases/proto/,
which the Python reference fails under the variant shown and passes under the decided rules.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Variant
     - Counterexample
     - Decision
   * - No session check, any sequence number but the last executes (swap_unfixed)
     - The host arms the swap as request 7, and an Ethernet reset loses the response and the replay
       history. A run boundary swaps, the host repeats request 7, which arms again, and the next run
       boundary brings back the old tables.
     - Expected session in every request, refused before any effect. The host reads the swap state
       before it repeats.
   * - No session check (no_session_check)
     - A write executed before an Ethernet reset is executed again by its repeat, sequence number 1
       of the new session.
     - The same.
   * - Any sequence number but the last executes (replay_only)
     - With two requests in flight, the second overtakes the first.
     - Only the successor of the last sequence number executes.
   * - Refusals stored for replay (stored_refusal)
     - A DOMAIN_IN_RESET refusal is replayed to every retry, and the request never settles.
     - Refusals are never stored.
   * - No tag check (no_tag_check)
     - The acknowledge of a request abandoned at a core reset completes the next request.
     - Tag check.
   * - No flush after an Ethernet reset (no_flush)
     - The acknowledge of a transfer from before the reset completes the first transfer after it.
     - Flush handshake.
   * - No block after a timeout (no_block)
     - A second and a third transfer follow a timed-out one, and its late acknowledge matches the
       third tag.
     - BLOCKED state.
   * - Flush not sent again after a core reset (flush_not_reissued)
     - A core reset drops the flush in the core half, and the bridge stays in FLUSH forever.
     - Flush sent again with a new tag.
   * - Later response taken as proof that an earlier write ran (implied_executed)
     - With two requests in flight, the older write is withdrawn at a core reset, and its
       TIMEOUT_UNKNOWN response has not reached the host when the younger read succeeds. The host
       takes the write as done, and the read contradicts it.
     - Older requests finish with an unknown outcome.
   * - Two tags with three operations (tag_range)
     - Two transfers are abandoned by resets while the acknowledge of the first is still in flight,
       and the third transfer gets its tag.
     - Tag range larger than the acknowledges that can be stale at once, 4 bits in the RTL.
   * - Decide stage without stall (no_decide_stall)
     - A duplicate directly behind a request is judged against the old replay table and executes
       again.
     - Stall 1.
   * - Queue of three without buffer stall (no_buffer_stall)
     - A commit overwrites the response buffer of a job still waiting to be sent.
     - Stall 2.

Each variant undoes one decided rule, so every rule is shown to be needed. The host rule on older
requests, the repeated flush after a core reset and the tag range were errors in the first version
of these rules, found by the models. The run of the unfixed swap allows only the events of its case
(Ethernet reset, run boundaries, loss and duplication), so that the swap invariant is the property
it breaks. Expected failures run on one thread, which keeps each counterexample the same from run
to run. The first request of a session carries sequence
number 1, so a new session needs no handshake beyond the WRONG_SESSION refusal. The session register
survives the Ethernet reset, so that it can change at each one. A core reset keeps the swap arm and
the active table, because they are configuration. Two Ethernet resets during one flush would be
harmless even with a flush tag that restarts at 0, because no transfer is sent between them, but
the flush tag comes from the tag register, so a flush ends only on its own acknowledge.

The message model has at most one Ethernet reset, one core reset, one clock loss and one bridge
timeout per run, two host operations, two tags and single-word transfers. Three operations passed
74 million states in 15 minutes and were dropped, so the decided rules with three operations and
three tags were not checked to the end. Two Ethernet resets, two core resets and a second timeout
are exercised only by the random walks of the Python reference (200 walks of 60 steps for each of
two configurations with three operations, two resets of each kind, one clock loss, two timeouts and
16 tags). Those walks catch the session, stored-refusal and flush variants but are too short for
the tag, flush-handshake and host-outcome variants, which only the model traces cover.

The swap run leaves out the clock loss and the bridge timeout, and the same run with the bridge
timeout passes in make model-long (5,814,367 states in 209 s on two threads). BAD_REQUEST and
BAD_ADDRESS are not modeled, because they are final statuses handled like OK. Sequence and session
numbers do not wrap in the models, and the wrap is tested in the Python reference only. Time is not
modeled, so a timeout may fire at any moment, which covers every clock stop but also lets an
acknowledge stay in flight for any time. Handshake flip-flops are not modeled, so the RTL must
ensure that a reset of either half creates no request or acknowledge event. A reload of the FPGA,
which restarts the session register at 1, is not modeled, and the Python reference tests one reload
that the host notices. The pipeline model
abstracts the core, which acknowledges after any delay, and generates headers with sequence numbers
1 to 3 instead of running a host. It has one reset and one timeout. The queue of three with stall 2
passes in make model-long (2,357,344 states in 840 s on one thread), beyond the five-minute limit.

make model runs every model run, the expected failures and the replay of each new counterexample
against the Python reference, and it fails if a run misses its expectation or does not finish. It is
not part of CI. make model-cases copies the counterexamples of the last run into tests/cases/proto/,
and make proto-test runs the unit tests of the Python reference and of the model runner and replays
tests/cases/proto/ in CI.

12 Bit-Exact Model
------------------

The bit-exact model is the Python package l1model in model/. It derives the chamber geometry,
generates tracks and fake segments, builds the pair tables and computes every stage of the trigger
path exactly as the RTL must, down to the output frame and the truncation record of each crossing.
It runs under Python 3.11 with NumPy as python3 -m l1model COMMAND from model/.

12.1 Geometry
~~~~~~~~~~~~~

The chamber is divided into 24 sectors of 261.8 mrad, so six boards cover it. Each sector has 32
map bins of 8.181 mrad, and each bin has 32 fine steps of 255.7 urad. The field is 1.5 T. A track
of charge q and transverse momentum pT from the beam line crosses radius r at
phi = phi0 - asin(k r q/pT), with k = 0.2998 x 1.5 / 2 = 0.2248 for r in meters and pT in GeV/c.
The 32 curvature bins span q/pT from -0.8 to +0.8 c/GeV in bins of 0.05 c/GeV, so the threshold of
the 32-bin map is 1.25 GeV/c. The 35-bin map keeps the bin width, spans +-0.875 c/GeV and has a
threshold of 1.143 GeV/c. The four axial superlayers are given in the following table, with the
azimuthal lag of a track at each threshold.

==========  ======  =========  ==================  ==================
Superlayer  Radius  Fine step  Lag at 1.250 GeV/c  Lag at 1.143 GeV/c
==========  ======  =========  ==================  ==================
I1          0.40 m  0.10 mm    8.80 bins           9.63 bins
I2          0.50 m  0.13 mm    11.01 bins          12.04 bins
O1          0.92 m  0.24 mm    20.32 bins          22.25 bins
O2          1.02 m  0.26 mm    22.55 bins          24.70 bins
==========  ======  =========  ==================  ==================

The worst case is O2 at the lower threshold, where asin(0.2248 x 1.02 / 1.143) = 0.2021 rad, which
is 24.70 bins or 0.772 of a sector. Every segment of a track above threshold therefore lies in the
sector of its phi0 or in one neighbor, with 7.30 bins (59.8 mrad) to spare for resolution and
scattering. A track whose phi0 lies in column 31 of sector 3 reaches down to column 6 of sector 3
at most, so its segments lie in sectors 3 and R only, and both boards at an edge see every segment
that can vote into the shared edge and guard columns.

The difference per curvature bin of each combination is k L x 0.05 c/GeV divided by the fine step,
where L is the lever arm. The full-scale difference at 35 bins is the exact lag difference at
1.143 GeV/c. Both are given in fine steps in the following table.

===========  =========  ==================  ===================
Combination  Lever arm  Steps per curv bin  Full scale, 35 bins
===========  =========  ==================  ===================
c0 (I1, O1)  0.52 m     22.87               403.8
c1 (I1, O2)  0.62 m     27.26               482.2
c2 (I2, O1)  0.42 m     18.47               326.5
c3 (I2, O2)  0.52 m     22.87               404.9
===========  =========  ==================  ===================

The inner and the outer superlayers sit close together, so the four lever arms differ by less
than a factor of 1.5 and the index resolves the curvature of every combination alike. A smaller
chamber (radii 0.26 to 0.82 m, 32 sectors, 1.5 GeV/c) was compared once on 3,000 crossings per
size. Its efficiency on complete tracks was 4 to 6 points lower, because the same 0.10 mm
resolution is a larger fraction of its narrower bins.

A track leaves a segment in each superlayer with a probability of 0.995. The segment azimuth is
smeared by a Gaussian of 0.10 mm in r phi. Multiple scattering, energy loss and displaced vertices
are not modeled. The board-global fine coordinate of a segment is g = floor(phi / fine step) in the
frame where sector 0 starts at phi = 0.

12.2 Pair Tables
~~~~~~~~~~~~~~~~

The tables are built from the first-order relation phi0 = phi + r q/pT of the Vertex 2019
proceedings on CMS Phase-2 tracker DAQ and Level-1 track finding, section 3.1, with the constant k
above. For a combination with inner radius r_i, lever arm L and difference S per curvature bin, a
difference of diff fine steps gives u = -diff / S curvature bins from the map center and
phi0 = phi_i - (r_i / L) diff. Each entry is computed at the center of its index interval, at
diff = code x 2^DIFF_SHIFT + (2^DIFF_SHIFT - 1) / 2 and an inner fine position of
(fine code + 0.5) x 2^(5 - FINE_BITS) steps. The entry is then filled by the following rules:

* The curvature bin is floor(u + NCURV / 2), and an entry whose bin lies outside 0 to NCURV - 1 is
  invalid. The 32-bin and 35-bin tables therefore differ.
* The phi offset is floor((inner fine position - (r_i / L) diff) / 32) map bins.
* The two saturated diff codes are invalid.
* Bits [3:0] are zero. Only the vote spill option of Section 12.6 sets them.

python3 -m l1model tables --ncurv N --out DIR writes the four tables of one map size.

12.3 Index Split
~~~~~~~~~~~~~~~~

The split of the index was chosen with the acceptance sample at both map sizes. Each 11-bit split
uses the shift that makes its code cover +-512 steps, and the earlier default (7, 1, 4), which
covers only +-128 steps, is given for comparison. The following table gives the efficiency and the
efficiency on tracks whose four segments reached the board, from make pymodel-scan (50,000
crossings per row, seed 5).

=====  =========  ==========  =========  ==========  ===========  ==========  ===========
Index  DIFF_BITS  DIFF_SHIFT  FINE_BITS  Eff. 32     Complete 32  Eff. 35     Complete 35
=====  =========  ==========  =========  ==========  ===========  ==========  ===========
11     7          1           4          0.2764      0.3112       0.2547      0.2869
11     6          4           5          0.6856      0.7717       0.6789      0.7637
11     7          3           4          0.7811      0.8795       0.7729      0.8698
11     8          2           3          0.7994      0.9000       0.8003      0.9009
11     9          1           2          0.7797      0.8780       0.7792      0.8773
11     10         0           1          0.7126      0.8022       0.7098      0.7992
12     8          2           4          0.8066      0.9081       0.8068      0.9082
12     9          1           3          0.8055      0.9070       0.8033      0.9044
=====  =========  ==========  =========  ==========  ===========  ==========  ===========

The model uses DIFF_BITS 8, DIFF_SHIFT 2 and FINE_BITS 3 at both sizes, and no track of the 35-bin
map is clipped. No split meets the efficiency target. The 4,096-entry tables gain 0.7 points only,
because the loss does not come from the index (Section 12.5), so they are not worth twice the block
RAM.

12.4 Suppression Rule
~~~~~~~~~~~~~~~~~~~~~

The position rule of Section 4.7, on the fired bit alone, is kept, because the rank-aware rule gives
the same figures. The following table compares the two on 50,000 crossings at seed 6.

============  ==========  =======  =============  =======
Sample        Rule        Eff. 32  Fakes/100, 32  Eff. 35
============  ==========  =======  =============  =======
One track     position    0.8031   0.002          0.7961
One track     rank-aware  0.8031   0.002          0.7961
Three tracks  position    0.5530   0.140          0.5461
Three tracks  rank-aware  0.5530   0.140          0.5461
============  ==========  =======  =============  =======

The fakes at 35 bins are 0.000 per hundred crossings with one track and 0.142 with three, under
both rules. A single track fires at most one cell on a board, because its vote for each combination
lands in the column range of one unit only and three of the four votes are needed. The two rules
can differ only where the cells of two tracks touch. The low efficiency of the three-track sample
comes from tracks that share links, where the sender keeps one segment per slot.

12.5 Efficiency and Fakes
~~~~~~~~~~~~~~~~~~~~~~~~~

The acceptance sample has one track per crossing. Its sector is drawn uniformly from 0 to 3, phi0
uniformly within that sector, and q/pT uniformly over the curvature range of the map size. Every one
of the 24 slots then receives a fake segment at a uniform position with a probability of 5 percent,
whether or not the track uses that slot, and a slot with two or more segments follows the sender
rule. A track is found when a candidate lies within one bin of its true cell in column and in
curvature. Each track is credited with at most one candidate, the first in board order, and every
other candidate counts as a fake.

The acceptance runs of make pymodel-accept use 200,000 crossings at seed 2024. Their results are
given in the following table against the targets.

=========================================  =======  =======  ======
Figure                                     32 bins  35 bins  Target
=========================================  =======  =======  ======
Efficiency                                 0.8007   0.7990   0.96
Fakes per 100 crossings                    0.000    0.000    1
Tracks with all four segments delivered    0.8865   0.8862
Efficiency on those tracks                 0.9015   0.9000
Of those, missed in the first or last bin  0.0117   0.0137
Of those, missed in board column 0         0.0009   0.0009
=========================================  =======  =======  ======

The fake target is met at both sizes. The efficiency target is missed at both sizes by 16 points,
and it stays a known issue. Three causes multiply, and the following runs of 50,000 crossings at
seed 7 separate them, each row adding one change to the row above.

====================================================================  =======  =======
Sample                                                                32 bins  35 bins
====================================================================  =======  =======
Acceptance sample                                                     0.8024   0.7999
No fakes (--occupancy 0)                                              0.8854   0.8822
Full segment efficiency (--efficiency 1)                              0.9028   0.8993
No smearing (--sigma 0)                                               0.9271   0.9217
4,096-entry tables (--index-bits 12 --diff-bits 9 --diff-shift 1)     0.9395   0.9371
====================================================================  =======  =======

The first cause is the sender rule. A fake in a slot that the track uses replaces the track's
segment when its position is lower, which happens in about 2.5 percent of a track's slots. The
track then lacks a superlayer and two of its four combinations, so it cannot fire. With fakes in
all 24 slots only 90.4 percent of the tracks keep all four segments. The second cause is the
segment efficiency, which costs 2 percent in the same way. The third is the map. Each combination
places one vote, and three must fall into the same cell. A track within about 0.1 bin of a cell
edge often splits its votes two and two, which costs 10 percent with the 0.10 mm resolution and 7
percent without it. The outermost curvature bins lose more, because the exact lag exceeds the
first-order relation of the tables by up to 0.2 bins. Even without fakes, with full segment
efficiency, no smearing and 4,096-entry tables the model finds 94 percent, so no index split,
suppression rule or table size reaches 96 percent with one vote per combination and a three-of-four
rule.

The sender rule and the fire rule bound the efficiency that any map can reach on this sample. Each
superlayer serves two of the four combinations, so a track that loses one segment keeps two
combinations at most and cannot fire. A segment is lost when its superlayer misses it or when a
fake in its slot has a lower position. Both are uniform over the 1,024 positions of a sector, so a
fake replaces the segment with probability 0.05 x 1,023 / 2,048 per slot. The arithmetic is given in
the following table, which make pymodel-ceiling prints.

========================================  =========================  =======
Quantity                                  Arithmetic                 Value
========================================  =========================  =======
Fake replaces the segment, per slot       0.05 x 1,023 / 2,048       0.02498
Segment delivered, per slot               0.995 x (1 - 0.02498)      0.97015
All four kept by the sender rule alone    0.97502 ^ 4                0.9038
All four seen at the segment efficiency   0.995 ^ 4                  0.9801
All four delivered, the ceiling           0.97015 ^ 4                0.8858
========================================  =========================  =======

The 200,000-crossing runs measure 0.8865 and 0.8862 for the tracks with all four segments
delivered, within about one standard error (0.0007) of the arithmetic. No map, table or
suppression rule can find more than 88.6 percent of the tracks of this sample, 7.4 points under the
96 percent target. The efficiency target, the acceptance sample and the three-of-four fire rule
cannot all hold. The target is kept as specified and stays a known issue, with this arithmetic as
its cause.

12.6 Vote Spill
~~~~~~~~~~~~~~~

Vote spill recovers the tracks whose votes split between neighboring cells. The board and the model
spill upward at a threshold T of 0.25 bin by default, and every figure of Section 12 outside this
section is computed without spill. The spare bits [3:0] of a table entry carry the flags given in
the following table.

=====  ====================================================
Bit    Meaning
=====  ====================================================
[3]    curvature spill
[2]    direction of the curvature spill, 1 toward bin + 1
[1]    column spill
[0]    direction of the column spill, 1 toward column + 1
=====  ====================================================

The table builder takes the exact curvature coordinate u + NCURV / 2 and the exact column coordinate
(inner fine position - (r_i / L) diff) / 32 of each entry, at the center of its index interval. When
the part of a coordinate above its bin edge is at least 1 - T, the entry spills toward the upper
bin. T lies between 0 and 0.5 of a bin. A vote with a flag sets its combination's bit in its own
cell and in the neighbor cell across the flagged edge, and a vote with both flags also sets the
diagonal cell. The model keeps a two-sided mode (--spill-mode both), in which a part below T also
spills toward the lower bin, for comparison only. The board implements the upward mode, and a
flag whose direction bit is 0 sets nothing on the board and is refused by the model's table check.
The following rules keep compaction, the edge ports and every count exact:

* Compaction counts a vote once, before its spill, so vote_drop does not change. A vote dropped by
  compaction sets none of its cells.
* A spill beyond the last curvature bin is dropped.
* A column spill of a main vote in column 31 of sector s sets column 0 of sector s + 1, through the
  votes of the sector below that every map unit of sectors 1 to 3 takes. This needs one path per
  combination and boundary, twelve in all, in one direction only.
* A main vote never sets a board-edge or guard column through its spill, because the neighbor board
  cannot form the pair that made the vote. That part of the vote is dropped and not counted. With
  upward spill this concerns column 30 of sector 3 only.
* An edge vote sets board-edge and guard columns only. Its spill from the left guard column into
  column 0 is kept, and its spill into column 1 of sector 0 is dropped.

Upward spill was chosen over the two-sided spill because the two-sided spill enlarges a track's
fired region on both sides, and suppression then keeps the earliest fired cell, one bin low in
column or curvature. It also needs paths in both directions between the maps and a right guard
column that can set column 31. The two modes on the acceptance sample at 32 bins (50,000 crossings,
seed 7, python3 -m l1model accept with and without --spill-mode both) are compared in the
following table.

================================  ==========  ========
Figure                            Two-sided   Upward
================================  ==========  ========
Efficiency                        0.8801      0.8802
Efficiency on complete tracks     0.9886      0.9899
Found tracks in their true cell   0.6084      0.8985
================================  ==========  ========

The thresholds were scanned with make pymodel-spill-scan, 50,000 crossings per row at the split of
Section 12.3 and seed 5. The following table gives the efficiency, the efficiency on complete tracks
and the fakes per hundred crossings.

=========  =======  ===========  ========  =======  ===========  ========
Threshold  Eff. 32  Complete 32  Fakes 32  Eff. 35  Complete 35  Fakes 35
=========  =======  ===========  ========  =======  ===========  ========
off        0.7994   0.9000       0.002     0.8003   0.9009       0.002
0.10       0.8701   0.9793       0.002     0.8649   0.9734       0.002
0.20       0.8789   0.9889       0.002     0.8768   0.9863       0.002
0.25       0.8797   0.9896       0.002     0.8778   0.9871       0.002
0.30       0.8799   0.9897       0.002     0.8782   0.9873       0.002
0.35       0.8801   0.9897       0.002     0.8784   0.9873       0.002
0.40       0.8804   0.9897       0.002     0.8785   0.9873       0.004
0.50       0.8808   0.9897       0.004     0.8791   0.9873       0.004
=========  =======  ===========  ========  =======  ===========  ========

A track splits its votes only within about 0.1 bin of a cell edge, so the gain is nearly complete
at 0.20. The threshold trades margin on the resolution against ghosts in crossings with several
tracks, as the following table shows for the samples of Section 12.4 with three and four tracks
(50,000 crossings, seed 6, make pymodel-spill-scan-multi).

=========  ============================  ============================
Threshold  Three tracks, fakes 32 / 35   Four tracks, fakes 32 / 35
=========  ============================  ============================
off        0.140 / 0.142                 0.198 / 0.196
0.10       0.240 / 0.224                 0.362 / 0.328
0.25       0.454 / 0.408                 0.728 / 0.634
=========  ============================  ============================

The ghosts come from mixed pairs of two nearby tracks, whose cells the spill enlarges. The fake
target is defined on the one-track sample, and the samples with several tracks stay under one fake
per hundred crossings. At twice the resolution (0.20 mm, seed 7, 50,000 crossings) the upward spill
at 0.25 gives 0.8756 at 32 bins. The threshold is table content only, so new tables change it. The
200,000-crossing runs at seed 2024 (make pymodel-accept) are given in the following table.

=========================================  =======  =======  ======
Figure                                     32 bins  35 bins  Target
=========================================  =======  =======  ======
Efficiency                                 0.8798   0.8776   0.96
Fakes per 100 crossings                    0.000    0.000    1
Tracks with all four segments delivered    0.8865   0.8862
Efficiency on those tracks                 0.9895   0.9873
Of those, missed in the first or last bin  0.0091   0.0114
Of those, missed in board column 0         0.0004   0.0003
Found tracks in their true cell            0.8950   0.8825
=========================================  =======  =======  ======

The spill lifts the efficiency by 7.9 points at both sizes, to 99.3 and 99.1 percent of the ceiling, and
the fake target stays met. The efficiency target is still missed, by 8.0 and 8.2 points, because of
the ceiling. make pymodel-test holds the short runs to a floor of 0.85 on the fraction of found
tracks in their true cell, which the two-sided mode fails (model unit test UpwardTest).

12.7 Two Adjacent Boards
~~~~~~~~~~~~~~~~~~~~~~~~

Two boards, one with sectors 0 to 3 and one with sectors 4 to 7, run on one sample, each from its
own 24 links with the edge sectors replicated. Each crossing has one track with phi0 within 3 bins
of the common edge, a second track within 2 bins of the first in phi0 and curvature, and fakes at 5
percent in every slot of sectors -1 to 8. The check counts tracks given by both boards, where each
board has a candidate within one bin of the track's true cell and the two candidates lie within one
bin of each other. It also counts every pair of candidates on opposite boards within one bin of
each other, and every crossing in which the vote bits of the two shared columns differ (column 31
and the right guard column of one board against the left guard column and column 0 of the other).
All three counts must be zero. The results for 40,000 crossings and 80,000 tracks per row are given
in the following table.

=========  ======================  ====  ===========  ==============  ==============
Map size   Variant                 Seed  Both boards  Adjacent pairs  Shared columns
                                                                      differ
=========  ======================  ====  ===========  ==============  ==============
32 bins    full edge port          12    0            0               0
35 bins    full edge port          13    0            0               0
32 bins    spill 0.25              12    0            0               0
35 bins    spill 0.25              13    0            0               0
32 bins    one edge vote per unit  12    97           52              309
32 bins    spill without guard     12    2,091        1,468           4,883
=========  ======================  ====  ===========  ==============  ==============

The first four rows come from make pymodel-twoboard-full and make pymodel-spill-twoboard-full. With
the edge port limited to one vote per unit, the guard column of one board loses the vote that the
other board keeps in its edge column, and the check fails. With spill, dropping the spill of an
edge vote into the guard column fails the check as well. make pymodel-test keeps both faulty
variants as expected failures.

12.8 Reach of the Truncation Counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without spill each combination places at most three main votes per crossing in a sector, and a cell
needs three combinations to fire, so sectors 1 and 2 hold at most four fired cells. With spill a
vote sets up to four cells and column 0 of sectors 1 to 3 also takes the spill of up to three votes
per combination from the sector below, so this bound no longer holds, and sector_over[1] and
sector_over[2] are reachable in principle. The map unit reports up to 12 survivors in sectors 1 and
2 and 14 and 20 in sectors 0 and 3, one per source (Section 4.9). No generated sample set
sector_over, so the sorter testbenches must drive survivors directly to reach it. The busy stimulus
of make pymodel-test (2,000 crossings, seed 2, 32 bins) sets the counts as given in the following
table, with the upward spill of 0.25 and without spill.

=====================================  ==========  =========
Crossings (of 2,000) with              With spill  No spill
=====================================  ==========  =========
vote_drop of some unit above zero      55          55
sector_over set                        0           0
board_over above zero                  874         688
a link overflow flag                   1,705       1,705
=====================================  ==========  =========

12.9 Stimulus and Stage Functions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stimulus generator has three modes. The accept mode draws the acceptance sample. The multi mode
draws several tracks per crossing in the same way. The busy mode alternates two kinds of crossing.
The first holds six tracks on disjoint links, one well inside each board sector, one bending fully
into L and one fully into R, plus fakes, which exercises board_over. In the second, all four links
of each sector carry segments within 60 steps of one sector edge with random overflow flags, which
loads vote compaction and the edge ports far more than tracks do.

python3 -m l1model stimulus --ncurv N --crossings K --seed S --out DIR writes the tables and the
files in the following table. Its options are --mode accept, multi or busy, --occupancy (fakes per
slot, default 0.05), --tracks (multi mode, default 3), --offset D (default 16), --first-crossing N0
(default 0), --spill T (default off) and --stages.

============  ======================================================================================
File          Content
============  ======================================================================================
table_cN.hex  2048 lines of 5 hex digits, the entry of combination N for index 0 first, bits [19:18]
              zero
links.hex     one line per board crossing N = N0 + line (mod 3,564), {link23, ..., link0} in 72 hex
              digits. The words are those whose nominal arrival crossing is N, so their sender
              crossing is S = N - D (mod 3,564), and idle words carry the label S mod 128
frames.hex    one line per crossing, F[71:0] in 18 hex digits, with board_valid 1 and N mod 128
trunc.hex     one line per crossing, the packed truncation record of Section 3.7 in 16 hex digits
params.txt    one line per parameter and the number of crossings with each count set
stages.jsonl  with --stages, one JSON object per crossing with every stage function's result and the
              spill flags of the kept and edge votes
============  ======================================================================================

The model computes every crossing from its own words only and applies no table swap. Every stage is
a function of l1model.datapath, so a unit test of the RTL can compare any stage. The functions are
listed in the following table.

=============================  ==================================================================
Function                       Result
=============================  ==================================================================
decode_links(words)            positions per link (None when idle), overflow flags, alignment
                               errors
lookups(s, c, positions, ...)  table reads of unit (s, c) in priority order with pair, index, entry
                               and column
classify(s, reads, config)     main votes in priority order and edge votes (pair, guard flag, curv)
compact(main)                  the first three main votes and vote_drop
all_unit_votes(...)            the kept votes, vote_drop and edge votes of the 16 units
vote_cells(vote, ncurv)        cells set by one vote, its own cell and its spill cells
fill_maps(units, config)       four vote bits per cell of each sector, guard columns included
fire(maps)                     fired cells with their q4 bit, per sector
fired_array(cells, ncurv)      dense view of one sector, columns -1 to 32
suppress(fired, config)        survivors (col, curv, q4) per sector
sector_sort(survivors)         first four survivors in sector order and sector_over
board_sort(sector_lists)       first four candidates (q4, sector, col, curv) and board_over
process_crossing(...)          all of the above for one crossing, with the frame and the record
=============================  ==================================================================

12.10 Model Checks
~~~~~~~~~~~~~~~~~~

make pymodel-test runs in make test. It runs the model's unit tests (hand-worked answers for every
stage, the spill, the ceiling, the file formats and the geometry containment), a 20,000-crossing
acceptance run at each size without and with spill, the two-board check without and with spill
with its two expected failures, and three stimulus sets. It takes about 90 seconds on one core. The
short runs hold the fakes to the target and the efficiency to regression floors of 0.785 without
spill and 0.862 with spill, 1.5 points under the full runs, because the target itself is missed.
make pymodel-accept and make pymodel-spill-full run the full acceptance against the targets outside
CI and fail on the efficiency.

Each check was seen to fail on a deliberately broken model, with compaction keeping four votes, a
missing suppression neighbor, a wrong sort key, board_over off by one, no parity, firing at two
votes, swapped pair priorities, a wrong fine code, the sender keeping the highest position, and
non-edge pairs accepted in edge columns. The spill tests were seen to fail on 17 further broken
copies of the model.

13 Status
---------

The following checks run in make test. Each one is also run on bad inputs that it must reject,
except skel-pack and board-pack, whose failures are the tools' own.

==================  =========================================================  ==============================
Target              Check                                                      Bad input rejected
==================  =========================================================  ==============================
pins-test           pins, pairs, banks, sides and PCLK pins against the        seven bad pin tables
                    package database, and the pinout document against its
                    generator
plls-test           phase detector and VCO of every PLL in the packed          the earlier calculator's
                    netlists of both builds, and the clock constraints         dividers, a halved RGMII clock
timing-test         the timing check on its bad report, setup and hold, and    a wrong constraint, a missed
                    the link receivers' margin check                           Fmax, an unknown clock, a hold
                                                                               violation, a cut log, link
                                                                               receivers 0.1 MHz short of
                                                                               a third of margin
timing-sdf-test     the SDF hold and crossing checks on small routed designs   logic before a synchronizer, a
                    of every crossing kind and on the fabric-delayed clock     path and a row left unlisted, a
                                                                               table that disagrees, delays
                                                                               edited past four bounds, a
                                                                               removed check, a hold
                                                                               violation, foreign and
                                                                               unrouted inputs
skel-pack           synthesis and pack of the skeleton top level               none
board-lint          Verilator lint of the production top level and every unit  none
board-pack          synthesis and pack of the production top level, pin, PLL   none
                    and clock constraint checks on it
ecp5sim-test        lint, ports and self-checking testbenches of the           sixteen cases of bad use, 27
                    behavioral models of the ECP5 primitives                   planted faults
skel-tb, aon-tb     pin-level testbench of the skeleton in both builds, two-   a table of planted faults
                    and four-state, and the always-on registers and the
                    clock-loss controller in both builds
link-lint,          lint of the link receivers; words on all 25 pins with      a planted width error; a run
link-smoke          skew, jitter and a one-crossing spread against D = 16,     with shifted expectations
                    and the first lane of each side acquiring from the orbit
                    wrap with spread bad words or four in one error window
pair-lint,          lint at three parameter sets; every cycle of the pair      an unused signal, a bad split,
pair-smoke          array against its bring-up reference                       a corrupted expected trace
probe-lint,         lint of the map and sorter units at both sizes; the map    corrupted expectations, an
map-test            chain with spill against the model                         engine without its duplicate
                                                                               rule
eth-test            MAC at the RGMII pins: ARP, echo, register and readout     ten planted faults
                    datagrams, every drop reason, resets
host-test           register engine and bridge against the Python reference:   three planted faults
                    every Murphi counterexample, direct cases, random walks
readout-test        L1 pipeline, event builder, derandomizer and datagrams,    nine planted faults, bad
                    overlapping windows, a stopped host, both resets           timing logs
spy-test            spy capture, SRAM controller and register port on two      five planted faults, bad
                    SRAM models, every mode, resets                            synthesis reports
flash-test          flash controller smoke test, the reload proof, the image   planted faults, bad images
                    assembler's checks
board-models        SRAM and flash models and the host-side checkers           five planted faults per
                                                                               model, corrupted logs
board-tb and        the production top level at its pins under Verilator       corrupted expected files and
board-tb-errors,    against the model, with the Ethernet host, SRAM and flash  logs, one per new check
-resets, -tables,   models on the pins (tb/board/README.rst); a 60 us four-
-readout,           state run under Icarus
-spy-flash,
-standin, -icarus
pymodel-test        unit tests, short acceptance runs and stimulus of the      broken models, Section 12.10
                    model
proto-test          protocol counterexamples replayed against the reference    a trace expecting the wrong
                                                                               property
mutants-test        the planted-fault table, each fault caught by its check    the planted faults, a table
                                                                               with a lost line and no
                                                                               constraint fault
coverage-test       the line coverage report on small coverage files           a low figure, an unparsed
                                                                               line, a failed case, missing
                                                                               data
==================  =========================================================  ==============================

Outside CI, make skel-pnr and skel-pll route the skeleton of each build, and make board-pnr places
and routes the production top level; their figures are in the run records (runs/). make
board-hold-sdf and make board-crossings check a board-pnr run's SDF against Sections 6.4 and 6.5,
make board-crossings-packed checks the crossings' structure on the packed netlist, and make skel-sdf
routes the skeleton once more with its SDF and runs both checks. make relock-run
measures the relock at the design's own settings under Verilator (tb/relock/README.rst), make
board-tb-tables-full loads every table over Ethernet, make spy-long reads back a full capture, and
make board-tb-long runs past orbit wraps at both map sizes. The README gives the results with the
commit of each figure, and its known issues list every target that is missed. make coverage
measures the line coverage of the RTL from the board testbench (tb/board/coverage.rst), and make
netlist-smoke runs the short board case on the synthesized netlist (tb/netlist/README.rst).
