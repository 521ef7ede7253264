# Drift-chamber Level-1 track trigger board: FPGA

Pin and clock plan and production image of the track trigger board's LFE5U-85F-8BG756 (speed grade 8,
CABGA756), in Verilog. The board receives 24 LVDS segment links at 480 Mb/s, the experiment clock and its fast
commands, finds tracks in four phi sectors with pair tables and 32 by 32 phi-curvature maps, and sends its best
four candidates per crossing on six LVDS lanes and a forwarded clock, exactly 32 crossings after the segments
arrive. A gigabit RGMII port carries register access over UDP, the L1 readout of a 512-crossing pipeline and
the readback of an SRAM spy; a QSPI flash holds a working and a golden image.

## Test command

    make -j6 test

CI runs `.ci/run`, which checks its tools, installs its Python package and calls the command above. The
individual groups are listed in `doc/specification.rst`, section 13.

## Layout

| path | content |
|---|---|
| `pins/` | pin table (`pins.csv`, the source), bank supplies, LPF and pinout generators, pin check |
| `flow/` | clock constraints, clock table, PLL and timing checks, SDF hold and clock-crossing checks, floorplan, stage keying, placement picture, planted faults, flash image assembler, release runner |
| `rtl/top/` | `trigger_board.v` (production top level), `l1trig_top.v` (skeleton that proved the pin and clock plan) |
| `rtl/clock/`, `rtl/io/`, `rtl/link/`, `rtl/core/` | clocking block and clock-loss control, I/O cells, link receivers, trigger core |
| `rtl/eth/`, `rtl/host/`, `rtl/readout/`, `rtl/spy/`, `rtl/flash/` | RGMII MAC and UDP, register engine and bridge, L1 pipeline and readout, SRAM spy, flash controller |
| `sim/ecp5/` | behavioral models of the ECP5 primitives, simulation only |
| `tb/` | testbenches: primitive models, skeleton, units, trigger board at its pins, relock at the design's settings |
| `model/` | bit-exact Python model (`python3 -m l1model`, run from `model/`) |
| `murphi/`, `proto/` | register protocol models and their Python reference |
| `doc/` | specification, interface, unit documents, pinout (generated), review table, external interface budgets, hand-off pin and bank plan (generated), clock and reset plan and floorplan |
| `runs/` | records of decisive runs |
| `tests/cases/` | test inputs written by the project |

## Targets outside CI

| target | what it does |
|---|---|
| `make skel-pnr`, `make skel-pll` | place and route of the skeleton, production (external edge clock) and PLL builds |
| `make board-pnr SEED=n` | full-size place and route of the trigger board (`BOARD_EDGE=PLL` for the PLL build, `BOARD_NCURV=35`), PLL, timing and hold checks, every failing endpoint by unit (`flow/path_report.py`) |
| `make board-hold-sdf SEED=n`, `make board-crossings SEED=n` | hold and every clock crossing on the routed SDF of a `make board-pnr` run, against sections 6.4 and 6.5 of the specification |
| `make board-crossings-packed`, `make skel-sdf` | the crossings' structure on the packed complete image; the skeleton routed with its SDF and both checks |
| `make framer-test` | output framer alone through every move of its word boundary, against section 8.2 of the specification |
| `make relock-run` | clock loss and relock at the pins at the design's own settings, under Verilator |
| `make board-tb-long`, `make board-tb-tables-full` | board testbench past orbit wraps at 32 and 35 bins; full table load over Ethernet |
| `make release` | every full-size run of a release side by side (four production seeds, the PLL build, the 35-bin image, bitstream, SDF hold and crossings, relock, rate and spy runs, coverage, netlist smoke test, four-state run, model acceptance), one pass or fail summary with the commit in `build/release/summary.txt`; not yet run as a whole, its place-and-route parts take about 25 minutes each when the first routing pass meets (run 38) and hours in timing rip-up, and the full spy run 8 to 9 hours |
| `make board-tb-spy-long`, `make link-acquire-labels` | spy ring wrap and full one-shot capture at the pins; acquisition with corrupted labels (fails, known issue 14) |
| `make spy-long` | full 262,144-crossing spy capture through the address wrap, read back word for word |
| `make rate-run` | 10,000 L1As at 100 kHz read out over the RGMII pins with register traffic, Ethernet-side chain |
| `make rate-core-run` | 10,000 L1As at 100 kHz in `trigger_board` at its pins with register traffic, every record against the model (`tb/ratecore/README.rst`) |
| `make spy-top-run` | one-shot spy capture of 262,144 crossings from the links of `trigger_board`, every SRAM word read back over Ethernet |
| `make probe-32`, `make probe-35`, `make pair-ooc`, `make <unit>-ooc` | out-of-context timing of a sector, the pair array and each unit |
| `make link-ooc-seeds` | link receivers out of context on seeds 1, 2 and 3, failing when a clock misses a third of margin (`runs/link/`) |
| `make pymodel-accept`, `make pymodel-twoboard-full` | acceptance and two-board runs of the model at 32 and 35 bins |
| `make model` | Murphi models of the register protocol (needs Debian's rumur) |
| `make coverage` | line coverage of the RTL from the board testbench's CI and long cases, by unit, with every uncovered range classified; fails below 90 percent (`tb/board/coverage.rst`) |
| `make netlist-smoke` | case `ci` of the board testbench on the netlist written by Yosys, under Verilator, against the model (`tb/netlist/README.rst`) |

## Status

Figures name the commit of the design they were measured on. Records are in `runs/` and in the
testbench documents. The image of this commit is that of 9fc70b7 (run 38): crossing buffers indexed
by a crossing count that runs on through the orbit wrap, with their words dropped at a BC0 that moves
the crossing counter, each taking the timing unit's signals through registers of its own; the park
before the switch back at the output word boundary; the commissioning eye kept in the timing record;
the edge PLL reset raised at every entry into PLL_RESET; the source addresses taken once per frame;
the core reset's second stage built once more for each of the core registers, the trigger core and
the link receivers; the right-side FIFOs read into registers; the counter read picked by groups of
eight; the transmit header, the response bytes, the readout stream, the flash command and the L1
frame parity taken from registers. Later commits changed documents, run records and the placement
picture's script only. The
before-and-after runs of these changes are in `runs/checks/`, `runs/link/` and `runs/board/`.

Met:
- Pin and bank plan: 160 ports on 195 balls, checked against the Trellis database of LFE5U-85F, CABGA756
  (`make pins-test`, seven bad tables rejected); `doc/pinout.rst` and the hand-off pin and bank plan
  `doc/handoff_pins.rst` are generated from the pin table. Hand-off clock and reset plan and floorplan in
  `doc/handoff_clocks.rst` and `doc/handoff_floorplan.rst`; every external interface has a timing budget
  with its assumed figures marked (`doc/budgets.rst`).
- Skeleton in the production (external edge clock) and PLL builds, placed and routed with every clock met and
  no hold violation at seed 1 (design 9a01a0e, `runs/skeleton/`). Its pin-level testbench passes 73, 73 and 76
  checks in the PLL two-state, four-state and external runs (`make skel-tb`).
- Every PLL's phase detector at 10 MHz or more and VCO within 400 to 800 MHz (`make plls-test`).
- Every host-side unit in the production top level: RGMII MAC with ARP, IPv4, ICMP echo and UDP; register
  engine and bridge (sessions, replay, tags, time-outs, flush); board, always-on and core registers with the
  truncation counters and the link summary; L1 pipeline, event builder and readout over UDP with a
  host-acknowledged window; SRAM spy in three capture modes with direct readback; flash controller with
  golden protection and the reload, and the flash image assembler (`doc/interface.rst`, unit documents).
- Board testbench at the pins under Verilator, every case comparing every crossing's frame and truncation
  counts with the model (vote spill on), every frame flagged valid against the model with no grace period,
  every forwarded-clock period and the multiplier reset pulse at every entry into PLL_RESET checked
  (ci 80, errors 59, resets 58, tables 61, readout 89, spy_flash 86, clockloss 121,
  clockloss_drift 121, spread_drift 80, swap_retry 66, edges 83, late_ack 80, spy_modes 81, proto 81,
  lockdrop 60, bc0_move 91 checks, the stand-in bench 16, the four-state run 24; `make -j6 test` on
  9fc70b7, `tb/board/README.rst`), and in every cycle the crossing buffers' phase
  copies against the timing unit's phase; latency 798,424 ps = 384 bit periods = 32 crossings after
  reset, after every resync and after a clock loss.
- Cases of the pin-level mends, each failing on the earlier RTL (`runs/checks/`): links 7 and 13 twelve
  crossings early across the orbit wrap (`ci`); address writes while readout datagrams, register
  responses and ARP replies leave, every frame's checksum and addresses checked (`readout`); the park
  with the output word at bit 7 of the core crossing and after a lost multiplier lock (`clockloss`,
  `clockloss_drift`, `lockdrop`); the commissioning eye read after every later alignment (unit
  `timing_record`); an off-time BC0 and the BC0 that returns the counter (`bc0_move`).
- Host-side cases at the RGMII pins: an access in the first open cycle after the reset of the core, right
  word, SRAM, Ethernet and RGMII receive domains, each answered as the specification states, and refused in
  the last closed cycle (`edges`); the late acknowledge after a bridge time-out (`late_ack`); spy modes 1
  and 2 and a capture overflow (`spy_modes`); the protocol models' counterexamples that the board can reach
  (`proto`; `tb/board/README.rst` gives how each one is reached at the pins); the BUILD bit of vote spill.
- Link receivers out of context (`make link-ooc-seeds`, 9fc70b7, `runs/link/`): the core clock has
  its third of margin on placement seeds 1, 2 and 3 (166.11, 169.09 and 168.46 MHz against 160.32
  MHz); the right word clock misses it on seed 3 (known issue 15).
- Link alignment bound derived from the RTL's cycle counts: 195,564 core cycles (1.63 ms) per side, both
  sides in parallel (specification, section 4.2), each sweep measured against it in `make link-smoke`.
- Relock within 10 ms at the design's own settings, at the pins, in the production build with an assumed
  2 ms multiplier lock (`make relock-run`, RTL of 9fc70b7, the same figures as on 32219a2,
  `tb/relock/README.rst`), counted from the
  clock's last return to the first valid frame, after which every valid frame equals the model: alive 4.64
  ms, dead 4.59 ms, bound 4.66 ms (each side 1.7 percent under its bound), late03 4.63 ms, late34 4.96
  ms, late4 5.49 ms (senders back 0.33 ms and 0.93 ms after ALIGN entry), second_loss 4.57 ms, lock_loss
  4.65 ms, rejoin 7.06 ms (link 14 dead at the deadline, rejoined and counted). Latency is 32 crossings
  before and after. The specification gives RUN at 4.70 ms at the bound and 7.07 ms at the deadline, and a
  tolerated multiplier lock of 4.92 ms (2.99 ms for a return during a lock on the local reference).
- Valid frames only with the links back: a good bit per crossing from RUN and every link in service or
  declared dead, carried with the crossing to the frame; no valid frame differed from the model in the ten
  relock runs or the board cases, and `make relock-cases` (CI) rejects the log of ed96c4b, whose 349 of
  397 valid frames differ.
- Forwarded clock: after a move of the word boundary it completes its high half and rises at the first new
  boundary 16 or more bit periods after its last rise; `make framer-test` (CI) checks all 36 moves, and
  every relock run and board case checks every period (one crossing, or 16 to 27 bit periods at a move).
- Line coverage of the RTL: 92.45 percent (4,750 of 5,138 lines) from the ten CI cases of the coverage
  set and the three long cases, every uncovered range classified (306 lines of test gaps, 41 unreachable,
  41 of constant functions), `make coverage` on 9fc70b7.
- Netlist smoke test: case `ci` on the netlist written by Yosys after `synth_ecp5`, with the testbench's
  shortened settings and the tables as start-up contents, equals the model at the pins in all 928
  compared crossings with the RTL's latency, 32 checks (`make netlist-smoke` on 9fc70b7,
  `tb/netlist/README.rst`).
- Four-state run: no control output (the output lanes included) unknown from the end of the
  configuration, core, Ethernet and SRAM resets, and a planted missing reset caught (`make
  board-tb-icarus`, 24 checks, 9fc70b7).
- Area: the complete image packs to 65,909 TRELLIS_COMB at 32 bins (78.8 percent, design 9fc70b7, run
  38) with 102 DP16KD, under the 80 percent ceiling; 35 bins packed to 63,143 (75.5 percent) on 85f8665,
  before the alignment change.
- Complete production image placed and routed with `make board-pnr` on the committed seed 1 and on
  seeds 3 and 4 of this image (9fc70b7, run 38), each on its first routing pass, every clock met and no
  hold violation, every PLL within its limits, and the bitstream of each packs (`make board-bitstream`):
  core 128.19, 126.15 and 125.13 MHz, Ethernet 138.54, 129.89 and 134.73 MHz, right word 150.90, 141.04
  and 141.18 MHz, SRAM 177.56, 167.06 and 177.15 MHz. Seed 2 misses the core clock (known issue 2).
- Clock crossings bounded in the routed delays: every row of the crossing table has a bound (specification,
  section 6.4), and on the routed SDF of seeds 1, 3 and 4 of run 38 every path between two clocks belongs
  to one row and meets its bound (`make board-crossings SEED=n`, 4,488 paths), and hold recomputed with
  each clock pin's own delay shows no violation in 80,832 register pairs (`make board-hold-sdf SEED=n`).
- Registers, tables and counters over Ethernet: the truncation counters read over Ethernet equal the sums of
  the model's records; tables load over Ethernet and swap at a run boundary in mid-traffic, with the frames on
  both sides equal to the old and new tables (all 16 units outside CI, `make board-tb-tables-full`); a full
  set loads in about 3.3 ms at 1 Gb/s, bounded by the register bridge.
- Spy readback equals its stimulus: a short capture read back over Ethernet bit for bit in CI, and a full
  262,144-crossing capture through the address wrap read back word for word at the unit (`make spy-long`,
  524,288 SRAM words, no mismatch).
- Readout at 100 kHz of L1A in the production top level at its pins (`make rate-core-run`, design a57d961,
  testbench ea8d6e6): 10,000 records for 10,000 L1As with none refused, all 40,000 rows bit for bit, and the
  frames and truncation records of all 4,007,800 crossings equal to the model, while 15,397 register
  requests (9,939 of them READOUT_ACK) were answered as the protocol reference gives; the datagrams take
  238.42 Mb/s on the wire and the row data 163.21 Mb/s against the 160 Mb/s estimate (`tb/ratecore/README.rst`).
- Vote spill adopted (toward the higher column and bin, threshold 0.25) after its review (cases S2 to S8):
  efficiency 87.98 percent at 32 bins and 87.76 at 35, no fake in 200,000 crossings; 0.454 and 0.728 fakes
  per hundred crossings on the three- and four-track samples (model ef2e354).
- No track gives a candidate on two adjacent boards, with spill (40,000 crossings per size).
- Register protocol model-checked in Murphi, twelve planted rule variants caught; every counterexample
  replayed against the Python reference and against the RTL engine and bridge (`make host-test`).
- Design review of the alignment change (rows A1 to A4) and of its design (B1 to B13), and the faults
  found at the pins (P1 to P6), each with its fix and covering run (`doc/design_review.rst`, sections 5
  to 7).
- CI from a clean checkout with an empty HOME: all 47 groups passed in 11 minutes 45 seconds on 4c4e042
  (`.ci/run`), whose tree differs from this commit's in documents, run records and the line endings
  of two fault tables (`aon-tb` and `readout-faults` passed again on the restored tables).

Open: every item of the known issues below.

## Known issues

1. Efficiency: 87.98 percent at 32 bins and 87.76 percent at 35 with vote spill (model ef2e354, 200,000
   crossings, seed 2024) against the 96 percent target. With fakes over all 24 slots the sender rule and the
   three-of-four fire rule cap any map at 88.6 percent on the acceptance sample (`doc/specification.rst`,
   section 12.5); spill reaches 99.3 percent of that ceiling. Fakes: none on the acceptance sample, 0.454 and
   0.728 per hundred crossings with three and four tracks. `make pymodel-accept` fails on this.
2. Timing margin of the complete image: run 38 (9fc70b7, this commit's image) meets every clock on
   the committed seed 1 with the core 6.6 percent and Ethernet 10.8 percent over target, and on seeds
   3 and 4 with the core 4.9 and 4.1 percent. Seed 2 misses the core clock: its first routing pass
   failed by 0.11 ns, and the router ended after its 50 rounds of timing rip-up with the core at
   119.05 MHz against 120.25 (8.40 ns, the timing unit's phase through an increment's phase decode
   into the counters' group registers, 6.79 ns of it routing); its other clocks meet (Ethernet 133.96,
   right word 129.10 MHz). No unit of the complete image has the third of
   margin that the flow aims at. The worst paths carry 6.5 ns of routing in 8.3 ns at 79 percent
   utilization and move from seed to seed (the L1 pipeline's drop record, an increment into the
   counter read, the counter read itself). The PLL build and the 35-bin image were not placed and
   routed on this image.
3. Relock within 10 ms: the PLL build takes 17.65 ms at the data sheet's 15 ms lock (32219a2, 1ed9fea and 9fc70b7). The
   production build meets the limit with an assumed 2 ms multiplier lock, up to a lock of 4.92 ms (2.99 ms
   when the clock returns during a lock on the local reference); the part is not chosen. The output stops for
   2.0 ms at the switch back (review row C4). Relock cases not run: a loss in SWITCH, a return during a lock
   on the local reference, senders with jitter or garbage, and the deadline in the board testbench (it is
   run by `make aon-tb` with stand-in levels and by the relock case rejoin).
4. The edge PLL reference is a fabric LUT, not the DCSC of the architecture: nextpnr 0.11.1 aborts routing a
   DCSC output toward a PLL input.
5. Not run: the full 262,144-crossing spy capture at the top level (`make spy-top-run`): its readback of
   524,288 SRAM words takes about 327 ms of simulated time, 8 to 9 hours under Verilator, beyond the
   release script's 240 minutes for one part; the full capture is read back at the unit (`make spy-long`).
   Resets, refused L1As and a host that stops acknowledging are not in the full-length readout run. A
   failed sender-crossing acquisition (review row B3) is not run. `make release` has not been run as a
   whole, and the 35-bin image was last placed and routed on b7c4c20 (run 20, Ethernet missed at 120.55
   MHz).
6. Figures that predate this image: the readout run with the real core (a57d961) and the
   35-bin pack (85f8665), both before the alignment change.
7. External interface budgets rest on assumed figures (PHY, SRAM, flash, multiplier and ECP5 I/O timing,
   `doc/budgets.rst`), and nextpnr does not time the pins. nextpnr gives the primary clock network, the
   clock cells and the I/O cells' pin paths no delay and fixed figures to the gearing cells, so hold inside
   the IDDRX2F and ODDRX2F and at the pins is judged by the wiring rule and the budgets, not from routed
   delays (specification, section 6.5). The crossing bounds of T/2 settling are a chosen margin without an
   MTBF calculation.
8. The link receivers need at least 8 idle words in 32 to align and take 13,859 LUT4 sites and 9,507
   flip-flops alone (link_top synthesized alone, 9fc70b7) against the plan's 3,600 LUTs. A line stuck high unlocks after 256 to 512 words, so
   its all-ones words are presented in crossings marked good for 6 to 13 us. A BC0 that moves the crossing
   counter drops every buffer's words for 16 or 17 crossings (case `bc0_move`); one that puts the counter
   ahead of the senders, or more than 10 crossings behind them, makes every read miss, so every link turns
   late and dead until a lane restart, a new D or a core reset, and the crossings stay good with their
   words read as zero (seen once outside CI, not in a committed case). With every sender 1.5 ns ahead of
   the clock, links 7, 9, 19 and 21 never align (their sweeps fail) on this RTL and on d036a4e, while
   lags of -0.5 to 6.0 ns align every link; the cause is not found. A link that rejoins can align on a
   narrow part of its eye (rejoin case: taps 73 to 107 against 25 to 107). A dead link in an edge sector
   breaks the no-duplicate guarantee at the board edge (review row B13), and the L1 row takes board_valid at
   record time, the frame at departure (row B11).
9. The PLL build synchronizes the AND of its two edge PLL locks rather than each lock (seen on the
   skeleton's SDF); the production build has one lock input.
10. The testbenches shorten the clock controller's windows, the link sweep, the bridge and host time-outs
    and the flash times (listed in each testbench document); the primitive models' assumptions are listed
    in `sim/ecp5/README.md`.
11. The Murphi models cover one reset of each kind, one clock loss, one timeout and two operations.
12. Testbench limits: the Ethernet reference judges the bridge level at a frame's end with a 1.5 us margin,
    while a 64-word write is decided about 4.7 us after its frame, so the scripts avoid that edge; the
    swap-retry case depends on the host's timing; the fast-command link drifts by at most 0.5 ns; the
    frames at the pins are not compared while the links are out after a write of D (review row L2); the
    held acknowledge and the spy stall of the host cases are forces inside the design; the four-state run
    ends each reset once; the relock testbench reads the dead set through probes, and the board cases read
    the link summary with every link alive only. Early links are run at 12 crossings only (not at 10 or 11,
    nor with late links in the same case). The park is reached at rotation 7 only, because the production
    build launches at rotation fc_slot (0 to 3); rotations 8 to 11 were run with LAUNCH_CYCLES = 1 outside
    CI. The address-write checks place a write from the pins, so a frame that starts between the write's
    execution and its answer may carry either address, and the MAC byte-mix check failed only on edited
    logs. The first timing-record read is placed by time in FALLBACK. The latency check accepts any
    excess over 384 bit periods from 0 to the fast-command link's DELAYF delay plus its capture wait,
    where the design gives exactly that sum less one bit period, and no case puts the fast-command
    sender at a phase that makes the term negative (specification, section 5).
13. Planted faults: row 16 of `tests/mutants/table.csv`, which keeps the error count of a link's
    acquisition in `link_scan.v` from being cleared every 256 words, is caught by the acquisition run
    of `make link-smoke` (d1103bc): link 0 acquires from the orbit wrap for 3,227 words with 12 spread
    bad words and hands over after 9,680 cycles against the bound of 10,796, and with the fault its
    acquisition fails at its fourth bad word. Only row 16 was run again after that; the other drawn
    rows were caught on 87871e9 (`runs/mutants/`). Row 20 does not build and was replaced by row 22.
14. A corrupted label costs a lane two label errors in its acquisition, because the idle word after it
    no longer follows the corrupted count, so two bad labels within one 256-word window fail the
    acquisition where four malformed words are needed. The acquisition counts errors in fixed 256-word
    windows from its start, and the specification's section 4.2 names label errors only, while the RTL
    also counts malformed idle words. `make link-acquire-labels` (outside CI) fails on this (dcdcd71:
    link 0's first acquisition failed at sender word 2,188).
15. Link receivers out of context: on 9fc70b7 the right word clock reaches 161.86, 170.85 and 158.65
    MHz on placement seeds 1, 2 and 3 against the goal of 160.32 MHz, so seed 3 misses it by 1.7 MHz
    (`make link-ooc-seeds` fails); the core clock has its margin on all three. The limit is the
    right-side FIFO's two RAM copies, one per read port, which the placer draws toward the crossing
    buffers, so a lane's word strobe reaches their write enables across up to 36 rows. None of the
    five designs timed with the complete image's mends met the goal in both clocks on all three
    seeds (`runs/link/`).
