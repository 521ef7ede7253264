# Testbench runs of the five pin-level mends

These runs decided the RTL change that indexes the crossing buffers through the orbit wrap, parks the
output at its word boundary, keeps the commissioning eye in the timing record, raises the edge PLL
reset at every entry into PLL_RESET and takes the source addresses once per frame. Each test was
written against the RTL of d036a4e, seen to fail there, and run again on the mended RTL. The
figures of the final commit are in `tb/board/README.rst`, section 8, and in the README.

## Early links across the orbit wrap (case ci)

Links 7 and 13 arrive 12 crossings early. On d036a4e `make board-tb` gave `tb_board ci: 57 passed,
17 failed`: both links left `link_ok` at wrap 1 (123.68 us), their status read `c5043000` and
`c5045000` (late, dead) with 255 missed slots, and 547 valid frames differed from the model. On
7a5e537 the case passed 75 of 75, both links in service with no missed slot and A = 4.

## Address writes while frames leave (case readout)

On d036a4e `make board-tb-readout` gave 82 passed, 2 failed: three readout datagrams of 501 IPv4
frames left with a wrong header checksum, one of them from 192.168.1.10 with the checksum of
192.168.1.66 (header sum 0xffc7), and one ARP reply of 18 carried a sender MAC unlike its Ethernet
source. On 32219a2 the case passed 84 of 84.

## Timing record, multiplier reset and a moved crossing counter

The timing record and multiplier reset checks were run with the make targets of the cases on the
RTL of d036a4e and of 7a5e537, and their outcome is given in the following table. Every other check
of `ci`, `clockloss`, `clockloss_drift` and `spread_drift` passed on both, and on 7a5e537 every
other check of `errors`, `resets`, `tables`, `readout`, `spy_flash`, `swap_retry`, `edges`,
`late_ack`, `spy_modes` and `proto` passed as well.

```
==================================  ===============================  ===============================
Item                                d036a4e                          7a5e537
==================================  ===============================  ===============================
Word 1, FALLBACK after the          0x00600020, eye 96 taps from     0x00600020
commissioning (`clockloss`)       tap 0, stored tap 32
Word 1, RUN after each switch       0x00102020, eye 16 taps from     0x00600020
back and in FALLBACK after the      tap 32
loss (`clockloss`)
Word 1 after the host core reset    0x00103030 against 0x00501030    0x00501030
(`spread_drift`)                  in FALLBACK
Timing record checks                word 1 and eye width fail        pass
ext_clk_reset_n from SWITCH         25 cycles, 15.78 to 16.78 us     26 cycles, 15.78 to 16.82 us
PLL_RESET from SWITCH               26 cycles, 15.74 to 16.78 us     27 cycles, 15.74 to 16.82 us
26-cycle pulse check                fails                            passes
Pulse within PLL_RESET check        fails                            fails
Checks of `clockloss`             103 passed, 4 failed             106 passed, 1 failed
==================================  ===============================  ===============================
```

On 7a5e537 the controller leaves PLL_RESET 27 cycles after an entry from SWITCH and raises the edge
PLL reset only in the state's first cycle, so ext_clk_reset_n is high for the first cycle of
PLL_RESET. The specification gives PLL_RESET 26 cycles with the edge PLL reset as its action
(Sections 8.2 and 8.3), so the check of the pulse within PLL_RESET fails in every case and stays a
listed miss.

The case `bc0_move` was run with `make board-tb-bc0-move` on the RTL of 938b1ab and, with the
same testbench and `run_boardtb.py bc0_move --negative`, on a copy of that RTL in the build folder
whose crossing buffers keep their words and their service at a moved counter (counter_moved taken
out of the resets of fresh and in_service in `link_xbuf.v`). Each run took 65 s on the shared
machine after the shared build, 31 s of it for the simulation of 19,804 crossings. The following
table compares the two runs.

```
=====================================  ==============================  ==============================
Item                                   938b1ab                         Without the drop
=====================================  ==============================  ==============================
Checks                                 89 passed, 0 failed             72 passed, 17 failed
Valid frames unlike the model          0 of 14,046                     3,511 of 14,074, 302.6 to
                                                                       398.9 us
Latency during the lag                 38.000 crossings (948,128 ps)   no frame found at one latency
First read by the moved count          every link out, back after 17   every link in, then missing
                                       reads                           its slot
Link summary, dead, lag and after      0x000000                        0xffffff (every link late)
Link status after the return           in service, no missed slot      late, 255 missed slots
Invalid frames in the spans            35 of 37, 41 of 49, none        24 of 37, 24 of 49, none
                                       outside                         outside
BC0 count before, in the lag, after    0, 1, 2                         0, 1, 2
=====================================  ==============================  ==============================
```

Without the drop the first read after the off-time BC0 presents the words already placed under the
old count, 6 crossings off, as present, and the later reads miss until every link is late. The links
stay late after the return, so the crossings are good with their words read as zero.

The change that followed, in 32219a2, enters PLL_RESET through one task that raises the edge PLL
reset with the state, so the pulse and the state both last 26 cycles from every entry. On that RTL
`clockloss` passed 107 checks and `ci` 78, the pulse-within-PLL_RESET check included.

## Park before the switch back (cases clockloss, clockloss_drift, lockdrop)

The park checks were run with `make board-tb-clockloss board-tb-clockloss-drift board-tb-lockdrop`
on the RTL of d036a4e, where the park starts at the core's crossing boundary, and on the RTL of
32219a2, where it follows the output word boundary, with the same testbench. The three cases failed
four checks each on d036a4e (104 of 108, 104 of 108 and 51 of 55) and passed every check on 32219a2
(108, 108 and 55), in 68, 66 and 34 s of wall time. Three runs of `clockloss` built with
LAUNCH_CYCLES = 1, the clock back 1.5 ns early, 1.5 ns late and 4.0 ns late, put the word at bits 8
to 11 and were run without the negative checks on both RTLs. They failed only the two latency checks
on 32219a2 (+4 bit periods, 72 of 74 passed) and six checks on d036a4e. The following table gives
each park, with the high half up to it and the time from the last word's start to the last change
of any pin.

```
======================  ==========  ====  ==================  ==================  =================
Case                    SWITCH      Word  High half (bit      Pins quiet after    Pins quiet after
                        (us)        bit   periods), d036a4e   (bit periods),      (bit periods),
                                          / 32219a2           d036a4e             32219a2
======================  ==========  ====  ==================  ==================  =================
`clockloss`           15.380      4     6 / 6               6.00, lanes cut     12.00
                                                              after 8 bits
`clockloss`           281.620     7     5 / 6               5.00                11.00
`clockloss_drift`     15.380      7     5 / 6               5.00                12.00
`clockloss_drift`     281.620     7     5 / 6               5.00                11.00
`lockdrop`            15.380      7     5 / 6               5.00                12.00
`lockdrop`            164.020     7     5 / 6               5.00                12.00
LAUNCH_CYCLES 1         15.380      8     4 / 6               4.00                12.00
LAUNCH_CYCLES 1,        281.620     11    1 / 6               1.00                11.00
back 1.5 ns early
LAUNCH_CYCLES 1,        281.620     9     3 / 6               3.00                12.00
back 1.5 ns late
LAUNCH_CYCLES 1,        281.620     10    2 / 6               2.00                12.00
back 4.0 ns late
======================  ==========  ====  ==================  ==================  =================
```

On d036a4e every high half that starts at bit r of the core crossing with r of 7 or more was cut to
12 - r bit periods (10,396 ps at bit 7), the last word then read 111110000000 on the clock lane, and
in `lockdrop` the cut fell 4.36 us after the lock was lost, on the first high half after the
restart. The park at bit 4 kept the high half but cleared the last four bits of every lane, which
the label of that word (33 after 44) shows. On 32219a2 the pins go quiet at the end of the last
word, 11 bit periods after its start where its last lane bits are 0, and every other check of the
three cases passed as before, the relock figures of `clockloss` included (RUN at 410.50 us,
latency 798,424 ps in both windows, the caught write 47 words old and 17 new). The latency of
`clockloss_drift` and `lockdrop` is 798,661 ps (384.114 bit periods), because their senders lag
the clock by 6 ns. With the RTL of 32219a2 and this testbench, `make -k -j4` of the other CI
targets of this file passed every check (`ci` 62, `errors` 54, `resets` 53, `tables` 56,
`readout` 73, `spy_flash` 81, `spread_drift` 67, `swap_retry` 61, `edges` 78,
`late_ack` 75, `spy_modes` 76, `proto` 76, the stand-in bench 16, the four-state run 23 and
the BUILD check 4) in 9 minutes 51 seconds of wall time.

## Phase copies of the crossing buffers (every case)

Since 7686b76 the crossing buffers' phase copies count on from the timing unit's registered phase
instead of taking the next phase from the fast-command word strobe, so a copy follows a move of the
word boundary one cycle late. The board testbench counts, in every core cycle of every case, the
cycles in which any copy differs from the timing unit's phase and those in which it differs while
timing_valid or that buffer's read enable is high, and the check fails on any of the second kind.
It was run with `make board-tb` on 7686b76 and on a copy of that RTL whose copies take the phase
itself, one cycle late in every cycle, with the same testbench.

```
=====================================  ==============================  ==============================
Item                                   7686b76                         Copy one cycle late
=====================================  ==============================  ==============================
Checks of ci                           80 passed, 0 failed             65 passed, 15 failed
Cycles with a copy differing           2                               38,786
Of them with a read possible           0                               34,912, the first at 35.017 us
Frames equal the model                 yes                             618 candidate and 156
                                                                       board_over differences after
                                                                       reset
=====================================  ==============================  ==============================
```

On 7686b76 the copies differed in 2 cycles of `ci`, 4 of `clockloss` and 3 of `lockdrop` and
`clockloss_drift`, each time at the first alignment of the fast-command receiver with timing
invalid. With the late copy, the latency, arrival-offset and early-link checks failed as well.
