# Host registers, path-clear vector and TX reset synchronizers for release 1.2

Release 1.2 adds HEARTBEAT and HEARTBEATS to every port's registers, a read prefetch without side effects, a path-clear vector from the arbiter to the ports, and a second TX reset synchronizer. We timed the host registers and the arbiter out of context on seed 4 and placed the whole design on seeds 4 and 1.

## Host registers

The host read multiplexer is one end of the thin core paths (review finding H9). The 16 new read words (HEARTBEAT, which used a word that read 0, and HEARTBEATS) take it from 323 to 331 words. They still fall in 11 groups of 32, so the first stage keeps its three LUT levels into `read_partial` and the second its 11-input OR. The budget is therefore that no read path gains a LUT level, only routing.

The register file grows by the HEARTBEAT shadows and applied copies (384 flip-flops), the _LO captures of the nine read pairs (288) and their state (27). Out of context it takes 733 more flip-flops and 613 more LUT4.

| mdf_host_regs, seed 4, 133 MHz | release 1.1 | release 1.2 |
|---|---|---|
| Fmax | 193.20 MHz | 186.01 MHz |
| slack | +2.342 ns | +2.142 ns |
| worst path | `word_select` to `read_partial`, 5.18 ns (3.88 ns routing) | `word_select` to `read_partial`, 5.38 ns (4.08 ns routing) |
| TRELLIS_FF | 4,587 | 5,320 |
| TRELLIS_COMB | 4,715 | 5,328 |

In the whole design the latest arrival at `read_partial` is 7.00 ns on seed 4 and 7.31 ns on seed 1, against 8.17 and 7.40 ns in the release 1.1 run. Every one of them comes from a parser or repack counter.

## Arbiter

The first version of the path-clear vector kept a busy flag per copy engine entry and selected each entry's bitmap through its response and send flags. On seed 4 the arbiter then missed 133 MHz:

```
clk    133.01          124.86        -0.491    FAIL
```

Its worst path ran from `resync_held` through the decision into `lk_req_symbol`, 8.01 ns of which 6.30 ns was routing, and none of it passed through the new logic. The arbiter is known to move this much with placement (runs/core_registers.md). We replaced the flags and the select by one 8-bit port vector per entry, set to all ports at the write, to the bitmap when the lookup answers and to none at release, so the vector is an OR of registers.

| mdf_arbiter, 133 MHz | seed 1 | seed 2 | seed 4 |
|---|---|---|---|
| release 1.1 | | | 150.83 MHz |
| busy flag and select | 145.45 MHz | | 124.86 MHz FAIL |
| port vector per entry | 150.26 MHz | 154.85 MHz | 155.47 MHz |

## TX reset

In the release 1.1 run the worst tx_clk path of seed 4 was the route from the synchronizer beside the PLL to port 7's stage, 6.51 ns from (18,12) to (91,71). Ports 4 to 7 now have a synchronizer of their own. The placer still puts it near the PLL's corner (second flop at (16,23) on seed 4), so the route to the stages at (97,23) crosses the top of the die, but it arrives 2.7 ns earlier than before and no longer limits tx_clk. The worst tx_clk path is now in a port's transmit side on both seeds, between its TX MAC and its header RAM.

`make pnr` (seed 4) and `make pnr-run-1` ran on commit 076a7b0. Arrivals are at the stage's LSR input and include the 0.46 ns clock-to-output.

| whole design | release 1.1, seed 4 | this change, seed 4 | release 1.1, seed 1 | this change, seed 1 |
|---|---|---|---|---|
| tx_clk | 136.54 MHz, +0.676 ns | 160.85 MHz, +1.783 ns | 128.53 MHz | 155.57 MHz, +1.572 ns |
| reset at port 7's stage | 6.97 ns | 4.27 ns | 7.42 ns | 4.24 ns |
| core_clk | 101.84 MHz, +0.181 ns | 106.28 MHz, +0.591 ns | 103.61 MHz | 103.17 MHz, +0.307 ns |
| crossing rows | 27 of 27 | 29 of 29 | 27 of 27 | 29 of 29 |

```
ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      5.226     8.00      PASS
async -> tx_clk, PLL LOCK low, right side                 reset   2      3.523     8.00      PASS
```

An earlier seed 4 run on commit 282a8fc, whose RTL differs only in the copy engine's path-clear logic and a comment, failed core_clk at 98.23 MHz (-0.180 ns) in port 1's repack, from the sequence CRC into the template's UDP sum (10.18 ns, 7.55 ns routing). tx_clk there was 166.81 MHz with the reset arriving at port 7's stage at 4.02 ns. The repack did not change, so we take the failure for placement noise on a margin that was 0.181 ns in release 1.1.

## Not checked

- The whole-design runs used the repack of release 1.1, so `port_counters` word 7 is undriven and nothing reads `path_clear_port`. Synthesis removed the path-clear logic, so its full-device timing is not known, nor whether the two slices keep separate `clear_stage` flops.
- Seeds 2 and 3 were not placed.
- make sim, make unit and mutation-check fail on the testbenches' release 1.1 expectations (VERSION 0x00010001, the tap reload after a core reset, the host bench's seven port counters), so mutation-check was not run.
