# Message-type mask: growth, out-of-context and four-seed runs

The mask adds a 256 x 16 type table to the lookup, both selected vectors to the copy engine's queue and the broadcast bus, a copy choice, a counter and two status flags to each repack unit, and the TYPE_PORTS access to the host registers (specification, Message-type mask). These runs measured the growth of the two units that the change may grow by a tenth, timed the units out of context, and closed the full device again on four seeds.

## Growth, out-of-context synthesis

Yosys (syn/synth_ooc.tcl, synth_ecp5 -nowidelut) on each unit alone. Release 1.0 is the OOC synthesis of its release run (5ae60a8), release 1.1 that of the release run of a73a14b (runs/release.md at commit 0d86928), the first release 1.1 commit. The last section gives the figures of 4447a4f, which fixes the findings of the review of the mask as built. LUTs count a CCU2C as two LUT4s. The release 1.0 counts were taken again on the machine of the release 1.1 run, from a clone at 5ae60a8 with `make ooc-mdf_lookup ooc-mdf_repack ooc-mdf_arbiter`, and came out the same (lookup 1,846 LUT4, 2,477 flip-flops, 50 DP16KD; repack 2,581 LUT4, 505 CCU2C, 2,836 flip-flops; arbiter 1,461 LUT4, 649 CCU2C, 2,529 flip-flops; lookup 154.49 MHz out of context on seed 4).

| unit | LUTs 1.0 | LUTs 1.1 | growth | flip-flops 1.0 | flip-flops 1.1 | growth | EBR 1.0 | EBR 1.1 |
|---|---|---|---|---|---|---|---|---|
| lookup (mdf_lookup) | 1,846 | 1,926 | +4.3% | 2,477 | 2,614 | +5.5% | 50 | 51 |
| repack, each of 8 (mdf_repack) | 3,591 | 3,660 | +1.9% | 2,836 | 2,912 | +2.7% | 6 | 6 |

The lookup grows by the merge of the type table write, the address multiplexer, the AND of the bitmap with both copies and the 96-cycle settle counter, and its flip-flops by the table's read pipeline to the response stage. Each repack unit grows by TYPE_FILTERED (32 flip-flops and 16 carry cells), the four landing bits, the copy in the limits and the one-hot of the free template area that the closure below needed (35 flip-flops).

Outside the two units, the arbiter (copy engine) grows from 1,461 LUT4, 649 CCU2C and 2,529 flip-flops to 1,509 LUT4, 649 CCU2C and 2,625 flip-flops (the selected vectors in four queue entries, the response and the output register), and the whole design from 45,454 LUTs and 37,928 flip-flops to 46,540 LUTs and 39,002 flip-flops (+2.4% and +2.8%), with 125 of 208 block RAMs against 124.

## Out of context, seed 4

| unit | clock | release 1.0 (5ae60a8) | release 1.1 |
|---|---|---|---|
| lookup | clk 133 | 154.49 | 162.18 |
| arbiter | clk 133 | 149.39 | 150.83 |
| repack | clk 133 | 149.86 | 146.84 |
| repack | tx_clk 166 | 181.92 | 186.05 |

## Full device, four seeds

The first four-seed run of the mask RTL missed core_clk on every seed that finished, on one path in a repack unit: a registered request flag, the build_start decision, a route of 3.3 to 4.1 ns across the die, and four LUTs of the area flags' retire and switch clears before their flip-flop.

```
routing  4.06  8.81 Net g_port[5].u_repack.build_start (97,24) -> (39,7)
logic    0.21  9.02 ...  (three more LUTs)
setup    0.00 11.15
```

Release 1.0 had the same path on its committed seed with 0.009 ns to spare. The clears are now formed on their own and the start sets an area through a registered one-hot of the free area, so build_start enters each area flag in its last LUT. With that change seeds 2 to 4 met core_clk, but seed 4 missed tx_clk by 0.27 ns on the route from the TX reset synchronizer beside the PLL to port 7's reset copy, (11,17) to (104,75), the path that stopped the same kind of change for release 1.0 (runs/apply_boundary.md). Each TX reset copy now goes through a stage flop of its own, which the placer puts half way.

Both runs also failed the crossing check on every seed with one unmatched crossing. The top bit of the feed cycle count's Gray register equals the top bit of its binary count, opt_merge folded the two flops, and the synchronizer was fed from the flop named cycle_bin. Synthesis now keeps every flop of a Gray register (30 flops).

| run | seed 1 | seed 2 | seed 3 | seed 4 | crossings |
|---|---|---|---|---|---|
| release 1.0 (5ae60a8), core_clk | 104.41 | 103.36 | 105.20 | 100.09 | 27 of 27 |
| mask RTL (30e74f6), core_clk | 96.29 | not finished | 89.73 | 98.50 | one unmatched |
| area flags (2a310c6), core_clk | 99.51 | 108.21 | 107.47 | 106.37 | one unmatched |
| area flags (2a310c6), tx_clk | 132.78 | 142.07 | 136.24 | 120.86 | |
| Gray flops kept (7687cd9), core_clk | 106.39 | 106.15 | 110.67 | 102.94 | 27 of 27 on every seed |
| Gray flops kept (7687cd9), tx_clk | 139.84 | 141.38 | 141.70 | 132.29 | |

The committed seed now has 0.286 ns of core slack, against 0.009 ns in release 1.0. Every other clock and hold met on all four seeds.

```
build/pnr/seed4
  core_clk        100.00          102.94        +0.286    PASS
  tx_clk          125.00          132.29        +0.441    PASS
  hold            -               -             -         PASS
build/pnr/seed4: 27 of 27 rows pass, 0 failures, PASS
```

The out-of-context figures above are those of the release run of a73a14b, and every unit met its clock there (host registers 193.20, parser 144.26, TX MAC 210.97, RX MAC 213.13 and 211.46 MHz). That release run repeated the four seeds on a73a14b, whose RTL and synthesis script are those of 7687cd9.

## Fixes after the review of the mask as built (754c245)

A review of the mask as built (doc/design_review.rst, rows N1 to N4) led to three small RTL changes: the first template build after a core reset no longer waits for the type table's settle flag, a TYPE_PORTS word that enables no bit is carried out as a read and raises no flag, the flag lasts 112 cycles instead of 96, and a port's limits stay still while its first build runs. We ran the four seeds and the three changed units out of context on 754c245 with `make pnr-seeds` and `make ooc-mdf_lookup ooc-mdf_repack ooc-mdf_arbiter` in a developer tree. The release run of 4447a4f, whose RTL differs from 754c245 in one comment, gave the same figures on every seed and unit (runs/release.md).

| seed | core_clk MHz | slack ns | tx_clk MHz | hold | crossings |
|---|---|---|---|---|---|
| 4 (committed) | 101.84 | +0.181 | 136.54 | pass | 27 of 27 |
| 1 | 103.61 | +0.348 | 128.53 | pass | 27 of 27 |
| 2 | 105.76 | +0.545 | 128.72 | pass | 27 of 27 |
| 3 | 107.19 | +0.671 | 133.07 | pass | 27 of 27 |

Every other clock met on every seed. The worst core path of seed 4 is no longer in a feed parser but in repack unit 4, from the UDP checksum fold carry through nine LUTs of the header write data to the header RAM's input register, 9.82 ns of which 7.28 ns is routing. Neither changed line is on it.

```
clk-to-q  0.46  0.46 Source g_port[4].u_repack.udp_fold_carry_TRELLIS_FF_Q_15.Q
routing   1.17  9.09 Net g_port[4].u_repack.header_write_data_LUT4_Z_3_D_LUT4_Z_1_D[3] (104,48) -> (101,52)
setup     0.00  9.82 Source g_port[4].u_repack.header_ram_data_TRELLIS_FF_Q_14.DI
2.54 ns logic, 7.28 ns routing
```

| unit | LUTs 1.0 | LUTs at 754c245 | growth | flip-flops 1.0 | flip-flops at 754c245 | growth | EBR | out of context, seed 4 |
|---|---|---|---|---|---|---|---|---|
| lookup | 1,846 | 1,941 | +5.1% | 2,477 | 2,614 | +5.5% | 51 | 166.56 MHz |
| repack, each of 8 | 3,591 | 3,685 | +2.6% | 2,836 | 2,912 | +2.7% | 6 | 148.48 and 178.79 MHz |
| arbiter | 2,759 | 2,807 | | 2,529 | 2,625 | | 2 | 150.83 MHz |

Against a73a14b the lookup gains 15 LUTs, for the new settle count and the test of the enable vector, and each repack unit 25, for the limits hold and the first-build term of the switch. The growth limit of a tenth still holds.

## Checks added after the release of 4447a4f

We added four checks on the mask after the release run of 4447a4f and ran them on its RTL, which none of them changed. Two of them failed on their first run, each where the specification gave a figure that the RTL does not have and the RTL is on the safe side of it, and we corrected the specification.

- Host unit bench, APPLY hold. A second register file, reached through its access port, decodes a TYPE_PORTS write 3 to 17 cycles after an APPLY write under nine patterns of the port's busy flag. Written to the specification's old wording, in which the hold began in the cycle after the APPLY write (cycles 1 to 7), it failed at cycle 8 with the flag low: `ERROR HOST_ERROR bit 3, TYPE_PORTS write 8 cycles after APPLY, flag 0 to 0: got 00000001, expected 00000000` (9 errors). The RTL loads the hold with the APPLY pulse that it sends to the ports in cycle 1, so a port waits in cycles 2 to 8, and its busy flag reaches the host registers in cycle 4 (APPLY pulse, apply_seen, apply_busy and the stage in mdf_top). Either form covers the flag's way back. We kept the RTL, since its form refuses one cycle longer, no access can be decoded before cycle 3, and a change would place the design again where the committed seed closes core_clk with 0.181 ns to spare. The bench now fails on a hold of 6 and on a hold loaded from the APPLY write, each at cycle 8, and on a hold of 5.
- Lookup unit bench, word time. TYPE_PORTS writes are raced by runs of 2, 3 and 4 lookups at every lead, gap and phase, and every word must take its time with no wait plus one cycle per wait. With no wait a write takes 7 cycles from the strobe to done, and a read or a write carried out as a read 5. The raced runs gave 11, 13 and 15 cycles, with 2, 3 and 4 waits in both the read and the write step, and every raced lookup saw the old or the new entry whole. A copy in which each wait of the write step costs two cycles passes the 23-cycle bound (worst 19) and fails the new check: `ERROR t=459485000 written-back write took 10 cycles from the strobe to types_done with 0 read and 1 write waits, expected 8`.
- Top-level word timer. Every TYPE_PORTS word in every case is timed from the core cycle of its last rising SCLK edge to the acknowledge toggle (sim/tb/README.md, TYPE_PORTS word time). Written to the specification's 15 cycles for every word, it failed mask_refused_after_reset and mask_burst_after_reset_0 and _110, where a write that every selected port refuses is carried out as a read and took 13 cycles. The specification stated that such a write is carried out as a read but gave it a write's time, so we gave 13 cycles for it and for a read. At the pins the worst word takes 16 cycles with one wait, and no run of lookups that meets a word is longer than one. Slowed copies of the lookup and copies that write back every write or none each fail the timer.
- Planted-bug check. While the host bench failed on the RTL, `scripts/mutate.py check` would have counted every planted bug as caught, since it never ran its check on the unchanged tree. It now runs each check once on an unchanged copy and counts no catch where that fails. On the failing bench it gave `mutation check: the unchanged tree fails sim` and `M013 ... not decided: sim fails on the unchanged tree`. Two flow cases cover it, and both fail on the earlier script, which closed one of them with `8 passed, 0 failed`.

| check | first run on the release RTL | cause | now |
|---|---|---|---|
| host bench, APPLY hold | failed at cycle 8, 9 errors | specification one cycle early | passes, fails on three shortened or moved holds |
| lookup bench, one cycle per wait | passed | | fails on a copy with two cycles per wait |
| top-level word timer | 3 cases failed | specification gave 15 to writes carried out as reads | 63 short and 69 full cases pass |
| planted-bug check, unchanged tree | not run before | check never ran the unchanged tree | 58 flow cases pass |

The figures come from `make unit`, `make sim`, `make sim-full` and `make flow-selftest` at d5cfbdd in a developer tree. The release run of the commit that records these checks is in runs/release.md.
