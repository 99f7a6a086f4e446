Floorplan
=========

The fabric of the LFE5U-85F is a grid of logic tiles in columns 2 to 124 and rows 2 to 93, with row 0 at the top edge. Each logic tile holds 8 LUTs and 8 flip-flops. Rows 10, 34 and 58 hold the DSP blocks, and rows 22, 46, 70 and 82 hold the block RAMs, 52 DP16KD sites in each row, so none of these seven rows has logic. The pins fix the outline of the floorplan:

- The feed PHYs are in bank 7 on the left, with the transmit pins in rows 17 to 35 and the receive pins in rows 38 to 44. The PLL is in the upper left corner (EHXPLL_UL at X1/Y4, next to ref_clk on A2).
- Subscriber ports 0 to 3 are in bank 6 on the left, with their receive pins in rows 47 to 74 and their transmit pins in rows 77 to 92.
- Ports 4 and 5 are in bank 2 on the right (rows 17 to 44), and ports 6 and 7 in bank 3 (rows 47 to 74).
- The QSPI pins are in bank 1 on top, in columns 71 to 80.

Every unit of the core has a rectangle of the grid. The feed side fills the upper left, the host bus and statistics sit under the QSPI pins, and each port sits on its own side of the die, ports 0 to 3 in the lower left, ports 4 and 5 in the upper right and ports 6 and 7 in the lower right. The lookup and the arbiter are in the middle.

Regions
-------

The full runs are placed without binding these rectangles (see Placer), and each run's spans are listed against them. The table below is read by syn/floorplan.py, a nextpnr pre-place script, which can bind every fabric cell (LUT, flip-flop, distributed RAM, block RAM) whose name starts with one of a unit's prefixes to that unit's rectangle. The corners are nextpnr grid coordinates and are inclusive. The script stops nextpnr with an error if the table is missing, a row cannot be parsed, or a prefix matches no cell.

=====================  ================================================  ===  ===  ===  ===
unit                   cell prefixes                                     x0   y0   x1   y1
=====================  ================================================  ===  ===  ===  ===
link monitor           ``u_monitor.``                                    2    2    20   10
feed A RX MAC          ``g_feed[0].u_rx_mac.``                           2    11   9    45
feed B RX MAC          ``g_feed[1].u_rx_mac.``                           2    11   9    45
feed A parser          ``g_feed[0].u_parser.``                           10   11   26   45
feed B parser          ``g_feed[1].u_parser.``                           27   11   44   45
arbiter                ``u_arbiter.``                                    45   20   68   45
lookup                 ``u_lookup.``                                     2    40   124  51
host bus               ``u_host.``                                       45   2    86   19
statistics             ``u_stats.``                                      40   14   96   27
broadcast slice left   ``g_side[0].u_slice.``                            25   44   50   60
broadcast slice right  ``g_side[1].u_slice.``                            75   38   100  54
port 0                 ``g_port[0].u_repack.``, ``g_port[0].u_status.``  2    47   30   70
port 1                 ``g_port[1].u_repack.``, ``g_port[1].u_status.``  31   47   60   70
port 2                 ``g_port[2].u_repack.``, ``g_port[2].u_status.``  2    71   27   93
port 3                 ``g_port[3].u_repack.``, ``g_port[3].u_status.``  28   71   62   93
port 4                 ``g_port[4].u_repack.``, ``g_port[4].u_status.``  69   20   99   45
port 5                 ``g_port[5].u_repack.``, ``g_port[5].u_status.``  100  4    124  33
port 6                 ``g_port[6].u_repack.``, ``g_port[6].u_status.``  94   47   124  70
port 7                 ``g_port[7].u_repack.``, ``g_port[7].u_status.``  94   71   124  93
=====================  ================================================  ===  ===  ===  ===

These cells are left free: the I/O cells with their IDDRX1F, ODDRX1F and DELAYG (``g_feed[*].u_rx_io``, ``u_tx_io`` and the same in ``g_port``), the clock unit with the PLL (``u_clocks``), the global buffers and the cells at the top level.

The packer joins some cells into clusters that are placed as one: a carry chain, a wide multiplexer, and a LUT with the flip-flop on its output. A cluster can hold cells named after two units, because synthesis flattens the design and names a merged cell after one of its sources (a flip-flop named after port 4 sits on the output of an adder in the drop counter of port 3). The CCU2C that the packer adds to feed a signal into the carry input of a chain has no unit name at all. The script binds every cell of a cluster to the region of the unit that holds most of its cells, because a cluster split across two regions has no legal site and both placers then search for one without end. On the netlist of run2 this binds 2,318 packer cells and moves 748 cells into the region of another unit.

Regions may overlap. The two RX MACs share one region, and the lookup band crosses the lower rows of the parsers, the arbiter and port 4 and the upper rows of ports 0, 1 and 6. The lookup needs about 313 of the band's 1,353 tiles, so each unit that it crosses keeps about three quarters of its tiles in those rows.

Sizes
-----

A region holds at least 1.4 times its unit's logic, that is, 8 times its logic tiles is at least 1.4 times the larger of the unit's LUT count (LUT4 plus two for each CCU2C) and its flip-flop count. It also holds at least as many DP16KD sites as the unit has block RAMs. ``scripts/floorplan.py --budget`` checks both rules against the synthesized netlist and prints the table below, which is for the netlist of commit 7c5f27b.

=====================  =====  =====  ====  =====  =====  =========
unit                   LUTs   FFs    EBRs  tiles  ratio  EBR sites
=====================  =====  =====  ====  =====  =====  =========
link monitor           490    427    0     152    2.48   0
feed A RX MAC          386    337    1     264    5.47   3
feed B RX MAC          386    337    1     264    5.47   3
feed A parser          3,158  2,070  3     561    1.42   8
feed B parser          3,269  1,969  3     594    1.45   8
arbiter                3,156  2,536  1     576    1.46   9
lookup                 1,671  2,502  50    1,353  4.33   52
host bus               830    4,041  0     714    1.41   0
statistics             186    195    16    741    30.40  25
broadcast slice left   0      61     0     390    51.15  11
broadcast slice right  0      65     0     416    51.20  12
port 0                 3,532  2,121  5     638    1.45   12
port 1                 3,348  2,113  5     660    1.58   14
port 2                 2,801  1,869  5     572    1.63   11
port 3                 4,174  2,660  5     770    1.48   16
port 4                 2,889  1,878  5     744    2.06   14
port 5                 3,533  2,121  5     700    1.59   10
port 6                 3,371  2,145  5     682    1.62   12
port 7                 3,297  2,153  5     682    1.65   12
=====================  =====  =====  ====  =====  =====  =========

The host bus and the lookup are sized by their flip-flops and the other large units by their LUTs.

Block RAM rows
--------------

The lookup takes 50 of the 52 sites in row 46, the only block RAM row that spans the middle of the die. We first planned it on row 22, where the unconstrained runs put it, but row 22 is the only block RAM row in the upper half. With the lookup there, only 2 sites would remain above row 46 for the 35 block RAMs of the statistics, the parsers, the RX MACs, the arbiter and ports 4 and 5, so these units would all have had to reach down to row 46. With the lookup on row 46, row 22 holds those 35 and rows 70 and 82 hold the 30 of ports 0 to 3, 6 and 7. The lookup then sits between the arbiter above it and the two broadcast slices.

Because the lookup needs all but two sites of row 46, no other unit with block RAMs has a region that includes that row. Only the broadcast slices, which have none, cross it.

Flow and checks
---------------

``make pnr-run-N`` places the design without regions, because nextpnr's refinement leaves bound cells outside their regions (see Placer below). After each run, ``scripts/floorplan.py --spans`` reads the routed netlist and writes build/pnr/seedN/floorplan.txt, which lists every unit's cell count, block RAMs, the column and row span of its middle 90% of cells, its median tile and how many of its cells lie outside its region in the table above. Without ``--spans`` the script fails with the unit and its count of cells if any fabric cell of a unit lies outside its region. It rebuilds the clusters from the netlist and judges each clustered cell against the region that the pre-place script binds it to. syn/floorplan.py binds the regions when it is passed to nextpnr with ``--pre-place``, which is how the bound runs of runs/floorplan_regions.md were made. ``make placement`` draws the routed placement with scripts/placement_png.py, one colour for each unit and an outline for each region. tests/cases/flow/floorplan holds a small table and placement on which the checks are seen to pass, and variants on which they must fail (a region too small for its cells, a cluster cell placed in the region of its own name rather than that of its cluster, an unparsed row, a prefix that matches nothing, a missing table).

Placer
------

Both of nextpnr's analytic placers keep a bound cell inside its region while they legalise, and both finish the full design once every cluster is bound to one region (runs/floorplan_regions.md). Before that, a chain with cells of two units had no legal site, and neither placer finished its strict legalisation within an hour.

Both placers end with the same annealing refinement, which checks the region of the cell that it moves but not the region of the cell that it displaces. Where two regions overlap, a cell of one unit can therefore be pushed onto a site outside its own region. On the placement with overlapping regions of three times the logic, 843 cells ended outside their regions, 820 of them inside the region of another unit. Regions that do not overlap avoid most of this, but a free cell can still displace a bound one. A table without overlaps left 106 cells outside their regions and lowered the placer's estimate of the core clock from 73.7 to 49.4 MHz.

The flow therefore places without regions, with ``--placer static``. The core clock closed that way once the RTL had registers at the ends of the long routes (runs/pnr_closure.md). HeAP placed the same netlist faster but routed it to a lower core clock (97.26 against 102.93 MHz on seed 1 of run2).

Placement of the closing run
----------------------------

Seed 4, the committed seed of the release run of commit fa74481, placed the units as below, without regions. The table is the run's build/pnr/seed4/floorplan.txt from ``scripts/floorplan.py --spans``, and runs/placement_seed4.png shows the same placement with one colour for each unit and the planned regions outlined. The spans are those of the middle 90% of each unit's cells, and the last column counts the cells outside the planned region.

=====================  =====  ====  =======  =====  ===========  ==============  =======
unit                   cells  EBRs  columns  rows   median tile  planned region  outside
=====================  =====  ====  =======  =====  ===========  ==============  =======
link monitor           1,318  0     2-124    4-63   13,45        2,2-20,10       1,165
feed A RX MAC          861    1     3-16     3-43   7,36         2,11-9,45       154
feed B RX MAC          862    1     2-23     13-33  6,20         2,11-9,45       247
feed A parser          4,698  3     5-66     23-47  24,33        10,11-26,45     2,546
feed B parser          5,683  3     14-71    5-48   32,26        27,11-44,45     4,415
arbiter                7,940  2     13-69    9-51   55,25        45,20-68,45     5,456
lookup                 6,153  51    30-84    4-24   49,14        2,40-124,51     6,140
host bus               7,496  0     39-102   21-74  71,49        45,2-86,19      7,278
statistics             591    18    63-84    31-44  77,40        40,14-96,27     571
broadcast slice left   72     0     21-67    47-68  33,57        25,44-50,60     56
broadcast slice right  84     0     37-87    39-59  78,50        75,38-100,54    44
port 0                 7,965  6     4-49     41-68  19,52        2,47-30,70      3,801
port 1                 7,905  6     12-53    57-92  38,79        31,47-60,70     5,812
port 2                 7,860  6     8-71     63-92  56,84        2,71-27,93      5,985
port 3                 7,868  6     7-85     45-78  73,67        28,71-62,93     7,081
port 4                 7,230  6     76-111   3-42   91,15        69,20-99,45     5,255
port 5                 7,933  6     92-123   9-44   112,28       100,4-124,33    3,547
port 6                 7,880  6     92-123   44-80  112,60       94,47-124,70    2,876
port 7                 8,226  6     78-113   61-92  96,83        94,71-124,93    4,069
=====================  =====  ====  =======  =====  ===========  ==============  =======

The feed RX MACs sit at the left edge beside the feed pins, within column 23, and the parsers span columns 5 to 66 and 14 to 71. The lookup sits near the top edge (rows 4 to 24), not on row 46 as planned. Of its 51 block RAMs, 47 are placed on row 22, 3 on row 46 and 1 on row 70, and the statistics put 17 of theirs on row 46 and 1 on row 22 (DP16KD sites in the routed netlist). Ports 0 to 3 share the left and bottom of the die, port 0 on the left edge in rows 41 to 68, ports 1 and 2 along the bottom and port 3 across columns 7 to 85 in rows 45 to 78. Ports 4 and 5 share the top right, port 4 in columns 76 to 111 and port 5 at the edge. Ports 6 and 7 run down the right side below them, port 6 at the edge and port 7 in columns 78 to 113. Each port holds 7,230 to 8,226 cells. The host bus and the link monitor still reach across most of the die, towards every unit that they serve, and their outputs are registered in the units that read them.

Every seed of the run meets core_clk, at 100.29, 106.24, 110.79 and 111.51 MHz on seeds 4, 1, 2 and 3. On all four the worst core path ends in the same register of feed B's parser, which synthesis named after the descriptor pop (desc_pop), and runs from the end-of-message flags through eight LUTs and a carry cell. The register is taken to be release_q, the flag that releases a message's descriptor, because closure run 2, which shortened release_q alone in the parser, left no parser endpoint above 9 ns on seeds 4, 2 and 3 (runs/closure_1_5.md). On seed 4 it starts at a length check register at tile (23,11) and takes 9.97 ns, 7.64 ns of it routing, with two routes of 1.81 and 1.79 ns out to tile (37,27) and back. Seeds 1, 2 and 3 take 9.41, 9.03 and 8.97 ns on it, from the current word, the extra-byte flag and the first length check.
