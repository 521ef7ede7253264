SRAM Spy
========

1 Design
--------

The spy writes 12 host-selected segment links into two pipelined ZBT SRAMs for calibration, one
crossing after the other, and the host reads the SRAMs back word by word through the register
port. It has four parts in three clock domains:

1. The capture in the core domain takes the 12 selected words of every crossing from the crossing
   buffers (xb_words, link L in bits [12L+11:12L]) together with the L1A flag of that crossing,
   and writes them as one 147-bit entry into a FIFO.
2. The FIFO crosses from the core clock to the SRAM clock. It holds 512 entries in five DP16KD,
   with Gray-coded pointers and a flush handshake between its two sides.
3. The SRAM controller in the SRAM domain (133.33 MHz) writes each entry as two 72-bit words and
   inserts the host's reads into the free cycles. It holds the spy registers and the capture
   modes.
4. The register port takes word accesses from the register engine in the Ethernet domain and
   carries them into the SRAM domain by a toggle handshake.

The two SRAMs share address and control. SRAM 0 holds bits [35:0] and SRAM 1 bits [71:36] of
every 72-bit word. The capture uses 60.1 percent of the SRAM cycles at the nominal crossing rate
(two writes per 3.327 cycles), which leaves 39.9 percent for reads and bus turnaround.

1.1 Ports
~~~~~~~~~

The unit spy_top has the ports of the following table. Resets are active-high levels from the
reset synchronizer of each domain.

=====================================  ======  ========  ===============================================
Port                                   Dir.    Domain    Use
=====================================  ======  ========  ===============================================
clk_core, rst_core                     in      core      core clock and reset
phase[1:0], xb_words[287:0], xb_valid  in      core      crossing phase and crossing buffer outputs
l1a                                    in      core      L1A pulse of the fast-command receiver
clk_sram, rst_sram                     in      SRAM      SRAM PLL CLKOP and the SRAM reset
clk_sram_shift                         in      SRAM      SRAM PLL CLKOS, forwarded to sram_clk[1:0]
sram0_dq[35:0], sram1_dq[35:0]         inout   SRAM      data pins
sram_a[18:0], sram_we_n, sram_ce_n,    out     SRAM      address, control and clock pins
sram_adv_ld, sram_clk[1:0]
clk_eth, rst_eth                       in      Ethernet  Ethernet clock and reset
spy_reg_*                              mixed   Ethernet  word-access port, spy_reg_in_reset included
spy_flushing                           out     Ethernet  FIFO flush or SRAM reset, for DOMAIN_STATUS[5]
=====================================  ======  ========  ===============================================

The parameters are SLOT_BITS (18, the ring holds 2^SLOT_BITS crossings), READ_CYCLES (3),
TURN_CYCLES (1) and TIMEOUT (1,023 Ethernet cycles). The production image keeps the defaults,
and the unit testbench runs SLOT_BITS 6 and 18.

2 Storage Format
----------------

Crossing slot c uses SRAM addresses 2c and 2c+1, so the 512K addresses hold 262,144 crossings.
Each word holds six 12-bit link words, as the following table gives.

The word bits [71:0] are {sram1[35:0], sram0[35:0]}.

===========  =============================================  ================================
Address      Word bits [71:0]                               Channels
===========  =============================================  ================================
2c           {w0, w1, w2, w3, w4, w5}, w0 in [71:60]        0 to 5, from SPY_SELECT_LOW
2c+1         {w0, w1, w2, w3, w4, w5}, w0 in [71:60]        6 to 11, from SPY_SELECT_HIGH
===========  =============================================  ================================

A link word is stored exactly as it leaves the crossing buffer, 12 bits with the valid flag in
bit 11. A link that is out of service gives zero words.

3 Capture Modes
---------------

A write of 1 to SPY_CONTROL[8] starts a capture at slot 0 in the mode of SPY_CONTROL[1:0], clears
SPY_STATUS[3:1] and SPY_CROSSINGS, and the first crossing that reaches the SRAM after the start
goes to slot 0. The modes are given in the following table.

====  ===============================  =====================================================
Mode  Name                             End of the capture
====  ===============================  =====================================================
0     ring, stopped by the host        a write of 0 to SPY_CONTROL[8]
1     ring, stopped after an L1A       SPY_POST crossings after the first crossing that
                                       carries an L1A since the start. With SPY_POST = 0
                                       the L1A crossing is the last one
2     one-shot                         after 262,144 crossings, with SPY_NEXT_SLOT back at 0
====  ===============================  =====================================================

The L1A flag of a crossing is the l1a pulse that the fast-command receiver gives in phase 0 of
the crossing whose words are on xb_words at the time. The ring modes overwrite the oldest slot
after slot 262,143, and SPY_STATUS[1] is set from the first wrap. SPY_STATUS[1] is also set when
a one-shot capture ends. After the end of a capture the newest crossing sits in slot
SPY_NEXT_SLOT - 1 (modulo 262,144). SPY_CROSSINGS counts every crossing captured since the start.
The smaller of it and 262,144 gives the number of slots before SPY_NEXT_SLOT that belong to the
capture. A crossing that was half written when the host stopped the run is completed, so every
counted slot holds both of its words.

4 Registers
-----------

The spy answers the word addresses 0x0200_0000 to 0x03FF_FFFF of the register map. Its registers
are given in the following table. An address of that range that is not listed is answered with
BAD_ADDRESS.

==========================  ===============  ======  =============================================
Address                     Name             Access  Content
==========================  ===============  ======  =============================================
0x0300_0000                 SPY_CONTROL      RW      [1:0] mode, [8] run (reads 1 while capturing)
0x0300_0001                 SPY_SELECT_LOW   RW      link of channel c (0 to 5) in [5c+4:5c]
0x0300_0002                 SPY_SELECT_HIGH  RW      link of channel c (6 to 11) in [5(c-6)+4:5(c-6)]
0x0300_0003                 SPY_POST         RW      [17:0] crossings after the L1A in mode 1
0x0300_0004                 SPY_STATUS       R       [0] running, [1] wrapped, [2] stopped by L1A,
                                                     [3] capture overflow
0x0300_0005                 SPY_NEXT_SLOT    R       [17:0] slot of the next crossing
0x0300_0006                 SPY_CROSSINGS    R       crossings captured since the start, saturating
0x0200_0000 + 4a + k        SPY_DATA         R       SRAM address a: k = 0 sram0[31:0], k = 1
                                                     sram1[31:0], k = 2 {24'h0, sram1[35:32],
                                                     sram0[35:32]}, k = 3 reads 0
==========================  ===============  ======  =============================================

Every register is cleared by an SRAM reset. The spy refuses a word with REFUSED_BY_UNIT and the
reasons of the following table, and a refused write changes nothing.

======  ==============================================================================
Reason  Refused word
======  ==============================================================================
3       SPY_CONTROL with mode 3, SPY_SELECT_LOW or SPY_SELECT_HIGH with a field above 23
4       any word while the SRAM domain is in reset or the FIFO flushes
5       any word the SRAM domain does not answer within 1,023 Ethernet cycles
6       SPY_CONTROL with [8] = 1, SPY_SELECT_LOW, SPY_SELECT_HIGH or SPY_POST while capturing
7       a write to SPY_STATUS, SPY_NEXT_SLOT, SPY_CROSSINGS or SPY_DATA
======  ==============================================================================

A data read addresses the SRAM directly and has no side effect, so a repeated read returns the
same words unless a capture wrote the address in between.

5 Requests That Meet
--------------------

Host reads, capture writes, resets and the L1A meet at the resources of the following table.

====================  ===================================================  ==========================================
Resource              Requests                                             Outcome
====================  ===================================================  ==========================================
SRAM bus              capture word and host read in one cycle              the capture word goes first, the read
                                                                           waits for a cycle without one
SRAM address          host read of a slot the running capture writes       the word before or after the write, the
                                                                           order is free
SPY_CONTROL           start while capturing                                refused, reason 6, the capture goes on
SPY_CONTROL           stop and the last crossing of a mode 1 or 2          either stops the capture, SPY_STATUS[2]
                      capture                                              tells which
Selection, SPY_POST   write while capturing                                refused, reason 6
Capture               core reset or SRAM reset                             the FIFO flushes and the capture ends,
                                                                           the SRAM keeps its content
Register port         access in flight when the SRAM reset starts          refused, reason 4
Register port         access in flight when the Ethernet reset starts      dropped, the next access waits for its
                                                                           answer and never takes it
Register port         access in the first cycle after the flush ends       executed normally
====================  ===================================================  ==========================================

A crossing that finds the FIFO full is lost. The next entry carries a gap mark, which sets
SPY_STATUS[3]. The FIFO fills only when the SRAM side stops reading, because the controller
drains it at up to one entry per two cycles against one entry per 3.327 cycles.

6 Clock Crossings and Resets
----------------------------

The spy has the clock crossings of the following table.

=============  =============  =================================  =============================================
From           To             Data                               Method
=============  =============  =================================  =============================================
Core           SRAM           entries, 147 bits per crossing     DP16KD FIFO, 512 entries, Gray pointers
                                                                 through two-flop synchronizers
Core, SRAM     SRAM, core     flush call, request, acknowledge   levels through two-flop synchronizers
SRAM           Core           run, generation, link selection    two-flop synchronizers. The selection
                                                                 changes only while no capture runs
Ethernet       SRAM           register request                   toggle through a two-flop synchronizer, word
                                                                 held until the answer toggle returns
SRAM           Ethernet       register answer, port closed       toggle and level through two-flop
                                                                 synchronizers, answer word held
=============  =============  =================================  =============================================

Each entry carries the one-bit generation of the run it was taken in, which the controller
changes at every start. Entries of an earlier run and entries that arrive after the end are
discarded, so the first crossing of a capture is the first one the core sees with the new run
level. Out of context their routed delays are at most 1.88 ns (Section 9). In the board they are
not yet bounded.

A reset of either FIFO side calls a flush. The SRAM side raises its request, the core side stops
writing (every entry is a whole crossing, so every entry ends a record), clears its pointer and
acknowledges, and both sides reopen when request and acknowledge are low again. While the SRAM
domain is in reset or the FIFO flushes, spy_reg_in_reset is high and the port refuses every word
with reason 4. The FIFO also flushes while the core clock is stopped for a relock, because the
core reset holds its call, so the spy registers are closed until the core clock runs again.
spy_flushing gives the flush to DOMAIN_STATUS[5] in the Ethernet domain.

The resets act as follows:

* SRAM reset: the controller, its registers and the FIFO's read side are cleared and the FIFO
  flushes. sram_ce_n is high from the next cycle, and write data already issued still reaches
  the bus. The SRAM content is kept.
* Core reset: the capture and the FIFO's write side are cleared and the FIFO flushes, which ends
  a running capture.
* Ethernet reset: the port's Ethernet side is cleared. An access in flight is answered in the
  SRAM domain, and the next access starts only after that answer has returned.

7 SRAM Interface
----------------

7.1 Parts and Pins
~~~~~~~~~~~~~~~~~~

The SRAMs are two 512K by 36 pipelined ZBT (no-turnaround) synchronous SRAMs, whose clock
enable, byte writes and output enable are tied active on the board. The controller always loads
a new address (sram_adv_ld = 0) and deselects the SRAMs with sram_ce_n in a cycle without access.
Every address, control and data output and every data input uses the register in its own I/O
cell (IOLOGIC in output, tristate and input register mode), and sram_clk[1:0] leave through
ODDRX1F from the shifted SRAM PLL output clk_sram_shift.

A command taken at SRAM edge k moves its data at edge k + 2. Write data is launched by the FPGA
so that the SRAM takes it at that edge, and read data is driven by the SRAM after edge k + 1 and
held past edge k + 2. The FPGA's input registers take a read at the third rising edge of
clk_sram after its address left (READ_CYCLES = 3). The bus changes direction only across one idle
cycle (TURN_CYCLES = 1), after a read before a write and after a write before a read.

7.2 Timing Budget
~~~~~~~~~~~~~~~~~

The budget assumes the figures of the following table. Every figure marked assumed is to be
confirmed against the chosen SRAM's data sheet, the ECP5 data sheet and the board layout. The
SRAM figures are those of a typical -200 speed grade part, with the -250 grade in brackets.

==============================================  ==============  ========
Figure                                          Value           Source
==============================================  ==============  ========
Clock period                                    7.50 ns         SRAM PLL
clk_sram_shift after clk_sram, phase phi        5.00 ns         chosen, Section 7.3
I/O register clock to pad, t_out                1.8 to 3.6 ns   assumed
Output skew between SRAM outputs, k             0.5 ns          assumed
Input register setup and hold at the pad        1.0 and 0.5 ns  assumed
Trace delay, every net, t_b                     0.4 to 0.6 ns   assumed
Trace mismatch between clock and signal         0.1 ns          assumed
SRAM clock to output, t_KQ                      3.0 (2.6) ns    assumed
SRAM output hold, t_KQX                         1.3 (1.0) ns    assumed
SRAM clock to low-Z and high-Z                  1.3 and 3.0 ns  assumed
SRAM setup and hold                             1.4 and 0.4 ns  assumed
                                                (1.2 and 0.3)
==============================================  ==============  ========

Address, control and write data are launched by clk_sram and taken by the SRAM edge that the same
clk_sram edge produces phi later. The read data of the SRAM edge one cycle later is taken by the
FPGA at 3T = 22.5 ns after the address left. The margins follow in the following table.

==========================  ===============================================  ===========  ===========
Path                        Margin                                           -200         -250
==========================  ===============================================  ===========  ===========
Write setup at the SRAM     phi - k - 0.1 - t_S                              3.0 ns       3.2 ns
Write hold at the SRAM      T - phi - k - 0.1 - t_H                          1.5 ns       1.6 ns
Read setup at the FPGA      3T - (T + phi + t_out,max + 2 t_b,max + t_KQ)    1.2 ns       1.6 ns
                            - 1.0
Read hold at the FPGA       (2T + phi + t_out,min + 2 t_b,min + t_KQX) - 3T  0.9 ns       0.6 ns
                            - 0.5
Read, idle, write           (4T + t_out,min) - (2T + phi + t_out,max +       4.0 ns       4.4 ns
                            2 t_b,max + t_KQHZ)
Write, idle, read           (3T + phi + t_out,min + t_b,min + t_KQLZ) -      4.3 ns       4.0 ns
                            (3T + t_out,max + t_b,max)
==========================  ===============================================  ===========  ===========

The read window at the FPGA is T - (t_out,max - t_out,min) - (t_KQ - t_KQX) - 2 x 0.2 = 3.6 ns
wide for the -200 part, against 1.5 ns of input setup and hold, so the read capture depends most
on the spread of t_out. Without the idle cycle the two drivers would overlap by 3.5 ns when a
write follows a read and by 3.2 ns when a read follows a write.

7.3 Phase of clk_sram_shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM PLL now gives CLKOS CPHASE 6 and FPHASE 4, 1.875 ns (90 degrees) after CLKOP. That phase
does not close: the write setup margin is phi - k - 0.1 - t_S = -0.125 ns, and the read data is
valid at the FPGA from 17.2 ns to 20.8 ns after the address, a window that holds no clk_sram edge
with 1.0 ns setup and 0.5 ns hold. The phase must move to 5.00 ns (240 degrees, 4 VCO cycles of
1.25 ns after CLKOP), which is CLKOS_CPHASE 9 and CLKOS_FPHASE 0 with CLKOP_CPHASE 5 unchanged.
Phases from 4.1 ns to 6.2 ns close every path of Section 7.2, and 5.00 ns is the VCO step nearest
their middle. The specification, section 6.2, and the clock table then give CLKOS at 240 degrees.
The testbench shows the difference: at 90 degrees its readback fails (fault phase_90).

8 Verification
--------------

The testbench tb/spy/spy_tb.v drives the crossing words, the l1a pulse and the word port, and
compares every word it reads back with the words it drove. Each link word is a hash of the
crossing number and the link, so the newest slot identifies its crossing and every other slot
follows from SPY_CROSSINGS and SPY_NEXT_SLOT. Two SRAM models serve it: the unit's own
tb/spy/zbt_sram.v and the board testbench's tb/board/sram_model.v. Both check setup and hold of
address, control and write data at the SRAM, unknown write data and bus contention, and the
testbench fails on any error they count. The runs are given in the following table.

======================  ====================================================================
Target                  Run
======================  ====================================================================
make spy-lint           Verilator lint of the spy, and the lint shown to reject a planted
                        unused signal
make spy-synth          synthesis of spy_top, five DP16KD and no multiplier, the check shown
                        to reject two stored bad reports
make spy-smoke          Icarus, 64 slots (SLOT_BITS = 6), pad delays 2.7 ns out and 0.5 ns in,
                        zbt_sram: registers and refusals, mode 0 with 40 SRAM words read during the
                        capture, one-shot, mode 1 with SPY_POST = 10, core reset and SRAM reset
                        during a capture with an access during the SRAM reset, Ethernet reset
                        with an access in flight and an access right after it
make spy-board-model    the same run with sram_model
make spy-faults         the same run with each fault of tests/cases/spy/faults.txt, which must
                        fail with its message: a corrupted expected word, capture one cycle
                        early and one late, no idle cycle at a bus turn, and the present
                        90 degree phase
make spy-flat           the smoke run in Verilator without pad delays, the SRAM output times
                        carrying the 3.2 ns of the path back to the FPGA
make spy-long           the flat run in Verilator with sram_model and 262,144 slots: mode 0 over
                        at least 294,912 crossings, through the address wrap, then all 524,288
                        SRAM words read back through the port and compared
make spy-ooc            out-of-context place and route of the spy logic, Section 9, with the
                        Fmax check shown to reject two stored bad logs
======================  ====================================================================

The results on the working tree based on design 0862b8e are given in the following table.

======================  ==================================================================
Target                  Result
======================  ==================================================================
make spy-smoke          2,406 checks passed, 536 SRAM words compared, 0 mismatches
make spy-board-model    2,406 checks passed, 0 mismatches
make spy-faults         5 of 5 faults detected
make spy-flat           2,406 checks passed, 0 mismatches
make spy-long           294,913 crossings captured, next slot 32,769, all 524,288 SRAM words
                        compared through 1,572,874 register accesses, 0 mismatches,
                        2,097,169 checks passed, 196 ms simulated in 338 s
======================  ==================================================================

The unit testbench covers the spy alone. The spy in the trigger board and a retry of a spy read
across an Ethernet reset at the level of the register protocol are not run here. The timing of
Section 7.2 is a budget on assumed figures. The simulations check it only at one set of delays
and without skew, and nextpnr does not time the pins.

9 Implementation
----------------

The spy logic (spy_logic, without the I/O cells) takes the resources of the following table after
synth_ecp5 -nowidelut (make spy-ooc). The channel multiplexers are shared over the three phases of
a crossing, four channels per core cycle, and the FIFO output is refilled from a registered fill
level, so no path of the SRAM domain runs from the choice of a cycle into the block RAM.

======================  ======
Resource                Count
======================  ======
LUT4                    1,641
CCU2C                   50
Flip-flops              1,283
DP16KD                  5
I/O cell registers      166
ODDRX1F                 2
======================  ======

Out of context (make spy-ooc, nextpnr-ecp5 --out-of-context, seed 1) the spy logic reaches the
frequencies of the following table. The SRAM clock is 32 percent above its constraint, just short
of a third, and the other two are well above it.

=============  ===========  ==========  =======
Clock          Constraint   Fmax        Margin
=============  ===========  ==========  =======
clk_core       120.24 MHz   175.78 MHz  46 %
clk_sram       133.33 MHz   175.99 MHz  32 %
clk_eth        125.00 MHz   206.74 MHz  65 %
=============  ===========  ==========  =======

The routed delays between the clocks are at most 1.88 ns (SRAM to Ethernet) in that run. The I/O
cell registers are not placed out of context, and nextpnr stops with an error if one of them
cannot be packed into its I/O cell, so the board build checks their placement.
