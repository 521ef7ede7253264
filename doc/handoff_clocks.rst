Clock and Reset Plan
====================

1 Design
--------

The board has one experiment clock family, two local PLL clocks from a 25 MHz oscillator, the
receive clock of the PHY and an always-on domain on the oscillator itself. The experiment clock
family is the 240.48 MHz edge clock of each side, six times the experiment clock, and the two
120.24 MHz clocks divided from it, the core clock on the left and the right word clock on the
right. In the production build the edge clocks come from two external multipliers, one per side.
The PLL build takes them from two ECP5 PLLs instead and is kept as a second build, because the
data sheet's PLL lock time of 15 ms leaves no room for the relock limit of 10 ms (Track Trigger
Board Specification, section 8.3).

A clock-loss controller in the always-on domain starts, stops and relocks the experiment clock
family and drives the core and right word resets, and only configuration resets it. The host's
resets of single domains pass through the always-on registers. The rules
of clocks, resets and relock are those of the specification, sections 6 to 8. This plan gives
their sites, sources, constraints and figures for the hand-off.

2 Clocks
--------

Every clock of the design is listed in the following table with its constraint and the Fmax that
nextpnr reported for the committed seed (seed 1) of run 38, design 9fc70b7 (runs/board). The edge
clocks reach gearing cells only and have no Fmax of their own.

================  ==============  ======  ================================  ===========  ========
Clock             Net             MHz     Source                            Constraint   Fmax
================  ==============  ======  ================================  ===========  ========
Experiment        exp_clk_p       40.079  LVDS pin N6/N7, PCLKT7_1          40.08 MHz    707.21
Left edge         eclk_l          240.48  multiplier on P5/P4 (PCLKT6_1)    derived      gearing
                                          or edge PLL EHXPLL_LL                          only
Right edge        eclk_r          240.48  multiplier on N27/N26 (PCLKT2_1)  derived      gearing
                                          or edge PLL EHXPLL_LR                          only
Core              clk_core        120.24  left CLKDIVF, edge clock / 2      derived      128.19
Right word        clk_word_r      120.24  right CLKDIVF, edge clock / 2     derived      150.90
Ethernet          clk_eth         125     Ethernet PLL CLKOP                derived      138.54
RGMII receive     rgmii_rxc       125     PHY, pin A18, PCLKT1_0            125 MHz      201.57
SRAM              clk_sram        133.33  SRAM PLL CLKOP                    derived      177.56
SRAM shifted      clk_sram_shift  133.33  SRAM PLL CLKOS, 5.00 ns later     derived      ODDRX1F
                                                                                         only
Local reference   local_40m       40.000  SRAM PLL CLKOS2                   none         see text
Always-on         osc_25m         25      oscillator, pin C17, PCLKT0_0     25 MHz       165.78
================  ==============  ======  ================================  ===========  ========

The constraints are set in flow/clocks.lpf and flow/clocks_external.lpf (the multiplier pins at
240.48 MHz), and flow/clock_table.csv holds the clock names and frequencies that the timing check
compares. The core meets its clock by 6.6 percent and the Ethernet clock by 10.8 percent on this
seed, short of the third that the flow aims at (README, known issues). The local reference
drives only the fabric reference select of the edge PLLs, so it has a load in the PLL build alone.
In the PLL build on the local reference the edge clocks run at 240.00 MHz and the core and right
word clocks at 120.00 MHz. In the external build the multipliers run free near 240.48 MHz while the
experiment clock is missing.

3 PLLs and Multipliers
----------------------

3.1 ECP5 PLLs
~~~~~~~~~~~~~

All four PLLs are placed on fixed sites and set by the fixed dividers of the following table. The
PLL check (flow/check_plls.py) requires every phase detector at 10 MHz or more and every VCO
between 400 and 800 MHz in the packed netlists of both skeleton builds (make plls-test) and of
the production top level (make board-pack and make board-pnr).

==========  =========  =========  ========  ===================  ======  ==============================
PLL         Site       Input      CLKI_DIV  Feedback             VCO     Outputs
==========  =========  =========  ========  ===================  ======  ==============================
SRAM        EHXPLL_UL  osc_25m    1         CLKOS3 (DIV 32),     800     CLKOP DIV 6 CPHASE 5, 133.33
                                            CLKFB_DIV 1                  MHz. CLKOS DIV 6 CPHASE 9,
                                                                         133.33 MHz, 5.00 ns later.
                                                                         CLKOS2 DIV 20, 40.000 MHz
Ethernet    EHXPLL_UR  osc_25m    1         CLKOP, CLKFB_DIV 5   500     CLKOP DIV 4, 125 MHz
Edge left   EHXPLL_LL  reference  1         CLKOP, CLKFB_DIV 6   480.96  CLKOP DIV 2, 240.48 MHz, reset
                       select                                            enabled (PLL build only)
Edge right  EHXPLL_LR  reference  1         CLKOP, CLKFB_DIV 6   480.96  CLKOP DIV 2, 240.48 MHz, reset
                       select                                            enabled (PLL build only)
==========  =========  =========  ========  ===================  ======  ==============================

In the Trellis routing graph only the two PLLs of a side reach that side's edge clock bridge
(EHXPLL_UL and EHXPLL_LL on the left, EHXPLL_UR and EHXPLL_LR on the right). The edge PLLs take the
lower corners and the SRAM and Ethernet PLLs the upper ones. The reference select of the edge PLLs
is one LUT4 in fabric, because nextpnr-ecp5 0.11.1 cannot route a DCSC output toward a PLL input
(README, known issue 4). The controller moves it only while both edge PLLs are held in reset.

3.2 External Multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

Each side has one multiplier that turns the board's copy of the experiment clock into 240.48 MHz
LVDS on the side's clock-capable pair. The part is not yet chosen. The two multipliers share the
reset ext_clk_reset_n, which the controller drives low with the edge PLL reset, and one lock input
ext_clk_locked, so the board must combine both lock outputs into one signal that is high only while
both are locked (assumed board rule). The properties that the design relies on are given in the
specification, section 6.3 (lock within 2 ms, holdover within 100 ppm with the lock held, free run
without reference, lock indication, stopped output in reset, 50 ps peak-to-peak jitter), all
assumed. The stored fast-command tap also needs the output phase to repeat within +-100 ps at every
lock (External Interface Timing Budgets, section 2.3), which the specification's table lacks.

4 Distribution
--------------

The edge clock of each side runs from its source through ECLKBRIDGECS (CLK0, select tied to 0) and
ECLKSYNCB, which the controller stops, to the banks of its side, banks 6 and 7 on the left and 2 and
3 on the right. A CLKDIVF dividing by 2 gives the side's word clock on a primary clock, the core
clock on the left and the right word clock on the right. The controller holds the CLKDIVF in reset
while the edge clock is stopped and releases it before the edge clock starts, so the divided clocks
always start in the same way. Every IDDRX2F and ODDRX2F of a side takes its edge clock at ECLK and
its side's divided clock at SCLK, so every port on a divided clock gets that clock at the boundary.
The ALIGNWD inputs of the dividers and gearboxes are tied low. The word boundary is found by the
link receivers instead, and the output framer applies the fast-command link's rotation, so the
output frame keeps its bit position whatever phase the divider takes.

Every other clock runs on a primary clock: the Ethernet and SRAM clocks from their PLLs, the RGMII
receive clock and the oscillator from their PCLK pins, and the shifted SRAM clock to the two
ODDRX1F that forward sram_clk[1:0].

5 Domains
---------

The units of each clock domain are listed in the following table.

==============  ========================================================================================
Domain          Units
==============  ========================================================================================
Core            left link lanes 0 to 11, fast-command receiver and timing, the crossing buffers of all 24
                links and the read sides of the right-side FIFOs, pair array, map units, sector and
                board sorters, output framer, core registers and truncation counters, core half of the
                register bridge, L1 pipeline, event builder, write side of the event derandomizer,
                spy capture and write side of the spy FIFO, lane parking
Right word      right link lanes 12 to 23 and their scan sequencer, write sides of the right-side FIFOs,
                right halves of the link control and status handshakes
Ethernet        MAC transmit and frame decoding, read side of the receive buffer, MDIO, register engine,
                Ethernet half of the bridge, register stages, board and readout registers, readout
                transmitter, read side of the derandomizer, flash controller, Ethernet sides of the
                always-on and spy register ports
RGMII receive   receive cells, receive framing and checks, write side of the receive buffer
SRAM            spy controller and registers, read side of the spy FIFO, SRAM pin registers
Always-on       clock-loss controller, presence edge counter, always-on registers, DOMAIN_RESET timer,
                reset requests, status LEDs
Experiment      divide-by-16 counter of the presence detector
Edge clocks     IDDRX2F and ODDRX2F only
==============  ========================================================================================

6 Resets
--------

6.1 Domain Resets
~~~~~~~~~~~~~~~~~

Each domain's reset is asserted at once by its request and released after two edges of the
domain's own clock (reset_sync), and the units sample it as a synchronous reset. The second
stage of the core reset is built four times: rst_core for the register bridge, the output lanes,
the readout and the spy, and one copy each for the core registers, the trigger core and the link
receivers, so no unit takes its reset over a route across the device. All four change on the same
edges. The requests are given in the following table. What each reset clears and keeps is given in the specification,
section 7.

==============  ======================================================  ============================
Reset           Requested by                                            Released on
==============  ======================================================  ============================
rst_core        controller, PLL_RESET to the end of ECLK_ON, or         clk_core
                DOMAIN_RESET[0]
rst_right       controller, as rst_core, or DOMAIN_RESET[1]             clk_word_r
rst_eth         Ethernet PLL not locked, or DOMAIN_RESET[3]             clk_eth
rst_rx          Ethernet PLL not locked, or DOMAIN_RESET[4]             rgmii_rxc, so only while the
                                                                        PHY drives its clock
rst_sram        SRAM PLL not locked, or DOMAIN_RESET[2]                 clk_sram
Always-on       configuration only                                      none
==============  ======================================================  ============================

DOMAIN_RESET holds its domains' requests for 64 oscillator cycles, starting 256 cycles after the
write (Track Trigger Board Interface, section 3.3). A host reset of the core does not reset the
right word domain, and the right-side FIFOs then flush through their handshake.

6.2 Clock Cell Controls
~~~~~~~~~~~~~~~~~~~~~~~

The controller drives the clock cells directly, sequenced with the synchronized edge lock, as the
following table gives.

=========================  =====================================  ===============================
Control                    Cells                                  Asserted
=========================  =====================================  ===============================
edge_pll_reset             edge PLL RST (PLL build),              PLL_RESET, 26 oscillator cycles
                           ext_clk_reset_n low (both builds)      at every entry
select_local               reference select LUT                   moves in the third cycle of
                                                                  edge_pll_reset
eclk_stop                  both ECLKSYNCB STOP                    PLL_RESET until ECLK_ON starts
divider_reset              both CLKDIVF RST                       PLL_RESET to the end of DIV_RESET
gearbox resets             IDDRX2F RST of each side               the side's logic reset, one
                                                                  cycle of its clock later
output gearbox reset       ODDRX2F RST of the seven output lanes  rst_core
=========================  =====================================  ===============================

6.3 Start-Up
~~~~~~~~~~~~

After configuration the board starts as the following table gives. The times of the relock steps
are derived in the specification, section 8.3.

====  ==================================================================================
Step  State
====  ==================================================================================
1     Every register takes its initial value. The core and right word domains are in reset,
      the controller is in START, and every output lane is low.
2     The SRAM and Ethernet PLLs lock (at most 15 ms by the data sheet). rst_sram and
      rst_eth are released, phy_reset_n rises, and the register protocol runs with the
      session number 1. rst_rx follows once the PHY drives its receive clock.
3     The controller holds the edge clock source in reset for 1.04 us with the local
      reference selected and waits for the edge lock, which is the multipliers' free run
      (assumed within 2 ms) or the edge PLLs' lock on the SRAM PLL's 40.000 MHz.
4     ECLK_OFF, DIV_RESET and ECLK_ON take 27 oscillator cycles. The edge clocks start, the
      core reset is released, and the controller waits in FALLBACK with the bridge open and
      every frame flagged invalid.
5     Once the experiment clock has been present for 1.024 ms, the controller parks the
      lanes, resets the edge clock source again on the experiment clock and relocks, aligns
      the fast-command link and enters RUN at the first BC0.
====  ==================================================================================

7 Clock Crossings
-----------------

Every clock crossing of the design is listed, with its method, in the specification, section 6.4,
and a crossing outside that list is a defect. The crossings fall into the classes of the
following table.

=========================================  =========================================================
Class                                      Crossings
=========================================  =========================================================
Dual-clock FIFO                            Gray pointers and a flush handshake, for right-side link
                                           words (right word to core), event records (core to
                                           Ethernet), spy entries (core to SRAM), received frames
                                           (RGMII receive to Ethernet)
Four-phase handshake, fields held          link control and status (core and right word), register
                                           bridge (Ethernet and core), always-on registers
                                           (Ethernet and always-on)
Toggle handshake                           spy register port (Ethernet and SRAM), refused-L1A total
                                           (core to Ethernet), receive verdicts and buffer release
                                           (RGMII receive and Ethernet)
Level through a two-flop synchronizer      board_valid, lane parking, aligned and BC0 levels, bridge
                                           open, flush levels, readout enable, spy run and
                                           selection, edge lock, phy_int_n and MDIO input
Reset synchronizer                         every domain reset
Direct, sequenced                          controller to the clock cells (reference select, PLL and
                                           multiplier reset, ECLKSYNCB stop, CLKDIVF reset), moved
                                           only in the steps of section 6.2
Gearing cells                              edge clocks to word clocks inside IDDRX2F and ODDRX2F
Presence divider                           experiment clock divided by 16 into the always-on domain
=========================================  =========================================================

The receive verdict toggles from the RGMII receive domain to the Ethernet domain are listed in the
Ethernet MAC document (section 9) but have no row of their own in the specification's list, whose
row between these two domains names only the other direction.

No crossing path is constrained in place and route. The routed delays of the crossings are checked
against the bounds of the specification's section 6.4 on the routed SDF by make board-crossings,
which passed on seeds 1, 3 and 4 of run 38 (runs/board/README.md). nextpnr-ecp5 0.11.1 does not hold-check clocks
without a common driver, so its hold analysis does not cover the crossings between unrelated
clocks either.

8 Status
--------

Run 38 (design 9fc70b7) met every clock with no hold violation on seeds 1, 3 and 4 in the production
build, each on its first routing pass; seed 2 missed the core clock by 0.08 ns after 50 rounds of timing
rip-up (119.05 MHz). make plls-test passes for both builds. The PLL
build was not placed and routed on this design; that of a57d961 missed the core clock at seed 1 by
0.16 ns. The relock was measured at the pins at the design's own settings only with a modeled
multiplier of 2 ms lock (make relock-run). The multipliers' properties and the reset of every
domain alone in mid-traffic outside the link receivers and the host-side units are not yet
verified.
