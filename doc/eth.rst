Ethernet MAC
============

1 Design
--------

eth_top connects the board to its gigabit PHY over RGMII and carries the register protocol, the
readout datagrams, ARP and ICMP echo. It has five parts in two clock domains:

1. The receive MAC in the RGMII receive domain (rgmii_rxc, 125 MHz) takes the pins through DELAYG
   and IDDRX1F cells, strips preamble and SFD, checks FCS and length, and writes every good frame
   without its FCS into the receive buffer.
2. The receive buffer holds 4,096 bytes in two DP16KD. The write side commits a frame only after
   its checks have passed, and the read side in the Ethernet domain (clk_eth, 125 MHz) sees a
   frame only after it has been committed.
3. The decoder reads each frame twice. The first pass checks the Ethernet, ARP, IPv4, ICMP and UDP
   headers and sums the checksums. The second pass, taken only by a register datagram or an echo
   request, streams the payload into an eight-byte FIFO for the register engine or the
   transmitter.
4. The transmitter builds every outgoing frame itself: preamble, headers, IPv4 header checksum,
   payload, padding, FCS and interframe gap. It drives the pins through ODDRX1F cells.
5. The management port sends clause 22 MDIO frames and holds the PHY reset.

A frame that fails a check is dropped whole and counted in one of the 16 counters of section 7.
A frame is never partly delivered.

2 Ports
-------

The ports of eth_top are listed in the following table. All ports other than the pins are in the
Ethernet domain.

========================  =====  ======  ==========================================================
Port                      Dir.   Width   Meaning
========================  =====  ======  ==========================================================
clk, rst                  in     1, 1    clk_eth and its reset rst_eth
rx_clk, rx_rst            in     1, 1    rgmii_rxc from its pin and the receive reset rst_rx
rgmii_txc                 out    1       transmit clock, edge-aligned with the data
rgmii_tx_ctl, rgmii_txd   out    1, 4    TX_EN and data, both edges
rgmii_rx_ctl, rgmii_rxd   in     1, 4    RX_DV and data, both edges, sampled with rx_clk
mdc, mdio                 out,   1, 1    management clock and data
                          inout
phy_reset_n               out    1       low while rst or phy_hold_reset
phy_int_n                 in     1       PHY interrupt pin
cfg_mac, cfg_ip           in     48, 32  the board's MAC and IPv4 address (MAC_HIGH, MAC_LOW,
                                         IP_ADDRESS)
phy_hold_reset            in     1       PHY_CONTROL[0]
phy_int_n_sync            out    1       phy_int_n through two flip-flops (PHY_STATUS[0])
mdio_start                in     1       one-cycle pulse that starts a frame, ignored while busy
mdio_read                 in     1       1 read, 0 write, with mdio_start
mdio_phy, mdio_reg        in     5, 5    PHY and register address, with mdio_start
mdio_wdata                in     16      write data, with mdio_start
mdio_busy                 out    1       a frame is in progress
mdio_rdata                out    16      data of the last read, kept until the next read ends
rq_*                      out    \-      register datagrams received, section 4.3
rs_*, ro_*                in     \-      register responses and readout datagrams, section 5
counter_clear             in     1       clears every counter, ETH_COUNTER_CLEAR[0]
counters                  out    512     counter 0x20 + i in bits [32i+31:32i]
========================  =====  ======  ==========================================================

3 Receive
---------

3.1 Framing and Checks
~~~~~~~~~~~~~~~~~~~~~~

A frame starts with RX_DV and any number of 0x55 bytes followed by 0xD5. A first byte that is
neither is ignored until RX_DV falls. Every byte after the SFD, FCS included, is counted and fed
to the CRC, and the frame ends when RX_DV falls. Its verdict is the first that applies in the
following table, which also names the counter that records it.

=====  =====================================================  =======  ==========================
Order  Condition                                              Counter  Frame
=====  =====================================================  =======  ==========================
1      RX_ER with RX_DV on any byte from the first preamble   0x2F     dropped
       byte to the last FCS byte
2      fewer than 64 bytes from destination address to FCS    0x22     dropped
3      more than 1,518 bytes                                  0x23     dropped
4      FCS wrong                                              0x21     dropped
5      the frame did not fit into the buffer                  0x24     dropped
6      none of the above                                      0x20     committed to the buffer
=====  =====================================================  =======  ==========================

RX_ER while RX_DV is low (false carrier, carrier extension) is ignored. The FCS is checked by the
CRC residue 0xDEBB20E3 over the frame and its FCS.

3.2 Receive Buffer
~~~~~~~~~~~~~~~~~~

Each of the 4,096 buffer entries holds one byte and an end mark. Bytes enter four cycles after
they arrive, so the FCS is never stored, and the last byte of a good frame is written again with
the end mark. Two entries are always kept free, so at most 4,094 bytes are stored. A frame of up
to 1,514 bytes therefore fits while two others of that size wait. A frame that does not fit is
dropped whole, and the frames before it are kept.

The buffer is the crossing from the RGMII receive domain to the Ethernet domain. The write side
publishes the address after its last committed frame, and the read side publishes the address of
the first frame it still holds. Both addresses move by a whole frame at a time, so each is
published through a counter that follows it by one step per cycle and is Gray-coded from a
register before its two-flop synchronizer. The reader therefore sees a frame only after every
byte of it has been written for at least two of its own cycles.

4 Decoding
----------

4.1 Checks
~~~~~~~~~~

The first pass reads the whole frame and takes the first outcome of the following table that
applies. Frames that lead to an action are counted only where the table names a counter.

=====  =================================================================  =======  ==============
Order  Condition                                                          Counter  Outcome
=====  =================================================================  =======  ==============
1      EtherType 0x0806, destination is the board's MAC or broadcast,     none     ARP reply
       Ethernet and IPv4 request (1, 0x0800, 6, 4, opcode 1) for the
       board's IPv4 address
2      EtherType 0x0806 to the board's MAC or broadcast, otherwise        none     ignored
3      destination is not the board's MAC (broadcast and multicast        0x25     dropped
       included)
4      EtherType other than 0x0800                                        0x26     dropped
5      IPv4 version not 4, header length under 5 words, total length      0x27     dropped
       shorter than the header or longer than the frame, header
       checksum wrong
6      more-fragments flag set or fragment offset not zero                0x28     refused
7      destination address is not the board's IPv4 address                0x25     dropped
8      ICMP with less than 8 bytes or a wrong checksum                    0x27     dropped
9      ICMP echo request (type 8, code 0)                                 none     echo reply
10     other ICMP                                                         none     ignored
11     UDP with less than 8 bytes, a UDP length other than the IPv4       0x27     dropped
       payload length, or a nonzero checksum that is wrong
12     UDP to a port other than 19505                                     0x2A     dropped
13     UDP to 19505 with a payload                                        0x2E     delivered
14     UDP to 19505 without payload                                       none     ignored
15     any other IPv4 protocol                                            0x29     dropped
=====  =================================================================  =======  ==============

IPv4 options are allowed. They are covered by the header checksum and skipped, and the transport
header starts after them. Bytes between the IPv4 total length and the end of the frame are
Ethernet padding and are ignored. Counter 0x27 therefore counts every IPv4 header fault and every
transport checksum or length fault, not only header checksums.

4.2 Replies
~~~~~~~~~~~

An ARP reply carries opcode 2, the board's MAC and IPv4 address as sender and the requester's as
target, and goes to the requester's hardware address. An echo reply returns the identifier,
sequence number and data of the request unchanged, up to 1,472 data bytes. Its checksum is the
request checksum updated for the type change. The decoder holds the frame until its reply has left,
so later frames wait in the buffer.

4.3 Register Datagrams
~~~~~~~~~~~~~~~~~~~~~~

A register datagram is delivered byte by byte on the port of the following table. The sink may
hold rq_ready low at any time. The decoder releases the frame only after the last byte has been
taken, so the sender fields stay stable from the first byte to the last.

===========  ===  =========================================================
Port         Dir  Meaning
===========  ===  =========================================================
rq_valid     out  a payload byte is offered
rq_ready     in   the byte is taken in a cycle with rq_valid
rq_data      out  payload byte, byte 0 first
rq_last      out  last payload byte
rq_src_mac   out  Ethernet source address
rq_src_ip    out  IPv4 source address
rq_src_port  out  UDP source port
===========  ===  =========================================================

5 Transmit
----------

The transmitter takes one frame at a time. When it is idle it picks an ARP or echo reply first,
then a register response, then a readout datagram. It takes cfg_mac and cfg_ip once, when it picks
the frame, and uses them for the IPv4 header checksum and every header byte of that frame, ARP
replies included. A write of MAC_HIGH, MAC_LOW or IP_ADDRESS therefore applies to every frame that
starts after the write and never to part of a frame. A source offers a datagram by raising valid
with its first byte, length and destination, and it must keep valid high until its last byte has
been taken. The transmitter takes the payload bytes without a gap, in the cycles where ready is
high. The source ports are given in the following table, with ro_* in place of rs_* for the
readout.

=============  ===  ===============================================================
Port           Dir  Meaning
=============  ===  ===============================================================
rs_valid       in   a byte is offered
rs_ready       out  the byte is taken in a cycle with rs_valid
rs_data        in   payload byte
rs_last        in   last payload byte
rs_length      in   payload length in bytes, 1 to 1,472, valid with the first byte
rs_dst_mac     in   destination MAC, stable from the first byte to the last
rs_dst_ip      in   destination IPv4 address, stable likewise
rs_dst_port    in   destination UDP port, stable likewise
=============  ===  ===============================================================

Every IPv4 frame carries the header fields of the following table.

=================  ===========================================================
Field              Value
=================  ===========================================================
Version, IHL       4, 5 (no options)
DSCP, ECN          0
Identification     frame count of the transmitter, +1 per IPv4 frame, 0 after
                   rst
Flags, offset      don't fragment, 0
TTL                64
Protocol           17 for UDP, 1 for ICMP
Source address     cfg_ip
UDP source port    19505 for register responses, 19506 for readout
UDP checksum       0
=================  ===========================================================

A frame shorter than 60 bytes is padded with zeros to 60 bytes before its FCS. Every frame starts
with seven 0x55 bytes and 0xD5 and is followed by 12 idle bytes.

A source that breaks the contract cannot stall the wire, so its frame is spoiled. When valid is low
in a cycle where a byte is due, when rs_last comes before the stated length, or when it has not
come at the stated length, the frame is still sent with its stated length, but with the FCS not
inverted, so every receiver drops it. After the frame the transmitter takes and discards the
source's bytes up to rs_last. A length of 0 or over 1,472 is not sent at all, and its bytes are
discarded up to rs_last.

6 PHY Management
----------------

A pulse on mdio_start while mdio_busy is low sends one clause 22 frame: 32 preamble ones, start
01, opcode (10 read, 01 write), PHY and register address, turnaround and 16 data bits. MDC runs
only during a frame, at 125 MHz / 52 = 2.404 MHz, and MDIO changes with each falling edge of MDC,
half a period before the PHY samples it. In a read the board releases MDIO after the register
address and shifts in the 16 data bits with the value that the pin had 16 to 24 ns before each
rising edge of MDC.
mdio_rdata changes only during a read.

phy_reset_n is registered and low while rst or phy_hold_reset is high. phy_int_n_sync is phy_int_n
after two flip-flops.

7 Counters
----------

Each counter is 32 bits wide, saturates at 0xFFFFFFFF and is cleared by rst and by
counter_clear. A clear wins over an increment in the same cycle. The counters are listed in the
following table. A frame is counted at most once in 0x20 to 0x24 and 0x2F, and at most once
in 0x25 to 0x2A and 0x2E.

=======  ===========================================================================
Address  Counts
=======  ===========================================================================
0x20     frames committed to the receive buffer
0x21     frames dropped for a wrong FCS
0x22     frames under 64 bytes
0x23     frames over 1,518 bytes
0x24     good frames that did not fit into the receive buffer
0x25     frames for another MAC (broadcast other than ARP included) or IPv4 address
0x26     frames to the board with an unknown EtherType
0x27     IPv4 header faults and ICMP or UDP length and checksum faults
0x28     IPv4 fragments
0x29     IPv4 frames with a protocol other than ICMP and UDP
0x2A     UDP datagrams to a port other than 19505
0x2B     ARP replies sent
0x2C     echo replies sent
0x2D     frames sent, spoiled frames included
0x2E     register datagrams delivered to the register engine
0x2F     frames with RX_ER
=======  ===========================================================================

The receive counters 0x20 to 0x24 and 0x2F are counted in the Ethernet domain. Each receive
verdict toggles a flip-flop of its own in the receive domain, at most once per frame, and the
toggle crosses through a two-flop synchronizer. These toggles have no reset, so a receive reset
cannot fake an event.

8 Resets
--------

The effect of each reset is given in the following table.

=======  ==================================================  ===================================
Reset    Clears                                              Frames
=======  ==================================================  ===================================
rx_rst   receive MAC, write side of the buffer               the frame being received is dropped
                                                             uncounted
rst      decoder, transmitter, MDIO, counters, read side of  the frame being received, every
         the buffer                                          frame in the buffer and the frame
                                                             being sent are lost
=======  ==================================================  ===================================

A reset of either side closes the buffer on both sides through a flush handshake led by the read
side. The decoder first finishes the frame it is delivering, because the register engine must see
every datagram end, then both sides clear their addresses and reopen. Either side may go on with
the handshake during its own reset, so after a reset of more than about ten cycles the buffer is
open again in the first cycle after the reset ends. A frame whose preamble starts in that cycle is
received. After a shorter reset, frames that start before the buffer reopens are dropped
uncounted. A frame cut short by rst leaves the pins without its FCS and is dropped by the PHY's
link partner. A source may offer a datagram in the first cycle after rst ends.

9 Clock Crossings
-----------------

The crossings of eth_top are given in the following table. No other path crosses between the two
clocks.

=====================  =================  ========================================================
From                   To                 Method
=====================  =================  ========================================================
RGMII receive          Ethernet           buffer DP16KD written on rx_clk and read on clk, read
                                          only behind the committed address
RGMII receive          Ethernet           committed address, Gray-coded chase counter, two-flop
                                          synchronizer
Ethernet               RGMII receive      released address, the same way
Both                   both               flush request, acknowledge and write-side reset level,
                                          two-flop synchronizers
RGMII receive          Ethernet           six verdict toggles, two-flop synchronizers
phy_int_n, mdio pins   Ethernet           two-flop synchronizers
=====================  =================  ========================================================

10 Resources and Timing
-----------------------

The unit was placed and routed alone with ``make eth-ooc ETH_SEED=n`` (synth_ecp5 -nowidelut,
nextpnr-ecp5 0.11.1 --out-of-context, LFE5U-85F, CABGA756, speed grade 8), with both clocks
constrained at 125 MHz. Register stand-ins take the place of the pin cells, which need pins, and
the MDIO tristate becomes logic. The results are given in the following table.

=====  ==============  ===========  ==================  ==================
Seed   clk_eth Fmax    rx_clk Fmax  Worst crossing      Worst crossing
                                    clk to rx_clk       rx_clk to clk
=====  ==============  ===========  ==================  ==================
1      167.00 MHz      215.52 MHz   1.12 ns             0.99 ns
2      173.31 MHz      207.25 MHz
3      173.22 MHz      209.86 MHz
=====  ==============  ===========  ==================  ==================

The placed unit uses 3,987 TRELLIS_COMB (4.8 percent of the device), 2,134 TRELLIS_FF, 2 DP16KD
and 3 TRELLIS_RAMW. The timing of
the pins is budgeted in the Ethernet timing document (RGMII and MDIO Timing at the Pins).

11 Verification
---------------

``make eth-test`` lints the unit with Verilator and runs the smoke testbench tb/eth/eth_smoke_tb.v
under Icarus. The testbench drives frames into the RGMII pins from a PHY model running 125 ppm
fast with RXC 2 ns after the data, captures the transmitted frames 2 ns after each TXC edge,
recomputes every FCS and IPv4 checksum, and compares frames and delivered datagrams byte for
byte. It covers an ARP request for the board and for another address, register datagrams to a
stalling sink, an IPv4 header with options, a register response and a readout datagram offered in
the same cycle, a 1,472-byte echo request, one frame for each drop reason, a buffer overflow, a
receive reset in mid-frame and before a frame, an Ethernet reset in mid-frame with a response
offered in the first cycle after it, MDIO writes and reads and the counter clear. Ten faults
planted in copies of the RTL (tests/cases/eth) must each fail a named check.

The following are not simulated: contract violations of a source, a payload length of 0 or over
1,472, an echo request with a wrong checksum, a received frame whose preamble holds RX_ER, and
the reset of a frame in transmission.

``make eth-pins`` places the unit with its pin cells on the pins of the pin table, DELAYG in
SCLK_CENTERED mode included, routes it with rgmii_rxc standing in for clk_eth and packs a
bitstream with ecppack. This shows that the cells are legal on those pins. It does not time the
pins, which the timing document budgets by hand.
