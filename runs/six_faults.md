# Six faults at the pins: fixes and the first whole-device run

Six faults seen at the top-level pins on 5f8a235 were fixed: a line that rejoins ahead of the live line now holds its messages until the live line reaches them and flushes only for buffer space (arbiter, parser), a heartbeat waits for an idle transmitter (repack, transmit MAC, a new tx_clk to core_clk level), a subscriber's in-band status and its filter are reset when its receive clock is declared stopped (link monitor, a new reset crossing), MAX_PAYLOAD clamps on [10:0], the expected number has 65 bits, and a resynchronization needs a line whose own numbers went back (arbiter). Each fault has its cases in tests/cases (arb_*, hb_idle_after_frames*, sublink_clock_return_*, max_payload_upper_bits), and the review of the change is in doc/design_review.rst (L1 to L11).

## Short cases

`make sim` on the integration commit (the RTL of all fixes and the new cases): 121 passed, 0 failed. The unit benches of the arbiter and host registers passed on the final RTL; the repack, parser, periphery and lookup benches passed on their own branches and were not rerun after the merge.

## Whole-device run

`make pnr-seeds` on merge commit 9f2ed98, which has the rejoin, 65-bit, first resync rule, heartbeat hold and first link monitor change, but not the separate synchronizer of the clock-lost reset, the second report register of the host or the went-back resync rule.

| seed | core_clk MHz | slack ns | tx_clk MHz | slack ns |
|---|---|---|---|---|
| 4 | 101.57 | +0.155 | 153.92 | +1.503 |
| 1 | 103.39 | +0.328 | 147.93 | +1.240 |
| 2 | 110.08 | +0.916 | 151.56 | +1.402 |
| 3 | 116.02 | +1.381 | 150.58 | +1.359 |

Every clock and hold passed on all four seeds. The crossing check failed on every seed, on one row: the clock-lost reset into the subscriber receive clocks matched no path, because that RTL ORed it with sys_rst in one synchronizer. The link monitor now has a synchronizer for each source, and a seed-4 run of that link monitor on 5f8a235, without the other fixes, met every clock with 32 of 32 crossing rows (core_clk 106.50 MHz).

Worst core paths: seed 4, the integrity report register beside port 0 into the FIRST_BAD priority logic at the host, 9.85 ns of which 8.35 ns routing (fixed by a second register stage, not yet routed); seed 1, port 0's close_valid through close_free, slots_full and the heartbeat start into slots_full, 9.67 ns of which 7.96 ns routing.

## Release run of c094520

`make release` from a clean clone of c094520 (the went-back rule, the separate clock-lost synchronizer and the second report register, before the parser's queue change and the later bench scenarios) ran beside other work on the machine.

| step | result | closing line |
|---|---|---|
| lint, check-pins, flow-check, flow-selftest, fourstate-selftest | pass | 22 pins, 58 flow self-tests |
| model | pass | the models of the rules before this change |
| unit | pass | 6 passed, 0 failed |
| synth | pass | 52,533 LUT4 with carry, 43,301 FF, 127 DP16KD |
| sim-full | pass | 133 passed, 0 failed |
| coverage | pass | 97.3% of lines |
| netlist-smoke | pass | 1 passed, 0 failed |
| mutation-check | fail | 27 passed, 1 failed, 3 skipped: M002 survived |
| ooc | fail | parser 130.96 MHz against 133 |
| pnr-seeds | fail | core_clk 92.87 MHz on seed 4 |
| bit | fail | needs seed 4 to pass |

| seed | core_clk MHz | slack ns | tx_clk MHz | crossings |
|---|---|---|---|---|
| 4 | 92.87 | -0.768 | 166.81 | 33 of 33 |
| 1 | 107.67 | +0.712 | 170.47 | 33 of 33 |
| 2 | 107.72 | +0.717 | 158.10 | 33 of 33 |
| 3 | 106.53 | +0.613 | 136.05 | 33 of 33 |

Hold passed on every seed. Seed 4's worst path runs in feed B's parser from the FIFO word register `cur` through the message end terms and the parse step into the clock enable of a parse state field, 10.77 ns of which 9.06 ns is routing, over cells at (27,40), (32,9), (41,33) and (30,6). Seeds 1 to 3 end in the arbiter's head compare halves from `head_empty`, about 9.3 ns with 7.2 to 7.4 ns routing.

Out of context on seed 4: arbiter 157.33 MHz (the went-back rule), host registers 186.95, lookup 140.69, stats 148.32, repack 148.28 and 191.90 (tx_clk), RX MAC 213.13 and 211.46 (rx_clk), TX MAC 234.80, parser 130.96 (fail, the queue read bypass, since removed, runs/ooc_parser.md).

M002 (a take counted as a resynchronization when the other line may resynchronize in the same decision) survived because no scenario reached a take beside a line already marked as gone back. The arbiter unit bench now has one, which catches it.

## Release run of f2a5ddd, stopped

`make release` from a clean clone of f2a5ddd (the parser's queue without the read bypass, the new bench scenario and the models of the went-back rule) was stopped after 62 minutes, when the review of the went-back rule (doc/design_review.rst, W1 and W2) changed the arbiter. By then these steps had passed: lint, pins (22), flow checks, model, unit (6 of 6), synth, sim-full (137 of 137), coverage (97.3% of lines), mutation-check (28 passed, 0 failed, 3 skipped, M002 caught by the arbiter bench), netlist-smoke and ooc.

Seed 4 had finished: core_clk 108.79 MHz and tx_clk 153.37 MHz, against 92.87 MHz on c094520. Its worst core path runs in feed A's parser from a message-event register into the lost-message register, 9.19 ns of which 7.07 ns is routing. Seeds 1 to 3 and the four-state run did not finish.

Out of context on seed 4 every unit met its bar: parser 146.48 MHz, arbiter 157.33, lookup 140.69, stats 148.32, host registers 186.95, repack 148.28 and 191.90 (tx_clk), RX MAC 213.13 and 211.46 (rx_clk), TX MAC 234.80.

## Release run of 8477f50

`make release` from a clean clone of 8477f50 (the lone-line mark and the forgotten head in the arbiter) passed all 17 steps in 141 minutes beside other work (runs/release.md). Every clock and hold met on seeds 4, 2 and 3, seed 1 missed core_clk at 95.20 MHz, and 33 of 33 crossing rows passed on every seed.

| seed | core_clk MHz | slack ns | tx_clk MHz |
|---|---|---|---|
| 4 | 107.46 | +0.694 | 166.20 |
| 1 | 95.20 | -0.504 | 164.12 |
| 2 | 100.02 | +0.002 | 144.78 |
| 3 | 109.55 | +0.872 | 155.11 |

The arbiter out of context fell from 157.33 to 147.99 MHz with the lone-line mark, still above its bar. The models in that commit check the went-back rule without the lone-line mark. The later models passed `make model` on ffff488 (runs/model.md).

## CI from a fresh clone of ffff488

`.ci/run` with an empty HOME passed in 1,545 s beside the release run's four-state step and a model run: pack 1,545 s, planted bugs 1,372 s (28 of 28), unit benches 1,261 s, short cases 1,246 s (130 of 130), flow self-tests 632 s.

## CI alone

`.ci/run` from a fresh clone of 5f8a235 with an empty HOME on a quiet machine (15 cores, nothing else running) passed in 1,291 s (21 min 31 s): pack 1,292 s with synthesis, planted bugs 1,242 s (28 of 28), unit benches 1,059 s, short cases 997 s (107 of 107), flow self-tests 475 s. Yosys reported 1,267 s wall for 374 s of its own CPU time, so the pack step waits on the other steps' load.
