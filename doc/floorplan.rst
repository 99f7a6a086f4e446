Floorplan
=========

The placed cells span columns 0 to 126 and rows 0 to 93, with row 0 at the top edge. The pins fix the shape of the floorplan, and nextpnr places every unit itself, with no region constraints. After each full run scripts/floorplan.py reads the routed netlist and lists every unit's cell count, block RAMs, the column and row span of its middle 90% of cells, and its median tile.

- The feed PHYs are in bank 7 on the left, the PLL is in the upper left corner (EHXPLL_UL, next to ref_clk on A2) and the QSPI pins are in bank 1 on top.
- Subscriber ports 0 to 3 are in bank 6 on the left and ports 4 to 7 in banks 2 and 3 on the right, and each port's repack unit and TX MAC are meant to sit beside its pins.
- The lookup's 50 block RAMs fill one block RAM row across the upper middle of the die, and the arbiter sits between the parsers, that row and the two broadcast slices.
- The broadcast bus leaves the arbiter through one registered slice per die side, and every port registers it again at its input, so no net of the bus runs from the arbiter to a port in one cycle.

Placement of the latest full run
--------------------------------

Seed 1 of commit 7c5f27b (runs/pnr_seeds.md) placed the units as below. runs/placement_seed1.png is the same placement as a picture, made by scripts/placement_png.sh from nextpnr's placed SVG.

==============================  ======  ====  =======  =====  ===========
unit                            cells   EBRs  columns  rows   median tile
==============================  ======  ====  =======  =====  ===========
feed A parser                   5,231   3     24-109   15-44  38,31
feed B parser                   5,241   3     14-105   17-47  55,36
feed A RX MAC                   724     1     3-26     36-47  15,40
feed B RX MAC                   724     1     7-29     35-44  21,40
arbiter                         5,693   1     33-78    14-49  63,32
lookup                          4,223   50    32-91    18-28  72,21
statistics                      397     16    70-89    43-47  80,45
host bus                        4,871   0     39-93    17-74  69,55
link monitor                    917     0     2-122    6-60   38,15
broadcast slice left            61      0     39-53    54-72  48,63
broadcast slice right           65      0     51-93    47-67  61,59
port 0 repack and TX MAC        5,629   5     4-48     44-70  19,53
port 1 repack and TX MAC        5,437   5     4-49     60-81  19,68
port 2 repack and TX MAC        4,647   5     18-54    67-90  36,80
port 3 repack and TX MAC        6,811   5     41-78    59-91  63,80
port 4 repack and TX MAC        4,743   5     70-122   29-60  90,41
port 5 repack and TX MAC        5,630   5     85-119   14-59  102,30
port 6 repack and TX MAC        5,491   5     84-123   60-84  100,74
port 7 repack and TX MAC        5,425   5     62-119   51-86  105,65
==============================  ======  ====  =======  =====  ===========

The RX MACs sit at the left edge beside the feed pins, ports 0 to 2 on the left and ports 4 to 7 on the right. The parsers spread across most of the die's width, port 3 sits at the bottom middle rather than beside bank 6, and the host bus and link monitor spread out towards everything they read. These long spreads carry the worst core paths of this run, so region constraints for the parsers, port 3, the host bus and the link monitor are the next floorplan step.
