# Release 1.5 closure

Whole-device runs of the release 1.5 function, to bring core_clk back above 100 MHz on every seed with 0.5 ns
of slack on the committed seed 4. Each run is `make pnr-seeds` (Yosys synth_ecp5 -nowidelut, nextpnr-ecp5
--placer static, seeds 4, 1, 2 and 3 side by side) with the timing and crossing checks. Nothing under
constraints/ changed, and no change moves a cycle at the ports of its unit, so the architecture is the same and no
design review was made.

## Starting point

The release run of 9a551e2 (runs/release.md at that commit) missed core_clk on seeds 2 and 3. Its near-critical
endpoints fell into four groups, each near the limit on more than one seed.

| seed | core_clk MHz (slack ns) | worst core path | ns (routing) |
|---|---|---|---|
| 4 | 105.24 (+0.498) | port 4 repack: flush_one through the frame open decision into the 24 bits of flush_left | 9.50 (8.00) |
| 1 | 102.36 (+0.231) | feed B parser: current word through the CRC step | 9.77 (7.65) |
| 2 | 85.46 (-1.701) | port 4 repack: the same path, cells from column 35 to 106 | 11.70 (10.20) |
| 3 | 95.31 (-0.492) | host registers: integrity report stage through the group priority | 10.49 (8.78) |

The arbiter's sequence compares (other_half_eq, cls_behind, cls_ahead, a_low) were at 9.0 to 10.5 ns on three
seeds. Each unit alone met 133 MHz, so the loss is in routes between cells that the placer spreads. In the
full netlist, ABC maps every cone up to the depth of the design's deepest one, so cones that have 5 LUT levels
when their unit is synthesized alone have 7 or more in the whole design.

## Run 1: the four groups shortened

RTL of fa74481, four changes, each checked with lint, its unit bench, the short top-level cases (145 passed,
arb_jump_then_line_rejoins the one known failure) and its unit out of context on seeds 4 and 1:

- Repack: the flush timeout count loads a cycle after the open, one lower, and flush_one comes from registered
  flags, so the open decision reaches two flip-flops instead of the count's 24 bits and carry chain. A
  k-induction proof shows the old and new count equal for any sequence of opens and timeouts. The whole unit was
  compared by a bounded check of 29 cycles only. Alone: 150.26 and 145.24 MHz on seeds 4 and 1 (148.28 and
  150.76 before, the seed 1 path is the template sum).
- Host registers: FIRST_BAD is chosen in blocks of up to three sources, then across the blocks of a group, then
  across groups, one register apart and at the same latency, so each stage that gathers sources from the whole
  die is two LUT levels. Yosys equiv_induct proves all 18,298 cells, and an sby miter from a common zero state
  with every input free is proved by pdr. Alone: 175.69 and 197.63 MHz (186.95 and 197.82 before, on paths
  outside the change).
- Arbiter: the sequence and session equalities come from two carry-chain compares, the head order (a_low) is
  compared a cycle early from the values the heads will hold, decided_take is replaced by the existing take
  count, and the gap log word is registered. Old against new passed a bounded check of 10 cycles, not a
  proof. Alone: 141.90 and 141.06 MHz (152.37 and 148.48 before), limited by the carry-chain compare.
- Parser: the running CRC is kept as two registered halves, one from the word alone, fed from the parser's own
  copy of the word, and the message check tests a residue that is zero exactly when the old check is. The CRC
  step matched the old one on every lane setting and basis vector (26,880 vectors in Icarus), and the whole
  parser passed a bounded check of 17 cycles, not a proof. Alone: 147.51 and 142.49 MHz (146.48 and 144.43).

Before the four were put together, two of them were placed alone on one seed each: the repack change gave
99.31 MHz (-0.069 ns) on seed 2, with no port 4 repack endpoint above 8.5 ns, and the host change 108.92 MHz on
seed 3, with the integrity cone at 6.92 ns.

```
cell                                 used   device   share
LUT4 with carry                     52614    83640   62.9%
TRELLIS_FF                          43258    83640   51.7%
DP16KD                                127      208   61.1%
```

| seed | 9a551e2 core_clk MHz (slack ns) | run 1 core_clk MHz (slack ns) | run 1 tx_clk MHz | run 1 worst core path, ns (routing) |
|---|---|---|---|---|
| 4 | 105.24 (+0.498) | 100.29 (+0.029) | 160.90 | feed B parser, after_short to desc_pop, 9.97 (7.64) |
| 1 | 102.36 (+0.231) | 106.24 (+0.587) | 162.02 | feed B parser, current word to desc_pop, 9.41 (7.08) |
| 2 | 85.46 (-1.701) | 110.79 (+0.974) | 161.89 | feed B parser, extra_set to desc_pop, 9.03 (6.69) |
| 3 | 95.31 (-0.492) | 111.51 (+1.032) | 162.28 | feed B parser, first_length_ok to desc_pop, 8.97 (6.64) |

Every clock and hold is met on all four seeds and 33 of 33 crossings pass on each, but seed 4 has only 0.029 ns.
The four-state Icarus run passed on this RTL, with the parser's own copy of the word, which can load an unknown
value while its FIFO is empty.
None of the four groups is near the limit any more. All four worst paths end in the same register of feed B's
parser, the descriptor pop, through nine cells (eight LUTs and a carry cell) from the end-of-message flags.
Above 9 ns on seed 4 there remain that cone (desc_pop 9.97, length_bad 9.57, end_in_header 9.54, ev_q 9.29)
and port 3's repack slots_full (9.52).

A delay target for ABC does not help. With `abc9 -maxlut 4 -W 300 -D 2800` in place of synth_ecp5's own mapping
step, ABC warns that it cannot meet the target and maps to its best delay of 5,040 ps, the same as without a
target, and the netlist has the same cell counts (52,614 LUT4 with carry). The target applies to the whole flattened
design, so it cannot pull in the shallower cones, and synth.tcl keeps synth_ecp5's mapping.

## Run 2: the descriptor pop and slots_full

RTL of df2f2f8, run 1 with two more changes, made for the paths of run 1's reports:

- Parser: release_q, the register behind the descriptor pop, takes the open-cut term of the registered state.
  It waited for the boundary checks (after_zero, after_short, last_counted), which never change its value,
  only its delay. Alone, its cone has 5 LUT levels instead of 6, and 5 endpoints of the unit are at 6 levels
  instead of 85. Yosys equiv_induct proves all 3,716 cells of the old and new parser equal, with the block
  RAM read data as shared free inputs. Alone: 146.65 and 151.03 MHz on seeds 4 and 1.
- Repack: slots_full is held in two flip-flops of equal value, one read by the heartbeat start and one by the
  take flags, so neither loop crosses the die twice through the heartbeat start LUT. close_free, the beat's
  end and the first beat's end check are registered, and close_now is a sum of three terms of at most six
  inputs, so the close decision has 4 LUT levels instead of 5 and close_valid 5 instead of 6. A k-induction
  proof shows the new registers equal to the terms they replace, and old against new passed a bounded check of
  30 cycles. Alone: 150.53 and 147.56 MHz.

Lint, the six unit benches and the 145 short cases (one known failure) pass on df2f2f8.

| seed | run 1 core_clk MHz (slack ns) | run 2 core_clk MHz (slack ns) | run 2 tx_clk MHz | run 2 worst core path, ns (routing) |
|---|---|---|---|---|
| 4 | 100.29 (+0.029) | 94.30 (-0.605) | 159.69 | port 3 repack, limits.enable through link_down, blocked and the heartbeat hold into the heartbeat count, 10.60 (8.90) |
| 1 | 106.24 (+0.587) | 96.25 (-0.390) | 158.08 | arbiter, previous_seq through the order compare into below_previous, 10.39 (5.94) |
| 2 | 110.79 (+0.974) | 108.73 (+0.803) | 164.31 | arbiter, head_seq through the 64-bit order compare into below_previous, 9.20 |
| 3 | 111.51 (+1.032) | 102.70 (+0.263) | 146.86 | arbiter, the same path, 9.74 (5.29) |

The descriptor pop left the list: no parser endpoint is above 9 ns on seeds 4, 2 and 3. The placement moved
again, and seed 4 misses core_clk by 0.605 ns. Its worst path starts at the enable bit of port 3's limits and
crosses that port's spread cells three times (routes of 1.70, 2.85 and 2.78 ns) through link_down, blocked and
the heartbeat hold into the heartbeat cycle count. Seed 1 misses as well, by 0.390 ns. The arbiter's order
compare against the previous head (below_previous), a 64-bit carry chain followed by four LUTs, is above 9 ns
on every seed and is the worst path of seeds 1, 2 and 3 (10.13 ns on seed 4). Seed 1 took 97 minutes to route.

## Run 3: link_down and the order compare

RTL of 0d25cf9, run 2 with two more changes for the paths of run 2's reports:

- Repack: link_down is a flip-flop, loaded from the next values of link_seen and limits.enable (link_up, and the
  limits mux of the build end and the first template), so the take flags, the close and the heartbeat hold read
  it directly. A simulation check compares it with the old expression in every cycle after reset, and the
  repack bench fails on it when the build-end term is planted wrong.
- Arbiter: the order of the head against the previous head is taken from three 32-bit compares side by side
  (high below, high above, low below) instead of one 64-bit carry chain. A Yosys SAT proof shows the split equal
  to the 64-bit compare for all inputs and fails when the above term is left out. A simulation check compares
  the two in the arbiter, and the arbiter bench fails on it with the low term inverted. The bench has no two
  heads whose high halves differ, so it passes a split that leaves the above term out, and only the proof
  covers that case.

Lint, the repack and arbiter benches and the 145 short cases (one known failure) pass on 0d25cf9.

| seed | run 1 core_clk MHz (slack ns) | run 3 core_clk MHz (slack ns) | run 3 tx_clk MHz | run 3 worst core path, ns (routing) |
|---|---|---|---|---|
| 4 | 100.29 (+0.029) | 107.26 (+0.677) | 159.44 | arbiter, head_seq through the split order compare into below_previous, 9.32 (5.66) |
| 1 | 106.24 (+0.587) | 100.13 (+0.013) | 170.79 | the same path, 9.99 (6.13) |
| 2 | 110.79 (+0.974) | 95.30 (-0.493) | 151.08 | the same path, 10.49 (6.70) |
| 3 | 111.51 (+1.032) | 97.56 (-0.250) | 164.83 | the same path, 10.25 (6.52) |

Port 3's heartbeat path left the list, and seed 4 has 0.677 ns, but seeds 2 and 3 miss core_clk. Every other
clock and hold is met on all four seeds and 33 of 33 crossings pass on each. The split compare did not shorten
below_previous enough: the worst path of every seed still runs from the head register through a 32-bit carry
chain and three LUTs into it, with three routes of 1.1 to 1.7 ns between the head registers, the chain and the
flag. Above 9.5 ns on seed 2 there are also feed B's parser end-of-message flags (end_set, after_zero, ev, 9.6
to 9.7 ns).

## Result

No run meets both parts of the target. Run 1 meets every clock and hold on all four seeds, with core_clk at
100.29, 106.24, 110.79 and 111.51 MHz on seeds 4, 1, 2 and 3, but has 0.029 ns on the committed seed. Run 3
has 0.677 ns on the committed seed and misses core_clk on seeds 2 and 3. Run 2 misses on seeds 4 and 1.

| seed | best core_clk MHz (slack ns) | run | limiting path there |
|---|---|---|---|
| 4 | 107.26 (+0.677) | 3 | arbiter below_previous, 9.32 ns |
| 1 | 106.24 (+0.587) | 1 | feed B parser descriptor pop, 9.41 ns |
| 2 | 110.79 (+0.974) | 1 | feed B parser descriptor pop, 9.03 ns |
| 3 | 111.51 (+1.032) | 1 | feed B parser descriptor pop, 8.97 ns |

The three runs show where the limit lies. Each change shortened the paths it was made for: port 4's flush count,
the host's integrity priority and the parser's CRC are off the list in every later run, the descriptor pop
left it in run 2 and port 3's heartbeat path in run 3. But each netlist change also moves the whole placement,
and core_clk on one seed moved by up to 25 MHz between netlists that differ by a few hundred cells. The worst
paths of every run are 60 to 90% routing between cells of one unit that the placer spreads over a third of the
die. With that spread, a seed's figure depends more on where the placer puts a unit than on the depth of the
cones, and three runs with fixes were not enough to bring all four seeds and the margin together.

Run 1 is taken as the release RTL (fa74481), because it meets every clock and hold on all four seeds, one of
the two timing targets of the status table, and passes the per-seed report on each. The RTL changes of runs 2 and 3 (df2f2f8 and 0d25cf9) are kept
in the history but not in the tree.

## Release run

The release run of fa74481 (runs/release.md) placed and routed the same netlist as run 1 (52,614 LUT4 with
carry, 43,258 flip-flops) and gave the same figures on all four seeds, 100.29, 106.24, 110.79 and 111.51 MHz.
Its 158 full-length case logs, the known failure included, are byte for byte the same as those of the release
run of 9a551e2, so the four changes moved nothing that the testbench reports, latencies and rates included.
