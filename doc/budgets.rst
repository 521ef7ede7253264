External Interface Timing Budgets
=================================

1 Design
--------

Every external interface of the board is budgeted here at its pins. nextpnr-ecp5 does not time
paths from or to pins, so none of these budgets is checked by the flow, and each rests on the
figures of its table. Every figure is marked by where it comes from:

* design: the RTL, the constraints or the specification of this board;
* device: an ECP5 document, cited by title and section;
* assumed: a figure without a document behind it, or the figure of a part that is not yet chosen
  (the multipliers, the senders, the receiver, the PHY, the SRAMs and the flash). Each must be
  confirmed before the board is ordered.

The device figures of the high-speed interfaces are the examples of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, section 5.13 (timing constraints of the generic DDR
interfaces), given there for 400 MHz edge clocks. The board runs the same interfaces at 240.48 MHz,
and the grade-8 figures of the ECP5 and ECP5-5G Family Data Sheet (External Switching
Characteristics) at that rate are assumed to be no worse. The DELAYF step of 25 ps is the
specification's figure (Track Trigger Board Specification, section 4.2), which cites no source,
and is therefore marked assumed.

2 Segment and Fast-Command Links
--------------------------------

2.1 Capture
~~~~~~~~~~~

The 24 segment links and the fast-command link run at 480.96 Mb/s, a unit interval (UI) of
2,079 ps. Each input passes a DELAYF of 128 taps and an IDDRX2F on its side's edge clock at
240.48 MHz, and the link's scan sequencer moves the DELAYF to the center of the widest run of
passing taps (specification, section 4.2). No clock travels with the data, so every link is
centered on its own and the bit skew between links does not enter the budget. The budget of one
side of the sampling point is given in the following table.

=========================  =====  ==================================================================
Item                       ps     Source
=========================  =====  ==================================================================
Input sampling window      320    device, GDDRX2 centered receive example, half of setup 320 ps and
                                  hold 320 ps at the IDDRX2F behind the DELAYF
Edge clock jitter          25     assumed, half of the multiplier's 50 ps peak to peak
                                  (specification, section 6.3)
Centering error            50     design, below one tap from the floor of the run center, and
                                  assumed, one more tap from edge taps that pass or fail at random
Drift after alignment      100    assumed, DELAYF delay, clock insertion, sender and cable over
                                  temperature and voltage
Sum, one side              495
Eye required at the pins   990    0.48 UI at a bit error rate of 1e-12
Left to sender and cable   1,089  peak-to-peak jitter, 0.52 UI
=========================  =====  ==================================================================

The sender and its cable must therefore deliver an eye of at least 990 ps (0.48 UI) at the board's
pins at a bit error rate of 1e-12, in LVDS levels (TIA/EIA-644, assumed within the ECP5 LVDS25
input limits). A link aligns only while at least MIN_GOOD (8) of any DWELL (32) consecutive words
are idle words (specification, section 4.2).

The tap range is 127 x 25 = 3,175 ps, one UI and 1,096 ps more, so an eye of up to 1,096 ps always
lies whole within the sweep. A wider eye can be cut at both ends of the range. The widest run then
still holds its center at least 548 ps from the eye's edges, more than the 495 ps of the table
and the 47 ps of random jitter of section 2.2.

2.2 Eye Check at Commissioning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep judges each tap on one test of 32 words, so the edges of a passing run lie where errors
are frequent, about one in a hundred bits. With random jitter of 10 ps rms (assumed) the eye
measured there is 94 ps wider than the eye at 1e-12 (4.7 standard deviations on each side). The
eye width that each link reports (link status word 1, bits [23:16], Track Trigger Board Interface,
section 3.4) gives the check of the following table.

====================  ==========================================  ===============================
Link                  Reported eye width at commissioning         Derivation
====================  ==========================================  ===============================
Segment link          at least 44 taps (1,100 ps)                 (990 + 94) / 25
Fast-command link     at least 52 taps (1,300 ps)                 (990 + 200 + 94) / 25, see below
====================  ==========================================  ===============================

A narrower eye is outside the budget. A wider one meets it only as far as the assumed jitter
and drift figures hold.

2.3 Fast-Command Link
~~~~~~~~~~~~~~~~~~~~~

The fast-command link searches its tap only at commissioning and keeps the stored tap through
every later relock (specification, section 4.2), so the phase of the edge clock against the
fast-command data must return within the margin after every lock of the multipliers. The
specification's property table of the multiplier (section 6.3) lists no such figure. This budget
assumes that the multiplier's output returns to within +-100 ps of its previous phase to the
experiment clock at every lock, which adds 200 ps to the eye that the fast-command link needs at
commissioning. In the PLL build the edge PLLs must do the same, and no ECP5 figure for it is
stated in the project.

2.4 Skew Between Links
~~~~~~~~~~~~~~~~~~~~~~

Skew between links enters only through the arrival window of the crossing buffers
(specification, section 4.3). The arrival offsets of all 24 links must lie within 12 crossings of
each other, and D set to the largest of them, which also covers the difference of up to 3.2 ns
(1.54 UI) between a link's DELAYF and the fast-command link's. Within one side the offsets must
differ by less than 40 crossings for the lanes to take their sender crossing from a locked lane
(specification, section 4.2).

3 Output Lanes and Forwarded Clock
----------------------------------

3.1 Launch
~~~~~~~~~~

The six lanes and the forwarded clock leave from seven ODDRX2F cells in bank 6 on the left edge
clock, 480.96 Mb/s each. The forwarded clock is a lane of its own with the word 111111000000 in
every crossing, so its rising edge leaves with the first bit (the MSB) of every lane's word and
both of its edges fall on bit boundaries. At the board's pins the clock is therefore edge-aligned
with the data, and the receiver must place its sampling point itself, half a UI after each bit
boundary. The window at the receiver's pins is given in the following table.

=========================  =====  ==================================================================
Item                       ps     Source
=========================  =====  ==================================================================
Unit interval              2,079  design
Launch skew                320    device, GDDRX2 aligned transmit example, data transitions within
                                  tDIA = tDIB = 160 ps of the clock lane's at the board's pins
Edge clock jitter          50     assumed, the part that the receiver does not track
Board traces               100    assumed, lane against clock within +-50 ps
Cable and connectors       200    assumed, pair against pair within +-100 ps
Eye at the receiver        1,409
Receiver window            640    assumed, setup and hold of a receiver of the class of the
                                  board's own inputs
Receiver sampling point    100    assumed, placement and jitter within +-50 ps
Margin                     669    +-335 ps around the eye center
=========================  =====  ==================================================================

3.2 Rule of the Forwarded Clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver must take the forwarded clock as follows:

1. In steady state every period lasts one crossing, 12 UI or 24.95 ns, high for 6 UI and low for
   6 UI. Bit k of a lane's word (k = 0 for bit 11) is sampled (k + 0.5) UI after the rising edge,
   for example on a clock multiplied by six from out_clk_p and shifted by a quarter period.
2. The rising edge marks the first bit of the frame of one crossing on all six lanes. The frame's
   content is given in the specification, section 3.6.
3. During a loss of the experiment clock in the external build the clock keeps running at the
   multiplier's holdover frequency (within 100 ppm, assumed), one crossing per period, with every
   frame flagged invalid.
4. When the word boundary moves at an alignment, the clock completes its high half, stays low and
   rises at the first new boundary at least 16 UI after its last rising edge, which gives one
   period of 16 to 27 UI and no short pulse (specification, section 8.2), while board_valid is 0.
5. The clock stops low while the edge clocks are stopped, from PLL_RESET to ECLK_ON of the
   clock-loss controller. Before the planned switch back it and every lane are parked low from the
   first word boundary at which the clock may rise, after a whole high half of 6 UI. The receiver
   must treat a crossing without forwarded-clock edges, and every period outside rule 1, as an
   invalid frame, and it must not lose lock when the clock stops.

The first bit of the frame computed from crossing N leaves 384 UI (798.4 ns) after the first bit
of crossing N's input words at the pins, plus the fixed delays of the I/O cells and a term of -1.04
to +2.14 ns set by the phase of the input bits to the edge clock (specification, section 5). That
term stays the same through every reset and resync, and through every relock within the phase
repeatability of the edge clock assumed in section 2.3.

4 Experiment Clock and Edge Clocks
----------------------------------

The experiment clock enters as LVDS on PCLKT7_1 with the on-die termination. The constraints set it
at 40.08 MHz. In the production (external) build the FPGA uses it only for the clock-presence
detector, and the multipliers receive their own copy of the experiment clock on the board. In the
PLL build it also feeds the edge PLLs through the fabric reference select (specification, section
6.3). Its budget is given in the following table.

=======================  ====================  ============================================
Item                     Figure                Source
=======================  ====================  ============================================
Frequency                40.079 MHz            design
Accepted as present      38.28 to 41.80 MHz    design, specification, section 8.1
Declared missing         after 1.28 us         design, specification, section 8.1, without a
                                               rising edge
Present again            after 1.024 ms        design, specification, section 8.1, of good
                                               windows
Edge PLL input           40.08 MHz             device, phase detector at 10 MHz or more, as
                                               the specification, section 6.2, states (PLL
                                               build)
Edge PLL input jitter    not budgeted          no figure, fabric select included (PLL build)
=======================  ====================  ============================================

The multipliers deliver 240.48 MHz LVDS on PCLKT6_1 and PCLKT2_1 with the properties of the
specification, section 6.3 (lock within 2 ms, holdover within 100 ppm, free run, lock indication,
reset, 50 ps peak-to-peak jitter, all assumed), and with the phase repeatability of section 2.3
above. ext_clk_locked is taken through a two-flop synchronizer on the 25 MHz oscillator, so the
controller acts within three oscillator cycles (120 ns) of a change. ext_clk_reset_n is low for
exactly 26 oscillator cycles (1.04 us) at every entry of the controller into PLL_RESET, and for at
least that long at configuration.

The 25 MHz oscillator on PCLKT0_0 feeds the SRAM and Ethernet PLLs and the always-on domain. For
the gigabit port its frequency must stay within 100 ppm (IEEE 802.3), which this budget takes as
50 ppm for the oscillator (assumed).

5 RGMII and MDIO
----------------

The RGMII and management budgets are worked out in the document RGMII and MDIO Timing at the Pins,
sections 2 to 4. Their device figures were recalled for that budget and not confirmed against a
document, so they count as assumed here, like its PHY figures. The margins are summarized in the
following table.

===================================  ==================  ===========================================
Path                                 Margin              Rests on
===================================  ==================  ===========================================
Receive, setup and hold              0.53 ns each        PHY with internal delay (RGMII-ID),
                                                         centered x1 receive with DELAYG, assumed
Transmit, setup and hold             0.15 ns each        PHY delay of 1.6 to 2.4 ns, ODDRX1F skew
                                                         +-0.30 ns, assumed. 0.55 ns with the PHY
                                                         delay programmed to 2.0 ns
MDIO write, setup and hold at PHY    198 ns each         MDC 2.404 MHz, PHY 10 ns, assumed
MDIO read, setup and hold at board   92 ns, 16 ns        PHY output delay 0 to 300 ns, assumed
===================================  ==================  ===========================================

rgmii_rxc enters on PCLKT1_0 and clocks the receive cells directly. rgmii_txc comes from an ODDRX1F
on the Ethernet clock whose reset is tied low, so the PHY sees its transmit clock through every
Ethernet reset while the Ethernet PLL is locked. mdio needs a pull-up on the board (Pin and Bank
Plan, section 6).

6 PHY Reset and Interrupt
-------------------------

phy_reset_n is a register on the Ethernet clock, low while the Ethernet domain is in reset or
PHY_CONTROL[0] is set (Track Trigger Board Interface, section 2.4). Its pulse lengths against the
needs of the PHY are given in the following table.

=========================================  ==================================  ==================
Case                                       phy_reset_n low for                 Source
=========================================  ==================================  ==================
Power-up                                   configuration, then until the       design, board
                                           Ethernet PLL locks and two clock    pull-down
                                           cycles more
DOMAIN_RESET bit 3                         64 oscillator cycles (2.56 us)      design
                                           and up to three Ethernet cycles
PHY_CONTROL[0]                             as long as the host holds it        design
PHY reset pulse needed                     10 ms                               assumed
PHY start-up before MDIO or a link         from the PHY's data sheet           assumed, not
                                                                               budgeted
=========================================  ==================================  ==================

The power-up pulse meets the PHY's need only with the pull-down on phy_reset_n, because the pin is
released during configuration. A reset through DOMAIN_RESET alone is far shorter than the PHY
needs, so the host resets the PHY with PHY_CONTROL[0] and times the pulse itself.

phy_int_n passes a two-flop synchronizer on the Ethernet clock and reads as PHY_STATUS[0], 1 while
the pin is low. The level is not latched, and the host polls it, so the PHY must hold its interrupt
until the host has read the cause (assumed PHY behavior). The pin needs a pull-up on the board.

7 SRAMs
-------

The two ZBT SRAMs run at 133.33 MHz with every address, control and data register in the I/O cell
of its pin, and their clocks leave through ODDRX1F from the PLL output shifted by 5.00 ns (240
degrees, specification, section 6.2). The budget is worked out in the spy document (SRAM Spy,
section 7.2) and summarized in the following table for the -200 part, with the -250 part in
brackets.

===================================  ==================  ===========================================
Path                                 Margin              Rests on
===================================  ==================  ===========================================
Write setup at the SRAM              3.0 (3.2) ns        SRAM setup 1.4 ns, output skew 0.5 ns,
                                                         assumed
Write hold at the SRAM               1.5 (1.6) ns        SRAM hold 0.4 ns, assumed
Read setup at the FPGA               1.2 (1.6) ns        I/O register clock to pad 1.8 to 3.6 ns,
                                                         input setup 1.0 ns, traces 0.4 to 0.6 ns,
                                                         SRAM clock to output 3.0 ns, all assumed
Read hold at the FPGA                0.9 (0.6) ns        input hold 0.5 ns, SRAM output hold 1.3
                                                         ns, assumed
Bus turn, read to write              4.0 (4.4) ns        one idle cycle, SRAM high-Z 3.0 ns
Bus turn, write to read              4.3 (4.0) ns        one idle cycle, SRAM low-Z 1.3 ns
===================================  ==================  ===========================================

The clock phase closes every path from 4.1 to 6.2 ns, and 5.00 ns is the VCO step nearest the
middle. The ECP5 I/O figures of this budget are assumed, not taken from a document, and the
jitter of the SRAM PLL is not budgeted. The read capture depends most on the spread of the I/O
register's clock-to-pad time.

8 QSPI Flash
------------

The flash controller drives the flash in SPI mode 0 at 31.25 MHz (clk_eth divided by 4), with its
clock through USRMCLK on the configuration clock pin. The budget is worked out in the flash
document (Flash Controller, Reload and Flash Image, section 7) and summarized in the following
table.

=======================================  ==================  =========================================
Path                                     Margin or window    Rests on
=======================================  ==================  =========================================
Data from the flash, setup               10.2 ns             flash clock to output 7.0 ns, USRMCLK and
                                                             pad 3.0 ns, pad and routing 4.0 ns,
                                                             board 1.0 ns, all assumed. Clock route
                                                             6.3 ns out of context (make flash-ooc,
                                                             seed 1), not from the board's run
Data from the flash, hold                covered             the flash changes the data only after
                                                             the falling edge
Data to the flash, setup and hold        16.0 ns window      data changes at the falling edge
Read command 0x03                        31.25 against 50    assumed limit of the part
                                         MHz
=======================================  ==================  =========================================

The configuration engine reads the same flash at power-up at the clock rate that ecppack sets by
default, which the project does not change and this budget does not cover.

9 Other Pins
------------

The remaining pins carry levels without a timing relation to a clock, as the following table gives.

==================  ========================================================  =====================
Port                Timing                                                    Source
==================  ========================================================  =====================
reload_n            low for 1 ms onto PROGRAMN, far above the device's        design, assumed
                    minimum PROGRAMN pulse
led_n[3:0]          levels of the always-on domain                            design
ext_clk_reset_n     low for 1.04 us, longer at configuration, see section 4   design
ext_clk_locked      asynchronous, see section 4                               design
==================  ========================================================  =====================

10 Status
---------

These budgets were worked out by hand from the figures of their tables. No figure was measured on
a board, no simulation checks them with the assumed delays, and the flow neither constrains nor
reports the pins. The following items are open:

* every assumed figure above, to be replaced by the chosen parts' data sheets and the ECP5 family
  data sheet's grade-8 figures at the board's rates;
* the phase repeatability of the multipliers, which the specification's property table lacks;
* the input jitter of the edge PLLs in the PLL build;
* the configuration read of the flash at power-up.
