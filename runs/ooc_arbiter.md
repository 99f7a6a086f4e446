# Out-of-context timing of the arbiter

One `mdf_arbiter` with its copy engine was placed and routed alone at 133 MHz, a third above the 100 MHz core clock. The arbiter now reads the lookup response, the message buffer and the descriptors only through registers, and the copy engine no longer appears among the worst paths. The unit reaches 138.70 MHz on the default seed and 125.41, 145.03, 132.54 and 144.47 MHz on seeds 1 to 4, so the 133 MHz target is met on three of five runs and missed on seeds 1 and 3.

## Commands

```
make ooc-mdf_arbiter BUILD=build/ooc-arbiter
env OOC_CLOCKS=clk=133 syn/pnr.sh build/ooc-arbiter/ooc/seedN --85k --package CABGA554 --speed 7 \
  --out-of-context --placer static --json build/ooc-arbiter/ooc/mdf_arbiter/mdf_arbiter.json \
  --pre-pack syn/ooc_clocks.py --seed N
```

The make target passes no seed to nextpnr, so its run is listed as the default seed. Seeds 1 to 4 were run side by side on the same netlist. At the time `scripts/timing_check.py` stopped with a traceback when given `--clock` (fixed since), so the figures below were read from each nextpnr.log and report.json, and hold was taken from the absence of a hold violation count in the log.

## Result

| item | before | after |
|---|---|---|
| Fmax, default seed | 125.09 MHz | 138.70 MHz |
| Fmax, seeds 1 / 2 / 3 / 4 | not run | 125.41 / 145.03 / 132.54 / 144.47 MHz |
| hold | PASS | PASS on every run |
| LUT4 | 2,474 (1,308 logic, 1,166 carry) | 2,841 (1,543 logic, 1,298 carry) |
| TRELLIS_FF | 2,062 | 2,581 |
| DP16KD | 1, the gap log (512 x 32) | 1, the gap log |
| desc_valid to first bus beat (sop) | 10 cycles | 12 cycles |

The plan allows 2,500 LUTs for this unit, and the unit is now 341 LUTs above it. Most of the increase is the early head compares, which select between the input stage and the head on every bit, and the separate head order compare that a_low keeps.

## Cause and fix

In the first whole-design run the copy engine decided the first beat of a message from the unregistered lookup response, and that decision fed back into the issue of the next read in the same cycle. With the lookup's block RAMs across the die, 10.86 ns of that path was routing. The copy engine was rebuilt as a straight pipeline:

- The lookup response (valid, hit, bitmap) is registered before any logic uses it.
- The buffer read has a register on the address out and one on the data in. Issue starts four cycles before the beat stage, timed from the push so that the registered response is present at the first beat. The unit testbench fails if a first beat ever arrives before its response.
- A message whose lookup has not answered is read in full. A miss or an empty bitmap ends the read from a registered flag, and its beats already in flight are not sent. Nothing in the beat stage feeds back into issue.
- Queue entries are written a cycle after the push, with the message fields selected by the registered line. Only the lookup request leaves in the cycle after the push.
- Descriptors pass through an input stage, and desc_pop is registered. A line can load at most every other cycle, against a decision at most every third.

With the copy engine off the critical path, the decision pipeline became the limit:

- The 64-bit head compares are made a cycle early on the value each head will hold, against the expected number and against the other head plus one, and registered. After an update the other-head result is the right one. An empty head now follows the input stage, so the early compare selects on head_valid alone. The testbench checks every early result against the live compare.
- The gap log starts from event_gap instead of the decision, and the resync expiry after a decision comes from its own register.
- A shorter copy of the decided line, without the drop and flush branches, drives the expected number and the lookup symbol.

The 2 added cycles from desc_valid to sop are the descriptor input stage and the response register. The read registers cost nothing because issue starts earlier.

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

## Worst path after run 17

Seed 1, the worst run:

```
clk-to-q  0.46  0.46  resync_held.Q
routing   1.30  1.76  resync_held
logic     0.21  1.97  resync_expired select
  ... decision: resync, take and flush terms ...
logic     0.21  7.63  head_valid enable
setup     0.00  7.97  head_valid.CE
1.71 ns logic, 6.27 ns routing
```

The path is the decision into the head_valid enable through pop, six LUT levels with most of the delay in routing. The copy engine no longer appears among the worst paths of any run.

## Checks

- The unit testbench passes 15 of 15 cases, and its worst desc_valid to sop is 12 cycles, the limit it now checks. Its three new checks (first beat before its response, early compares, the short copy of the decided line) were each seen to fail on a planted fault.
- The top-level short cases pass 41 of 41. s1_filler_copy now measures 961 ns.
- Run 13 changed the decision pipeline (gap log start). The pipeline model now sets log_busy a cycle after the hold end and asserts that no hold ends in between. Both models pass (arb_messages 3,762,258 states, arb_pipeline 23,071,038 states in 62.6 s). The new assertion fails when a hold end forwards its class like a take.

## Not met

The 133 MHz target is met on three of the five runs, not on all four seeds. Seed 1 misses by 0.46 ns and seed 3 by 0.03 ns. The remaining paths are the decision itself, six LUT levels from the class and timer registers into pop and the head_valid enable, and the early compare select in front of the 64-bit carry chain. We expect the next step to be a registered pop, which lets a head reload a cycle later and needs the pipeline model rerun, or a duplicate of the decision for its wide loads.

The unit is 341 LUTs above its plan budget of 2,500.

The worst held-message latency grows by 20 ns. With the latency derivation in the specification this leaves 42 ns of margin at a gap timeout cap of 20 cycles instead of 50 ns, and the testbench figure of 961 ns is 39 ns below the 1 us limit.
