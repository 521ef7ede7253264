Track Trigger Board Interface
=============================

1 Ports
-------

The board's ports fall into the groups of the following table. The ball, bank and termination of
every port are given in the pinout document (Pinout of the LFE5U-85F-8BG756, section 2), and the
formats in the specification.

=====================  ========================================  ======  ========  ===========================
Group                  Ports                                     Dir.    Standard  Clock or rate
=====================  ========================================  ======  ========  ===========================
Segment links          seg_link_p[23:0]                          in      LVDS25    480 Mb/s, edge clock
Fast commands          fc_link_p                                 in      LVDS25    480 Mb/s, left edge clock
Experiment clock       exp_clk_p                                 in      LVDS25    40.079 MHz
External edge clocks   ext_clk_l_p, ext_clk_r_p                  in      LVDS25    240.48 MHz, external build
External clock status  ext_clk_locked, ext_clk_reset_n           in/out  LVCMOS25  always-on, asynchronous
Output lanes           out_lane_p[5:0]                           out     LVDS25    480 Mb/s, left edge clock
Forwarded clock        out_clk_p                                 out     LVDS25    40 MHz pattern
SRAM data              sram0_dq[35:0], sram1_dq[35:0]            inout   LVCMOS25  133.33 MHz
SRAM address, control  sram_a[18:0], sram_we_n, sram_ce_n,       out     LVCMOS25  133.33 MHz
                       sram_adv_ld, sram_clk[1:0]
RGMII transmit         rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]   out     LVCMOS25  125 MHz, both edges
RGMII receive          rgmii_rxc, rgmii_rx_ctl, rgmii_rxd[3:0]   in      LVCMOS25  125 MHz, both edges
PHY management         mdc, mdio, phy_reset_n, phy_int_n         mixed   LVCMOS25  Ethernet clock
Oscillator             osc_25m                                   in      LVCMOS25  25 MHz
Status LEDs            led_n[3:0]                                out     LVCMOS25  always-on
Reload                 reload_n                                  out     LVCMOS25  open drain to PROGRAMN
QSPI flash             flash_cs_n, flash_dq[3:0]                 mixed   LVCMOS33  clock through USRMCLK
=====================  ========================================  ======  ========  ===========================

2 Port Behavior
---------------

2.1 Links and Clock Inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every segment link and the fast-command link carry one 12-bit word per crossing, MSB first, in the
formats of the specification, section 3. The bit phase of a link relative to the board's clocks is
free, because each receiver aligns its bits and words. A word of sender crossing S must reach the
board's crossing buffer within the arrival window around its nominal arrival crossing N = (S + D)
mod 3,564, given in the specification, section 4.3. D should be set to the largest measured arrival
offset of the 24 links. A link aligns only while it carries the share of idle words that the
specification, section 4.2, requires. The word boundary of the fast-command link defines the board's
bit rotation.

The clock-loss controller watches the experiment clock with the thresholds of the specification,
section 8.1.

In the external build, the default and production build, the edge clocks come from ext_clk_l_p
and ext_clk_r_p at 240.48 MHz, and ext_clk_locked is the edge lock of both sides. In the PLL build
these inputs are unused. In both builds ext_clk_reset_n is low exactly while the controller holds
the edge PLLs in reset, for 26 oscillator cycles (1.04 us) at every entry into PLL_RESET and from
configuration to the end of the first one.

2.2 Output Link
~~~~~~~~~~~~~~~

The six lanes carry one 72-bit frame per crossing in the format of the specification, section 3.6.
The first bit of the frame computed from crossing N leaves at the latency of the specification,
section 5, after the first bit of crossing N's input words at the pins. The forwarded clock
sends 111111000000 in every crossing, and its first 1 leaves with the MSB of every lane's word.

A frame carries board_valid = 1 only while the clock-loss controller is in RUN and the fast-command
receiver has timing_valid, that is, it is aligned and has seen a BC0 since the last core reset or
resync. The level is taken when the frame leaves, and its candidates are sent only if the level was
also set when the board sorter delivered them, 18 crossings earlier. After configuration the output
link starts on the local reference with board_valid = 0. During every relock the edge clocks are
stopped from PLL_RESET to ECLK_ON, and the lanes and the forwarded clock stop with them. Before the
planned switch from the local reference to the experiment clock, every lane and the forwarded clock
are parked low from the first word boundary at which the forwarded clock may rise, after its last
high half of six bit periods, so that stop leaves no short pulse. A receiver must treat every
crossing without forwarded clock edges as an invalid frame.

2.3 SRAM
~~~~~~~~

The two SRAMs are pipelined ZBT parts of 512K by 36 bits that share address and control. Their
clock enable, byte writes and output enable are tied active on the board. sram_clk[1:0] are driven
from the SRAM PLL output shifted by 240 degrees (specification, section 6.2). Every address,
control and data register sits in the I/O cell of its pin. sram_ce_n is high while the SRAM
domain is in reset. The storage format, the capture modes and the timing budget at the pins, with
the assumed figures of the part, are given in the spy document (SRAM Spy, sections 2, 3 and 7).

2.4 Ethernet PHY
~~~~~~~~~~~~~~~~

The RGMII port runs at 1 Gb/s, four bits on each edge of 125 MHz. The PHY is assumed to add the
clock-to-data delays in both directions (RGMII-ID). The frame handling, the counters and the
timing budget at the pins are given in the Ethernet documents (Ethernet MAC, and RGMII and MDIO
Timing at the Pins). phy_reset_n is low while the Ethernet domain is in reset or PHY_CONTROL[0] is
set, and phy_int_n is synchronized into the Ethernet domain. The board answers ARP requests for
its IP address and ICMP echo requests, and carries the register protocol on UDP port 19505 and
the readout from UDP port 19506.

2.5 Flash, Reload and LEDs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The QSPI flash is reached through flash_cs_n and flash_dq[3:0] in bank 8 at 3.3 V, with its clock
on the dedicated configuration clock pin through USRMCLK, in SPI mode 0 on flash_dq[0] and
flash_dq[1]. flash_dq[3:2] are driven high. The image layout is given in the specification,
section 10, and the controller in the flash document (Flash Controller, Reload and Flash Image).
reload_n is released except during a reload requested by the host, when it pulls PROGRAMN low for
1 ms. The LEDs are active low, as listed below.

=========  ================================================
LED        Lit while
=========  ================================================
led_n[3]   the experiment clock is present
led_n[2]   the register bridge is open
led_n[1]   board_valid is set
led_n[0]   the controller is in FALLBACK
=========  ================================================

3 Registers
-----------

3.1 Address Map
~~~~~~~~~~~~~~~

Registers are reached through the register protocol over UDP of the specification, section 11.
Each address holds one 32-bit word, and a request with a count of n (1 to 64) reaches n
consecutive addresses, all within one range of the following table. A request that leaves its
range, or addresses a hole, is answered BAD_ADDRESS before any word is executed. No register has a
read side effect, because a read whose response is lost can be executed again. The address space
is divided by clock domain as follows.

===========================  ==========  ==============================  ==========================
Addresses                    Domain      Path from the protocol          Registers
===========================  ==========  ==============================  ==========================
0x0000_0000..0x0000_002F     Ethernet    direct                          section 3.2
0x0000_0040..0x0000_0048     Ethernet    direct                          L1 Pipeline and Readout,
                                                                         section 6
0x0000_0100..0x0000_0105     always-on   handshake, Ethernet to          section 3.3
                                         always-on
0x0000_0200..0x0000_0204,    Ethernet    direct                          Flash Controller, Reload
0x0000_0300..0x0000_033F                                                 and Flash Image, section 3
0x0001_0000..0x0001_01FF     core        register bridge                 section 3.4
0x0010_0000..0x0010_7FFF     core        register bridge                 section 3.4, TABLE
0x0200_0000..0x021F_FFFF     SRAM        handshake, Ethernet to SRAM     SRAM Spy, section 4
0x0300_0000..0x0300_0006     SRAM        handshake, Ethernet to SRAM     SRAM Spy, section 4
===========================  ==========  ==============================  ==========================

An access to a region whose domain is in reset is refused with DOMAIN_IN_RESET, and an access to
the core while the bridge is closed is refused with BRIDGE_CLOSED. Neither refusal has any effect.
A word that a unit refuses ends the request with the final status REFUSED_BY_UNIT of the
specification, section 11.1. Its data word is {8'h0, reason, index}, where index is the refused
word's position in the request, the words before it have been executed, and the reasons are given
in the following table.

======  =====================================================================================
Reason  Refused word
======  =====================================================================================
1       table write while a swap is armed or pending
2       disarm while a swap is pending
3       value out of range (ARRIVAL_OFFSET of 3,564 or more, L1_LATENCY outside 4 to 500,
        SWAP_CONTROL other than 2 or 3, a spy mode or link number out of range)
4       the unit's domain or side is in reset or flushing
5       the unit did not answer in time
6       the unit is busy (MDIO frame running, DOMAIN_RESET pending, spy capture running, flash
        command running)
7       write of a read-only register or read of a write-only register
8       flash program or erase in a protected region while locked
9       reload while the flash controller is busy
======  =====================================================================================

3.2 Board
~~~~~~~~~

The board registers are given in the following table. SCRATCH and PHY_CONTROL are cleared by an
Ethernet reset. MAC_HIGH, MAC_LOW and IP_ADDRESS take their defaults at configuration only and keep
their values through an Ethernet reset.

=============  =================  ======  ============================================================
Address        Name               Access  Content
=============  =================  ======  ============================================================
0x00           BOARD_ID           R       [31:16] 16'h4C31, [15:0] register map version
0x01           BUILD              R       [5:0] NCURV, [8] EDGE_SOURCE is EXTERNAL, [9] VOTE_SPILL,
                                          set in every image, [19:16] DIFF_BITS, [23:20] DIFF_SHIFT,
                                          [27:24] FINE_BITS
0x02           SESSION            R       [15:0] current session number
0x03           DOMAIN_STATUS      R       [0] core in reset, [1] right word in reset, [2] SRAM in
                                          reset, [3] bridge open, [4] bridge waiting for a late
                                          acknowledge, [5] spy flushing
0x04           RELOAD             W       writing 1 to [0] pulls reload_n low and reloads the device
0x05           SCRATCH            RW      32 bits
0x08           MAC_HIGH           RW      [15:0] MAC[47:32], default 16'h024C
0x09           MAC_LOW            RW      MAC[31:0], default 32'h3100_0001 (MAC 02:4C:31:00:00:01)
0x0A           IP_ADDRESS         RW      default 32'hC0A8_010A (192.168.1.10)
0x10           PHY_CONTROL        RW      [0] holds phy_reset_n low
0x11           MDIO_COMMAND       RW      write: [26] read, [25:21] PHY address, [20:16] register,
                                          [15:0] data, starts a frame. Read: [31] busy, [15:0] last
                                          read data
0x12           PHY_STATUS         R       [0] 1 while phy_int_n is low, synchronized
0x1F           ETH_COUNTER_CLEAR  W       writing 1 to [0] clears 0x20 to 0x2F
0x20..0x2F     ETH counters       R       32-bit saturating, listed in the Ethernet MAC document
=============  =================  ======  ============================================================

A new MAC_HIGH, MAC_LOW or IP_ADDRESS applies to every frame that starts after the write, the
write's own response included.

The response to a RELOAD write can be lost, because the device reconfigures. The host sees the
reload as a new session number.

3.3 Clock Control
~~~~~~~~~~~~~~~~~

The always-on registers are given in the following table. The always-on domain has no reset, so
an access to them is never refused as in reset.

=============  ==============  ======  ================================================================
Address        Name            Access  Content
=============  ==============  ======  ================================================================
0x100          CLOCK_STATE     R       [3:0] controller state, [4] clock present, [5] local reference
                                       selected, [6] edge lock, [7] board_valid, [8] bridge open,
                                       [9] align_deadline (from the alignment deadline to the
                                       entry into RUN), [10] links_ready and [11] timing_valid as
                                       the controller samples them
0x101          CLOCK_COUNTS    R       [7:0] entries into RUN, [15:8] clock losses, [23:16] entries
                                       into RUN with the alignment deadline passed, all modulo 256
0x102          DOMAIN_RESET    W       [0] core, [1] right word, [2] SRAM, [3] Ethernet, [4] RGMII
                                       receive. The selected domains are held in reset for 64
                                       oscillator cycles, starting 256 oscillator cycles (10.24 us)
                                       after the write, so that the response leaves first. A write
                                       while one is pending is refused, reason 6
0x103          LOCKS           R       [0] SRAM PLL, [1] Ethernet PLL, [2] left edge, [3] right
                                       edge, [4] ext_clk_locked, each synchronized
0x104          LAST_RELOCK     R       oscillator cycles from leaving FALLBACK to entering RUN in
                                       the last relock, saturating
0x105          LOSS_TIME       R       oscillator cycles of the last stay in FALLBACK, saturating
=============  ==============  ======  ================================================================

The controller states are numbered as follows: START 0, PLL_RESET 1, PLL_LOCK 2, ECLK_OFF 3,
DIV_RESET 4, ECLK_ON 5, ALIGN 6, WAIT_BC0 7, RUN 8, FALLBACK 9 and SWITCH 10.

3.4 Core
~~~~~~~~

The core registers are given in the following table. Their fields are those of the link
receivers, the pair array, the L1 pipeline and the truncation counters.

===========  =================  ======  ==============================================================
Address      Name               Access  Content
===========  =================  ======  ==============================================================
0x00010000   ARRIVAL_OFFSET     RW      [11:0] D, default 16, kept through every reset. A value of
                                        3,564 or more is refused (reason 3) and D is unchanged
0x00010001   COMMISSION         W       writing 1 to [0] clears the commissioned flag and searches
                                        the fast-command tap again
0x00010002   LINK_RESTART       W       [23:0] a 1 realigns that link
0x00010003   COUNTER_CLEAR      W       writing 1 to [0] clears every link and timing error counter
0x00010010   SWAP_CONTROL       W       [1:0] 2 arms the swap, 3 disarms it
0x00010011   SWAP_STATUS        R       [0] armed, [1] pending, [2] active copy, [3] swap_late, set
                                        when the last swap took effect after the crossing of its
                                        command, [15:8] swaps since configuration (modulo 256)
0x00010020   L1_LATENCY         RW      [9:0] L, default 64, accepted 4 to 500
0x00010080   VOTE_DROP[16]      R       one word per pair unit, votes dropped by compaction
0x00010090   SECTOR_OVER[4]     R       one word per sector, crossings with sector_over set
0x00010094   BOARD_OVER         R       sum of board_over over all crossings
0x00010095   LATE_CANDIDATES    R       candidates that reached the output buffer too late
0x00010096   FRAMES_VALID       R       records with board_valid = 1 in their L1 row
0x00010097   L1A_COUNT          R       L1A commands decoded
0x00010098   MISSING            R       crossings without a record at their release
0x00010099   TRUNC_CLEAR        W       writing 1 to [0] clears 0x00010080 to 0x000100B7
0x000100A0   LINK_OVERFLOW[24]  R       one word per link, overflow flags received
0x00010100   LINK_STATUS        R       four words per link at 0x00010100 + 4 link + word, link 0
                                        to 23, the timing record as link 24 and the link summary
                                        as link 25
0x00100000   TABLE              RW      entry of unit u at 0x00100000 + 2048 u + index, in [17:0]
===========  =================  ======  ==============================================================

The swap status, D, L1_LATENCY and the tables are kept through a core reset, and only
configuration clears them. The counters at 0x00010080 to 0x000100B7 are 32-bit and saturating,
cleared by a core reset or TRUNC_CLEAR, and their increments are given in the register engine
document (Register Engine and Bridge, section 5). LATE_CANDIDATES and MISSING stop at 65,535. A
table write goes to the unit's shadow copy, and a read returns the shadow copy. The active copy
cannot be read, because in sectors 0 and 3 the lookups use both of its ports in every cycle. After
a swap the shadow copy holds the tables that were active before it, so the host writes the new
tables again before the next arm.

Each link has four status words, given in the following table. Every counter saturates and is
cleared by COUNTER_CLEAR or by the reset of its domain.

====  =====  ================================================================
Word  Bits   Field
====  =====  ================================================================
0     31     locked, S and N assigned
0     30     crossing buffer in service
0     29     being aligned by the sequencer
0     28     DELAYF limit flag (CFLAG)
0     27     FIFO overflow since the last flush (right side)
0     26     declared dead or late
0     25     swept since the lane was last in service
0     24     late, words missing their slot
0     19:16  rotation
0     14:8   tap
0     7:0    relocks after a loss of alignment
1     31:24  failed sweeps of the side's sequencer
1     23:16  eye width in taps
1     14:8   first tap of the eye
1     7:0    missed slots (late or missing words)
2     27:16  overflow flags received
2     15:8   label mismatches
2     7:0    alignment errors
3     31     crossing buffer in service (stamp valid)
3     15:12  bit position p of the first bit
3     11:0   measured arrival offset A
====  =====  ================================================================

The timing record, read as link 24, holds the fields of the following table.

====  =====  ================================================================
Word  Bits   Field
====  =====  ================================================================
0     31     fast-command receiver aligned
0     30     commissioned, tap stored
0     29     timing_valid
0     28     DELAYF limit flag
0     25:24  fc_slot
0     19:16  rotation
0     14:8   tap in use
0     7:0    failed sweeps
1     23:16  eye width of the commissioning sweep
1     14:8   first tap of that eye
1     6:0    stored tap
2     31:16  bad fast-command words
2     7:0    BC0 found at another crossing
3     27:16  bx
3     11:0   D
====  =====  ================================================================

The fields of word 1 are stored when the first alignment after a commissioning completes and are
kept through every reset, relock and realignment until the next commissioning replaces them. They
read zero before the first commissioning.

The link summary, read as link 25, holds the states of all links in the fields of the following
table. The link states and their rules are given in the specification (Link Alignment, section
4.2). The counters saturate and are cleared by COUNTER_CLEAR or by a core reset.

====  =====  ================================================================
Word  Bits   Field
====  =====  ================================================================
0     23:0   dead, one bit per link (declared dead or late)
1     23:0   wanted, one bit per link
2     31:16  entries into RUN at the alignment deadline with a link missing
2     15:0   rejoins of dead links
3     23:0   crossing buffer in service, one bit per link
====  =====  ================================================================

A dead link that feeds the board edge breaks the rule that no track gives a candidate on both of
two adjacent boards. These are the links of the edge sectors and of sectors 0 and 3 (links 0 to 7
and 16 to 23), whose pairs fill the guard and board-edge columns. The dead link's words read as
zero, so the guard column no longer equals the neighbor board's edge column, or the edge column no
longer equals the neighbor's guard column, and one track can then give a candidate on both boards
or on neither while both frames are flagged valid. The host should treat such a dead link as a loss
of that guarantee at the affected board edge.

A status read of a right-side link while the right side is in reset or flushing is refused with
reason 4. A read that the right side does not answer within 255 core cycles is refused with reason
5, and a read that finds the status channel still busy with an earlier, timed-out read for 255
cycles is refused with reason 6. The table port refuses a write while a swap is
armed or pending and a disarm while a swap is pending. It accepts one request per core cycle,
decides its status from the state of the accepting cycle, accesses the table in the next cycle and
responds four cycles after that, in request order. These unit refusals end the request with REFUSED_BY_UNIT, reasons 4, 5, 6, 1
and 2.

4 Requests That Meet
--------------------

The protocol engine executes one request at a time in the order of the sequence numbers, and the
bridge carries one transfer at a time, so two host requests never meet inside the core. Host
requests meet the datapath, the commands and the resets at the resources in the following table,
with the outcome given for each.

=================  =================================================  =====================================================
Resource           Requests                                           Outcome
=================  =================================================  =====================================================
Any register       request with an old session                        refused with WRONG_SESSION before any effect
Any register       repeated sequence number                           the stored response is sent again and the request is
                                                                      not executed
Any register       sequence number neither the last nor its           refused with SEQUENCE_ERROR, no effect
                   successor
Any register       two requests in flight                             executed in the order of their sequence numbers, each
                                                                      at most once
Any core register  request while the core is in reset, the bridge     refused with DOMAIN_IN_RESET, BRIDGE_CLOSED or
                   is closed or the bridge is busy                    BRIDGE_BUSY in that order, no effect, never stored
Any core register  request in the bridge when a core reset starts     answered TIMEOUT_UNKNOWN, and an unknown part of a
                                                                      write burst may be written
Any core register  request in the bridge when the clock stops         answered TIMEOUT_UNKNOWN when the bridge times out,
                                                                      524 us after the transfer
Any core register  request in the first cycle after a core reset      executed normally
                   ends
Shadow table       write while armed, pending or in the swap cycle    refused, no copy changes
Shadow table       read accepted in the cycle before the swap cycle   returns the copy that becomes active
Shadow table       read accepted in the swap cycle                    returns the copy that was active, now the shadow
Shadow table       write accepted in the cycle after the swap cycle   written into the copy that was active, now the
                                                                      shadow
Swap control       arm and a RUN_BOUNDARY pulse in the same cycle     the pulse is not taken, and the swap is armed
Swap control       disarm and a pulse taken in the same cycle         the disarm is refused, and the pulse is taken
Swap control       disarm after the pulse, up to the swap cycle       refused
Swap control       further pulses while a swap is pending             ignored, the first crossing stands
Swap control       pulse while not armed                              ignored
Swap control       arm in the swap cycle                              no effect, the swap clears the arm
Swap control       pulse during a core reset                          taken as at any other time
ARRIVAL_OFFSET     write and the running datapath                     every crossing buffer leaves service and every lane
                                                                      restarts. The words of the crossing of the write may
                                                                      follow the old D, no later word does, and the links are
                                                                      back in service after one realignment
COMMISSION         tap search and a core reset                        the search ends, the commissioned flag stays clear,
                                                                      and the next alignment searches the tap again
Link status        read during a right-side reset or flush            REFUSED_BY_UNIT, reason 4, which is final
Counters           clear and an increment in the same cycle           the clear wins, and the increment of that cycle is lost
Counters           read and an increment in the same cycle            the order is free
Counters           clear and a flush into a total in the same cycle   the clear wins, and the increments of that flush are
                                                                      lost
Spy SRAM           host read of a slot that the running capture       the word before or after the write, the order is free
                   writes
Spy control        start, selection or SPY_POST written while         refused, reason 6, the capture goes on
                   capturing
Spy register port  access when the SRAM reset starts or while the     refused, reason 4
                   spy FIFO flushes
Flash              reload request while a command, its polls or the   not taken, RELOAD refused with reason 9
                   poll after a reset runs
Flash              FLASH_COMMAND during the reload pulse              refused, reason 6
Flash              reload request and FLASH_COMMAND in one cycle      the reload is taken, the command is refused, reason 6
Readout            READOUT_ACK written while a datagram is sent       the window is checked again at the start of the next
                                                                      datagram
Readout            L1A while the derandomizer is full or flushing,    refused, counted in the next record's header and in
                   or while the readout is disabled                   L1A_REFUSED
Two hosts          requests of two hosts in one session               the board keeps one session and one last sequence
                                                                      number, so the second host's requests are refused
                                                                      with SEQUENCE_ERROR or replayed. Each response goes to
                                                                      the sender of its request, and the readout goes to
                                                                      READOUT_DEST. One host at a time is supported
=================  =================================================  =====================================================

While the links
realign after a write of D, their words are presented as zero and the controller
stays in RUN, so frames with board_valid = 1 carry no candidates from those links. D is therefore
written at commissioning, between runs.

5 Status
--------

Every port of Section 1 exists in the production top level, and make test checks every one of
them against the pin table and the package. Every register of Section 3 is built. The board
testbench reaches them at the RGMII pins, and the units are tested at their own ports by the tests
that the specification, section 13, lists. The outcomes of Section 4 are taken from the unit
documents, and those that no test reaches are listed in the README's known issues.

6 Further Requests That Meet
----------------------------

The following outcomes complete section 4. They are taken from the RTL of design a57d961.

=================  =================================================  =====================================================
Resource           Requests                                           Outcome
=================  =================================================  =====================================================
Swap control       arm while a swap is pending                        OK without effect. The swap clears the arm, so the
                                                                      arm does not carry over to the next run boundary
Swap control       arm while armed, disarm while not armed            OK without effect
ARRIVAL_OFFSET     write of the value already in force                as any write, every crossing buffer leaves service and
                                                                      every lane restarts
COMMISSION         write while the controller is in RUN               the fast-command receiver searches its tap again and
                                                                      timing_valid falls, so frames carry board_valid = 0
                                                                      and L1A and RUN_BOUNDARY are not presented until the
                                                                      receiver is aligned and a BC0 has arrived. The
                                                                      controller stays in RUN
Fast commands      L1A or RUN_BOUNDARY in the word of a RESYNC        not presented, so not counted in L1A_COUNT, with no
                   without BC0                                        record and no refusal count
Fast commands      L1A or RUN_BOUNDARY in the word of a BC0 that      presented
                   makes timing_valid rise
L1_LATENCY         write while L1As wait in the event builder         each L1A keeps the latency in force when it was
                                                                      decoded
READOUT_CONTROL    enable cleared while a datagram is sent            the datagram is completed, and no further one starts
READOUT_CONTROL    enable set while a datagram is sent                the restart of the sequence and the flush follow the
                                                                      datagram
Any core register  request in the first cycles after an Ethernet      refused with BRIDGE_BUSY until the bridge's flush
                   reset                                              acknowledge has returned. Board, always-on, flash and
                                                                      spy requests execute at once
Any core register  request decided before the end of a core reset     refused with DOMAIN_IN_RESET. The protocol sees the
                   reaches the Ethernet side                          end about 17 core cycles and three Ethernet cycles
                                                                      (166 ns) after the core reset is released
Any register       READ refused by a unit at word k                   REFUSED_BY_UNIT with index k. The words read before it
                                                                      are not returned
DOMAIN_RESET       write of 0                                         OK without effect
DOMAIN_RESET       write that resets the Ethernet domain              the response leaves before the reset, and the session
                                                                      number then changes
MDIO_COMMAND       Ethernet reset during a frame                      the frame is cut, MDC stays low and MDIO is released
RELOAD             write of 0                                         OK without effect
TRUNC_CLEAR        read of a counter during the 64 cycles of a        the read waits for the clear and returns the count
                   clear                                              since it
COUNTER_CLEAR      clear and a link error in the same cycle           the clear wins
=================  =================================================  =====================================================

7 Ports in Configuration and Reset
----------------------------------

The outputs take the levels of the following table before configuration ends and while the logic
behind them is in reset. A port that the design does not drive takes the level that the board
sets (Pin and Bank Plan, section 6).

=====================  ==========================  =================================================================
Port                   Until configuration ends    While its domain is in reset or its clock is stopped
=====================  ==========================  =================================================================
out_lane_p, out_clk_p  not driven                  low during the core reset. Stopped from PLL_RESET to ECLK_ON and
                                                   parked low from a word boundary in SWITCH
sram_ce_n              not driven                  high from the cycle after the SRAM reset starts, so no access
sram_clk[1:0]          not driven                  running while the SRAM PLL is locked
sram_adv_ld            not driven                  low at all times
sram0_dq, sram1_dq     not driven                  released once the write data already issued has left
rgmii_txc              not driven                  running while the Ethernet PLL is locked, Ethernet reset included
rgmii_tx_ctl           not driven                  low during the Ethernet reset
mdc, mdio              not driven                  MDC low and MDIO released during the Ethernet reset
phy_reset_n            not driven                  low during the Ethernet reset and while PHY_CONTROL[0] is set
flash_cs_n, flash_dq   configuration engine        chip select high during the Ethernet reset. flash_dq[3:2] high,
                                                   flash_dq[1] an input at all times
reload_n               not driven                  released. An Ethernet reset ends a reload pulse
ext_clk_reset_n        not driven                  low in PLL_RESET of the controller, which only configuration
                                                   resets
led_n[3:0]             not driven                  levels of the always-on domain, which has no reset
=====================  ==========================  =================================================================

8 Register Index
----------------

Every address of the map is listed with its refusals in the following table. An address that the
table does not list is answered BAD_ADDRESS. The fields are given in the section or document named
in the last column.

========================  ====================  ======  ==================================  ==========================
Address                   Registers             Access  Refused, reason                     Fields
========================  ====================  ======  ==================================  ==========================
0x00..0x02                BOARD_ID, BUILD,      R       write 7                             section 3.2
                          SESSION
0x03                      DOMAIN_STATUS         R       write 7                             section 3.2
0x04                      RELOAD                W       read 7, write of 1 while the flash  section 3.2
                                                        controller is busy or reloading 9
0x05                      SCRATCH               RW      none                                section 3.2
0x08..0x0A                MAC_HIGH, MAC_LOW,    RW      none                                section 3.2
                          IP_ADDRESS
0x10                      PHY_CONTROL           RW      none                                section 3.2
0x11                      MDIO_COMMAND          RW      write while a frame runs 6          section 3.2
0x12                      PHY_STATUS            R       write 7                             section 3.2
0x1F                      ETH_COUNTER_CLEAR     W       read 7                              section 3.2
0x20..0x2F                Ethernet counters     R       write 7                             Ethernet MAC, section 7
0x40..0x45                readout settings and  RW      none                                L1 Pipeline and Readout,
                          READOUT_ACK                                                       section 6
0x46..0x48                READOUT_STATUS,       R       write 7                             the same
                          RECORDS_SENT,
                          L1A_REFUSED
0x100, 0x101              CLOCK_STATE,          R       write 7                             section 3.3
                          CLOCK_COUNTS
0x102                     DOMAIN_RESET          W       read 7, write while one is          section 3.3
                                                        pending 6
0x103..0x105              LOCKS, LAST_RELOCK,   R       write 7                             section 3.3
                          LOSS_TIME
0x200                     FLASH_STATUS          R       write 7                             Flash Controller, Reload
                                                                                            and Flash Image, section 3
0x201                     FLASH_ADDRESS         RW      none                                the same
0x202                     FLASH_COMMAND         W       read 7, busy or reload 6, bad       the same
                                                        command 3, protected region 8
0x203                     FLASH_ID              R       write 7                             the same
0x204                     FLASH_UNLOCK          W       read 7                              the same
0x300..0x33F              FLASH_BUFFER          RW      during a read or program 6          the same
0x0001_0000               ARRIVAL_OFFSET        RW      value of 3,564 or more 3            section 3.4
0x0001_0001..0x0001_0003  COMMISSION,           W       read 7                              section 3.4
                          LINK_RESTART,
                          COUNTER_CLEAR
0x0001_0010               SWAP_CONTROL          W       read 7, value other than 2 or 3 3,  section 3.4
                                                        disarm while pending 2
0x0001_0011               SWAP_STATUS           R       write 7                             section 3.4
0x0001_0020               L1_LATENCY            RW      value outside 4 to 500 3            section 3.4
0x0001_0080..0x0001_0098  truncation and frame  R       write 7                             section 3.4
                          counters
0x0001_0099               TRUNC_CLEAR           W       read 7                              section 3.4
0x0001_00A0..0x0001_00B7  LINK_OVERFLOW         R       write 7                             section 3.4
0x0001_0100..0x0001_0167  LINK_STATUS           R       write 7, right side in reset 4, no  section 3.4
                                                        answer 5, channel busy 6
0x0010_0000..0x0010_7FFF  TABLE                 RW      write while armed or pending 1      section 3.4
0x0200_0000..0x021F_FFFF  SPY_DATA              R       write 7, SRAM side in reset or      SRAM Spy, section 4
                                                        flushing 4, no answer 5
0x0300_0000..0x0300_0006  spy control and       RW, R   3, 4, 5, 6 and 7 as SRAM Spy,       SRAM Spy, section 4
                          status                        section 4, lists
========================  ====================  ======  ==================================  ==========================

Besides these unit refusals, every request can be refused by the protocol with WRONG_SESSION,
SEQUENCE_ERROR, DOMAIN_IN_RESET, BRIDGE_CLOSED (core only) and BRIDGE_BUSY (core only), in the
order of the specification, section 11.2.

9 Timing at the Pins
--------------------

The timing of every port against its clock is budgeted in the document External Interface Timing
Budgets, with every assumed figure marked. The clocks, resets and crossings behind the ports are
given in the Clock and Reset Plan, the balls and banks in the Pin and Bank Plan.

10 Open Points
--------------

The following points of this interface are not settled, because the RTL and the documents differ or
because neither decides them. Each is to be decided before the release.

=====================  ===========================================================================
Point                  State
=====================  ===========================================================================
Framer counters        Section 3.4 and the register engine document state that a core reset clears
                       LATE_CANDIDATES and MISSING. The framer's counts have no reset and the core
                       registers reset their base to 0, so after a core reset both read the count
                       since configuration, and they stop once 65,535 events have occurred since
                       configuration, not since the last clear
Edge-sector link       a dead link in an edge sector or in sector 0 or 3 breaks the rule that no
                       track gives a candidate on two adjacent boards (section 3.4)
Multiplier lock        ext_clk_locked is one input for both sides, so the board must combine the
                       two lock outputs. The specification does not say so
PHY_STATUS polarity    the Ethernet MAC document names phy_int_n_sync as PHY_STATUS[0], while the
                       register reads its inverse, as section 3.2 now gives
Pin timing             every budget rests on assumed figures, and the flow does not time the pins
                       (README, known issue 7)
=====================  ===========================================================================
