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

## Second run: every release 1.3 branch merged

RTL of b68e7a4: the first run's RTL with the FIRST_BAD choice in three registered groups, the lookup's select
stage at four LUT levels, and the repack's second step (header slot check, rebuild rules, settle hold for a mask
flip only, and the transmit MAC's field shift register).

```
cell                                 used   device   share
LUT4 with carry                     52126    83640   62.3%
TRELLIS_FF                          42760    83640   51.1%
DP16KD                                127      208   61.1%
```

| seed | core_clk MHz (slack ns) | tx_clk MHz (slack ns) | core worst path | logic / routing ns |
|---|---|---|---|---|
| 4 | 103.54 (+0.342) | 150.58 (+1.359) | line B parser: parity of the fetched descriptor row through the fetch verdict to the enable of desc_valid | 2.33 / 7.33 |
| 1 | 96.67 (-0.344) | 155.21 (+1.557) | host registers: the staged report of port 0 through the OR of the integrity events to the IRQ status enable | 1.29 / 9.05 |
| 2 | 100.14 (+0.014) | 160.80 (+1.781) | arbiter: the 64-bit compare of the head numbers for a_low, one carry chain | 4.45 / 5.54 |
| 3 | 93.78 (-0.663) | 153.70 (+1.494) | port 4 repack: frame_open through the open and take decision to the flush timer load, spread over 57 columns | 1.50 / 9.16 |

Against the first run, seed 4 gained 11.8 MHz and tx_clk now has at least 1.36 ns on every seed. Hold passes on
all four, and the crossing check passes 31 of 31 rows on every seed (the header slot fault handshake is the new
row). core_clk still fails on seeds 1 and 3 and has less than 0.5 ns on seeds 4 and 2.

Three of the four paths have a fix that removes logic from them without a cycle:

- The host registers its integrity events, so that INTEGRITY_STATUS and IRQ_STATUS bit 6 are set in the cycle
  that FIRST_BAD latches, one later than before. A report is seen by the BMC only through these registers.
- The parser takes the parity of each 18-bit word between the block RAM and its output register, a path with no
  logic. row_bad is then the OR of four registered bits.
- The arbiter compares the two halves of the head numbers side by side, as it does for its other compares.

The repack path of seed 3 has four LUT levels and its cost is the placement, so it is left for the next run to
show whether it returns.

## Third run: integrity events, descriptor parity and head compare

RTL of 690d35f: the second run's RTL with the three fixes above. The parser's first attempt at the parity fix put
the whole tree of each word between the block RAM and the output register, and out of context it fell to 110.72
MHz, because the block RAM output arrives at 5.05 ns. Only the first LUT level of each tree now sits there (135.37
MHz out of context against 133), and the rest, two levels, stays behind queue_r. The host registers reached
192.46 MHz and the arbiter 148.48 MHz out of context with their fixes.

```
cell                                 used   device   share
LUT4 with carry                     52141    83640   62.3%
TRELLIS_FF                          42799    83640   51.2%
DP16KD                                127      208   61.1%
```

| seed | core_clk MHz (slack ns), second run | third run | tx_clk MHz (slack ns), third run |
|---|---|---|---|
| 4 | 103.54 (+0.342) | 103.55 (+0.343) | 144.97 (+1.102) |
| 1 | 96.67 (-0.344) | 99.93 (-0.007) | 165.76 (+1.967) |
| 2 | 100.14 (+0.014) | 102.20 (+0.215) | 165.48 (+1.957) |
| 3 | 93.78 (-0.663) | 111.33 (+1.018) | 159.46 (+1.729) |

None of the three paths fixed above is the worst on any seed now. Hold passes and the crossing check passes 31
of 31 rows on every seed. The worst core paths are:

| seed | path | logic / routing ns |
|---|---|---|
| 4 | port 4 repack: frame_open through the open and take decision to a frame register, the cells at columns 68 to 94 | 1.50 / 8.16 |
| 1 | feed A parser: the word register through the length check and the parse step to the event register, columns 17 to 32 and back | 1.50 / 8.51 |
| 2 | port 3 repack: slots_full through heartbeat_start and back, from column 11 to 66 and back | 1.29 / 8.49 |
| 3 | feed B parser: the word register through the CRC verdict tree to end_crc_nonzero | 1.92 / 7.07 |

Every one of them has at most six LUT levels, and at least 79% of each is routing between cells of one unit that the
placer spread over much of the die (doc/floorplan.rst gives the spans). The repack path of seed 4 is the one of
seed 3 in the second run, and the parser path of seed 1 is the kind that limited release 1.2 (its known issue 12).

This is the third run with fixes taken from the reports of the one before. It meets 100 MHz on seeds 4, 2 and 3
and 125 MHz on every seed, and tx_clk has more than 0.5 ns on every seed. core_clk misses 0.5 ns of slack on seeds
4, 1 and 2, and 100 MHz by 7 ps on seed 1. We stop here for release 1.3 and list it in the README's known issues
with the best figure per seed, because the remaining paths are set by the placement rather than by their logic,
and region constraints did not work with this nextpnr (runs/floorplan_regions.md).

## Release run of 1ba148f

`make release` of 1ba148f, from a clean checkout with an empty build folder. Against the third run the netlist
also has the poisoned FCS of review finding T1 in the transmit MAC, and it grew by 113 LUT4 with carry cells to
52,254. Every check, case, coverage, planted-bug, netlist and out-of-context step passed (119 cases, coverage
97.5%, 28 of 28 active planted bugs, the netlist smoke case). The device step did not:

| seed | core_clk MHz (slack ns) | tx_clk MHz (slack ns) | core worst path | logic / routing ns |
|---|---|---|---|---|
| 4 | 99.08 (-0.093) | 161.84 (+1.821) | port 4 repack: frame_open through the open and take decision to the frame registers, rows 8 to 59 | 1.50 / 8.59 |
| 2 | 107.01 (+0.655) | 168.58 (+2.068) | port 3 repack: link_down through the take flags | 1.71 / 7.64 |
| 3 | 104.56 (+0.436) | 163.32 (+1.877) | port 5 repack: slots_full through heartbeat_start | 1.29 / 8.27 |
| 1 | 107.23 (+0.674) | 156.62 (+1.615) | feed B parser: the staged line reset through the parse step | 1.71 / 7.62 |

Seed 4, the committed seed, misses 100 MHz, so the run is not a release. Its path is the one of seed 3 in the
second run and of seed 4 in the third, the same port, the same registers and the same routing across the die. The
take decision feeds the ring write, near port 4's block RAMs at the top of its span, and the frame registers in
the middle, and the placer puts its LUTs between the two.

## Fourth run: a copy of the take decision for the frame registers

RTL of f86d429. The frame registers take their open and take decision from their own copies of fits and the two
take flags, registers that carry "stage" in their names so that synthesis keeps them. A testbench assertion holds
the copy equal to the decision in every cycle in which it matters. It failed in full_table_line_rate (port 1, 14.75
ms) on a copy of rtl/ whose fits copy used `<` for `<=`, and passes on every case of the repository (107 short
cases, repack unit bench).

| seed | core_clk MHz (slack ns), release run | fourth run | tx_clk MHz (slack ns), fourth run | core worst path, fourth run | logic / routing ns |
|---|---|---|---|---|---|
| 4 | 99.08 (-0.093) | 107.38 (+0.687) | 165.21 (+1.947) | feed B parser: the message end through the CRC verdict | 1.92 / 7.40 |
| 1 | 107.23 (+0.674) | 109.10 (+0.834) | 167.59 (+2.033) | not read | |
| 2 | 107.01 (+0.655) | 98.93 (-0.108) | 163.21 (+1.873) | port 4 repack: completes_if_joined through the frame copy of the decision | 1.50 / 8.61 |
| 3 | 104.56 (+0.436) | 100.62 (+0.062) | 168.10 (+2.051) | not read | |

The copy lifted the committed seed from 99.08 to 107.38 MHz, its port 4 path gone, and seed 4 and seed 1 now have
0.5 ns. Seed 2 misses 100 MHz on port 4's frame decision again, now through the copy, and seed 3 keeps 0.062 ns.
Hold passes and the crossing check passes 31 of 31 rows on every seed, and `make pnr-seeds` passes (the committed
seed and one other). The margin of 0.5 ns on two of seeds 1 to 3 is not met. The paths of seeds 1 and 3 were not
read before this record was written. The release run of release 1.3 is to be made from this commit.
