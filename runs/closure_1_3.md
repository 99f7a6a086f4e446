# Release 1.3 closure

Whole-device runs with the integrity checks of release 1.3. Each run is `make pnr-seeds` (Yosys synth_ecp5,
nextpnr-ecp5 --placer static, seeds 1 to 4 side by side) with the timing and crossing checks. Seed 4 stays the
committed seed.

## First run: the checks wired together

RTL of r13-int at 0ce9406 less the FIRST_BAD fix below (lookup, statistics, parser, copy engine, repack and host
registers of release 1.3, first step, before the review's fixes to the type write rule, the header slots and the
settle hold). Every unit met its out-of-context target before this run.

```
cell                                 used   device   share
LUT4 with carry                     51177    83640   61.2%
TRELLIS_FF                          41839    83640   50.0%
DP16KD                                127      208   61.1%
TRELLIS_DPR16X4                        96
```

The two block RAMs more than release 1.2 (125) are the statistics counters, now 36 bits wide and mapped as 18
blocks of 8K x 2 (runs/ooc_stats.md). The table, type table, descriptor queues and header RAMs took no block RAM
for their check bits.

| seed | core_clk MHz (slack ns) | tx_clk MHz (slack ns) | core worst path | logic / routing ns |
|---|---|---|---|---|
| 4 | 91.71 (-0.904) | 145.96 (+1.149) | port 5 repack: template build done through the build settings and the free-area search | 1.29 / 9.61 |
| 1 | 95.75 (-0.444) | 150.24 (+1.344) | host registers: the FIRST_BAD choice over fourteen report sources | 1.92 / 8.53 |
| 2 | 90.79 (-1.015) | 150.20 (+1.342) | lookup: stage 5 way hits through the bank select and the table error decision to rsp_bitmap | 2.12 / 8.89 |
| 3 | 96.92 (-0.318) | 152.30 (+1.434) | port 4 repack: APPLY through the build settings to the build step enable | 1.29 / 9.03 |

Release 1.2 had 111.50 / 103.92 / 105.99 / 110.42 MHz on seeds 4, 1, 2 and 3. core_clk fails on every seed,
every other clock and hold pass on all four, and the crossing check passes 30 of 30 rows on every seed (the template
fault handshake is the new row). The paths are mostly routing, but each of them gained logic levels from the
integrity change:

- The FIRST_BAD choice is now made in two registered groups, the six unit reports and the eight port reports.
- The lookup's select stage is being rebuilt so that the table error flag and the payload select do not chain.
- The repack's template repair request joins the build start. The repack's second step (header slot check,
  rebuild rules, settle hold) changes the same logic, and its timing follows with it.

The next whole-device run takes all three.
