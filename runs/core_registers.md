# Two core-clock registers after the release

The release netlist (runs/pnr_closure.md) left two kinds of worst core path. On seeds 2 to 4 it ran from the host's write word `wdata_q` through the MAX_PAYLOAD clamp into a port's copy `port_payload_stage`, and on seed 1 from the gap log block RAM into the host read multiplexer. Each now has one more register, and nothing else in the design changed.

## Cause and fix

- The clamp compares the write word with 24 and 1,456 in two carry chains, and the placer put them between the host and the ports. On seed 2 the word took 4.79 ns from (96,20) to the chain at (37,47), and the clamped value another 3.16 ns of routing to the copy at (73,57). The clamp is now taken from `access_wdata` in the cycle that loads `wdata_q`, into the register `clamped_payload` beside the host, so each port's copy is reached by a plain route. The copies still load in the select cycle, so a write takes effect in the same cycle as before. The host bench writes MAX_PAYLOAD and then APPLY at the shortest CS_N gap, once clamped (3 to 24) and once not (700), and checks `port_cfg`.
- The gap log was an inferred RAM. Yosys mapped it to one DP16KD in 36-bit mode with REGMODE NOREG and added LUTs after DOB for its read-during-write behaviour, and the RAM's clock to output alone is 5.05 ns. Reading it twice in the RTL does not help. Yosys 0.69 still writes REGMODE_B NOREG, because its DP16KD map fixes it, and keeps the second read register as 32 fabric flip-flops, which nextpnr's packer leaves in the fabric (arbiter netlist and packed JSON, both checked). The log now uses `mdf_dual_clock_ram` as the header RAM does, two 18-bit DP16KD with REGMODE_B OUTREG, and the synthesized netlist shows OUTREG on both. This costs one block RAM (124 of 208) and brings the arbiter to the two of the plan's estimate.
- The host needs no extra cycle for the RAM's second register. `addr_q` loads when the access starts, so the address is steady from SELECT, the output register holds the word after DECODE and WAIT_GAPLOG takes it. A gap log read keeps its cycle count, and no figure of doc/interface.rst changes. The host bench now models the two-cycle read, and a copy of it with a three-cycle read failed on all four gap log words, so this timing has no cycle to spare.

## Full device, seed 4

`make synth` and `make pnr` (seed 4) ran on the new netlist: 40,519 LUT4 with carry cells, 34,316 flip-flops and 124 block RAMs. Every clock and hold passed, and the crossing check passed 26 of 26 rows.

```
core_clk        100.00          102.94        +0.286    PASS
tx_clk          125.00          142.57        +0.986    PASS
build/pnr/seed4: 26 of 26 rows pass, 0 failures, PASS
```

The arrivals below are nextpnr's own, from the detailed timing report. For the clamp into `clamped_payload` the setup of the LSR input (0.356 ns) is added, because the constant outputs of the clamp are mapped onto the flip-flops' set and reset.

| path | release netlist, seeds 1, 2, 3, 4 | after, seed 4 |
|---|---|---|
| `wdata_q` through the clamp into `port_payload_stage` | 8.39, 10.22, 9.81, 9.60 ns | removed |
| `clamped_payload` into `port_payload_stage` | | 5.67 ns |
| `access_wdata` through the clamp into `clamped_payload` | | 6.45 ns |
| gap log RAM into the host read multiplexer | 10.30, 9.25, 9.00, 9.09 ns | 7.22 ns |
| worst core path | 10.30, 10.22, 9.81, 9.60 ns | 9.71 ns |
| core_clk | 97.09, 97.85, 101.94, 104.21 MHz | 102.94 MHz |

Both paths left the top of the list, but seed 4 lost 0.12 ns of slack, because parser B's CRC path was placed 0.61 ns longer than on the release netlist. The five worst core paths after the change, one for each end register, are all in the parser of line B, from its input word register `cur` at rows 44 to 49 to the CRC check 30 to 40 rows lower.

| arrival ns | slack ns | start | end |
|---|---|---|---|
| 9.714 | +0.286 | `g_feed[1].u_parser.cur` (43,44) | `g_feed[1].u_parser.ev_q` (36,18) |
| 9.054 | +0.946 | `g_feed[1].u_parser.cur` (43,49) | `crc_step.g_bit[0].part` (33,9) |
| 8.704 | +1.296 | `g_feed[1].u_parser.cur` (43,49) | `crc_step.g_bit[15].part` (35,9) |
| 8.647 | +1.353 | `g_feed[1].u_parser.cur` (43,49) | `crc_step.g_bit[4].part` (36,9) |
| 8.502 | +1.498 | `g_feed[1].u_parser.cur` (47,47) | `g_feed[1].u_parser.end_crc_nonzero` (40,8) |

On the release netlist's seed 4 the same list was the clamp (9.596 ns), the arbiter's `in_valid` into `cls_behind` (9.283), parser B's `cur` into `end_crc_nonzero` (9.101), the gap log (9.085) and parser B's CRC step (9.022). nextpnr reports only the worst path of each clock, so the start of every other row was traced back through the input of each logic cell with the latest arrival, using the routed net delays and the cell delays of the reported paths. The traced arrival of every core register input of both runs is within 0.2 ns of nextpnr's.

## Out of context, seed 4

| unit | before | after |
|---|---|---|
| mdf_host_regs at 133 MHz | 182.75 MHz, +2.046 ns, the clamp into `port_payload_stage` (5.47 ns) | 196.46 MHz, +2.428 ns, the read OR tree (5.09 ns) |
| mdf_arbiter at 133 MHz | 159.41 MHz, +1.245 ns | 149.39 MHz, +0.824 ns |

In the register file alone the copies are now reached after 1.33 ns. The out-of-context synthesis does not keep the `stage` copies apart, so it holds one copy of `port_payload_stage` where the full design holds eight, and its route says little about the full device. The gap log path is not timed out of context at all, because its address and data are ports of both units.

The arbiter lost margin alone although only its gap log changed. Its worst paths are in the decision logic and mostly routing in both versions, so we placed it on seeds 1 to 8 before and after.

| seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| before, MHz | 153.09 | 153.05 | 155.55 | 159.41 | 144.93 | 158.13 | 157.78 | 151.13 |
| after, MHz | 148.70 | 131.82 FAIL | 147.69 | 149.39 | 154.08 | 147.17 | 137.72 | 155.35 |

The mean fell from 154.1 to 146.5 MHz, and seed 2 misses 133 MHz by 0.07 ns. The committed seed passes. We did not find the cause. The arbiter's cells spread over as many rows and columns as before, and after packing it has 43 fewer logic cells and 75 fewer flip-flops.

## Not run

- The four-seed run (`make pnr-seeds`) was not run, so the sign-off rule has not been checked on the new netlist.
- sim-full, coverage, netlist-smoke, icarus-4state and mutation-check were not run. The short cases (45 passed, 0 failed, including the gap log reads of m7_lower_head and m9_jump_saturated), the unit benches (6 passed, 0 failed), lint and the flow checks were.
