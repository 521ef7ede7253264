# Trigger board: full-size place and route

## Run

    make board-pnr SEED=1            # 32 curvature bins, --placer static, flow/floorplan.py pre-place

Tools: Yosys 0.69 (`synth_ecp5`, no `-nowidelut`), nextpnr-ecp5 0.11.1 (LFE5U-85F, CABGA756, speed 8).
Design: commit da3e13e, `trigger_board` with the link receivers, the pair array, four map units and sector
sorters, the board sorter and the output framer, on the pin and clock plan of the skeleton; the SRAM,
Ethernet and flash pins still carry stand-in logic.

## What the runs decided

| run | core clock after routing | cause | fix |
|---|---|---|---|
| 1 | 82.77 MHz, fail | framer: crossing counter, release subtraction, LUT RAM read of tag and payload, compare, candidate select and parity in one cycle | read the buffer in phase 1 and form the frame in phase 2, each stage registered |
| 2 | not placed | the static placer did not converge: block RAM overlap stayed at 25 percent after 1,000 iterations, the two halves of each pair-table copy stacked on one site | `flow/floorplan.py` fixes each pair unit's four DP16KD on neighbouring sites, sectors left to right |
| 3 | 98.10 MHz, fail | framer: crossing counter, age subtraction and slot subtraction into the buffer's write address | age registered one cycle after the strobe, while the candidate inputs hold |
| 4 | 129.84 MHz, met | | |

## Figures of run 4

`flow/check_timing.py`:

    core             120.25 MHz  Fmax   129.84 MHz  met
    right word       120.25 MHz  Fmax   152.91 MHz  met
    Ethernet         125.00 MHz  Fmax   192.57 MHz  met
    SRAM             133.33 MHz  Fmax   350.14 MHz  met
    always-on         25.00 MHz  Fmax   168.12 MHz  met
    RGMII receive    125.00 MHz  Fmax   249.56 MHz  met
    experiment        40.08 MHz  Fmax   642.26 MHz  met
    edge clock eclk_l: derived at 240.48 MHz, gearing cells only
    edge clock eclk_r: derived at 240.48 MHz, gearing cells only

`flow/check_plls.py` passes for all four PLLs (the same table as the skeleton's).

The worst core path (7.70 ns: 0.85 ns logic, 6.46 ns routing) runs from a link's crossing-buffer flag
to the stand-in monitor register that feeds a status LED, across the device. The core meets its clock
with 8 percent of margin, not the third that the flow aims at.

Utilization after packing: 34,691 TRELLIS_COMB of 83,640 (41 percent), 14,785 flip-flops (17 percent),
64 DP16KD of 208, 197 TRELLIS_RAMW, 4 of 4 EHXPLLL, 2 ECLKBRIDGECS, 2 ECLKSYNCB, 2 CLKDIVF, 32 IOLOGIC,
13 SIOLOGIC, 160 TRELLIS_IO, 1 USRMCLK. Synthesis: 26,166 LUT4, 2,558 CCU2C, 2,863 PFUMX, 70 L6MUX21,
197 TRELLIS_DPR16X4, 14,785 TRELLIS_FF, 64 DP16KD.

Clock crossings, the largest routed delay per pair of clocks from the log (none is constrained):

    core        -> right word   5.81 ns      right word  -> core         1.14 ns
    core        -> always-on    3.96 ns      always-on   -> core         2.54 ns
    Ethernet    -> core         1.25 ns      always-on   -> Ethernet     0.91 ns
    RGMII rx    -> Ethernet     0.94 ns      always-on   -> right word   1.15 ns
    SRAM        -> always-on    2.08 ns      experiment  -> always-on    0.77 ns

Every one of these lands on a two-flop synchronizer, a Gray-pointer FIFO or a handshake register; the
delays are not yet checked against a bound.

The placement picture `placement_ncurv32.png` colours the cells by unit: sector 0 to 3 maps and
sorters (green, cyan, magenta, yellow-green) run from left to right, the pair lookup (orange) sits
among them, the left links and timing (yellow) on the left and the right links (blue) on the right.

## Seeds and the 35-bin map

The stand-in monitor parity was the worst core path of run 4 and of a first 35-bin run (105.11 MHz,
8.2 ns of routing); it got a registered middle stage (commit 202b357). Runs on that commit:

| run | bins | seed | core Fmax | worst core path |
|---|---|---|---|---|
| 5 | 32 | 1 | 136.05 MHz, met | map unit of sector 1, column register to `last_fired`, 5.69 ns of 7.35 ns routing |
| 6 | 32 | 2 | 100.76 MHz, fail | crossing phase from the timing unit to pair unit 13, 8.68 ns of 9.93 ns routing |
| 7 | 32 | 3 | 103.28 MHz, fail | the same phase path, 8.44 ns routing |
| 8 | 35 | 1 | 103.10 MHz, fail | the same phase path, 7.84 ns routing |

All other clocks are met in these runs. The single `phase` register drives every pair unit, map and
sorter across the device. The fix gives each pair unit and each map sector its own phase register,
loaded one cycle ahead from the global phase (commit 2577124). Runs on that commit, every clock met in
each:

| run | bins | seed | core | right word | Ethernet | SRAM | always-on | RGMII rx | experiment |
|---|---|---|---|---|---|---|---|---|---|
| 9 | 32 | 1 | 130.65 | 159.59 | 187.06 | 349.41 | 175.99 | 290.02 | 669.34 |
| 10 | 32 | 2 | 126.74 | 167.48 | 186.39 | 373.27 | 186.12 | 299.76 | 768.64 |
| 11 | 32 | 3 | 131.27 | 173.19 | 158.08 | 349.28 | 178.73 | 275.48 | 662.69 |
| 12 | 35 | 1 | 120.51 | 156.35 | 178.35 | 342.94 | 167.59 | 328.41 | 679.81 |

Figures are Fmax in MHz against 120.25, 120.25, 125, 133.33, 25, 125 and 40.08 MHz. The worst core
paths are now 7.6 to 8.3 ns with 6.4 to 6.8 ns of routing: the global phase into the framer's buffer
flags (run 9), the core reset synchronizer into the pair units' host write and into the left link
sequencer (runs 10 and 12), and a pair unit's phase copy into its vote register (run 11). The 35-bin
image uses 35,581 TRELLIS_COMB (43 percent) and 14,804 flip-flops, and meets the core clock with
0.2 percent to spare. The pictures `placement_ncurv32.png` (run 9) and `placement_ncurv35.png`
(run 12) colour the cells by unit as above.

## Not checked

Hold was not read from runs 1 to 12: nextpnr 0.11.1 prints hold violations in its log when its
analysis finds them, which `flow/check_timing.py` now reports, and the logs of runs 9 to 12 hold
none. Seeds 1, 2 and 3 were run at 32 bins and seed 1 at
35 bins; the margin of a third that the flow aims at is not reached (8.5 to 9.2 percent at 32 bins). The stand-in logic of the SRAM, Ethernet and
flash pins is not the final logic, so those clocks' figures say little about the final image.

## Integrated image

From commit d01856d the production top level holds every host-side unit: the RGMII MAC, the
register engine and bridge, the board and core registers, the L1 pipeline and readout, the SRAM spy,
the flash controller and the always-on registers, with the external edge clock as the default
build. The runs below were made with the same commands as above (`--placer static`, seed 1,
`flow/floorplan.py`), on copies of the tree named by the commit that holds their RTL.

| run | design | core | Ethernet | SRAM | cause | fix |
|---|---|---|---|---|---|---|
| 13 | d01856d, map before vote spill | 104.77 MHz, fail | 114.03 MHz, fail | 114.29 MHz, fail | crossing-buffer words and their label compare straight into the L1 pipeline's distributed memory; the engine's port address through the shared target decode into the flash controller; the SRAM reset into the chip select I/O register | sample the words at phase 0 and store at phase 1; a register stage (`reg_slice`) on every direct register port; chip select from the engine's registered deselect (4aa0c4c) |
| 14 | 4aa0c4c, map before vote spill | 108.47 MHz, fail | 99.46 MHz, fail | 157.93 MHz | crossing counter, label subtraction and range compare into the L1 pipeline's frame store in one cycle; the MAC's ready into the enable of the readout transmitter's 600-bit shift register | age registered in phase 1 and judged in phase 2; a two-entry stage (`eth_skid`) gives the transmitter a registered ready (738bf88, with its spare-byte fix in a later commit) |
| 15 | 306a5db, vote spill in | not routed | | | 81,597 TRELLIS_COMB, 97 percent: the router still had 77,505 overused wires after 105 minutes and was stopped | the maps and sorters cut by 25 percent (7aa16d9) |
| 16 | 7aa16d9, seed 1 | 64.08 MHz, fail | 101.44 MHz, fail | 164.42 MHz | one pair unit's phase register drives the phase nets of the map sectors across the device (4.3 and 5.7 ns routes), and one port stage's address feeds the always-on, board and flash decoders: Yosys merged the sixteen pair-unit and four sector phase copies and the four port stages, because a keep on a register keeps its wire, not its cell | keep on their processes (commit after 7aa16d9, run 18) |
| 17 | 7aa16d9, seed 2 | 67.46 MHz, fail | 113.73 MHz, fail | 165.73 MHz | the same two paths | the same |
| 18 | 2baf41b, seed 1 | 112.66 MHz, fail | 118.11 MHz, fail | 163.19 MHz | 69,821 TRELLIS_COMB (83.5 percent). The timing-driven router2 did not converge (390 to 1,029 overused wires from iteration 70 to 118); router1 routed the saved placement in 29 minutes but without the clock constraints, which a reloaded placement loses, so its figures are from a router that was not timing-driven. Worst paths: the sector sorter's key compare, whose carry chain starts at the phase-dependent tie bit, into its counts (core, 8.88 ns); the flash command decode from the port stage into the transfer registers (Ethernet, 8.47 ns); the handshake's take into the right scan sequencer (right word, 7.48 ns). Short adders and constant compares took 17,782 slice halves in carry chains, 5,310 of them added at packing | tie bit after the compare; flash command started one cycle after its decode; right-side restart and clear registered; adders and compares up to 8 bits and constant compares in LUTs (run 19) |
| 19 | 04fa6cb, seeds 1 and 2 | seed 1 110.68 MHz, fail; seed 2 120.50 MHz, met | seed 1 120.19 MHz, fail; seed 2 127.34 MHz, met | 160.26 and 155.69 MHz | 66,081 TRELLIS_COMB (79.0 percent); about 26 minutes of placement and 20 of routing per seed. Seed 2 meets every clock. Seed 1 fails three core endpoints, the sector phase copy into the side engine's relate registers (9.04 ns), and 17 Ethernet endpoints, the register engine's queue count through the wide job select into the queue (8.32 ns) | a group register in each map engine and a phase copy in each sorter, kept apart; the queue's job select from the commit flag alone and its jobs without reset (run 20) |
| 20 | b7c4c20, seeds 1, 2 and 3 | 116.46, 116.73 and 112.17 MHz, fail | 125.33 MHz met, 115.10 and 123.27 MHz fail | 158.93, 158.81 and 164.37 MHz | 65,428 TRELLIS_COMB (78.2 percent). The core fails by 0.02 to 0.60 ns on every placement, at the map engines' relate registers behind the group register and each lane's source select (seeds 1 and 2), and at the fast-command receiver's error counter enable behind the word decode (seed 3). The Ethernet clock fails at the register engine's execute and queue registers and the reset fan-out into them (seed 2) | a group copy per lane; the bad-word event registered before the counter (run 22) |
| 21 | 6f55b00 (forwarded clock change), seeds 1 and 2 | 112.13 and 116.47 MHz, fail | 130.86 MHz met, 120.67 MHz fail | 153.87 and 152.84 MHz | 65,473 TRELLIS_COMB (78.3 percent), run beside run 20 on the commit before its fixes. Seed 1 fails only 19 core endpoints, the fast-command receiver's error counter enable behind the word decode (8.92 ns), fixed in fb25a19. Seed 2 fails one core endpoint, the timing unit's phase into the pair units' swap register reset (8.59 ns), and seven Ethernet endpoints, the Ethernet reset into the bridge timer (8.29 ns). The PLL build fails the core at 115.19 MHz at the truncation counters' accumulator | run 22 |
| 22 | fb25a19, seeds 1 to 5 | seed 3 120.83 MHz, met; seeds 1, 2, 4 and 5 114.10, 118.05, 116.74 and 119.46 MHz, fail | seed 3 129.74 MHz, met; seed 5 125.87 MHz, met; seeds 1, 2 and 4 121.45, 124.94 and 116.88 MHz, fail | 139.41 to 166.67 MHz, met | 65,633 TRELLIS_COMB (78.5 percent). Seed 3 meets every clock. The failing endpoints of the other seeds move between units: the held vote list and the timing unit's bx and phase into the map engines, the link buffers and the BC0 error counter (seed 1), the framer's clock boundary (seed 4), one side-engine relate register 0.06 ns over (seed 5), the core bridge's answer counter reset (seed 2), and in the Ethernet clock the bridge's done counter, the engine's record parse, the Ethernet reset (seeds 1 and 4) and the readout registers' write enables (seed 2, 0.004 ns) | none within this work |
| 23 | fb25a19, seed 1, run 22's placements routed with --tmg-ripup | PLL build 121.55 MHz, met; production build still routing at the landing | PLL build 128.93 MHz, met | PLL build 147.25 MHz | The router's timing-driven rip-up takes the PLL build from missing the core and Ethernet (run 22) to every clock met with no hold violation, at 36 minutes of routing instead of about 20. The production build's seed 1 with the same option had not finished routing after 60 minutes when the work landed | --tmg-ripup in make board-pnr |
| 24 | e87419f with the link phase copies and BC0 check of 4f59820, seeds 1 to 3 | seed 1 110.18 MHz, fail (routed without rip-up); seeds 2 and 3 124.67 and 121.20 MHz, met | 126.55, 128.22 and 127.49 MHz, met | 149.84 to 158.50 MHz | 66,287 TRELLIS_COMB (79.3 percent). No map-engine endpoint comes within 0.35 ns of the period on any seed. Seed 1 fails only at the framer's clock lane, 4 endpoints (9.08 ns), whose word start register sat 3.8 ns of routing away from the lane register at its pins. With rip-up, seed 1 ended its first routing pass at WNS -0.76 ns and its second at -0.67 ns and was stopped after 50 minutes; seeds 2 and 3 met after one rip-up pass (-0.06 and -0.11 ns after the first) | copies of the word start and cycle beside the framer's clock lane (2b6a8a4) |
| 25 | 2b6a8a4, seed 1 without rip-up | 117.37 MHz, fail | 128.42 MHz, met | 155.06 MHz | 66,320 TRELLIS_COMB (79.3 percent). One endpoint fails, sector 3's sorter phase into an entry count (8.52 ns). The 35-bin image of this design packs to 66,930 TRELLIS_COMB, 80.02 percent, over the ceiling, because the lane registers of e87419f cost LUT4 where the compares had shared the vote-side steps. Its other seeds and the PLL build were stopped for run 26 | the steps moved to the lanes, one compare per relation (dd4f404); the pair bit at the start of the sorter's count (run 27) |
| 26 | 8b7617b, seeds 1 to 3 and the PLL build at seed 1 | seed 1 125.87 MHz with rip-up, 119.36 MHz without; seed 3 120.76 MHz, met; PLL build 124.21 MHz, met | seed 1 121.57 MHz with rip-up, 122.12 MHz without, fail; seed 3 and PLL build 128.93 MHz, met | 160.38 to 170.44 MHz | 62,646 TRELLIS_COMB (74.9 percent) and 33,718 TRELLIS_FF; the 35-bin image packs to 63,308 (75.7 percent). Seed 3 and the PLL build meet every clock without a rip-up pass. Seed 1 fails the Ethernet clock at the readout registers' destination-address enables, which decode the board port stage's address (17 endpoints, 8.23 ns); routed without rip-up it also fails one core endpoint, sector 3's sorter select (8.38 ns). Its rip-up alternated between WNS -0.12 and -0.23 ns for 50 passes and then stopped. Seed 2 ended its first pass at WNS -1.41 ns | a register stage before the readout registers (d913fae), run 27 |
| 27 | d913fae, seed 1 as in make board-pnr without rip-up; seeds 1 and 2 and the PLL build routed with core and Ethernet targets 5 percent above the plan | seed 1 122.50 MHz, met, the same at both targets; seed 2 114.17 MHz and PLL build 100.07 MHz, fail | seed 1 135.96 MHz, met; seed 2 128.22 MHz and PLL build 128.34 MHz, met | 148.85 MHz | 62,510 TRELLIS_COMB (74.7 percent), 33,823 TRELLIS_FF, 102 DP16KD, 23.5 minutes of routing. Seed 1 meets every clock with no hold violation and its PLLs pass `flow/check_plls.py`. The higher targets left seed 1's placement and routing unchanged (the static placer's progress and every figure equal), so they were not adopted. Seed 2 and the PLL build at those targets fail at the framer's frame register (8.76 and 9.99 ns) | none; run 28 repeats the seeds and the PLL build with make board-pnr |
| 28 | d913fae, seeds 1 to 3 and the PLL build at seed 1 with `make board-pnr`, synthesized anew on a new machine | seed 1 122.50 MHz, met; seed 3 123.02 MHz, met; seed 2 115.42 MHz, fail; PLL build not finished | seed 1 135.96 MHz, seed 2 133.55 MHz, seed 3 125.58 MHz, met | 148.85 to 159.31 MHz | Seed 1 repeats run 27 to the figure: the same 62,510 TRELLIS_COMB, the same placement picture, and its first routing pass meets, so the rip-up does nothing. Seed 3 meets after one rip-up pass (-0.04 ns after the first). Seed 2 fails one endpoint after 50 rip-up passes that alternated between WNS -0.35 and -0.18 ns: the links' timing_valid, through board_valid and the 71-bit parity tree, into the framer's parity bit (8.66 ns, the framer path of run 27's seed 2 and PLL build). The PLL build's first routing pass ended at WNS -1.68 ns and its next 16 rip-up passes stayed between -1.35 and -1.53 ns; it was stopped after about two and a half hours of routing, before nextpnr wrote a report, so its failing paths are not named | parity of the candidates stored with the entry and of the crossing registered beside it, so that board_valid passes two LUT levels (85f8665), run 29 |
| 29 | 85f8665, seeds 1 to 3 and the PLL build at seed 1 with `make board-pnr`; the PLL build also once without rip-up | seed 1 120.90 MHz, seed 2 122.17 MHz, seed 3 122.49 MHz, met; PLL build 121.32 MHz with rip-up, met, 119.12 MHz without, fail | 138.95, 139.88 and 138.01 MHz, met; PLL build 123.58 MHz with rip-up and 123.52 MHz without, fail | 160.41 to 166.36 MHz | 62,338 TRELLIS_COMB (74.5 percent), 33,825 TRELLIS_FF, 102 DP16KD. Every seed meets every clock with no hold violation; seeds 2 and 3 on their first routing pass, seed 1 after two rip-up passes (-0.10 ns after the first). No framer endpoint is among the worst. The worst core paths: the links' timing_valid into the L1 pipeline's frame register (seed 1, 8.27 ns, 6.77 ns of routing), the counter readout's address into its amount (seed 2, 8.19 ns), sector 3's sorter output into the board sorter (seed 3, 8.16 ns). The PLL build at seed 1 without rip-up misses the core at the link phase into the crossing buffers' phase copies 18 and 19 (3 endpoints, 8.40 ns) and Ethernet at the readout FIFO's flush state (2 endpoints, 8.10 ns). With rip-up the core meets after 50 passes (46 of them at WNS -0.09 ns, 77 minutes of routing) and Ethernet still misses at the same two endpoints (8.09 ns): the readout enable register, 1.95 ns of routing away, through the FIFO's empty flag, the transmitter's start decision (read_hold) and back into the FIFO's flush state, with 6.6 ns of routing across three places. Seeds 2 and 3 of the PLL build ended their first routing pass at WNS -0.28 and -0.23 ns; their rip-up passes took several minutes each and alternated between -0.04 and -0.28 ns, and they were stopped after 4 and 24 passes for run 30 | the readout enable taken from a copy register beside the transmitter and the FIFO, so that the route from the readout registers leaves that path (a57d961), run 30 |
| 30 | a57d961, seeds 1 to 3 and the PLL build at seed 1 with `make board-pnr`; the PLL build also once without rip-up | seed 1 123.21 MHz, seed 2 123.70 MHz, seed 3 128.07 MHz, met; PLL build 118.04 MHz without rip-up, fail; with rip-up not finished | 129.37, 130.12 and 133.00 MHz, met; PLL build 135.39 MHz without rip-up, met | 160.44 to 168.63 MHz | 62,338 TRELLIS_COMB (74.5 percent), 33,826 TRELLIS_FF, 102 DP16KD. Every seed meets every clock with no hold violation on its first routing pass, 19 to 20 minutes of routing on seeds 1 and 3. The worst core paths run from sector 0's sorter outputs into the board sorter (seed 1, 8.12 ns, 6.46 ns of routing; seed 3, 7.81 ns); seed 1's worst Ethernet path from the readout FIFO's empty flag into the transmitter's read address (7.73 ns, 6.44 ns of routing). The PLL build without rip-up meets every clock but the core, which fails 3 endpoints: sector 0's side engine into its sorter's valid bits (8.47 ns, 6.69 ns of routing) and the links' timing_valid into the L1 pipeline's frame register (8.32 ns); Ethernet meets, so run 29's readout path is gone. Routed with rip-up, its first pass ended at WNS -0.16 ns and its later passes at -0.03 and 0.00 ns with arcs still ripped up; it had not finished after 80 minutes of routing and was stopped at the landing; `flow/check_plls.py` passes for its four PLLs. The picture `placement_run30_pll.png` shows the PLL build | none yet: the PLL build's core miss is 0.16 ns at paths that differ from build to build (README, known issues) |

Run 14, `flow/check_timing.py`:

    core             120.25 MHz  Fmax   108.47 MHz  MISSED
    right word       120.25 MHz  Fmax   128.11 MHz  met
    Ethernet         125.00 MHz  Fmax    99.46 MHz  MISSED
    SRAM             133.33 MHz  Fmax   157.93 MHz  met
    always-on         25.00 MHz  Fmax   136.15 MHz  met
    RGMII receive    125.00 MHz  Fmax   189.54 MHz  met
    experiment        40.08 MHz  Fmax   739.10 MHz  met
    hold: no violation in the post-route analysis

Run 14 packed to 54,578 TRELLIS_COMB (65 percent) and 101 DP16KD before vote spill; the host-side
units added about 20,000 TRELLIS_COMB to the 34,691 of run 4. The placement picture
`placement_integrated.png` (run 14) colours the cells by unit, the host-side units included; the
register engine (dark blue) and the Ethernet MAC (green) sit between the left links (yellow) and the
pair lookup, and the spy (cyan) toward its SRAM pins.

Runs 16 and 17 packed to 66,923 TRELLIS_COMB (80 percent), 31,382 flip-flops and 102 DP16KD, and
report no hold violation. The routing took about 15 minutes. `flow/check_timing.py` on run 16:

    core             120.25 MHz  Fmax    64.08 MHz  MISSED
    right word       120.25 MHz  Fmax   145.20 MHz  met
    Ethernet         125.00 MHz  Fmax   101.44 MHz  MISSED
    SRAM             133.33 MHz  Fmax   164.42 MHz  met
    always-on         25.00 MHz  Fmax   158.40 MHz  met
    RGMII receive    125.00 MHz  Fmax   209.95 MHz  met
    experiment        40.08 MHz  Fmax   741.84 MHz  met
    hold: no violation in the post-route analysis

Worst core path of run 16, 15.60 ns with 13.60 ns of routing:

    clk-to-q 0.40  core.pairs.lookup_unit[0].unit_phase_TRELLIS_FF_Q_1.Q
    routing  4.26  core.map[0].sector_phase[0]
    routing  5.65  core.map[0].fill.main_engine.cover_x_..._D[1]
    setup          core.map[1].fill.main_engine.row_near_TRELLIS_FF_Q_222.M

The picture `placement_spill_run16.png` colours the cells by unit (its colours are assigned in order
of appearance): sector 0 (dark red), 1 (yellow), 2 (orange) and 3 (magenta) fill the lower half,
the pair lookup (teal) lies between them and the links, the register engine (blue), the readout
(purple) and the Ethernet MAC (cyan) the upper middle, the left links (green) along the top and the
right links (pink) at the upper right.

Run 19 is the first integrated run with every clock met, on seed 2 only, with 0.2 percent of margin
in the core. `flow/path_report.py` lists every failing endpoint of a run from nextpnr's detailed
report. Within 8 percent of the core period it finds the same few groups on both seeds: the sector
phase copy into the map engines' relate registers (row_near and col_near, about 100 endpoints), the
held vote list into the same registers, and the sorter's counts, so one phase copy per sector serves
too many cells. In the Ethernet clock it finds the register engine's queue and the reset fan-out
into its enables. `flow/check_timing.py` on seed 2:

    core             120.25 MHz  Fmax   120.50 MHz  met
    right word       120.25 MHz  Fmax   129.03 MHz  met
    Ethernet         125.00 MHz  Fmax   127.34 MHz  met
    SRAM             133.33 MHz  Fmax   155.69 MHz  met
    always-on         25.00 MHz  Fmax   138.83 MHz  met
    RGMII receive    125.00 MHz  Fmax   183.92 MHz  met
    experiment        40.08 MHz  Fmax   711.24 MHz  met
    hold: no violation in the post-route analysis

Its worst core path runs from sector 3's phase copy through the main engine's source select into a
row_near register (8.30 ns, 6.64 ns of it routing). The 35-bin image of the same design packs to
66,857 TRELLIS_COMB (79.9 percent, `make board-pack BOARD_NCURV=35`). The picture
`placement_run19.png` shows seed 2.

Run 20 also placed and routed the PLL build and the 35-bin image at seed 1. The PLL build meets
every clock but the core, which misses by one endpoint of 0.02 ns (119.98 MHz), a relate register
of the map engine of sector 2. The 35-bin image packs to 66,279 TRELLIS_COMB (79.2 percent) and
meets the core at 120.37 MHz, but fails the Ethernet clock at 120.55 MHz: the board register unit's
forward state into the write enables of the readout registers, and the Ethernet reset into their
read data. Each run took about 30 minutes of placement and 20 to 25 of routing, with five runs
side by side. `placement_run20.png` shows seed 1.

Run 22 is the design of the README's figures. Seed 3 meets every clock with no hold violation,
`flow/check_timing.py`:

    core             120.25 MHz  Fmax   120.83 MHz  met
    right word       120.25 MHz  Fmax   136.09 MHz  met
    Ethernet         125.00 MHz  Fmax   129.74 MHz  met
    SRAM             133.33 MHz  Fmax   166.67 MHz  met
    always-on         25.00 MHz  Fmax   147.04 MHz  met
    RGMII receive    125.00 MHz  Fmax   181.36 MHz  met
    experiment        40.08 MHz  Fmax   736.38 MHz  met
    hold: no violation in the post-route analysis

Its worst core path runs from a lane's group copy in sector 3's main engine through the source select
and a row compare into a row_near register (8.28 ns, 6.62 ns of routing); its worst Ethernet path
from the register engine's header through the range compare into parse_record (7.71 ns, 5.03 ns of
routing). It used 65,633 TRELLIS_COMB, 32,472 flip-flops and 102 DP16KD. The PLL build of the same
design meets every clock but the core (119.55 MHz, two truncation-counter accumulator endpoints
0.05 ns over) and Ethernet (123.47 MHz, one transmit endpoint). Seed 1 misses the core at 114.10
MHz and Ethernet at 121.45 MHz. Across runs 19 to 22 the worst paths have 6 to 7 ns of routing in
8.3 ns, and each fix moved the failures to other paths of 0.05 to 0.75 ns over, so the remaining
misses come from routing at 78 percent utilization rather than from one structure. The picture
`placement_run22.png` shows seed 3.

Run 23 routes run 22's seed-1 placements again with nextpnr's timing-driven rip-up. The PLL build
then meets every clock, `flow/check_timing.py`:

    core             120.25 MHz  Fmax   121.55 MHz  met
    right word       120.25 MHz  Fmax   130.11 MHz  met
    Ethernet         125.00 MHz  Fmax   128.93 MHz  met
    SRAM             133.33 MHz  Fmax   147.25 MHz  met
    always-on         25.00 MHz  Fmax   112.38 MHz  met
    RGMII receive    125.00 MHz  Fmax   183.69 MHz  met
    experiment        40.08 MHz  Fmax   634.52 MHz  met
    hold: no violation in the post-route analysis

`flow/check_plls.py` passes for its four PLLs. Its worst core path is a lane's group copy into a
col_near register of sector 3's main engine (8.23 ns, 6.57 ns of routing). The production build's
seed 1 with the same option was still in its third rip-up pass after 60 minutes of routing when the
work landed, so its result is not known. The picture `placement_run23_pll.png` shows the PLL build.

Run 22's seed-1 netlist was also routed with router2 on its own placement. Its overuse fell to
1,028 wires at iteration 21 and rose again to 4,948 by iteration 53, where the run was stopped, so
router2 still does not converge at this utilization.

Runs 24 to 26 took the recurring paths apart. Each lane of a map engine now registers its source a
cycle before the compares (e87419f), so the relate stage lost its seven LUT levels and no map-engine
endpoint came within 0.35 ns of the period again. The framer's clock lane got its own copies of the
word start and cycle, and the link buffers their own phase copies (run 24 seed 1 had failed only at
the framer). The lane registers took the 35-bin image over the ceiling (80.02 percent, run 25), and
moving the vote steps from the held votes to the lanes (dd4f404) then saved 3,700 LUT4 and made
every relation one compare. With the register path's decisions registered a cycle ahead (8b7617b),
run 26 packs to 74.9 percent. `flow/path_report.py` on run 26 seed 1 without rip-up:

    posedge $glbnet$clk_core   period  8.316 ns  worst  8.378 ns  endpoints  49156  failing 1
      core.map[] -> core.map[]: 1 endpoints, worst 8.378 ns
           8.378 ns  core.map[3].sort.turn_count_TRELLIS_FF_Q_29  ->  core.map[3].sort.cand_col_TRELLIS_FF_Q_12.DI
    posedge $glbnet$clk_eth    period  8.000 ns  worst  8.189 ns  endpoints  14553  failing 4
      board_slice -> readout.registers: 4 endpoints, worst 8.189 ns

The PLL build of run 26 meets every clock at seed 1 (core 124.21 MHz, Ethernet 128.93 MHz, no hold
violation, `flow/check_plls.py` passes). The picture `placement_run26.png` shows seed 1.

Run 27 is the design of the README's figures (d913fae), with the readout registers behind their own
register stage and the sorter's pair bit at the start of its count. Seed 1, placed and routed with
the command of `make board-pnr` less `--tmg-ripup`, meets every clock, `flow/check_timing.py`:

    core             120.25 MHz  Fmax   122.50 MHz  met
    right word       120.25 MHz  Fmax   142.47 MHz  met
    Ethernet         125.00 MHz  Fmax   135.96 MHz  met
    SRAM             133.33 MHz  Fmax   148.85 MHz  met
    always-on         25.00 MHz  Fmax    94.85 MHz  met
    RGMII receive    125.00 MHz  Fmax   200.40 MHz  met
    experiment        40.08 MHz  Fmax   758.15 MHz  met
    hold: no violation in the post-route analysis
    edge clock eclk_l: derived at 240.48 MHz, gearing cells only
    edge clock eclk_r: derived at 240.48 MHz, gearing cells only

Its worst core path runs from a left link's input register into the left-side word group (8.16 ns,
7.11 ns of routing), its worst Ethernet path through the MAC's transmit header (7.36 ns, 5.07 ns of
routing). The picture `placement_run27.png` shows seed 1.

Run 28 placed and routed the same design with `make board-pnr` on a new machine, from a new
synthesis. Seed 1 gave run 27's figures and placement again; seed 2 failed at the framer's parity
bit, the path that run 27's seed 2 and PLL build had failed at higher targets. The picture
`placement_run28.png` shows seed 2.

Run 29 is the design of the README's figures (85f8665), with the frame's parity formed from
parities stored beside the entry and the crossing. Seed 1, `make board-pnr SEED=1`, meets every
clock, `flow/check_timing.py`:

    core             120.25 MHz  Fmax   120.90 MHz  met
    right word       120.25 MHz  Fmax   141.42 MHz  met
    Ethernet         125.00 MHz  Fmax   138.95 MHz  met
    SRAM             133.33 MHz  Fmax   166.36 MHz  met
    always-on         25.00 MHz  Fmax   166.42 MHz  met
    RGMII receive    125.00 MHz  Fmax   183.08 MHz  met
    experiment        40.08 MHz  Fmax   754.15 MHz  met
    hold: no violation in the post-route analysis
    edge clock eclk_l: derived at 240.48 MHz, gearing cells only
    edge clock eclk_r: derived at 240.48 MHz, gearing cells only

Seeds 2 and 3 meet every clock as well (core 122.17 and 122.49 MHz, Ethernet 139.88 and 138.01
MHz). nextpnr's router took 41 minutes on seed 1, with its two rip-up passes, and 25 and 20
minutes on seeds 2 and 3. Its worst core path runs from the links'
timing_valid into the L1 pipeline's frame register (8.27 ns, 6.77 ns of routing), its worst
Ethernet path through the MAC's transmit header (7.20 ns, 5.40 ns of routing). The picture
`placement_run29.png` shows seed 1.

Run 30 is the design of the README's figures (a57d961), with the readout enable taken from a copy
register beside the transmitter and the FIFO. Seed 1, `make board-pnr SEED=1`, meets every clock
on its first routing pass, `flow/check_timing.py`:

    core             120.25 MHz  Fmax   123.21 MHz  met
    right word       120.25 MHz  Fmax   146.99 MHz  met
    Ethernet         125.00 MHz  Fmax   129.37 MHz  met
    SRAM             133.33 MHz  Fmax   166.56 MHz  met
    always-on         25.00 MHz  Fmax   106.89 MHz  met
    RGMII receive    125.00 MHz  Fmax   195.85 MHz  met
    experiment        40.08 MHz  Fmax   703.23 MHz  met
    hold: no violation in the post-route analysis
    edge clock eclk_l: derived at 240.48 MHz, gearing cells only
    edge clock eclk_r: derived at 240.48 MHz, gearing cells only

Seeds 2 and 3 meet every clock as well (core 123.70 and 128.07 MHz, Ethernet 130.12 and 133.00
MHz), each on its first routing pass. `flow/check_plls.py` passes on every seed. The picture
`placement_run30.png` shows seed 1.

## PLL build of the complete image

The PLL build (EDGE_SOURCE = "PLL", now `make board-pnr BOARD_EDGE=PLL`) was synthesized and placed
and routed once on design 58b7c12 with the commands of `make board-pnr` at that commit, seed 1,
before the fixes of run 19 (20 minutes of routing). It
packed to 69,605 TRELLIS_COMB (83 percent) and met every clock but the core, whose worst path was the
sector sorter's count path of run 18 (9.12 ns, 6.49 ns of it routing). `flow/check_plls.py` passes
for its four PLLs, and nextpnr reports no hold violation.

    core             120.25 MHz  Fmax   109.65 MHz  MISSED
    right word       120.25 MHz  Fmax   138.05 MHz  met
    Ethernet         125.00 MHz  Fmax   129.45 MHz  met
    SRAM             133.33 MHz  Fmax   159.24 MHz  met
    always-on         25.00 MHz  Fmax   109.81 MHz  met
    RGMII receive    125.00 MHz  Fmax   179.18 MHz  met
    experiment        40.08 MHz  Fmax   513.87 MHz  met

The picture `placement_run18_pll.png` colours its cells by unit.

## Clock crossings of the packed netlist

`make board-crossings-packed` was run on the RTL of a57d961 (the design of run 30; the tree of
c8dab66 changes no RTL), 32 bins, production build. It packs the image, writes the packed netlist
with a zero-delay SDF and matches every path between two clock domains to the crossing list of
Section 6.4 of the specification. The packed netlist has no routed delays, so the bounds on delays
were not checked; no place and route was run for this record.

    check_crossings: no routed delays, so only the structure was checked and no bound on a delay
    check_crossings: 32 table rows, 43 list entries, 5239 paths, 32 gearing cells, 266 errors

Every row of the table has its paths, and three faults remain, which are design changes and open:

| paths | from, to | fault |
|---|---|---|
| 260 | right word, core | `links.left_group[1]` registers the status and counters of lanes 12 to 15, which run on the right word clock, every core cycle with no synchronizer. The record takes the right lanes from the status handshake, so the values are never used, but the capture is asynchronous and is listed nowhere |
| 6 | SRAM, Ethernet | the spy port's closed level and the FIFO's flushing level pass an OR of the SRAM reset, `requesting` and `releasing` before their synchronizers; `requesting` falls in the cycle in which `releasing` rises, so the OR can pulse low |
| 2 | core, Ethernet | the first stage of the bridge's core reset level also feeds `reset_pending` through a LUT, so a metastable first stage reaches a second register besides the second stage |

The delay bounds of every row are checked by `make board-crossings SEED=n` on a routed run, which
has not been made since `make board-pnr` writes the SDF (30bc7fc).

## Runs 31 to 33: the alignment and output-validity change

The link receivers gained the rotation-parallel sweep and the per-link states, the controller the
alignment deadline, and the trigger core a good bit per crossing. The complete image grew from
62,338 to 63,942 TRELLIS_COMB (76.4 percent) and from 33,826 to 35,388 TRELLIS_FF; the link
receivers alone grew from 10,690 to 12,287 LUT4 sites (`make link-area`, ed96c4b against 47f2ef4).

Run 31 (44fdb29, seed 1, an early merge of the change) was stopped after 80 minutes of routing.
Its placement estimated the core at 70.34 MHz and the right word clock at 91.03 MHz, against 83.06
and 112.38 MHz for run 30, and its first routing pass failed every fabric clock but RGMII receive.
The link sweep's test start and eye compare were then registered out of context (47f2ef4) before
the next run.

Run 32 (c45ebfd, `make board-pnr` on seeds 1, 2 and 3 and the PLL build at seed 1) met every clock
with no hold violation on seeds 2 and 3 on their first routing pass (core 121.86 and 123.85 MHz,
Ethernet 136.24 and 131.60 MHz). Seed 1 and the PLL build were in nextpnr's rip-up passes when the
run was stopped for run 33. `make board-crossings SEED=2` on its SDF failed on 262 paths of two
design faults, both fixed in 996df02: the left status record registered lanes 12 to 15 of the
right word clock every core cycle, and the spy port's closed level left as an OR of two registers.

    check_crossings: no row: right word -> core, links.lane[12].receiver.label_errors_TRELLIS_FF_Q_4 -> links.left_group[1]_TRELLIS_FF_Q_13.DI, 2.270 ns
    check_crossings: list line 40: spy.control.fifo.flushing_level_TRELLIS_FF_Q -> spy.control.port.closed_sync.stage1_TRELLIS_FF_Q.DI: 2 startpoints before the first stage
    check_crossings: 33 table rows, 44 list entries, 5322 paths, 32 gearing cells, 262 errors

Run 33 (05b1c5a, seeds 1 to 4 and the PLL build at seed 1) meets every clock with no hold
violation on seeds 1, 2 and 4, each on its first routing pass, `flow/check_timing.py` on seed 1:

    core             120.25 MHz  Fmax   123.44 MHz  met
    right word       120.25 MHz  Fmax   160.57 MHz  met
    Ethernet         125.00 MHz  Fmax   136.31 MHz  met
    SRAM             133.33 MHz  Fmax   167.20 MHz  met
    always-on         25.00 MHz  Fmax   163.03 MHz  met
    RGMII receive    125.00 MHz  Fmax   185.12 MHz  met
    experiment        40.08 MHz  Fmax   710.23 MHz  met
    hold: no violation in the post-route analysis

The seeds compare with run 30 as follows.

| seed | core, run 30 | core, run 33 | Ethernet, run 30 | Ethernet, run 33 | right word, run 33 |
|---|---|---|---|---|---|
| 1 | 123.21 | 123.44 | 129.37 | 136.31 | 160.57 |
| 2 | 123.70 | 121.85 | 130.12 | 136.05 | 147.58 |
| 3 | 128.07 | failed first pass | 133.00 | failed first pass | |
| 4 | not run | 126.49 | not run | 131.58 | 148.19 |

The worst core paths are a pair lookup's entry into its edge-valid register (seed 1, 8.10 ns with
6.13 ns of routing), the core counters' read register (seed 2, 8.21 ns) and sector 3's sorter
(seed 4, 7.91 ns); the Ethernet paths lie in the register engine's transmit byte and the flash
address. Seed 3 and the PLL build missed on their first pass and were still in rip-up when this
record was written. On seed 1's SDF, `make board-hold-sdf SEED=1` finds no hold violation in 75,619
register pairs and `make board-crossings SEED=1` matches every path between two clocks to its row
and finds each within its bound:

    check_hold_sdf: 7 clock roots, 32 gearing cells, 2 relock steps, 0 errors
    check_crossings: 33 table rows, 44 list entries, 5061 paths, 32 gearing cells, 0 errors

The picture `placement_run33.png` shows seed 1, and `placement_run32.png` seed 2 of run 32.

## Run 34: the final RTL of the alignment change

Run 34 is seed 1 of 69dd543, which differs from run 33's design only by the core register decode
that makes the link summary record readable over Ethernet. It packs to 63,935 TRELLIS_COMB and meets
every clock with no hold violation on its first routing pass:

    core             120.25 MHz  Fmax   127.58 MHz  met
    right word       120.25 MHz  Fmax   137.38 MHz  met
    Ethernet         125.00 MHz  Fmax   143.39 MHz  met
    SRAM             133.33 MHz  Fmax   164.64 MHz  met
    always-on         25.00 MHz  Fmax   136.91 MHz  met
    RGMII receive    125.00 MHz  Fmax   177.15 MHz  met
    experiment        40.08 MHz  Fmax   753.58 MHz  met
    hold: no violation in the post-route analysis

On its SDF the hold and crossing checks pass as on run 33:

    check_hold_sdf: 7 clock roots, 32 gearing cells, 2 relock steps, 0 errors
    check_crossings: 33 table rows, 44 list entries, 5061 paths, 32 gearing cells, 0 errors

The picture `placement_run34.png` shows it. Only seed 1 was run on this design.

## Run 35: the five pin-level mends

Run 35 is the design of 32219a2: the crossing buffers indexed through the orbit wrap with their drop
at a moved counter, the park at the output word boundary, the stored commissioning eye, the edge PLL
reset raised at every entry into PLL_RESET and the transmitter's addresses taken per frame. Later
commits change the testbenches, the documents and the skeleton top only, so the image is the same.
It packs to 64,774 TRELLIS_COMB (77 percent, 839 more than run 34) with 102 DP16KD. Seeds 1 to 4 ran
side by side with `make board-pnr SEED=n`. Seed 1, the committed seed, met every clock with no hold
violation on its first routing pass after 1 h 23 min, and seed 4 after 44 min:

    seed 1                                               seed 4
    core             120.25 MHz  Fmax   121.07 MHz  met  125.57 MHz  met
    right word       120.25 MHz  Fmax   157.93 MHz  met  152.86 MHz  met
    Ethernet         125.00 MHz  Fmax   135.70 MHz  met  140.17 MHz  met
    SRAM             133.33 MHz  Fmax   161.39 MHz  met  160.28 MHz  met
    always-on         25.00 MHz  Fmax   128.29 MHz  met  128.88 MHz  met
    RGMII receive    125.00 MHz  Fmax   194.29 MHz  met  179.99 MHz  met
    experiment        40.08 MHz  Fmax   736.92 MHz  met  486.38 MHz  met
    hold: no violation in the post-route analysis (both seeds)

The worst core path of seed 1 runs from the run level board_valid_run to the L1 pipeline's frame
register (8.26 ns, 6.61 ns of it routing), and that of seed 4 through the core counters' read
(7.96 ns). The worst Ethernet paths are the spy port's read timer (seed 1) and the flash address
(seed 4). None passes through the crossing buffers. The seed 1 margin of 0.7 percent in the core is
the smallest of any met run so far. On the SDF of both seeds the hold and crossing checks pass:

    check_hold_sdf: 7 clock roots, 32 gearing cells, 2 relock steps, 0 errors (76,195 register pairs)
    check_crossings: 33 table rows, 44 list entries, 7461 paths, 32 gearing cells, 0 errors

The crossing paths rise from 5,061 to 7,461, because the right-side link FIFOs carry N bits 11 and 10
with every word. Out of context, `make link-ooc` at seed 1 gives the link receivers 159.92 MHz in the
core clock against 160.3 MHz of a third of margin, after two changes that this run carries: the
running count's offsets are formed a cycle ahead (the first form put a 6.4 ns path at 156.8 MHz) and
the hit a cycle ahead compares N with a prepared target instead of the indexed slot (159.6 MHz).

Seed 3 met every clock with no hold violation on its first pass after 1 h 36 min (core 124.01 MHz,
right word 150.76, Ethernet 134.26, SRAM 165.84 MHz); its worst core path is the crossing phase's
copy into a right-side buffer (8.06 ns, 7.31 ns of it routing). Seed 2 was still in its first routing pass after 2 h 3 min, with
its overuse swinging between about 900 and 9,300 arcs, when this record was written, so it has no
result. The hold and crossing checks
were run on seeds 1 and 4 only.

The picture `placement_run35.png` shows seed 1.

## Run 36: the crossing buffers' own registers

Run 36 is the design of 1ed9fea: every signal from the timing unit reaches the 24 crossing buffers
through registers of their own, the slot is read at phase 1 into registers, and the phase copies
count on from the registered phase (`runs/link/`). It packs to 65,001 TRELLIS_COMB (77.7 percent,
227 more than run 35) with 102 DP16KD. Seeds 1 to 4 ran side by side with `make board-pnr SEED=n`.
Seed 3 met every clock with no hold violation on its first routing pass after 57 min, and seed 4
after one timing rip-up round (first pass WNS -0.50 ns) after 93 min:

    seed 3                                               seed 4
    core             120.25 MHz  Fmax   123.30 MHz  met  122.25 MHz  met
    right word       120.25 MHz  Fmax   154.63 MHz  met  136.71 MHz  met
    Ethernet         125.00 MHz  Fmax   127.62 MHz  met  127.18 MHz  met
    SRAM             133.33 MHz  Fmax   167.22 MHz  met  152.56 MHz  met
    always-on         25.00 MHz  Fmax   165.10 MHz  met  166.78 MHz  met
    RGMII receive    125.00 MHz  Fmax   189.18 MHz  met  167.79 MHz  met
    experiment        40.08 MHz  Fmax   768.64 MHz  met  528.54 MHz  met
    hold: no violation in the post-route analysis (both seeds)

The worst core path of seed 3 runs from the core reset synchronizer to the counters' drain register
(8.11 ns, 6.58 ns of routing), that of seed 4 through the board sorter (8.18 ns). The worst Ethernet
paths are the flash address (seed 3, 7.84 ns) and the readout skid into the transmitter (seed 4,
7.86 ns). No worst path passes through the crossing buffers; on run 35's seed 3 the worst core path
was the phase copy into a right-side buffer (8.06 ns). On the SDF of both seeds the checks pass:

    check_hold_sdf: 7 clock roots, 32 gearing cells, 2 relock steps, 0 errors (77,997 register pairs)
    check_crossings: 33 table rows, 44 list entries, 8469 paths, 32 gearing cells, 0 errors

Seeds 1 (the committed seed) and 2 did not finish. After 3 h 10 min each was still in the router's
timing rip-up, seed 1 in its ninth round with WNS between -0.20 and -0.35 ns, seed 2 in its
sixteenth with WNS near -0.49 ns, and both were stopped so that the work could land:

    seed 1: 16 arcs ripped up due to negative slack WNS=-0.20ns TNS=-1.71ns.   (first round)
    seed 1: 11 arcs ripped up due to negative slack WNS=-0.20ns TNS=-1.55ns.   (last round)
    seed 2: 12 arcs ripped up due to negative slack WNS=-0.28ns TNS=-2.52ns.   (first round)
    seed 2: 34 arcs ripped up due to negative slack WNS=-0.49ns TNS=-10.26ns.  (last round)

The picture `placement_run36.png` shows seed 3.

## First routing passes of 5b9d514

The committed seed of run 36 spent hours in the router's timing rip-up, which reports nothing
until it ends. To find its failing paths, the netlist of 5b9d514 (the image of 1ed9fea) was placed
and routed on seeds 1 to 4 with the flags of `make board-pnr` less `--tmg-ripup`, and with
`--timing-allow-fail`, so that each run ends after its first routing pass and writes its report.
These runs were diagnostic and are not figures of any image. Each took about 25 minutes.

    seed   core         right word   Ethernet     SRAM
    1      117.43 FAIL  133.89       127.71       166.14
    2      116.35 FAIL  151.95       130.41       158.48
    3      123.30       154.63       127.62       167.22
    4      113.37 FAIL  136.71       126.58       151.95

Seed 3 repeats run 36's seed 3 exactly. `flow/path_report.py --margin 0.06` grouped the endpoints
within 6 percent of each period. The counters' flush and drain decisions led on seeds 1, 2 and 3,
each starting at the core reset synchronizer two thirds of the device away (2.6 to 3.0 ns of one
route); on seed 4 it was the counters' 64-way read of an accumulator (8.82 ns). Seed 1 also failed
from a right-side FIFO's RAM read through the arrival index into a crossing buffer slot (8.54 ns).
Ethernet came within 2.5 percent on every seed: the transmit header byte, the readout stream's 600
enables behind the skid and the flash command decode into its 24 address enables.

## Run 37: the first set of mends

Run 37 is the design of 06c2237, with the paths above mended where they occur: the core reset's
second stage built once more for each of the core registers, the trigger core and the link
receivers (`reset_sync`, COPIES), the right-side FIFO's entry registered from the pointer's next
value, the counter read picked by groups of eight, the transmit header registered, the response
bytes picked by the low count bits, the readout stream moved on every advance, the flash command's
code and address following the register while idle and the L1 frame parity formed behind its
register. It packs to 64,860 TRELLIS_COMB. All four seeds failed their first routing pass and went
into timing rip-up (first and last round seen):

    seed 1: 526 arcs ripped up due to negative slack WNS=-1.26ns TNS=-343.68ns.   (6 rounds, -1.29 ns)
    seed 2: 115 arcs ripped up due to negative slack WNS=-0.19ns TNS=-11.40ns.    (4 rounds, -0.10 ns)
    seed 3:  56 arcs ripped up due to negative slack WNS=-0.08ns TNS=-3.13ns.     (5 rounds, -0.31 ns)
    seed 4: 178 arcs ripped up due to negative slack WNS=-0.49ns TNS=-47.72ns.    (5 rounds, -0.22 ns)

First passes of the same placements without rip-up (seeds 1, 2 and 4) found the cause on every
seed: the pick among the groups had gone into the counter read's 33-bit saturating sum (total to
read_value 9.58, 8.50 and 8.81 ns). The runs were stopped after about half an hour of rip-up. The
next worst paths were a sector sorter (8.35 ns), the pair lookup's result (8.30 ns), the board
sorter (8.29 ns) and the readout's room flag (8.44 ns); the core reset and the old counter paths
no longer appeared.

## Run 38: the second set of mends

Run 38 is the design of 9fc70b7. The counter read now takes its groups of eight at READ_RAM, with
the arriving increment, and forms the accumulator at the hold, so the 33-bit sum is the original
one. The right-side FIFO registers both the entry at its pointer and the one after it, the sweep's
confirm verdict is picked by a one-hot mask and the right-side control transfer starts from a
register (`runs/link/`). It packs to 65,909 TRELLIS_COMB (78.8 percent, 1,049 more than run 37, most
of them the FIFOs' second RAM copies) with 102 DP16KD. Seeds 1 to 4 ran side by side with `make
board-pnr SEED=n`. Seeds 1, 3 and 4 met every clock with no hold violation on their first routing
pass, in 24 to 26 minutes each:

    seed 1                                               seed 3              seed 4
    core             120.25 MHz  Fmax   128.19 MHz  met  126.15 MHz  met     125.13 MHz  met
    right word       120.25 MHz  Fmax   150.90 MHz  met  141.04 MHz  met     141.18 MHz  met
    Ethernet         125.00 MHz  Fmax   138.54 MHz  met  129.89 MHz  met     134.73 MHz  met
    SRAM             133.33 MHz  Fmax   177.56 MHz  met  167.06 MHz  met     177.15 MHz  met
    always-on         25.00 MHz  Fmax   165.78 MHz  met  169.15 MHz  met     160.10 MHz  met
    RGMII receive    125.00 MHz  Fmax   201.57 MHz  met  191.64 MHz  met     183.86 MHz  met
    experiment        40.08 MHz  Fmax   707.21 MHz  met  754.15 MHz  met     491.88 MHz  met
    hold: no violation in the post-route analysis (all three seeds)

The worst core path of seed 1 runs from the L1 pipeline's crossing slot through the drop record's
entry counter into its distributed RAM (7.80 ns, 6.52 ns of routing, across 54 columns and back);
`flow/path_report.py --margin 0.06` finds no other endpoint of seed 1 within 6 percent of a period.
The worst core paths of seeds 3 and 4 end in the counter read (7.93 and 7.99 ns). The worst
Ethernet paths are the receive parser's event flags (seed 1, 7.22 ns) and the flash register read
(seeds 3 and 4, 7.70 and 7.42 ns). On the SDF of all three seeds the checks pass, and each
bitstream packs (`make board-bitstream SEED=n`):

    check_hold_sdf: 7 clock roots, 32 gearing cells, 2 relock steps, 0 errors (80,832 register pairs)
    check_crossings: 33 table rows, 44 list entries, 4488 paths, 32 gearing cells, 0 errors

The crossing paths fall from 8,469 to 4,488, because the right-side FIFO data now end in the FIFO's
own registers instead of the crossing buffers.

Seed 2 failed its first routing pass by 0.11 ns (16 arcs) and went into timing rip-up. The router
ended after its 50 rounds, 58 minutes of routing and 68 minutes in all, with the core still short:

    seed 2: 16 arcs ripped up due to negative slack WNS=-0.11ns TNS=-1.22ns.   (first round)
    seed 2:  9 arcs ripped up due to negative slack WNS=-0.08ns TNS=-0.76ns.   (last rounds)
    ERROR: Max frequency for clock                '$glbnet$clk_core': 119.05 MHz (FAIL at 120.25 MHz)

Its other clocks meet (right word 129.10, Ethernet 133.96, SRAM 176.09, always-on 154.34, RGMII
receive 173.88, experiment 759.30 MHz). nextpnr stops on the failed clock, so the flow's timing check
did not run on seed 2, and its hold, crossing and bitstream checks were not run. Its worst core path
runs from the timing unit's crossing phase through the phase decode of an increment into the
counters' group registers (8.40 ns, 6.79 ns of routing). The counter read takes the arriving
increments at READ_RAM, and they come from the core units' decodes without a register of their own.
The same path is the worst of seed 3 (7.93 ns).

The picture `placement_run38.png` shows seed 1. `flow/placement_png.py --units` printed its legend
with each unit's cells and the 10th to 90th percentile of their columns and rows:

    (230, 25, 75)    other                                              1985 cells  columns  25 to 109  rows  4 to 72
    (60, 180, 75)    sector 3 map and sorter                           12501 cells  columns  91 to 122  rows 52 to 90
    (255, 225, 25)   left links, fast commands, timing                 16172 cells  columns   7 to 110  rows  3 to 26
    (0, 130, 200)    L1 pipeline and readout                            6264 cells  columns  27 to  76  rows 37 to 48
    (245, 130, 48)   pair lookup                                       11639 cells  columns  17 to 114  rows 26 to 77
    (145, 30, 180)   register engine and registers                      8799 cells  columns  54 to  95  rows 20 to 55
    (70, 240, 240)   SRAM spy                                           3134 cells  columns  42 to  68  rows  4 to 27
    (240, 50, 230)   board sorter and framer                            2852 cells  columns  46 to  60  rows 39 to 66
    (210, 245, 60)   right links                                        7979 cells  columns  78 to 120  rows  5 to 27
    (250, 190, 190)  sector 2 map and sorter                            8240 cells  columns  49 to  85  rows 69 to 92
    (0, 128, 128)    flash controller                                    855 cells  columns  52 to  77  rows  3 to 23
    (170, 110, 40)   Ethernet MAC                                       6071 cells  columns  79 to 118  rows 24 to 43
    (128, 0, 0)      sector 1 map and sorter                            8258 cells  columns   6 to  46  rows 72 to 91
    (170, 255, 195)  sector 0 map and sorter                            8917 cells  columns   4 to  35  rows 36 to 71
    (128, 128, 0)    clocks, clock-loss control, always-on registers     809 cells  columns  56 to  75  rows  2 to 23
