Track Trigger Board Design Review
=================================

1 Scope
-------

The architecture was reviewed before design work by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Every fault below was shown with a failing
case, and the plan was fixed before any unit was written. The second review examined the fixed
plan in the same way, and the architecture changes made during the design got the same treatment.

Each row gives the failing case, its severity, the fix or the reason for none, and the test or run
that covers it. A severity of blocks means that a requirement cannot be met, degrades means that a
figure or a function suffers, and minor means a rare or local effect. A proposal that is not
adopted is marked open. Where a case is not run here, its row says so and gives the reason, and
a figure names the design it was measured on.

2 Architecture Review
---------------------

The findings on the architecture are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A table write times out while the core clock is stopped for a relock. The stale request
       executes when the clock returns and its acknowledge completes the next request, so every
       later response answers the request before it.
     - blocks
     - Every bridge request carries a tag that its acknowledge returns, and a wrong tag is
       discarded. After a timeout no new request is sent until the late acknowledge arrives or
       both halves are reset, and a timed-out write is reported as TIMEOUT_UNKNOWN. The clock-loss
       controller closes the bridge before any clock stops.
     - make model checks the message model with one reset of each kind, a clock loss and a
       bridge timeout (4,110,126 states). Its counterexamples without the tag check, the
       flush, the blocked state and the repeated flush are replayed by make proto-test, and every
       counterexample also against the engine and bridge RTL by make host-test, with a timeout,
       BLOCKED and a discarded late acknowledge among its direct cases. make board-tb-clockloss: a
       64-word table write that entered the bridge 1.7 us before SWITCH was answered TIMEOUT_UNKNOWN
       when the core reset of PLL_RESET started, every response at the pins paired with its own
       request, and the read-back after RUN held 47 old and 17 new words. The core reset returned
       the bridge to IDLE, so BLOCKED and the late acknowledge are covered by make host-test only.
   * - R2
     - With the clock-loss controller in the Ethernet domain, an Ethernet reset returns the
       reference select to its reset value. During fallback that selects the dead input and the
       output frames stop. In normal running it moves the PLL reference by 0.2 percent and all 25
       links lose alignment.
     - blocks
     - The controller runs in an always-on domain on the 25 MHz oscillator, is reset only by
       configuration, and samples the experiment clock divided by 16.
     - make board-tb-clockloss runs Ethernet resets inside FALLBACK, over PLL_LOCK to ECLK_ON and
       over WAIT_BC0 into RUN. The controller passes every relock step once, the reference select
       does not move, CLOCK_COUNTS counts one loss and one relock, and the frames after the return
       equal the model at 32 crossings. No Ethernet reset starts in SWITCH or PLL_RESET.
   * - R3
     - Resetting only the Ethernet side of the event FIFO while the core writes either sends
       delivered events again or makes the reader take a data row as a header. L1 accepts refused
       meanwhile are lost without a count.
     - degrades
     - A reset on either side requests a flush across both sides at a record boundary. Records
       start with a marker, the event number and the length, and the refused L1 accepts are
       counted in the next header. The right-side link FIFO and the spy FIFO follow the same rule.
     - board-tb-readout resets each side alone in mid-traffic: records before and after equal the
       model, every L1A is a record or counted as refused between resets, and the readout resumes
       after each reset. make readout-test does the same at the unit with an access in the first
       cycle after each reset. board-tb-resets resets every domain alone with a storm of accesses
       around the end of each reset (within 84 Ethernet cycles of it at the pins).
   * - R4
     - A spy read whose response is lost to an Ethernet reset pops the next block when the host
       retries it. A stored DOMAIN_IN_RESET refusal is replayed forever to a retried write.
     - degrades
     - Spy readback addresses the SRAM directly, refusals are never stored for replay, and the
       session number changes at every Ethernet reset.
     - make model, message model. The counterexample with stored refusals is replayed by make
       proto-test. board-tb-spy-flash: a spy read sent before an Ethernet reset got no answer and
       was refused WRONG_SESSION on retry, and the read after the next HELLO returned the same words
       bit for bit.
   * - R5
     - The 7-bit idle label jumps from 107 to 0 at the orbit wrap, because the orbit has 3,564
       crossings, while a receiver that counts labels goes on to 108. A segment of crossing 0 lands
       in the wrong slot.
     - blocks
     - The receiver counts the sender's crossing modulo 3,564 and uses the label only as a check.
       Its alignment test accepts the label jump of 20 at the wrap.
     - make board-tb (case ci) compares crossings 3563 and 0 of an orbit wrap, both carrying
       segments, and every frame and truncation record of 628 and 300 crossings with the model.
       make board-tb-long32 and board-tb-long35 compare crossings 3563 and 0 of two wraps and
       crossing 0 of a third in 11,128 crossings each. All equal the model (design 58b7c12). One
       bit changed in the model frame of crossing 0 fails the wrap check.
   * - R6
     - Suppression that compares quality ranks needs about 14 inputs per cell, so map fill and
       scan cost eleven LUT4 per cell instead of eight. The device reaches 86 percent at 32 bins
       and 91 percent at 35.
     - degrades
     - Suppression uses the fired bit in a fixed position order, q4 is the first sort key, and the
       candidate truncation counts saturate. The rank-aware rule returns only if the model misses
       its targets with this one.
     - The model gives the same efficiency and fakes under both rules, 0.8031 and 0.002 per hundred
       crossings at 32 bins, so the position rule stays (specification, section 12.4). The
       one-sector probe (make probe-32, probe-35) gives 19,669 and 20,150 LUT4 for four sectors and
       the board sorter, and a placed edge sector reaches 176.6 and 167.5 MHz.
   * - R7
     - Encoding the 256 two-by-two blocks of a sector costs 6,144 LUT4 for four sectors before any
       selection, so the sorters need about 13,000 LUT4 and not 5,800. The 35-bin image would not
       fit the device.
     - blocks
     - The sorters get a budget line of their own, the 35-bin image has a ceiling of 80 percent of
       the LUT4, and one sector is synthesized and placed before the rest of the core is written.
     - The one-sector probe projects the 35-bin image at 40,750 LUT4, 48.7 percent of the device,
       with the other units at their estimates (specification, section 4.9). make board-pack packs
       the complete image of design 58b7c12 to 69,821 TRELLIS_COMB at 32 bins (83.5 percent) and,
       with BOARD_NCURV=35, to 72,391 (86.6 percent), above the 80 percent ceiling. With short
       arithmetic in LUTs, design b7c4c20 packs to 65,428 (78.2 percent) and 66,279 (79.2
       percent), within the ceiling (S3). With each map relation as one compare of a lane's
       registered step with a held field, design 8b7617b packs to 62,646 (74.9 percent) and
       63,308 (75.7 percent). runs/board records the utilization of every full-size run; run 20
       placed and routed the 35-bin image once.
   * - R8
     - A sender's crossing label leads the word's arrival by the drift and cable time, for example
       16 crossings. The board read stale slots and released its output 32 crossings after the
       label and not after the arrival.
     - blocks
     - A host-writable arrival offset D that survives resets, resyncs and clock loss, an arrival
       monitor per link, and the latency counted from the nominal arrival crossing.
     - make link-smoke checks the presented words and the measured arrival offsets with offsets of
       16 and 17 crossings against D = 16: 66,051 words and all 24 offsets as sent (design
       58b7c12). make board-tb-spread-drift sends the even links at their nominal crossing and
       the odd links one crossing later. The offsets read over Ethernet are 16 on 12 links and 17
       on 12 against D = 16, the frames equal the model in 628 and 300 crossings, and the latency
       at the pins is 798,424 ps (384 bit periods) after configuration and after a core reset and
       a resync.
   * - R9
     - A divider calculator set the phase detector to 4.45 MHz in the edge PLLs and 8.33 MHz in the
       SRAM PLL, below the 10 MHz minimum, where the lock indication is unreliable and a relock can
       hang.
     - degrades
     - A fixed divider table and a flow check of the phase detector and VCO ranges.
     - plls-test in make test checks the packed netlist and rejects the calculator's dividers.
   * - R10
     - The board's guard cell can lose a vote to compaction that the neighbor board keeps, which
       leaves a duplicate candidate across the board boundary.
     - minor
     - Board-edge and guard columns are filled through their own port without truncation.
     - make pymodel-twoboard-full finds no track given by both boards, no adjacent pair and no
       difference in the two shared columns in 80,000 tracks at 32 and at 35 bins. With the edge
       port limited to one vote the check finds 97, 52 and 309, and make pymodel-test keeps that
       case as an expected failure.
   * - R11
     - With 7 difference bits at the full scale of the 32-bin map, the longest lever arm clips in
       the outer bins of the 35-bin map and loses low-momentum tracks.
     - degrades
     - The difference is clipped at the 35-bin full scale, the index split is chosen with the
       model at both sizes, and the tables grow to 4,096 entries if no split reaches the targets.
     - make pymodel-scan compares eight splits at both sizes. DIFF_BITS 8, DIFF_SHIFT 2 and
       FINE_BITS 3 clip no 35-bin track, and 4,096-entry tables gain 0.7 points only
       (specification, section 12.3).
   * - R12
     - A register access to a right-side receiver, the alignment status that the relock sequence
       waits for, and board_valid had no path between the core and the right word clock.
     - minor
     - Handshakes both ways between the core and the right word clock and a synchronized
       board_valid level, all in the crossing table.
     - The link receivers build both handshakes, with a time-out. board-tb-resets reads the status
       of right link 12 in a storm across a right word reset, and every read is answered, refused
       with reason 4 while the right side is in reset. The crossing list is written by hand in the
       specification, section 6.4, not extracted from the netlist.

3 Second Review of the Plan
---------------------------

The second review worked five cases through the fixed plan. All five hold, and the decision taken
on each is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - Case
     - Failing case
     - Severity
     - Decision and fix
     - Covered by
   * - P1
     - PLL relock alone can exceed 10 ms. The ECP5 data sheet allows a PLL up to 15 ms to lock, so
       the relock from the clock's return takes at least 16.16 ms before link alignment, and up to
       30.10 ms when the clock returns during the lock on the local reference.
     - blocks
     - The pin plan reserves a clock-capable LVDS pair on each side for an external 240.48 MHz
       clock multiplier, with its lock input and reset output. The build parameter EDGE_SOURCE =
       "EXTERNAL" takes the edge clocks from it. With an assumed lock time of 2 ms, to be confirmed
       with the chosen part, the relock takes 3.16 ms before link alignment. The PLL build's miss
       stays a known issue.
     - Relock budget of the specification, section 8.3. skel-external routes the external build
       at seed 1. make relock-run runs the clock-loss sequence at the design's own settings with
       the multiplier's lock modeled at the assumed 2 ms and every ECP5 PLL at 15 ms (design
       58b7c12). The external build gives valid frames 3.10 ms and realigned links 4.59 ms after
       the clock's return, 4.61 ms with link 0 dead. The PLL build takes 16.10 and 17.67 ms and
       fails the 10 ms limit, which stays a known issue. The multiplier's lock time and holdover
       are assumptions about the part.
   * - P2
     - Output latency can move by one bit. A design that searches the fast-command DELAYF eye at
       every realignment can settle one bit away, because the tap range exceeds one bit period,
       and the output frame then moves by one bit.
     - blocks
     - The fast-command tap is searched once at commissioning and kept in registers that no reset
       touches. Later realignments redo only the word alignment, so the rotation changes only with
       the divider phase, which the output framer follows.
     - The fast-command receiver keeps the tap and its commissioned flag through every reset and
       realigns only the rotation. make link-scenarios: tap and slot unchanged by a core reset,
       timing_valid back 48.9 us after the reset and 44.9 us after a resync (design 58b7c12).
       make board-tb-spread-drift and board-tb-clockloss-drift drift the fast-command link by up
       to 0.5 ns against the experiment clock, so that it realigns about 0.3 ns from its phase at
       commissioning. The latency at the pins stays 798,424 ps (384 bit periods) after
       configuration, after a core reset and a resync, and after a clock loss and relock. In make
       relock-run the time base returns 7.3 ns later in the external build and 3.1 ns later in the
       PLL build, and the latency after the relock equals the latency before it (799,423 and
       798,423 ps). A drift of a bit period or more is not run.
   * - P3
     - A bad working image makes the board reboot forever. With the golden image at address 0
       booting the working image, a corrupt working image makes the configuration engine fall
       back to golden, which boots the working image again.
     - blocks
     - The working image is the power-up image at address 0. The golden image sits at 0x400000
       and is reached through the fallback jump in the last 256 bytes of the flash. Both images
       carry BOOTADDR 0, a host reload loads the working image, and golden never requests a
       reload by itself.
     - make flash-test: the assembler's check rejects a wrong jump address, overlapping images and
       the other bad images, and a k-induction proof shows that reload_n falls only after a host
       request. board-tb-spy-flash: reload_n goes low exactly once, after the accepted RELOAD. The
       configuration engine's fallback itself needs a device and is not tested here.
   * - P4
     - The acceptance sample has too few fakes. Fakes filled 5 percent of the slots left free by
       the track, so fewer fakes were drawn than the 5 percent of all slots that the acceptance
       asks for, and no fake ever shared a slot with a track segment.
     - degrades
     - Fakes are drawn over all 24 slots at 5 percent each. A fake in an occupied slot follows the
       sender rule, which keeps the lowest position and sets the overflow flag.
     - make pymodel-accept draws this sample, 200,000 crossings per size, with 0.000 fakes per
       hundred crossings at both sizes. Its efficiency misses the target (M1).
   * - P5
     - A retry after an Ethernet reset can swap the old tables back in. A swap arm whose response
       is lost to an Ethernet reset is retried after the swap was taken. The board no longer holds
       the sequence number, executes the arm again, and the next run boundary brings the old
       tables back.
     - blocks
     - Every request carries the session number that the host expects, and a request with an old
       session is refused with WRONG_SESSION before it has any effect.
     - The counterexample of the model without the session check (request 7 arming twice) is
       replayed by make proto-test and, against the engine and bridge RTL, by make host-test. The
       swap run of make model passes with 750,501 states. make board-tb-swap-retry at the pins
       (design 58b7c12): an arm that reached the board 1.3 us before an Ethernet reset was
       executed and its answer was cut, the host's retry in the old session 40 us later was
       refused WRONG_SESSION, SWAP_STATUS counted one swap, and the frames after the next
       RUN_BOUNDARY equal the model with the new tables. With the session and sequence checks
       removed from a copy of the engine, the retry armed the swap again and 429 frames after that
       boundary differed.

4 Architecture Changes
----------------------

The architecture has changed in the following points since the review, and the model and the
built clock control have shown further failing cases. Each change got the same review, and the
failing cases that it still shows are given with it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - Case
     - Change and failing case
     - Severity
     - Reason and fix
     - Covered by
   * - C1
     - The edge PLL reference is selected by one LUT4 in fabric, not by a DCSC as in the
       architecture, section 4. In the first controller the select moved one cycle (40 ns) before
       the edge PLL reset after a clock loss, and nine cycles (0.36 us) before it on the switch
       back, while the edge clocks ran and the core was out of reset. The core then ran on a PLL
       whose reference stepped in phase.
     - degrades
     - nextpnr-ecp5 0.11.1 stops on a router assertion whenever a DCSC output, or logic clocked or
       driven by one, is routed toward a PLL reference input. The fabric select costs one LUT and
       some reference jitter, which the PLL filters. The select now moves only in PLL_RESET, two
       cycles after the edge PLL reset is asserted.
     - skel-tb in make test checks that the select moves only while the edge PLL reset is asserted
       and both edge PLLs are unlocked. skel-pnr routes the fabric select with every clock met at
       seed 1.
   * - C2
     - An external edge clock source, chosen by the build parameter EDGE_SOURCE. A run-time choice
       through the bridge's second input fails, because nextpnr cannot route a second source into
       the right bridge's CLK1. In the external build the fabric select does not reach the
       multiplier. If the multiplier stops or drops its lock without the experiment clock, the
       controller cycles between PLL reset and lock timeout and no output frame is sent.
     - blocks
     - Needed by P1. The multiplier must keep an output and assert its lock on its own reference
       while the experiment clock is lost. This is an assumption about the part, to be confirmed
       together with its 2 ms lock time.
     - skel-external routes the external build with every clock met at seed 1. The multiplier's
       behavior is a part property and is not tested here.
   * - C3
     - The edge PLLs sit at EHXPLL_LL and EHXPLL_LR, the SRAM PLL at EHXPLL_UL and the Ethernet PLL
       at EHXPLL_UR. No failing case was found.
     - none
     - In the Trellis routing graph only EHXPLL_LL and EHXPLL_UL reach the left edge clock bridge
       and only EHXPLL_LR and EHXPLL_UR the right one. The oscillator pin C17 serves EHXPLL_UL.
     - skel-pnr routes the fixed sites with every clock met at seed 1.
   * - C4
     - The edge clocks are stopped from PLL_RESET to ECLK_ON, so the output lanes and the
       forwarded clock stop during every relock, for up to 15 ms per lock in the PLL build. The
       architecture, section 5, expects the output link to keep running with board_valid cleared.
     - degrades
     - In the external production build the multiplier holds its output and its lock through the
       loss (assumed, specification section 6.3). The controller goes from RUN to FALLBACK without
       stopping the edge clocks or resetting the core, so the lanes and the forwarded clock keep
       running with board_valid = 0. They stop only for the switch back, after being parked at a
       word boundary, because the multiplier must be reset to lock onto the returned clock. No
       fix in the PLL build.
     - skel-tb, external run: over an 8.4 us loss the forwarded clock keeps 40.079 MHz with its
       longest period 24,951 ps, and neither the core reset nor the edge clock stop rises (planted
       faults N and O caught). make relock-run at the design's settings: the output stops for
       2.0 ms at the switch back in the external build and 15.0 ms in the PLL build.
       make board-tb-clockloss checks at the pins that every forwarded clock period from the stop
       to RUN is one crossing and every word 111111000000, with two exceptions: the stop for the
       switch back and one period at each alignment of the fast-command receiver. On design
       6f55b00, 2 of 2,989 periods are off one crossing, the switch-back stop and one of 66,535 ps
       at the alignment after the relock's core reset. Design 58b7c12, whose framer followed the
       receiver's rotation search, gave 216 periods outside the exceptions and fails the check, as
       do an output word moved by 2,079 ps and one corrupted clock word.
   * - C5
     - The register bridge opened only in RUN. The architecture, section 5, reopens it after the
       core restarts, so in fallback and at power-up without the experiment clock the host could
       not set D, load tables or read the core's counters.
     - minor
     - Fixed. The controller opens the bridge when the core leaves reset on the local reference
       (FALLBACK) and closes it again on the way into SWITCH and in PLL_RESET, before any clock
       stops.
     - make board-tb-clockloss: board, always-on and core reads and writes answered OK in FALLBACK
       at the board's pins, core requests refused BRIDGE_CLOSED from SWITCH to RUN, and CLOCK_STATE
       read over Ethernet followed the controller.
   * - L1
     - The relock waits in ALIGN for the links. One dead segment link would make every relock end
       in the 5 ms ALIGN timeout if all links counted. The link alignment takes 1.63 ms for all 24
       links with the production sweep, but a dead link costs up to 1.36 ms each time its turn
       comes, and a sweep in which every test fails late is longer than the ALIGN timeout.
     - degrades
     - In trigger_board ALIGN and WAIT_BC0 wait for the fast-command receiver's timing_valid only,
       so a dead segment link is reported by its receiver and does not hold the board. The first
       relock run with link 0 dead showed that the side's sequencer never left the dead lane, so
       links 1 to 11 never aligned. link_scan now hands the turn on after a sweep without an eye.
       The worst case of that sweep, 19.55 ms for a relock, was removed by the rotation-parallel
       sweep and the alignment deadline (section 5, row A1).
     - make link-relock: all 24 links in service 1.63 ms after reset. make relock-run at the
       design's settings with link 0 dead: frames equal the model again 4.62 ms after the clock's
       return (design e21b873).
   * - L2
     - A write of D restarts every lane of both sides while the controller stays in RUN. Until the
       links are back in service their words are zero, and frames with board_valid = 1 carry no
       candidates from them.
     - minor
     - D is written at commissioning, between runs, as the interface states. No change to the
       design.
     - make link-scenarios writes D = 17 in mid-traffic. Every link leaves service, all 24 are
       back 183.0 us after the write with the shortened sweep, and their words then follow the new
       D (design 58b7c12). The frames at the pins during the outage are not compared.
   * - B1
     - The session register restarts at 1 when the FPGA is configured, so a reload can bring back a
       session number that the host still holds. After a reload that the host does not notice,
       its requests are refused with SEQUENCE_ERROR, which a late refusal from earlier in the same
       session also gives, and nothing tells the host that its tables and settings are gone.
     - minor
     - Open. The host sends HELLO after every reload or power-up it starts or notices, and treats
       its requests in flight as of unknown outcome. A reload that the host does not notice is not
       detected by the protocol.
     - The Python reference tests one reload that the host notices. The Murphi models do not model
       a reload.
   * - M1
     - The model finds 80.07 percent of the tracks at 32 bins and 79.90 percent at 35, against a
       target of 96 percent. A fake with a lower position takes a track's slot with probability
       0.025 per slot, the segment efficiency of 0.995 loses more segments, and a track that lacks
       one superlayer cannot fire. Only 88.58 percent of the tracks keep all four segments, so no
       map can find more than that on the acceptance sample. A track within about 0.1 bin of a cell
       edge also splits its votes two and two.
     - blocks
     - None possible on this sample. The 96 percent target, the 5 percent fakes in all slots and the
       three-of-four fire rule cannot all hold, and the specification, section 12.5, records the
       arithmetic. The target is kept and the miss stays a known issue. The split votes are the
       subject of S1.
     - make pymodel-accept fails on the efficiency at both sizes. make pymodel-ceiling prints the
       ceiling. make pymodel-test holds the efficiency to a regression floor of 0.785.
   * - S1
     - Vote spill. A vote near a cell edge also sets the neighbor cell, which recovers the tracks
       whose votes split two and two. The map unit held each sector's votes as a list and relied on
       every fired cell holding a vote of combination 0 or 1, which fails when a cell fires from
       spilled bits alone, and a column spill needs a path between adjacent map fills.
     - degrades
     - Adopted after the review of cases S2 to S8, toward the higher column and curvature bin only,
       at a threshold of 0.25. The entry bits [3:0] carry the flags, the map unit is rebuilt around
       each vote of combination 0 or 1 (map_engine), and twelve one-way spill paths join the
       sectors. Efficiency 0.8798 at 32 bins and 0.8776 at 35, no fake. It cannot reach the 96
       percent target, because of the ceiling of M1.
     - make pymodel-accept (200,000 crossings, seed 2024). make map-test compares the map chain
       with the model, and board-tb compares every crossing's frame with the spill model.
   * - S2
     - With spill, 29.6 percent of the found tracks (30.2 at 35 bins) are reported in a cell that no
       vote lands in directly. Acceptance sample, 32 bins, seed 7, crossing 5: all four
       combinations vote (28, 5) of sector 3 with the curvature flag, (28, 4) fires from spilled
       bits and no slot of the list-form unit holds it.
     - blocks
     - Fixed. Each vote of combination 0 or 1 owns the 2 by 2 block its spill can set, and the unit
       tests every cell of that block, with the copies of the neighbor sector. A block holds at
       most one survivor.
     - make map-test against the model's fill, fire and suppression. board-tb with spill.
   * - S3
     - A bit map is not an option: the probe measured it at 86,603 LUT4 at 35 bins (103.5 percent).
       The spill-aware maps and sorters may take at most 44,900 LUT4 at 35 bins for the image to
       stay within 80 percent.
     - blocks
     - Met on design b7c4c20. The first spill map unit took 43,516 LUT4 sites for the four sectors and the board
       sorter at 35 bins, and the complete image packed to 97 percent at 32 bins, because the
       host-side units came to about 20,000 against the 15,000 assumed. Own lanes for the votes of
       the sector below and a sorter over the fillable slots with 70 comparators bring the maps and
       sorters to 32,639 at 35 bins. The image packed to 80.0 percent at 32 bins and 83.0 percent at
       35 bins, and to 83.5 percent at 32 bins once the phase copies and port stages that synthesis
       had merged were kept apart. Adders and compares of up to 8 bits and compares with a constant
       in LUTs bring design b7c4c20 to 78.2 percent at 32 bins and 79.2 percent at 35 bins, within
       the ceiling. Registering each lane's source a cycle ahead (e87419f) took the 35-bin image
       to 80.02 percent, and moving the vote steps from the held votes to the lanes brings design
       8b7617b to 74.9 percent at 32 bins and 75.7 percent at 35 bins.
     - make probe-32 and probe-35, and the utilization of the full-size runs (runs/board).
   * - S4
     - An edge vote in the right guard column with a downward column flag sets column 31, which
       the unit dropped. Two-board sample, 35 bins, seed 13, crossing 42: 891 of 20,000 frames
       differ.
     - blocks
     - Fixed by upward-only spill: a right guard vote can no longer reach column 31.
     - make pymodel-test, two-board checks with spill at both sizes.
   * - S5
     - One shared spill path per combination and sector boundary loses one of two opposite spills
       in one phase (30 of 2,000 busy crossings, seed 2), and 6 frames differ.
     - degrades
     - Fixed by upward-only spill, which needs one path per combination and boundary, in one
       direction.
     - make map-test on the busy stimulus.
   * - S6
     - Two-sided spill moves candidates off the true cell: 60.8 percent of found tracks land in
       their true cell, against 93.8 without spill, with a bias of -0.22 bin in phi and curvature.
     - degrades
     - Fixed. Spill toward the higher column and bin only, a change of the table content. The
       efficiency stays 0.8802 at 32 bins (50,000 crossings, seed 7) and 89.9 percent of the tracks
       are found in their true cell.
     - make pymodel-test checks a floor on the true-cell fraction, seen to fail on two-sided spill.
   * - S7
     - At four tracks per crossing, two-sided spill at 0.25 gives 1.436 fakes per hundred crossings
       at 32 bins, above the limit of 1.
     - minor
     - Upward-only spill gives 0.454 (three tracks) and 0.728 (four tracks) at 32 bins. The fake
       target is defined on the one-track sample, where no fake is found.
     - The model figures of the specification, section 12.6.
   * - S8
     - An image without spill loads spill tables without error and ignores the flags, and BUILD has
       no spill field. 42.6 percent of acceptance frames then differ from the spill model.
     - minor
     - Fixed. Every image carries spill, and BUILD bit 9 (VOTE_SPILL) says so, so a host can check
       the image before it loads flagged tables. An image built without spill must clear it.
     - make host-test reads BUILD through the register engine, bit 9 set (direct.cases).
   * - V1
     - The map of the architecture, a bit map with fill, fired and four-of-four bits per cell and a
       2x2 block code toward the sorters, projected the 35-bin image to 86,603 LUT4 (103.5 percent
       of the device) in the one-sector probe.
     - blocks
     - The map unit keeps the crossing's votes as a list (three per combination on the main port
       plus the edge votes), compares them pairwise and reports each fired cell once. Suppression
       and the sorters work on those slots. The result equals the bit map in every crossing, and
       the 35-bin projection falls to 40,716 LUT4 (48.7 percent).
     - The sector probe record (make probe-32, make probe-35). board-tb compares every crossing's
       frame with the model.
   * - F1
     - The first output framer recorded every crossing one crossing late, sent the four candidates
       in reverse order, lost the frames of the last twelve crossings before each orbit wrap
       (its buffer was indexed by the crossing number modulo 32, and 3,564 is no multiple of 32),
       cut the forwarded clock at a resync, and released frames 30 crossings after their inputs.
     - blocks
     - Fixed. The record samples the board sorter before the crossing pipeline shifts, the
       candidates keep the sorter's order, the buffer is indexed by a slot count that runs on
       through the wrap with the crossing number as a tag, a resync clears only the buffer, and
       RELEASE is 29.
     - board-tb in make test: frames and truncation counts equal the model in 628 and 300
       crossings across an orbit wrap, latency 384 bit periods after reset and after a resync.

5 Review of the Alignment and Output-Validity Change
----------------------------------------------------

The change to the link alignment, the output validity and the forwarded clock was reviewed against
the requirements and the specification's link-alignment and clock-loss sections before its RTL.
The four findings and their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The senders lose the same clock and may hold their lines low after its return. With the
       lanes starting at 3.07 ms and the lines low until 3.40 ms, every test fails at once, every
       lane is declared dead after an empty sweep, and board_valid rises at about 3.34 ms on
       frames without candidates. One missing superlayer blinds its sector.
     - blocks
     - A link in service in RUN before the loss is wanted and waited for until the alignment
       deadline, 4.0 ms after the first ALIGN entry. A link already out is declared dead after
       one complete sweep. At the deadline the controller enters RUN with the missing links
       reported in the link summary record, never PLL_RESET, and dead links are retried and
       rejoin.
     - make relock-run on c45ebfd: late34 (lines low until 0.33 ms after ALIGN entry) relocks in
       4.96 ms and late4 in 5.49 ms with no link dead, and rejoin enters RUN at the deadline with
       link 14 dead, which rejoins and is counted; the link-state scenario of make link-smoke; the
       Links missing rows of make aon-tb.
   * - A2
     - board_valid was applied when a frame left, not to the crossing it came from. About 20
       frames left flagged valid after each relock, computed without the last lane, and the same
       happened after the BC0 that ends every resync.
     - blocks
     - A good bit per crossing is formed at the crossing-buffer read from RUN, timing_valid and
       every link in service or declared dead, carried with the crossing to the record and the
       output buffer, and ANDed with the controller's level at departure.
     - Every board case and relock run requires every frame with board_valid = 1 to equal the
       model from the first one on; no valid frame differed in the ten relock runs on c45ebfd or
       in the CI board cases. make relock-cases rejects the log of ed96c4b (349 of 397 valid
       frames differ); make readout-test (core ages bench) and make link-smoke check the good
       bit.
   * - A3
     - The forwarded-clock rule contradicted itself. Edges on the new boundary from the first
       cycle give a 13-bit period for a move of one bit and a 5-bit period with a 2.1 ns low
       pulse for a move of five.
     - degrades
     - After a move the clock completes its high half, stays low and rises at the first new
       boundary at least 16 bit periods after its last rise. The timing unit moves the slot and
       the phase in one cycle, so the framer sees one move per realignment.
     - make framer-test (CI) over all twelve moves at each of the three cycles, with the old
       framer kept as a fault that must fail; the forwarded-clock period check of every board
       case and relock run.
   * - A4
     - A second loss 2 ms into ALIGN sent the controller to PLL_RESET, which reset the multiplier
       with its input gone, so a second 2 ms lock followed the first and alignment ended at
       10.1 ms.
     - degrades
     - In the external build a loss in ALIGN or WAIT_BC0 falls back as from RUN (holdover,
       FALLBACK), and a loss in SWITCH or PLL_LOCK waits in PLL_LOCK. One multiplier lock follows
       the last return.
     - make aon-tb rows Loss in ALIGN, Loss in WAIT_BC0 and Loss in SWITCH in both builds;
       make relock-run on c45ebfd, second_loss (a loss 17 us into ALIGN, FALLBACK, relock 4.57 ms
       after the last return).

6 Review of the Alignment Design
--------------------------------

The design of the rotation-parallel sweep, the link states and the good bit was reviewed once
more before its RTL, in the same way. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A deadline level that stays high in RUN declares every link dead in the microsecond
       between the lanes' unlock at a loss and the fall of RUN, and clears wanted, so A1 returns
       at the next relock. The same follows a host core reset, a write of D, a LINK_RESTART or a
       right-side reset in RUN.
     - blocks
     - align_deadline is high from 4.0 ms after the first ALIGN entry since the last PLL_RESET
       until RUN, and low in RUN and every other state. Only the deadline clears wanted.
     - make aon-tb rows Links missing, BC0 withheld and Deadline level; the ten relock runs on
       c45ebfd, in which every link is back in service after each relock.
   * - B2
     - A link that unlocks and realigns in RUN blanks every sector for its whole realignment,
       about 146 us per flap.
     - degrades
     - In RUN a link out of service for 2,048 core cycles is declared dead and counted, wanted
       unchanged. A settle timer of the deadline's length, restarted by a core reset, a write of
       D, a LINK_RESTART and a right-side reset, waits for wanted links in the meantime.
     - Link-state scenario of make link-smoke (link 8 lost in RUN, a restart in RUN).
   * - B3
     - A failed sender-crossing acquisition or confirmation restarted the same lane, so one bad
       sender held its side.
     - degrades
     - Both failures count as an empty sweep: the lane is marked swept and the turn passes on.
     - make link-smoke (line lost at the confirmation). A failed acquisition is not run.
   * - B4
     - A link in service whose words always miss their slot is never declared dead, so the board
       is never valid.
     - degrades
     - Four consecutive misses declare the link dead as late until a lane restart, a write of D
       or a core reset.
     - Link-state scenario of make link-smoke (link 20 arriving 30 bits late).
   * - B5
     - A loss in SWITCH or PLL_LOCK reset the multiplier without input, so two locks followed the
       last return and the tolerated lock fell to 2.95 ms.
     - degrades
     - In the external build a loss in PLL_LOCK waits there. The specification gives 4.92 ms as
       the longest tolerated lock, and 2.99 ms for a return during a lock on the local reference.
     - make aon-tb row Loss in SWITCH; make relock-run on c45ebfd, lock_loss (a loss in
       PLL_LOCK, relock 4.65 ms after the last return).
   * - B6
     - A sender returning mid-sweep can leave a sliver of its eye as the widest run, centred
       75 ps from the eye's edge.
     - degrades
     - A widest run narrower than MIN_EYE = 24 taps counts as an empty sweep.
     - make link-smoke (narrow eye).
   * - B7
     - With wanted cleared at configuration, senders starting late are declared dead after one
       sweep at a cold start.
     - minor
     - wanted is all ones at configuration.
     - make relock-run case dead on c45ebfd: link 0, dead from configuration, is waited for until
       the deadline (first valid frame 8.01 ms after configuration).
   * - B8
     - A relock case with senders back 0.3 ms after the clock's return cannot fail for A1's
       reason, because the lanes only start at 3.07 ms.
     - minor
     - Case late34 returns the senders 0.33 ms after ALIGN entry; late03 stays as stated.
     - make relock-run on c45ebfd (late03 4.63 ms, late34 4.96 ms).
   * - B9
     - The stated alignment bound was low.
     - minor
     - Section 4.2 of the specification derives it from the RTL's cycle counts: 195,564 core
       cycles (1.63 ms) per side.
     - make link-smoke measures each sweep against its bound; case bound of make relock-run on
       c45ebfd: each side 192,303 to 192,330 cycles against 195,564.
   * - B10
     - Crossings read before a resync survived it in the pair array and left valid, off the
       fixed latency.
     - minor
     - A resync clears the pair array's held and presented crossings and their good bits, and
       drops the record of its own cycle.
     - make readout-test (core ages bench with RESYNC and BC0 in one word, three faults).
   * - B11
     - The L1 row takes board_valid at record time, the framer at departure, so up to 17 rows
       can differ from what was sent around a loss, resync or reset.
     - minor
     - Stated in the specification, section 9.2.
     - Not a test; a statement.
   * - B12
     - A line stuck high gives all-ones words, which pass as segments in every crossing.
     - minor
     - A lane unlocks when no good idle word is seen in 256 consecutive words.
     - make link-smoke (line stuck high).
   * - B13
     - A dead link in an edge sector breaks the no-duplicate guarantee at the board edge.
     - minor
     - Stated beside the link summary record (interface document, section 3.4).
     - Not a test; a statement.

7 Faults Found at the Pins
--------------------------

Five faults of the complete design were found by cases run at the pins against the documents, and
one more in the mend of the first. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A link 10 to 12 crossings early overwrites the slots of N = 3,552 + k with N = k at every
       orbit wrap, because 3,564 = 222 x 16 + 12, so the link turns late and its words are lost.
     - blocks
     - The crossing buffer's slots follow a crossing count that runs on through the orbit wrap
       (specification, section 4.3), and the arrival stamp uses the same counts.
     - Case ci, links 7 and 13 twelve crossings early.
   * - P2
     - With the running count, a BC0 that moves the crossing counter leaves the words already
       placed under other crossings, so wrong words can be presented.
     - blocks
     - Every buffer drops its words and leaves service in the first cycle of the next crossing and
       returns sixteen words later.
     - Case bc0_move (17 checks fail without the drop).
   * - P3
     - The park before the switch back starts at the core's crossing boundary and cuts the
       forwarded clock's high half to 12 - rotation bit periods for rotations 7 to 11.
     - degrades
     - The output framer parks from its own word boundary, at the first slot where the clock may
       rise, and acknowledges the park.
     - Cases clockloss, clockloss_drift and lockdrop, word at bit 7.
   * - P4
     - Timing record word 1 shows an eye of one tap after every alignment at the stored tap.
     - minor
     - The commissioning eye is stored with the stored tap.
     - Cases clockloss, clockloss_drift and spread_drift, unit timing_record.
   * - P5
     - ext_clk_reset_n is low 25 cycles, not 26, at every entry into PLL_RESET other than from RUN
       and FALLBACK.
     - degrades
     - Every entry into PLL_RESET raises the edge PLL reset with the state.
     - Every board case, reset pulse checks.
   * - P6
     - A write of IP_ADDRESS between the checksum and the header tears a frame, which every
       receiver drops; a MAC write can mix two addresses.
     - degrades
     - The transmitter takes the addresses once per frame.
     - Case readout, address writes while frames leave.

8 Requirements Not Eased
------------------------

No requirement was eased. The reviews changed the plan's formats, crossings, resets, budgets and
pins only. Where a requirement is missed, the miss is kept as a known issue with its figure. The
10 ms relock of the PLL build fails on the data sheet's lock time, and the external build is the
route to meeting it. The 96 percent efficiency cannot be reached on the acceptance sample with the
three-of-four fire rule, and the specification keeps the target and records the arithmetic.
