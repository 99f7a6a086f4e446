# Region constraints, placement only

We bind every core unit to a rectangle of the die through the pre-place script syn/floorplan.py and place the synthesized netlist with nextpnr-ecp5 0.11.1. Only placement was run (`--no-route`), except for the one routed run at the end. Build folders are named by what they hold: `<run2>` is the full run of the current main branch, `<7c5f27b>` and `<full3>` are earlier netlists.

```
FLOORPLAN_TABLE=<table> nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer <static|heap> \
  --lpf constraints/mdf.lpf --json <run2>/synth/mdf_top.json --pre-place syn/floorplan.py --no-route \
  --write <out>/placed.json --seed 1
python3 scripts/floorplan.py --table <table> <out>/placed.json
```

## Cause of the stalls

No full placement with regions finished before, with either placer and with regions of 1.4 or 3 times the logic. The cause was not the size of the regions. The packer places some cells as one cluster (a carry chain, a wide multiplexer, a LUT with the flip-flop on its F output), and after flattening a cluster can hold cells whose names put them in two units. Such a cluster was bound to two regions, or to one region with its root cell left free, and has no legal site. Both strict legalisers then search for one without end.

We found it by letting HeAP give up early. `--placer-heap-cell-placement-timeout N` limits the attempts for one cell to max(10,000, K/N), where K is 1.5e9 on this netlist, and a cell that reaches the limit stops nextpnr with an error that names it. The timeout therefore only turns the stall into an error, and it cannot make a placement finish.

```
Info: Running main analytical placer, max placement attempts per cell = 100028.
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_192$CCU2_COMB0' of type 'TRELLIS_COMB' after 100029 attempts
```

That cell is a CCU2C which the packer added to feed the carry input of an 18-stage chain in the drop counter of port 3. It roots the chain but matches no prefix, so it was free while the 32 cells behind it were bound to port 3. Binding such cells with their chains did not help by itself, because the same chain also ends in flip-flops that synthesis named after port 4 (`g_port[4].u_repack.drop_TRELLIS_FF_DI_Q_CCU2C_CIN_S1_CCU2C_S1_2_B0_LUT4_D_Z_TRELLIS_FF_Q`), whose region does not meet that of port 3.

syn/floorplan.py now joins the cells of every cluster through the FCO to FCI, F to DI and OFX to FXA/FXB connections and binds the whole cluster to the region that most of its matched cells have. On the netlist of run2 it binds 2,318 packer cells and moves 748 named cells into the region of another unit. scripts/floorplan.py rebuilds the same clusters from the placed netlist and judges each clustered cell against the region it was bound to. In the placed netlists every F to DI pair sits in one slice, which confirms that these connections are clusters.

## Runs

The machine was shared with other jobs (load average 12 to 20 on 15 cores), so wall times are only a guide.

| run | netlist | placer | regions | cluster binding | result | wall time |
|---|---|---|---|---|---|---|
| h3 | full3 | heap | 3x, 19 units | none | no HeAP iteration finished, stopped | 6.4 min |
| s3 | full3 | static | 3x, 19 units | none | stuck in strict legalisation, stopped | 9.5 min |
| h3t | run2 | heap, timeout N 15080 | 3x, 19 units | none | error on `$nextpnr_CCU2C_192` | 1.1 min |
| hf3t | run2 | heap, timeout N 15080 | 3x, 19 units | carry feed cells only | same error | 1.6 min |
| hf3 | run2 | heap | 3x, 19 units | carry feed cells only | no HeAP iteration finished, stopped | 43 min |
| sf3 | run2 | static | 3x, 19 units | carry feed cells only | in strict legalisation, stopped when the cause was found | 6.5 min |
| h0 | run2 | heap | none | none | HeAP 239 s, stopped in refinement | 5 min |
| hc3 | run2 | heap | 3x, 19 units | full | finished (HeAP 733 s, refinement 627 s), check fails | 23.8 min |
| hc14 | run2 | heap | doc table, 1.4x | full | 8 HeAP iterations in 4.5 min, stopped to free a slot | 6.5 min |
| sc3 | run2 | static | 3x, 19 units | full | finished, check fails | 15.4 min |
| sc14 | run2 | static | doc table, 1.4x | full | legalised (HPWL 603,818), stopped in refinement to free a slot | 9.5 min |
| sp | run2 | static | no overlaps, 16 units | full | finished, check fails on 106 cells | 16.5 min |

The 3x table (`3x, 19 units`) grows each rectangle of doc/floorplan.rst about its centre until it holds 3 times its unit's logic, keeps the units with block RAMs off row 46 and leaves the lookup, the statistics and the broadcast slices as they were. Its regions overlap heavily.

## Cells outside their regions

Run sc3 finished in 15.4 minutes and run hc3 in 23.8 minutes, but the check failed on both, on 16 and 19 of the 19 units. In sc3, 2 to 396 cells of a unit are outside its region and in hc3 1 to 456. Of the 843 cells outside, 820 sit inside the region of another unit, and 481 are 10 or more tiles away from their own region.

```
floorplan: arbiter: 154 of 6000 cells outside 37,12 to 76,45
floorplan: host bus: 396 of 5224 cells outside 35,2 to 96,29
floorplan: 16 of 19 units are not inside their regions
```

Both placers finish with the same annealing refinement, and its position swap checks the region of the cell it moves but not that of the cell it displaces, which is put on the first cell's old site. Where regions overlap, the displaced cell can belong to another unit whose region does not contain that site. Regions that do not overlap avoid most of this, because a displaced cell then belongs to the same region or to none. A free cell (the statistics, the broadcast slices, the top level) can still displace a bound cell, since its own moves go anywhere. Run sp used a table without overlaps, with the statistics and the broadcast slices left free, and 106 cells of 8 units still ended outside, 1 to 30 per unit. Its regions are tight (1.41 to 2.70 times the logic) and force the lookup into the band of rows 44 to 48, and the placer's estimate of the core clock fell to 49.4 MHz against 73.7 MHz without regions, with a legal wirelength of 594,749 against 360,321.

```
floorplan: arbiter: 26 of 6000 cells outside 47,18 to 70,43
floorplan: port 4: 30 of 5722 cells outside 71,18 to 99,43
floorplan: 8 of 16 units are not inside their regions
```

## Spread of the units

Even with the stray cells, the regions pull the units together. The table gives the column and row span of the middle 90% of each unit's cells, from scripts/floorplan.py. The run without regions is seed 1 of full3, an earlier netlist of the same design, because the placement of run2 without regions was not yet written.

| unit | no regions (full3, seed 1) | sc3, static, 3x | hc3, HeAP, 3x |
|---|---|---|---|
| feed A parser | columns 24-109, rows 15-42 | 10-31, 6-42 | 6-30, 7-44 |
| feed B parser | 14-104, 17-46 | 24-50, 5-33 | 23-50, 5-40 |
| arbiter | 33-79, 14-49 | 37-69, 13-42 | 38-68, 12-44 |
| host bus | 39-93, 18-74 | 37-93, 12-48 | 40-93, 3-50 |
| link monitor | 2-122, 6-60 | 3-21, 2-12 | 3-22, 2-12 |
| port 3 | 40-78, 59-91 | 37-69, 63-88 | 21-70, 64-89 |
| port 4 | 70-122, 29-60 | 68-102, 18-43 | 67-94, 16-41 |

The placer's own estimate of the core clock after placement was 75.4 MHz for sc3 and 70.7 MHz for hc3, against 73.7 MHz for the run of run2 without regions. These are estimates before routing and decide nothing.

## Routed run

Placement sc3 was routed on seed 1 with `syn/pnr.sh <out> --85k --package CABGA554 --speed 7 --lpf constraints/mdf.lpf --json <sc3>/placed.json --no-pack --no-place --seed 1`. The router had not finished when this record was written (iteration 56,000 after 18 minutes, 159,272 overused wires, against 44,351 at iteration 230,000 for run2 without regions), and it was stopped. There is no routed core clock for any region scheme.

## Not done

- The statistics and the broadcast slices are left free in the table without overlaps, because they cannot get a rectangle of their own next to the units they serve.
- HeAP with `--placer-heap-beta` was not tried after the cause was found.
- No scheme passes the region check, so none was wired into the Makefile beyond the pre-place script that was already there. The stray cells could be moved back into their regions by a `--pre-route` script before routing, which was not written.
- Static placement sized so that the run without regions is already mostly inside was not tried.
- The Makefile still runs the static placer, which scripts/check_flow.py requires.

## Earlier runs

The first region table was placed on the netlist of commit 7c5f27b. The static placer was still in strict legalisation of 47,182 cells after 56 minutes and HeAP had not finished its first iteration after 62 minutes, both for the cluster fault above. On a stand-in design of two unconnected adder pipelines (4,664 cells) bound to opposite corners, both placers kept every one of 6,080 cells inside its region, static in 64 s and HeAP in 144 s.

runs/placement_seed4.png is the placement of the committed seed of the release run, placed without regions and drawn with the outlines of the table in doc/floorplan.rst.
