# APPLY boundary: out-of-context and four-seed runs

Every APPLY now builds the port's header template in a free one of 35 areas of the header RAM and switches header, limits and sequence restart at one message boundary (specification, APPLY boundary). The change added a free-area search, a state and an end slot per area, and the limit copies to each repack unit. These runs placed it, found two long paths that it created, and closed them.

## Out of context (repack, seed 4, 133 MHz on clk)

| version | clk MHz | tx_clk MHz | worst clk path |
|---|---|---|---|
| release 1.0 candidate (c30ce34) | 144.03 | 177.02 | |
| first version | 105.66 | 183.86 | header_port_busy through build_write and the adder of the template word index into build_word |
| word index from registered steps | 130.92 | 190.66 | the free-area search, a chain of 13 LUTs from area_busy to free_index |
| search in two registered steps over seven groups of five | 144.89 | 199.64 | |
| with the host, reset and core-register changes (5256ede) | 149.86 | 181.92 | |

```
build/ooc/mdf_repack
  clk     133.01          149.86        +0.845    PASS
  tx_clk  166.00          181.92        +0.527    PASS
```

Yosys gives each repack unit 2,581 LUT4, 505 CCU2C and 2,836 flip-flops against 2,181, 402 and 2,389 before the change, so the eight units add 4,848 LUTs (carry cells counted as two) and about 3,600 flip-flops. Most of it is the per-area end slot and its compare with slot_read.

## Full device, four seeds

The first full run, on the APPLY boundary branch alone, missed on three seeds.

| seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| release 1.0 candidate (c30ce34) | 97.09 | 97.85 | 101.94 | 104.21 |
| APPLY boundary branch | 91.08 | 87.87 | 98.20 | 101.58 |
| 5256ede, all changes merged (RTL as in e9059f3) | 104.41 | 103.36 | 105.20 | 100.09 |

On the branch every worst path started in a port's first-beat decision and ended in the area logic, which the placer had put 40 to 90 columns away from the frame logic. On seed 2:

```
logic 0.21  4.23 g_port[5].u_repack.take_opens_LUT4_Z.F
routing 3.97 8.19 ... (106,27) -> (24,25)
setup 0.00 11.38 ...
```

take_opens, the decision itself, fed the flag that tells whether a frame opened with the current template and the choice between freeing and draining the old area at the switch. Both now read the registered open flag a cycle later, and the old area's end is taken a cycle after that, when slot_alloc has counted the last frame opened with it. The merged netlist then met 100 MHz on all four seeds, with every other clock and hold met and 27 of 27 crossing rows within bound on each.

The committed seed has the least slack, 0.009 ns. Its worst path, and seed 1's, runs from apply_seen through build_start into the area logic, placed 40 to 60 columns away:

```
clk-to-q 0.46 0.46 g_port[4].u_repack.apply... (29,32)
logic    0.21 3.85 g_port[4].u_repack.build_start_LUT4_Z.F
routing  3.72 7.58 g_port[4].u_repack.build_start (82,33) -> (23,21)
setup    0.00 9.99
```

Marking the area a cycle after the build starts takes build_start off that path. That change was made on a branch after the release run had started, and its four-seed run (commit 01008c8, the release RTL plus this change) finished after the release.

| seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| core_clk MHz, release 1.0 (5ae60a8) | 104.41 | 103.36 | 105.20 | 100.09 |
| core_clk MHz, 01008c8 | 96.59 FAIL | 100.23 | 108.19 | 107.25 |
| tx_clk MHz, 01008c8 | 136.86 | 138.24 | 132.15 | 123.61 FAIL |

It raised the committed seed's core clock by 7 MHz but moved seed 1 below 100 MHz, and on seed 4 tx_clk missed by 0.090 ns on a plain route from the TX reset synchronizer to one port's reset copy across the die:

```
clk-to-q 0.46 0.46 u_clocks.tx_reset_sync.rst_out_TRELLIS_FF_Q.Q
routing  7.27 7.73 u_clocks.tx_rst_sync (19,9) -> (99,77)
setup    0.36 8.09 u_clocks.g_tx_copy[7].rst_copy_ff_TRELLIS_FF_Q.LSR
```

The committed seed misses, so the change was not taken. The TX reset copies need a stage nearer their ports, or the synchronizer its own copy per side, before the change can go in.
