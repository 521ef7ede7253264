Register Engine and Bridge
==========================

1 Design
--------

The protocol engine (reg_engine) implements the register protocol of the specification, section
11, in the Ethernet domain. It takes register datagrams from eth_top byte by byte, answers each
through the response stream and executes requests word by word on four word-access ports (board,
always-on, flash and spy) or as one transfer over the register bridge to the core. The bridge has
an Ethernet half (reg_bridge_eth, inside reg_engine) and a core half (reg_bridge_core), which runs
the words of a transfer in address order on core_regs. board_regs holds the board region and
forwards the readout registers. The address map is kept in one file, rtl/host/reg_map.vh.

The modules are listed in the following table.

===============  =========  ========================================================================
Module           Clock      Content
===============  =========  ========================================================================
reg_engine       clk_eth    parse, decide, execute and commit stages, session and replay table,
                            response buffers, transmit queue, bridge Ethernet half
reg_bridge_eth   clk_eth    tag, IDLE, WAIT, BLOCKED and FLUSH, 65,536-cycle time-out
reg_bridge_core  clk_core   transfer execution on core_regs, reset mark, both crossing memories
board_regs       clk_eth    board region 0x00 to 0x2F, readout forwarding 0x40 to 0x48
core_regs        clk_core   core region, link receiver and pair-table ports
trunc_counters   clk_core   truncation, frame and overflow counters, totals in block RAM
reg_ram          any        block RAM with one write and one read clock
===============  =========  ========================================================================

2 Request Pipeline
------------------

The four stages of the specification, section 11.5, are built as follows.

=======  ==========================================================================================
Stage    Implementation
=======  ==========================================================================================
Parse    Receives a whole datagram. Write words go into one of four request slots of 64 words (one
         block RAM), taken in turn. The header, the body length and the map check give a record
         with the flags hello, malformed and unmapped. Short datagrams and other magic numbers
         are dropped here.
Decide   Takes the seven checks of section 11.2 in order against the session register and the
         replay table. The answer is registered and acted on in the next cycle, unless a commit
         moved the replay table in between. HELLO, refusals and replays become transmit jobs.
Execute  Runs BAD_REQUEST and BAD_ADDRESS as empty executions, accesses a direct target word by
         word, or hands the request to the bridge. Read words go into a result RAM of 64 words.
Commit   Copies the result words into the free response buffer, writes its header, updates the
         replay table and queues a job naming that buffer.
=======  ==========================================================================================

The three stalls of section 11.5 are built without a bypass. Decide holds while execute or commit
holds a request, commit holds while a queued or transmitting job names the buffer it would write,
and both hold while the queue is full. A queued job stays in the queue until its last byte has
left, so the transmitting job counts against the queue of two. With these stalls one request at a
time is in execute or commit, so four request slots are never all in use.

A direct target must answer every access. The engine has no time-out on its direct ports, so the
always-on and spy ports, which cross clock domains, must end every access themselves.

3 Decisions Beyond Section 11
-----------------------------

The rules of section 11 leave the following points open. The RTL decides them as the table gives.

=====================================  ============================================================
Point                                  Decision
=====================================  ============================================================
BAD_ADDRESS                            Decided in the parse and decide stages from the first address
                                       and the count, before any word executes, after BAD_REQUEST and
                                       before the refusals of check 6. The reference model answers
                                       BAD_ADDRESS from the core, after check 6, so the two differ
                                       only for an unmapped request while a refusal applies.
Request across a region                Every word of a request must lie in one mapped range of
                                       reg_map.vh. A request that leaves its range is BAD_ADDRESS,
                                       also where the next range is mapped.
DOMAIN_IN_RESET                        From X_in_reset of the addressed target, and for the core
                                       from the bridge's view of the core reset (the reset mark).
                                       BRIDGE_CLOSED and BRIDGE_BUSY apply to the core region only.
REFUSED_BY_UNIT                        Final and stored. The data word is {8'h0, reason, index}.
                                       Read words before the refused word are not returned.
Session after configuration            The session register is 1 after the reset that follows
                                       configuration and moves on after every later Ethernet reset.
Read data of a WRITE                   None. A WRITE response carries no data words.
SCRATCH, PHY_CONTROL                   Cleared by the Ethernet reset.
MAC_HIGH, MAC_LOW, IP_ADDRESS          Power-up defaults, kept through the Ethernet reset.
SWAP_CONTROL values other than 2, 3    REFUSED_BY_UNIT reason 3.
L1_LATENCY                             Kept through the core reset, like the rest of the
                                       configuration.
=====================================  ============================================================

4 Bridge
--------

Each transfer carries a 4-bit tag, the write flag, the first address, the count and up to 64
write words. Every request and every flush takes a new tag when it is raised, which gives the
same sequence of tags as section 11.4. The write words move into a 64-word RAM, written in the
Ethernet domain no later than the edge that raises the request and read in the core domain. The
core half writes read words into a second RAM, and the refusal word into its first entry, no
later than the edge that raises the acknowledge.

The core half takes a transfer as soon as it is presented, even while its previous answer is
still crossing, and holds it. It runs the transfer only after that answer has been taken, so
answers leave in the order of their transfers, and a core reset drops a held transfer. This
matches the separate take and execute steps of the protocol model.

Both directions use four-phase levels, listed in the following table with their synchronizers.

===================  ==========  =========  =======================================================
Signal               From        To         Meaning
===================  ==========  =========  =======================================================
bridge_request       Ethernet    core       a transfer is presented, fields stable while high
bridge_take          core        Ethernet   the core half has taken the transfer and is using it
bridge_ack           core        Ethernet   the answer is presented, fields stable while high
bridge_ack_taken     Ethernet    core       the Ethernet half has read or discarded the answer
bridge_core_reset    core        Ethernet   core reset level, or the reset mark that it sets
bridge_reset_seen    Ethernet    core       the Ethernet half has acted on the reset mark
===================  ==========  =========  =======================================================

None of the handshake levels is cleared by a reset alone. Each finishes its four-phase cycle, so
no reset creates a request or an acknowledge event.

Every level passes a two-flop synchronizer on the receiving side (sync_first, then sync_second).
The fields of a transfer are launched at the edge that raises its level and hold until the
sending half has seen the four-phase cycle end. The receiving half samples a field n of its own
cycles after the edge at which sync_first first captures the level, so a field still settles in
time when it arrives up to n receiving cycles after the level. The Ethernet half acts on an
acknowledge one cycle after ack_seen rises (ack_ready). Its tag compare is registered in that
cycle, a cycle ahead of the decision, so the tag and the flush flag are sampled two cycles after
sync_first, like the request fields.

The bound of a field is n periods of the receiving clock, at 8.000 ns for clk_eth (125 MHz) and
8.317 ns for clk_core (120.24 MHz). A field meets it when its routed delay, from the clock pin of
the launch register through clock-to-output, routing and logic to the data pin of the capture
register, plus the setup time of the capture register, is at most the bound. The level's own
delay, at least one clock-to-output time, is taken as zero, which covers the skew of the
receiving clock between the synchronizer and the capture register. The names below are those of the production top level
(trigger_board), in which the Ethernet half is engine.bridge and the core half is bridge_core.
The fields are bounded as the following table gives.

=========  ====================================  ====================================  ==  ========
Field      Launch register                       Capture registers                     n   Bound
=========  ====================================  ====================================  ==  ========
Ethernet to core
---------------------------------------------------------------------------------------------------
tag        engine.bridge.bridge_request_tag      bridge_core.tag                       2   16.63 ns
flush      engine.bridge.bridge_request_flush    bridge_core.flush                     2   16.63 ns
write      engine.bridge.bridge_request_write    bridge_core.core_reg_write,           2   16.63 ns
                                                 bridge_core.read_count
address    engine.bridge.bridge_request_address  bridge_core.address                   2   16.63 ns
count      engine.bridge.bridge_request_count    bridge_core.count,                    2   16.63 ns
                                                 bridge_core.read_count
Core to Ethernet
---------------------------------------------------------------------------------------------------
tag        bridge_core.bridge_ack_tag            engine.bridge.answer_same,            2   16.00 ns
                                                 answer_next, flush_same, flush_next
flush      bridge_core.bridge_ack_flush          engine.bridge.answer_same,            2   16.00 ns
                                                 answer_next, flush_same, flush_next
count      bridge_core.bridge_ack_count          engine.bridge.count, step_end,        3   24.00 ns
                                                 done_count
status     bridge_core.bridge_ack_status         engine.bridge.done_status             4   32.00 ns
=========  ====================================  ====================================  ==  ========

The RAM words cross inside a DP16KD, whose write port runs on the sending clock and whose read
port runs on the receiving clock, so no routed path carries them. The last request word is
written at the edge that raises the request and read 3 core cycles after sync_first, and the
first answer word is written at the edge that raises the acknowledge and read 4 Ethernet cycles
after sync_first. Should either RAM be mapped to distributed RAM, the path from its write clock
through the RAM output to bridge_core.request_ram.read_data or bridge_core.answer_ram.read_data
takes the bound of 3 core or 4 Ethernet cycles.

A level's delay only adds latency. The guard time and the hold of the reset mark below count one
receiving cycle for the level to reach sync_first, so every level is bounded by one period of
its receiving clock, as the following table gives.

=================  ====================================  ============================  ========
Level              Launch register                       Capture register              Bound
=================  ====================================  ============================  ========
bridge_request     engine.bridge.bridge_request          bridge_core.sync_first[0]     8.32 ns
bridge_ack_taken   engine.bridge.bridge_ack_taken        bridge_core.sync_first[1]     8.32 ns
bridge_reset_seen  engine.bridge.bridge_reset_seen       bridge_core.sync_first[2]     8.32 ns
bridge_take        bridge_core.bridge_take               engine.bridge.sync_first[0]   8.00 ns
bridge_ack         bridge_core.bridge_ack                engine.bridge.sync_first[1]   8.00 ns
bridge_core_reset  bridge_core.mark,                     engine.bridge.sync_first[2]   8.00 ns
                   clock_block.core_reset_sync.stage2
=================  ====================================  ============================  ========

No place-and-route run has yet checked these bounds. The unit testbench delays every field by
0.3 ns less than its bound, and the replay must come within 0.5 ns of the worst alignment of
request and acknowledge (section 7).

bridge_core_reset is the core reset level ORed with a reset mark that the reset sets, so a reset
with the core clock stopped reaches the Ethernet half at once. The mark falls only when the
Ethernet half has acted on it (bridge_reset_seen) and 16 core cycles after the core reset ended,
so the OR has no glitch. The core half takes no transfer while the mark is high, so the core
reset is held, as seen by the bridge, until the Ethernet half has seen it. The 16 cycles keep
every mark wider than the Ethernet synchronizer, so a second core reset directly behind a first
one either merges with it, with requests refused throughout, or is seen as a reset of its own.

A request that the core half has not taken is withdrawn at a core reset and at an Ethernet reset.
The channel then stays closed for 16 Ethernet cycles, so a take that was already crossing is seen
before new words are written into the request RAM. This bound takes 3 core cycles to see the
request and raise the take and 3 Ethernet cycles to see the take, 58 ns at the nominal clocks,
so it holds for any core clock above about 60 MHz.

The protocol sees the end of a core reset when bridge_core_reset falls at the Ethernet half.
That is 17 core cycles after the core reset is released, if the Ethernet half has acted on the
mark by then, plus two to three Ethernet cycles of synchronizer, about 166 ns at the nominal
clocks. Core requests decided before it are refused with DOMAIN_IN_RESET, and the first request
decided after it is executed normally. After an Ethernet reset the engine takes a datagram from
the first cycle, and board, always-on, flash and spy requests execute at once. Core requests are
refused with BRIDGE_BUSY until the flush acknowledge has returned.

The WAIT time-out counts 65,536 Ethernet cycles (524 us) from the rise of the request. A
transfer that cannot be raised within the same time, because the channel stays busy, is answered
TIMEOUT_UNKNOWN without entering BLOCKED, since nothing was sent.

5 Core Registers
----------------

The truncation and frame counters are 32-bit and saturating, cleared by the core reset and by
TRUNC_CLEAR. Their totals are kept in one block RAM, because 47 counters in flip-flops took about
3,400 LUT4 more. Each counter has an 8-bit accumulator in fabric, and a flusher adds one
accumulator per core cycle into its total, so every counter is visited every 64 cycles, in which
it can gain at most 66. The increments are registered where they enter. A read stops the flusher
for nine cycles and returns the total plus the accumulator plus the registered increment, the
same sum as without the entry register. The accumulator and both increments are picked within each
group of eight counters a cycle before the hold and among the groups at the hold. A clear writes the 64 totals in 64 cycles, and a read waits for it. The increments
are given in the following table.

=================  ========================================================================
Counter            Increment
=================  ========================================================================
VOTE_DROP[u]       vote_drop[2u+1:2u] in every phase 1, as the board testbench samples it
SECTOR_OVER[s]     record_sector_over[s] at record_strobe
BOARD_OVER         record_board_over at record_strobe
FRAMES_VALID       board_valid and record_good at record_strobe, the L1 row's board_valid
L1A_COUNT          every l1a pulse
LINK_OVERFLOW[k]   bits 11 and 10 of link word k both set, in phase 1 while xb_valid
LATE_CANDIDATES    late_count of the framer less its value at the last TRUNC_CLEAR
MISSING            missing_count of the framer less its value at the last TRUNC_CLEAR
=================  ========================================================================

LATE_CANDIDATES and MISSING are the framer's 16-bit counters, so they stop at 65,535. Unit refusals
map to REFUSED_BY_UNIT reasons as follows: pair-table status 1 (armed or pending) to reason 1,
status 2 (disarm while pending) to reason 2, a refused ARRIVAL_OFFSET, an L1_LATENCY outside 4 to
500 and a SWAP_CONTROL value other than 2 or 3 to reason 3, and the link status results in reset,
time-out and busy to reasons 4, 5 and 6.

6 Resources and Timing
----------------------

The register path was placed and routed out of context with tb/host/host_ooc.v, which registers
every input and folds every output into a register, so that all paths through reg_engine, both
bridge halves, board_regs and core_regs are timed. The command is make host-ooc (yosys read_slang,
synth_ecp5 -nowidelut, nextpnr-ecp5 --out-of-context with clk_eth at 125 MHz and clk_core at
120.24 MHz), run for seeds 1 to 3 on two designs. The first is the register path as committed
after 2b6a8a4, and its figures were repeated exactly on ed96c4b. The second is f0d452f, in which
the Ethernet half acts on the acknowledge one cycle later and BUILD has its spill bit. The results
are given in the following table.

====  ===========  ===========  ===========  ===========
Seed  clk_eth      clk_core     clk_eth      clk_core
      (2b6a8a4)    (2b6a8a4)    (f0d452f)    (f0d452f)
====  ===========  ===========  ===========  ===========
1     151.91 MHz   157.33 MHz   144.09 MHz   144.22 MHz
2     150.42 MHz   157.11 MHz   151.54 MHz   153.09 MHz
3     140.37 MHz   152.91 MHz   145.37 MHz   145.05 MHz
====  ===========  ===========  ===========  ===========

On f0d452f the margins are 15 to 21 percent at 125 MHz and 20 to 27 percent at 120.24 MHz, short
of the third that the flow aims at. The worst Ethernet paths still run from the response word
into the wrapper's output fold and from the slot RAM output into the bridge's store word, and
the worst core paths run through the counter readout and from the core half's address register
into the core register decode. None of them passes a register that f0d452f changed, so the
differences between the designs are those of placement. Seed 1 used 5,125 TRELLIS_COMB (6
percent), 3,162 TRELLIS_FF, 15 TRELLIS_RAMW and 6 DP16KD, three cells more than before. The block
RAMs hold the request slots, the result words, the response buffers, the two crossing memories
and the counter totals. Cross-clock paths are not constrained by the run, and their routed delays
are not checked against the bounds of section 4.

7 Verification
--------------

The unit testbench (tb/host/tb_host.v) runs reg_engine, reg_bridge_core, core_regs, board_regs
and the pair array, with stand-ins for the link receivers, the readout registers and the flash,
always-on and spy ports. It reads a command script and holds every rising edge of request,
acknowledge and reset mark between the halves until the script lets it pass, so each event of a
model trace happens at its place. tb/host/replay.py writes the script from a trace, runs the same
events through the Python reference of proto/ and compares every response datagram after every
event, including its destination, and the number of transfers that the core executed.

The reference map is put onto the board map as follows. Scratch word a is the pair-table entry
0x0010_0000 + a, and the swap control is SWAP_CONTROL (a write of 1 arms, sent as 2, and 0
disarms, sent as 3) and SWAP_STATUS for reads. A model event between the take and the execution
of a transfer has no RTL equivalent, because the core half takes and executes in one step. The
script lets the core take the transfer at the model's take when the execution follows before any
core reset, at the model's execution when an answer is still waiting, and never when a core reset
drops it. Pipeline traces are replayed as their arrivals in order with the transmitter held, and
the reference answers each request whole. Random walks of the reference, drawn as in
proto/test_world.py with two resets of each kind, a clock loss and two time-outs, are replayed in
the same way.

Between the halves every crossing field passes a transport delay that the script sets per field
(DELAY), while the levels pass at once, so a field that arrives after its bound is sampled with
its old value. settle_bound.cases sets every field 0.3 ns inside its bound of section 4 and runs
transfers of one to four words, refusals and four Ethernet resets with their flushes. The bench
records the shortest time from a rising request or acknowledge to the next edge of the receiving
clock, and the case fails unless both come within 0.5 ns of zero (NEAR), so each bound is tried
at its worst alignment. Four cases of tests/cases/host/refused put the request tag, the request
flush flag, the acknowledge tag and the acknowledge flush flag 2 ns beyond their bounds, with
waits of 0 to 25 Ethernet cycles that move the transfers across every phase of the core clock,
and each must fail. settle_bound.cases must also fail on the Ethernet half planted back to acting
on ack_seen (ack_one_cycle_less.sed), which samples the acknowledge tag one cycle after
sync_first.

The readout enable copy of readout_top is checked alone by tb/host/tb_enable_copy.v. It enables
the readout, resets the Ethernet domain for one to four cycles and writes the enable in the first
cycle after a reset. After every Ethernet edge the copy must be clear if the edge saw the reset
and must otherwise equal the readout registers' enable of the cycle before. The same bench must
fail on readout_top with the copy's reset planted out (enable_copy_no_reset.sed).

The counters are checked alone by tb/host/tb_counters.v, which drives random increments on all
64 counters for 20,000 cycles with a clear and a core reset, reads at random and compares every
read with a behavioral count. The same bench with one increment dropped from its count must report
the difference.

make host-test on f0d452f gave the results of the following table (build/host/replay.log,
build/host/late.log, build/host/one_cycle_less.log, build/host/enable and
build/host/counters.log).

===========================================  =======  ==============================================
Cases                                        Result   Content
===========================================  =======  ==============================================
tests/cases/proto, 12 model counterexamples  passed   every response and execution count as the
                                                      reference under the decided rules
tests/cases/host, 6 traces                   passed   replay, WRONG_SESSION before any effect,
                                                      SEQUENCE_ERROR, time-out then BLOCKED then the
                                                      late acknowledge discarded, flush after an
                                                      Ethernet reset, core reset during a transfer
tests/cases/host/direct.cases, 49 requests   passed   drops, HELLO, BAD_REQUEST, BAD_ADDRESS, every
                                                      target, 64-word burst with transmit stalls,
                                                      unit refusals, BRIDGE_CLOSED, DOMAIN_IN_RESET,
                                                      a request in the first cycle after an
                                                      Ethernet reset, BUILD with bit 9 set
settle_bound.cases, 34 requests              passed   every field 0.3 ns inside its bound, worst
                                                      alignment reached within 0.13 ns (request)
                                                      and 0.10 ns (acknowledge)
16 random walks, seeds 0 to 7                passed   every response and execution count as the
                                                      reference
TAG_CHECK = 0, no_tag_check.trace            found    the stale acknowledge completes the read
DECIDE_STALL = 0, no_decide_stall.trace      found    the duplicate is decided on the old table
refused/wrong_answer.cases                   found    a wrong expected word is reported
refused/late_*.cases, 4 cases                found    each late tag or flush flag ends a transfer
                                                      in TIMEOUT_UNKNOWN or BRIDGE_BUSY
ack_one_cycle_less.sed, settle_bound.cases   found    the first transfer times out
tb_enable_copy.v, 110 edges                  passed   copy clear in every edge in reset, set in 33
tb_enable_copy.v, enable_copy_no_reset.sed   found    5 edges in reset with the copy set
tb_counters.v, 716 reads                     passed   every read equals the behavioral count
tb_counters.v with FAULT = 1                 found    the dropped increment is reported
===========================================  =======  ==============================================

Outside CI, 70 walks of each kind (seeds 0 to 69) passed on f0d452f with
``python3 tb/host/replay.py --bench build/host/tb.vvp --out build/host/walks --walks 70``. The
bridge time-out is shortened to 4,096 cycles in the testbench. The replay does not cover a
clock loss that stops the core clock while a transfer is in flight beyond the model traces, the
flash, always-on and spy units themselves, or the truncation counters, which only the board
testbench can compare with the model.
