L1 Pipeline and Readout
=======================

1 Design
--------

The L1 pipeline keeps one row of 408 bits for each of the last 512 crossings in the core domain.
On every L1 accept the event builder copies the four rows of the accept's window into the event
derandomizer, a dual-clock FIFO from the core to the Ethernet domain. The readout transmitter
takes one record at a time out of the derandomizer and sends it as one readout datagram on the
readout stream of the Ethernet block, paced by the acknowledgements of the host. The readout
registers set the destination, the enable and the window and report the counts.

The units are listed in the following table.

=================  ==============  ==========================================================
Module             Clock           Function
=================  ==============  ==========================================================
l1_pipeline        core            rows of 512 crossings in 12 DP16KD
event_builder      core            L1A queue, window reads, refusal counts
derandomizer       core, Ethernet  128 records in 12 DP16KD, record pointers, flush handshake
readout_tx         Ethernet        records into readout datagrams, flow control
readout_regs       Ethernet        registers 0x40 to 0x48 on the word-access port ro_reg_*
readout_top        core, Ethernet  the four units above connected together
=================  ==============  ==========================================================

2 L1 Pipeline
-------------

2.1 Row
~~~~~~~

A row holds the fields of the following table, packed MSB first in the order given, 408 bits in
all. The event record carries the row as 13 words. The 408 bits fill the 13 words MSB first, from
bit 31 of the first word. The last byte of the thirteenth word is zero, and sector_over holds
sector 3 in its highest bit.

======================  =====  ================================================================
Field                   Bits   Content
======================  =====  ================================================================
Link words              288    the words of links 0 to 23 of crossing N, link 0 first
Output frame F          72     Section 3.6 of the specification, built from the record of N
vote_drop               32     the sixteen 2-bit counts of N, unit 15 first
sector_over             4      from the record of N
Board crossing          12     N
======================  =====  ================================================================

F is built as the output framer builds it, with board_valid set only when the record's good bit
(record_good) and board_valid at the record are both set, and the candidates cleared otherwise.
The framer takes board_valid at the release of the frame, about 18 crossings later, so a row and
the frame at the pins differ only in crossings around a fall of board_valid (specification,
Section 9.2).

2.2 Write
~~~~~~~~~

The parts of a row reach the pipeline in different crossings, as the following table gives. The
ages were measured on trigger_core and link_timing by the testbench tb_core_ages (make
readout-ages), which fails when the row write is moved before the record.

======================  ==================  =============  ==================================
Part                    Source              Label          Presented
======================  ==================  =============  ==================================
Link words              link_top            xb_bx          crossing N + 4, phases 0 to 2
Drop counts             trigger_core        drop_bx        crossing N + 7, phases 0 to 2
Record, board_valid     trigger_core        record_bx      crossing N + 11, phase 1
======================  ==================  =============  ==================================

The link words and drop counts wait in distributed RAM of 16 entries. The record waits in a
store of eight entries labelled with the crossing count, which takes records from 5 to 12
crossings old, and the whole row is written in phase 2 of crossing N + 12 (parameter RECORD_AGE).
The row write is one crossing later than the first complete crossing, so a core whose record
comes one crossing later needs no change. The testbench runs with record ages of 11 and 12. A
part whose label is not the expected one, or that arrives while the core is in reset, is stored
as zeros, so a row never mixes two crossings. The board crossing field is always N.

Rows are indexed by a crossing count modulo 512 that runs on through the orbit wrap, because
3,564 is no multiple of 512. The count is never reset, so ages stay valid across a core reset.
Row N is overwritten in phase 2 of crossing N + 524, so it can be read at ages 13 to 523 in every
phase.

3 Event Builder
---------------

3.1 Window
~~~~~~~~~~

An L1A presented with cmd_crossing = A and the latency L on l1_latency reads the rows of crossings
A - L - 3 to A - L, oldest first, one per core cycle. Accepted L1As wait in a queue of four. The
builder starts a window when its newest row is at least 13 crossings old, so an L1A with L below
11 waits up to nine crossings, and it refuses a window whose oldest row would be read after age
523. The check uses the age of the newest row sampled three cycles before the read, which is
exactly one crossing earlier. Every L1A gets its own four rows, so overlapping windows repeat
rows. A record takes four core cycles, and the rows reach the derandomizer two cycles after their
read.

3.2 Readout Margin
~~~~~~~~~~~~~~~~~~

The readout margin M is the number of crossings from A to the read of the oldest row, and the
largest L1 latency served is L = 520 - M, as Section 9.2 of the specification gives it. The
values are given in the following table.

==================================  =====  ======  ================================================
Case                                M      L max   Source
==================================  =====  ======  ================================================
Isolated L1A                        4      516     derivation below; L = 516 read, 517 refused
Queue full, 24 L1As back to back    7      513     measured by make readout-tb; L = 510 read
==================================  =====  ======  ================================================

An isolated L1A is presented in phase 0 of crossing A + 2 and queued in phase 1. It becomes the
head in phase 0 of crossing A + 3, its age is sampled in that cycle and compared in the next, and
the oldest row is read in phase 0 of crossing A + 4. Each of up to three L1As ahead in the queue
adds four cycles. The specification writes rows in crossing N + 11 and reads them up to phase 1
of crossing N + 523. Here they are written one crossing later and read up to the end of crossing
N + 523, which gives the same bound. Both cases lie above the largest L1_LATENCY of 500. An L1A
whose latency was raised after an L1A with L below 11 can wait behind it and be refused. This is
counted and does not occur while L is constant.

3.3 Refusals
~~~~~~~~~~~~

An L1A is refused in the cases of the following table. Word 2 of a record counts the refusals
since the previous L1A that the queue took, saturating at 65,535, and L1A_REFUSED keeps the total.
Every L1A that the queue takes carries the count of the refusals before it, so when its window
expires, or a flush drops it or discards its record, those refusals appear only in L1A_REFUSED.

=============================================  =================================================
Cause                                          Rule
=============================================  =================================================
Readout disabled, closed or flushing           READOUT_CONTROL[0] = 0, or the writer not open
Derandomizer full                              128 records, with those waiting or being written
Queue full                                     four L1As waiting
Window expired                                 oldest row older than age 523 at its read
Flush                                          L1As waiting and records not yet committed
=============================================  =================================================

Records already committed when a flush begins are discarded and not counted. The host sees the
flush as an event number that restarts at 0.

4 Derandomizer and Flush
------------------------

The derandomizer holds 512 entries of 432 bits in 12 DP16KD, written in the core domain and read
in the Ethernet domain. A record is four entries, rows 0 to 3. Bits [431:24] hold the row and bits
[23:0] the header fields: row 0 holds {2'b00, L, A}, row 1 the refusal count and row 2 the first
crossing of the window. The pointers count whole records and cross in Gray code through two-flop
synchronizers, so the reader never sees a partial record.

The core side leads the flush of review row R3. A core reset closes the writer and raises the
flush request. An Ethernet reset, or a write that sets READOUT_CONTROL[0], closes the reader and
raises a flush wish, on which the core side closes the writer and raises the request. The steps
are:

1. The writer stops at a record boundary, drops its queue and clears its pointer.
2. The reader finishes the datagram in progress, clears its pointer and event number and raises
   the acknowledge.
3. The core side lowers the request, and the reader lowers the acknowledge.
4. Both sides reopen when request and acknowledge have both returned low.

No side accepts a record while it is in reset or closed. The records of the RAM stay unchanged
while the writer is closed, so the datagram in progress at a core reset completes with its own
content.

5 Readout Datagrams
-------------------

Each datagram carries one record and has 232 bytes of UDP payload. It starts with the 8-byte
header {16'h4C32, sequence, session, 16'h0001}, where the sequence runs from 1 after an Ethernet
reset or an enable to 65,535 and then wraps to 1. The record follows, in the words of the
following table.

=======  =================================================================================
Word     Content
=======  =================================================================================
0        [31:24] 8'hEB, [23:16] 8'h01, [15:0] 56
1        event number, 0 for the first record after a core reset or a flush
2        [31:16] L1As refused before this record's L1A (Section 3.3), [11:0] A
3        [21:12] L, [11:0] first crossing of the window, A - L - 3 in orbit arithmetic
4..55    rows of crossings A - L - 3 to A - L, 13 words each
=======  =================================================================================

A datagram is sent only while (sequence - READOUT_ACK) modulo 65,535 is below the window, so
at most window - 1 datagrams wait for their acknowledgement. The stream keeps ro_valid high from
the first byte to the last, and the destination is sampled when the datagram starts.

6 Registers
-----------

The readout registers are given in the following table. An Ethernet reset returns the settings
and RECORDS_SENT to their reset values, and a core reset clears L1A_REFUSED. A write to a
read-only register is refused with reason 7, and 0x49 to 0x5F answer BAD_ADDRESS. The port
ro_reg_in_reset is high during the Ethernet reset, and one access ends every second cycle. In the
top level the board registers reach this port through a register stage (reg_slice), which adds two
Ethernet cycles to each access.

=======  =====================  ======  ===========  ===========================================
Address  Name                   Access  Reset        Content
=======  =====================  ======  ===========  ===========================================
0x40     READOUT_CONTROL        RW      0x0000_1000  [0] enable, [15:8] window
0x41     READOUT_DEST_MAC_HIGH  RW      0            [15:0] MAC[47:32]
0x42     READOUT_DEST_MAC_LOW   RW      0            MAC[31:0]
0x43     READOUT_DEST_IP        RW      0            IPv4 address
0x44     READOUT_DEST_PORT      RW      19506        [15:0] UDP port
0x45     READOUT_ACK            RW      0            [15:0] last sequence received by the host
0x46     READOUT_STATUS         R       0x0001_0001  [15:0] next sequence, [16] derandomizer empty,
                                                     [17] held by the window, [18] flushing
0x47     RECORDS_SENT           R       0            datagrams sent, saturating
0x48     L1A_REFUSED            R       0            L1As refused, saturating
=======  =====================  ======  ===========  ===========================================

A write that sets READOUT_CONTROL[0] while it is clear also clears READOUT_ACK, sets the sequence
to 1 and flushes the derandomizer. Writing the enable bit again while it is set has no effect.
The transmitter and the derandomizer take the enable from a copy register beside them, one
Ethernet cycle after the write, so that the route from the readout registers does not lie in the
transmitter's start decision. The copy is cleared by the Ethernet reset together with the readout
registers.
READOUT_STATUS reads 0x0005_0001 until the flush that follows a reset has completed.

7 Throughput
------------

The bandwidth at the L1A rate of the requirements is derived in the following table.

========================================  ===========  =================================================
Quantity                                  Value        Derivation
========================================  ===========  =================================================
Record                                    224 bytes    56 words
UDP payload                               232 bytes    8-byte readout header and the record
Ethernet frame                            278 bytes    14 + 20 + 8 + 232 + 4 (header, IPv4, UDP, FCS)
On the wire                               2,384 bits   298 bytes with preamble and interframe gap
Link rate at 100 kHz                      238.4 Mb/s   23.8 percent of the gigabit link
Row data at 100 kHz                       163.2 Mb/s   4 x 408 bits, the 160 Mb/s of the requirements
Largest sustained L1A rate                419 kHz      one frame per 2.384 us, the whole link to readout
Derandomizer                              1.28 ms      128 records at 100 kHz
Acknowledgement time at window 16         150 us       15 datagrams at 100 kHz
========================================  ===========  =================================================

The protocol adds 46 percent to the row data. Per record it adds 368 bits of Ethernet, IPv4 and
UDP framing, 160 bits of preamble and gap and 224 bits of headers and pad bytes. The register responses to the
acknowledgements share the transmit link, so the host should acknowledge every few datagrams
rather than each one.

8 Clock Crossings
-----------------

The readout adds the crossings of the following table, between the core and the Ethernet domain.

=========  =========  ==================================  ============================================
From       To         Data                                Method
=========  =========  ==================================  ============================================
Core       Ethernet   event records                       dual-clock DP16KD, read only behind the
                                                          synchronized write pointer
Core       Ethernet   record write pointer, 8 bits        Gray code, two-flop synchronizer
Ethernet   Core       record read pointer, 8 bits         Gray code, two-flop synchronizer
Core       Ethernet   flush request                       level, two-flop synchronizer
Ethernet   Core       flush acknowledge and flush wish    levels, two-flop synchronizers
Ethernet   Core       readout enable                      level, two-flop synchronizer
Core       Ethernet   L1A_REFUSED, 32 bits                held copy with a toggle handshake, stable
                                                          for two Ethernet cycles before the capture
=========  =========  ==================================  ============================================

The routed delays of these paths are not yet bounded.

9 Verification
--------------

The checks of make readout-test are given in the following table.

=====================  ==========================================================================
Target                 Content
=====================  ==========================================================================
readout-lint           Verilator lint and Yosys read_slang of the readout RTL
readout-tb             tb_readout (Icarus): rows, records and datagrams against the stimulus
readout-ages           tb_core_ages on trigger_core and link_timing, with RESYNC and BC0 in one
                       word and a good-bit pattern, its failure at age 12, and three planted
                       faults in the resync clear, the record strobe and the good bit's stage
readout-faults         ten planted faults, each caught by its named check of tb_readout
readout-fmax-check     the Fmax check rejects a slow clock, a missing clock and an unrouted log
=====================  ==========================================================================

The testbench drives the core side as link_top and trigger_core present it, with records missing
in some crossings, board_valid low for 300 crossings, the record's good bit clear in some
crossings and the orbit wrapping, and the stream with
30 percent random stalls. A host model acknowledges every datagram through the register port.
Every datagram is compared byte for byte with rows rebuilt from the stimulus, and every record is
paired with its L1A through the refusal count. The scenario covers registers, traffic at L = 64,
overlapping windows, L = 4, 500, 516, 517 and 1,023, a burst of 24 L1As at L = 510, a host that
stops acknowledging until the derandomizer fills, a core reset in mid-datagram with an L1A in the
first crossing after it, an Ethernet reset in mid-datagram with a register access in the first
cycle after it, and a final count in which every L1A is either a record or refused. Each of the
two runs, with record ages of 11 and 12, checks 305 records out of 331 L1As, with 24 refusals
reported, and reads every window without reading a row in its write cycle.

The testbench does not run the sequence wrap at 65,535, a reset during the flush handshake or an
enable written during a datagram, and the readout is not yet connected to the Ethernet block or
run in the board testbench.

10 Timing and Resources
-----------------------

The units were synthesized with synth_ecp5 -nowidelut and placed and routed out of context with
make readout-ooc READOUT_SEED=n, the core clock at 120.24 MHz and the Ethernet clock at 125 MHz,
on the readout RTL as documented here. The results are given in the following table.

=====  ==========  ==============  ==============
Seed   Result      Core (MHz)      Ethernet (MHz)
=====  ==========  ==============  ==============
1      met         151.88          166.69
2      met         151.40          178.60
3      met         148.83          173.64
=====  ==========  ==============  ==============

The slowest seed leaves 24 percent on the core clock, short of the third the flow aims at, and 33
percent on the Ethernet clock. The worst core path runs from the crossing count through the
record store to its label compare. Synthesis gives 2,168 LUT4, 260 CCU2C, 121 TRELLIS_DPR16X4,
2,490 flip-flops and 24 DP16KD, which nextpnr packs into 3,564 TRELLIS_COMB. The block RAM table
of the specification allows 26 DP16KD for the pipeline and the derandomizer. Hold and the crossing
delays were not checked out of context.
