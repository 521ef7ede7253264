# Link receivers out of context

## Run

    make link-ooc-seeds              # seeds 1, 2 and 3 side by side, each must reach 160.32 MHz

Tools: Yosys 0.69 (`synth_ecp5`), nextpnr-ecp5 0.11.1 (LFE5U-85F, CABGA756, speed 8,
`--out-of-context --placer static`), with register stand-ins for the pin cells
(`rtl/link/ooc/link_phy_stub.v`) and both core-side clocks at 120.24 MHz. The goal is a third of
margin, 160.32 MHz, on every seed (specification, section 4.1). Since 7686b76 the target writes
nextpnr's report and `flow/check_timing.py` fails when a clock misses the goal.

## Margin lost and won back

The crossing-buffer mend of 32219a2 (the slots follow a running crossing count, and a BC0 that moves
the counter drops every buffer's words) cost the link receivers their margin. The timing unit sent
the drop pulse, an 18-bit offset triple, an 18-bit target triple and bx's running count to all 24
buffers, and synthesis merged the drop with the new D and the host clear in LUTs at the timing unit.
The worst path of cfd794d at seed 2 ran from offset_changed through three shared LUTs and two long
routes into a buffer's service counter:

    clk-to-q  0.40  offset_changed_TRELLIS_FF_Q.Q
    routing   2.22  lane[0].receiver.stale_event_LUT4_B_Z[1]
    routing   2.43  timing.counter_moved_LUT4_C_Z[1]
    setup     0.29  buffer[11].store.fresh_TRELLIS_FF_Q_4.LSR
    6.89 ns, 5.67 ns of it routing

Six designs were timed on seeds 1 to 3, each adding to the one before except E, which was dropped.
The core clock's maximum frequency of each is given in the following table, with the worst core
path of the seeds that missed.

| Design | Change | Seed 1 | Seed 2 | Seed 3 | Worst missed path |
|---|---|---|---|---|---|
| d036a4e | before the mends | 173.91 | 169.55 | 174.92 | |
| cfd794d | after the mends | 159.92 | 145.16 | 156.69 | drop into `fresh` (6.89 ns), phase copy (6.25 ns) |
| A | offsets, targets and drops through registers in each buffer | 141.60 | 161.00 | 143.12 | fast-command strobe into the phase copies (7.06 ns), hold-off tick (6.99 ns) |
| B | A, phase copies counting on from the registered phase | 154.46 | 161.73 | 155.33 | good-bit tree (6.47 ns), FIFO strobe into `fresh`'s reset (6.44 ns) |
| C | B, registered gap, hold-off tick and last phase, good bit in four parts | 166.44 | 155.69 | 154.04 | slot read into `xb_word` (6.42 ns), sweep verdict (6.49 ns) |
| D, 7686b76 | C, slot read at phase 1 into registers, sweep rotation copy | 170.47 | 141.38 | 162.34 | lane 0's strobe into buffer 0, placed 65 columns away (7.07 ns, 3.20 ns in one route) |
| E | D, offsets and targets rebuilt in each buffer from 8-bit copies | 156.30 | 153.54 | 149.54 | FIFO word through the rebuilt offset into the slot address (6.69 ns) |
| F, 1ed9fea | D, targets from a copy of the read crossing, stamp with the read count | 162.84 | 170.33 | 169.69 | none |

The right word clock reached 172.18, 167.00 and 169.15 MHz on F (d036a4e 166.17, 170.71 and
178.38). Each step removed the paths it aimed at, and the next worst path appeared elsewhere in the
unit. A showed that the copies alone do not help while the phase copies take the fast-command
strobe through four LUT levels. D showed the cause that remained: about 40 nets from the timing unit
to every buffer held all 24 buffers near the timing unit, away from their lanes. E cut those nets by
rebuilding the offsets in each buffer, but put the rebuild on the word path from the right-side FIFO
into the slot address, and was dropped. F keeps D's registered offsets and removes 24 nets per
buffer that carry no information of their own: the targets are the read crossing, 44 higher or
lower across the wrap, and bx's running count is always the read count plus 3.

The worst core paths of F lie outside the crossing buffers (seed 1 a lane's label check, 6.14 ns;
seed 2 the right-side control handshake, 5.87 ns; seed 3 the status record, 5.89 ns).

## The complete image's timing mends

The mends of the complete image (`runs/board/`, runs 37 and 38) changed the link receivers in
three places: the right-side FIFO reads into registers, the sweep's confirm verdict is picked by a
one-hot mask, and the right-side control transfer starts from a register. The link receivers take
the core reset from a copy of their own, which changes nothing out of context. `make
link-ooc-seeds` was run on each step and on two variants of the FIFO, core clock and right word
clock in MHz:

| Design | FIFO read | Core, seeds 1 to 3 | Right word, seeds 1 to 3 | Worst missed path |
|---|---|---|---|---|
| 06c2237 | entry at the pointer's next value | 167.06, 169.03, 170.59 | 152.04, 176.06, 171.73 | sweep verdict by the confirm rotation, two 1.8 ns routes (6.58 ns) |
| G | as 06c2237, verdict by mask | 162.31, 153.63, 155.09 | 176.58, 160.59, 174.83 | pointer step through the empty compare into the RAM address (6.51 ns); control start (6.16 ns) |
| H | as 5b9d514, unregistered | 159.21, 163.72, 159.31 | 168.78, 177.53, 168.95 | not read |
| I | as 06c2237 | 154.08, 154.75, 166.94 | 179.57, 165.26, 174.67 | not read |
| 9fc70b7 | both candidate entries registered | 166.11, 169.09, 168.46 | 161.86, 170.85, 158.65 | a lane's strobe through the full compare into the write enables of both RAM copies (6.30 ns) |

G, H and I carry the verdict mask and the registered control start; H and I differ from 9fc70b7
in the FIFO only. 9fc70b7 is the design of the complete image and misses the goal of 160.33 MHz in
the right word clock on seed 3 by 1.7 MHz. Its FIFO keeps two copies of the distributed RAM, one per
read port, and the placer draws them toward the crossing buffers, so the write enable of a lane's
word crosses up to 36 rows. The link receivers synthesize alone to 13,859 LUT4 sites and 9,507
flip-flops (`make link-area`, 12,667 LUT4 and 596 CCU2C).

## Check of the check

`make timing-test` (CI) runs `check_timing.py` with the link receivers' clock table and margin on
two written reports: 160.2 MHz in the core clock is rejected with "core: Fmax 160.20 MHz below
160.32 MHz", and 160.4 MHz passes. The target of 7686b76 was run on the RTL of cfd794d, whose
netlist it placed again with the same figures, and failed on every seed (exit status 2):

    core             120.25 MHz  Fmax   159.92 MHz  MISSED     seed 1
    core             120.25 MHz  Fmax   145.16 MHz  MISSED     seed 2
    right word       120.25 MHz  Fmax   152.88 MHz  MISSED     seed 2
    core             120.25 MHz  Fmax   156.69 MHz  MISSED     seed 3
    check_timing: core: Fmax 159.92 MHz below 160.33 MHz

nextpnr reports the constraint as 120.25 MHz, so the run's goal prints as 160.33 MHz. On 7686b76
itself the target failed at seed 2 (core 141.38 MHz), and on 1ed9fea it passed on all three seeds.

## Not checked

The figures of one placement seed move by up to 20 MHz between designs that differ by a few
registers, so three seeds over the goal do not bound a fourth. The full device takes back part of
the margin (`runs/board/`, run 36).
