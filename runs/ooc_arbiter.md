# Out-of-context timing of the arbiter

One `mdf_arbiter` with its copy engine was placed and routed alone at 133 MHz, a third above the 100 MHz core clock. At commit b45abcb the unit reaches 153.09, 153.05, 155.55 and 159.41 MHz on seeds 1 to 4 and 157.95 MHz on the default seed, so the 133 MHz target is met on every seed. Before that commit it reached 125.41, 145.03, 132.54 and 144.47 MHz and missed on seeds 1 and 3.

## Commands

```
make ooc-mdf_arbiter
env OOC_CLOCKS=clk=133 syn/pnr.sh build/ooc-after/seedN --85k --package CABGA554 --speed 7 \
  --out-of-context --placer static --json build/ooc/mdf_arbiter/mdf_arbiter.json \
  --pre-pack syn/ooc_clocks.py --seed N
python3 scripts/timing_check.py --clock clk=133 build/ooc-after/seedN
```

The make target passes no seed to nextpnr, so its run is listed as the default seed. Seeds 1 to 4 were run on the netlist of the make target, three at a time. The before column was rerun at commit b9e514b, whose arbiter is that of 112a75d, and matches the figures of run 17 below to the 10 kHz.

## Result

| item | before (b9e514b) | after (b45abcb) |
|---|---|---|
| Fmax, default seed | 138.70 MHz | 157.95 MHz |
| Fmax, seed 1 | 125.41 MHz | 153.09 MHz |
| Fmax, seed 2 | 145.03 MHz | 153.05 MHz |
| Fmax, seed 3 | 132.54 MHz | 155.55 MHz |
| Fmax, seed 4 | 144.47 MHz | 159.41 MHz |
| hold | PASS on every run | PASS on every run |
| LUT4 | 2,841 (1,543 logic, 1,298 carry) | 2,802 (1,504 logic, 1,298 carry) |
| TRELLIS_FF | 2,581 | 2,604 |
| LUT4 levels into the head_valid enable, in the netlist | 6 | 5 |
| desc_valid to first bus beat (sop) | 12 cycles | 12 cycles |

The unit is cycle for cycle the same as before at its ports (see the co-simulation below), so no cycle was added on the message path. The three latency cases print the same worst figures on both commits:

| case | before (b9e514b) | after (b45abcb) |
|---|---|---|
| s1_filler_copy | 961 ns | 961 ns |
| r7_gap_lag_above | 423 ns | 423 ns |
| r7_gap_lag_below | 567 ns | 567 ns |

## Cause and fix

On seed 1 the worst path ran from the resync expiry flag through six LUTs into the head_valid enable, with 6.27 ns of its 7.97 ns in routing. The pops were decoded from the decided line x and from update, which also drives the 96-bit expected number, so every pop waited for a high-fanout node. On seed 3 the worst path was head_valid, with 305 and 323 cell inputs on its two bits, through the select in front of the early compares into a 64-bit carry chain.

We changed the structure and kept the function:

- Each pop is written out per line from the class registers, without x or update.
- Terms that read only registers are registered themselves. The down flag is a register set under exactly the condition that sets DOWN, live and rejoining are the bits of line_state, hold_free holds "other line down or own gap timer out", and hold_room holds "copy room and gap log idle" from the copy engine's room_next.
- The 64-bit sequence compares are registered as two 32-bit halves and joined after the register, which halves every carry chain.
- An inverted copy of head_valid (head_empty, about 100 cell inputs per bit) drives the selects in front of the compares. Yosys merges identical flip-flops even when they are marked keep, so the copy holds the inverse.
- The copy engine starts an issue from a registered ready flag per queue entry instead of a pointer compare and a countdown test through a 4-way select.

Two one-off checks compared the new unit with the old one. Neither is part of the repository, because both need the old RTL.

- A combinational miter of the decision, proved with the Yosys SAT solver, over pop, update, x, x_update and the event flags (x_update only with update). It is equal under two invariants of the class registers: at most one of take, behind and ahead is set on a line, and no class is set on an empty head. Without the second invariant the solver finds a difference, and it finds a planted fault in the choice of the lower head.
- A Verilator co-simulation of the old and new unit side by side on the same random inputs (sequence numbers 0 to 9 with an occasional jumped number, two sessions, line_up toggles, random lookup responses, gap and resync timeouts redrawn every 5,000 cycles, a random reset about every 20,000 cycles), comparing every output in every cycle. Over 1,999,909 cycles, with 153,595 updates, 52,931 gaps, 45,446 resyncs, 27,767 session changes, 505,568 drops, 4,666 flushes and 501,022 bus beats, no output differed. Three planted faults (the lower-head choice, hold_free a cycle late, an issue ready a cycle early) each gave mismatches from cycle 16 to 445 on.

A sequential SAT proof of the whole unit to 12 cycles was also started. It had not finished after 9 minutes (1.47 million variables) and was stopped, so it gave no result.

## Table errors and type parity (release 1.3)

The copy engine takes `lk_rsp_table_error` and `lk_rsp_type_bad` with the lookup response, registers them beside the hit and bitmap, keeps them in each queue entry and puts them on the bus with the first beat. A table error counts as a send, so it is copied with its bitmap of every port and holds every bit of ports_pending and path_clear until it leaves the bus. UNMATCHED leaves table errors out. TABLE_ERRORS (counter 6) and TYPE_ERRORS (counter 7) count at the first beat of a taken message, where UNMATCHED counts. The decision logic is not changed.

The package commit aaf49b8, which added the two bus fields and tied them to 0, had moved the unit from 155.47 MHz on seed 4 (fe19ccb) to 145.58 MHz, with the gap log write as the worst path:

```
Info:   clk-to-q  0.46  0.46 Source log_step_TRELLIS_FF_Q_1.Q
Info:      setup  0.20  6.87 Source gap_log.g_block[1].ram.DIA2
Info: 1.28 ns logic, 5.59 ns routing
```

With the flags carried and the two counters added, the unit reaches 155.86 MHz. The worst path is head_empty through the compare select into the early sequence compares, as in run 18:

```
Info:   clk-to-q  0.46  0.46 Source head_empty_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.42 Source early_half_eq_TRELLIS_FF_Q_2.DI
Info: 1.50 ns logic, 4.92 ns routing
```

| figure, `make ooc-mdf_arbiter`, seed 4 | fe19ccb | aaf49b8 | 89f7dae |
|---|---|---|---|
| LUT4 | 1,613 | 1,617 | 1,629 |
| CCU2C | 649 | 649 | 681 |
| flip-flops | 2,665 | 2,665 | 2,749 |
| clk, against 133 MHz | 155.47 | 145.58 | 155.86 |

The 32 CCU2C and 64 flip-flops are the two counters. Seeds 1 to 3 give 153.07, 157.36 and 147.38 MHz on aaf49b8 and 151.40, 149.21 and 154.30 MHz on 89f7dae, so the seed-to-seed spread is larger than the change. Hold passes on every run.

Both arbiter benches pass with the new inputs tied to 0 (16 of 16 cases, and the copy engine bench's 102-cycle bound). A copy of the arbiter bench outside the repository adds a case of 90 messages on both lines that mixes hits, misses, empty bitmaps, table errors and failing type copies, and checks bitmap, selected vectors, table_error and type_bad on every sop, path_clear against the bitmap on every sop, and UNMATCHED, TABLE_ERRORS and TYPE_ERRORS. It passes, and it failed on each of five planted faults: UNMATCHED counting table errors, a table error not sent, the flag not carried to the bus, TYPE_ERRORS from copy 0 alone, and the flag not kept in the queue entry. The whole-design cases were not run, because mdf_top does not yet connect the new ports and the wider counters.

## Record

Runs 1 to 11 took the first complete arbiter from 75.3 to 125.09 MHz and are in the history of this file. The runs below are on the default seed unless noted.

| run | change | Fmax MHz | worst path after the change |
|---|---|---|---|
| 12 | copy engine pipelined, response registered, descriptor input stage | 122.47 (seeds 2 to 4: 118.79, 121.52, 125.39) | 64-bit head compare into the class, decision into the gap log |
| 13 | head compares a cycle early, gap log started from event_gap | 125.47 (seeds 2 to 4: 128.68, 129.43, 120.29) | head load select into the early compares, decision into the copy queue |
| 14 | early compares select on head_valid | 132.10 | decision into the copy queue |
| 15 | queue entries written a cycle after the push | 140.17 (seeds 1 to 4: 129.05, 125.77, 135.34, 128.52) | decision into the entry field select and the resync expiry |
| 16 | fields selected by the registered line, resync expiry after a decision registered | 143.64 (seeds 1 to 4: 133.33, 140.98, 136.86, 125.08) | decided line into the expected number |
| 17 | shorter copy of the decided line for the expected number and the symbol | 138.70 (seeds 1 to 4: 125.41, 145.03, 132.54, 144.47) | decision into the head_valid enable (seed 1), head_valid through the early compare select into the 64-bit carry chain (seed 3) |
| 18 | pops per line from registered terms, compares in 32-bit halves behind head_empty, registered issue ready | 157.95 (seeds 1 to 4: 153.09, 153.05, 155.55, 159.41) | head_empty through the select into the session and sequence-half compares (default seed, seeds 2 and 3), resync flag through the decision into the expected number (seed 1), hold terms into the line_state enable (seed 4) |

## Worst paths after run 18

Seed 1 and seed 2, the two slowest runs:

```
seed 1                                            seed 2
clk-to-q  0.46  0.46  resync_zero.Q               clk-to-q  0.46  0.46  head_empty[1].Q
routing   1.00  1.46  resync_zero                 routing   2.21  2.67  head_empty[1]
logic     0.21  1.66  resync_expired select       logic     0.21  2.88  session select
  ... take and resync terms, two LUTs ...           ... 32-bit compare, three LUTs ...
logic     0.21  6.41  expected_session select     logic     0.21  6.41  early_ses_eq
setup     0.00  6.53  expected_session[20].DI     setup     0.00  6.53  early_ses_eq[1].DI
1.29 ns logic, 5.24 ns routing                    1.50 ns logic, 5.03 ns routing
```

The seed 1 path is four LUT levels and the seed 2 path five, both mostly routing. head_empty still drives 96 selects per line, and update and x_update still drive the 96-bit expected number. The copy engine does not appear among the worst paths of any run.

## Checks

Run at commit b45abcb, except the co-simulation, which ran on 61a720d, whose RTL differs from b45abcb only in comments:

- `make lint` passes.
- `make unit` passes 6 of 6 benches. The arbiter bench passes 16 of 16 cases, with a worst desc_valid to sop of 12 cycles, and its checks of the early compares against the live compare and of x_update against x pass on the split compares.
- `make sim` passes 41 of 41 short cases.
- The decision miter and the co-simulation above pass, and each fails on planted faults.
- Planted bug M002 of tests/mutations/table.tsv sits in the decision. Its anchor line is unchanged, and `python3 scripts/mutate.py check M002` still catches it (rtl/arb/mdf_arbiter.sv:132, sim exited 2). The other five rows were not run.
- Commit 61a720d changes only comments in the RTL. `make ooc-mdf_arbiter` on it gives the same 157.95 MHz.

The pipeline model (model/arb_pipeline.m) was not changed and `make model` was not rerun, because the decision pipeline keeps its registers, forwarding and timing. The new registers (down, hold_free, hold_room, head_empty, the compare halves and the issue ready flags) each hold a function of other registers that the model already has. The two class invariants that the miter relies on are not asserted in the RTL or in the model.

## Open

The target is met on all four seeds with 0.98 ns of slack or more. The next limits are the fanout of head_empty into the compare selects and of update and x_update into the expected number.

The unit is 302 LUTs above its plan budget of 2,500.

The worst held-message latency is unchanged from run 17. With the latency derivation in the specification it leaves 42 ns of margin at a gap timeout cap of 20 cycles, and the testbench figure of 961 ns is 39 ns below the 1 us limit.

## Head order compare in halves

The 64-bit compare of the head numbers behind a_low was one carry chain and set seed 2 of the second
whole-device run of release 1.3 (9.99 ns, runs/closure_1_3.md). It is now made in two 32-bit halves side by side,
as the arbiter's other compares are. Seed 4 out of context gives 148.48 MHz on 690d35f against 133.
