Floorplan
=========

1 Design
--------

The floorplan fixes the pins, the PLLs and the 64 block RAMs of the pair tables, and leaves every
other cell to nextpnr's static placer (make board-pnr, --placer static). The fixed parts follow
from the pin plan and the clock plan. The block RAMs are fixed because the placer did not converge
without them (run 2, runs/board), and their sites set the order of the sectors, with sector 0 nearest
the left links, sector 3 nearest the right links, as the architecture plans it. The committed seed
is 1 (SEED in mk/skeleton.mk), and its placement of run 38, design 9fc70b7, is the one described
here, shown in runs/board/placement_run38.png.

Coordinates are the tile columns x (0 on the left side, 126 on the right) and rows y (0 at the
top, 95 at the bottom) of the LFE5U-85F. Block RAM and DSP sites fill the rows 10, 22, 34, 46, 58,
70, 82 and 94, and the I/O cells sit in columns 0 and 126 and rows 0 and 95.

2 Fixed Placement
-----------------

The cells of the following table are placed by the flow, not by the placer.

======================  ==================================================  ===========================
Cells                   Sites                                               Fixed by
======================  ==================================================  ===========================
Pair tables, 64 DP16KD  unit u = 4 s + c on block RAM row 22, 46, 70 or 82  flow/floorplan.py, nextpnr
                        for combination c = 0 to 3, on the first four       pre-place
                        sites at or right of column 13, 40, 78 or 105 for
                        sector s = 0 to 3
SRAM PLL                EHXPLL_UL, X1/Y4                                    BEL attribute, clock_tree.v
Ethernet PLL            EHXPLL_UR, X125/Y4                                  BEL attribute, clock_tree.v
Edge PLLs (PLL build)   EHXPLL_LL, X2/Y94, and EHXPLL_LR, X124/Y94          BEL attribute, clock_tree.v
I/O cells               the balls of the pin plan (Pin and Bank Plan),      LPF from pins/pins.csv
                        with their registers and gearing
======================  ==================================================  ===========================

Each pair unit keeps its four DP16KD on neighbouring sites, because its copy select joins the two
copies in the cycle after the block RAM output (Track Trigger Board Specification, section 4.5).
The SRAM registers and the RGMII and link gearing sit in the I/O cells of their pins, and nextpnr
stops with an error if one of the SRAM registers cannot be packed there. The edge clock cells of each side (ECLKBRIDGECS,
ECLKSYNCB, CLKDIVF) are placed by nextpnr at that side's edge.

3 Regions by Unit
-----------------

The placer put the units into the regions of the following table on seed 1 of run 38. Each region
gives the 10th to 90th percentile of the columns and rows of the unit's placed cells, as
flow/placement_png.py prints them with the legend of the picture, from the placed netlist. The
colour is that of the picture.

=================================  ============  ======  ===========  ========
Unit                               Colour        Cells   Columns      Rows
=================================  ============  ======  ===========  ========
Sector 0 map and sorter            mint          8,917   4 to 35      36 to 71
Sector 1 map and sorter            maroon        8,258   6 to 46      72 to 91
Sector 2 map and sorter            pink          8,240   49 to 85     69 to 92
Sector 3 map and sorter            green         12,501  91 to 122    52 to 90
Board sorter and output framer     magenta       2,852   46 to 60     39 to 66
Pair lookup                        orange        11,639  17 to 114    26 to 77
Left links, fast commands, timing  yellow        16,172  7 to 110     3 to 26
Right links                        yellow-green  7,979   78 to 120    5 to 27
L1 pipeline and readout            blue          6,264   27 to 76     37 to 48
Register engine and registers      purple        8,799   54 to 95     20 to 55
Ethernet MAC                       brown         6,071   79 to 118    24 to 43
SRAM spy                           cyan          3,134   42 to 68     4 to 27
Flash controller                   teal          855     52 to 77     3 to 23
Clocks and always-on control       olive         809     56 to 75     2 to 23
Top-level I/O cells and glue       red           1,985   25 to 109    4 to 72
=================================  ============  ======  ===========  ========

The four maps run from left to right in sector order along the lower half of the device, with the
board sorter and the framer between sectors 0 and 2 and the pair lookup spread over the four block
RAM rows among them. The host-side units fill the middle and upper middle, the SRAM spy sits under
its data pins on the top side, and the link receivers of both sides lie along the top.

4 Long Paths
------------

The placement leaves the following long routes, which set the worst core paths of the seeds of run
38.

========================  ===============================================  ====================
Path                      Placement                                        Run 38
========================  ===============================================  ====================
L1 pipeline drop record   the crossing slot at column 95 into the drop     seed 1, 7.80 ns with
                          record's entry counter at column 41 and its      6.52 ns of routing
                          distributed RAM at column 92, along row 44
Increment into the        the timing unit's phase in the top strip,        seed 3, 7.93 ns with
counter read              through an increment's phase decode, into the    6.45 ns of routing;
                          counters' group registers                        seed 2, 8.40 ns, fails
Counter read              the read index through the group registers,      seed 4, 7.99 ns with
                          spread among the 64 accumulators, into the       6.50 ns of routing
                          read sum
========================  ===============================================  ====================

The left link lanes sit in the top strip, whose cells spread over columns 7 to 110, because the
sector 0 map takes the left edge below them. Such a route from the IDDRX2F to a lane took most of a
core cycle in run 27.

5 Status
--------

Only the block RAMs of the pair tables are fixed. No unit has a region constraint, and the
regions move from seed to seed, as the failing paths of runs 22 to 38 show (runs/board). The
regions above hold for seed 1 of run 38 only. Seeds 2 to 4 of run 38 (runs/board/README.md) and the
PLL build, which was not placed on this design, are not described here.
