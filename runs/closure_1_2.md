# Release 1.2 closure with the heartbeat

Release 1.2 aims for at least 0.5 ns of setup slack on core_clk (105.3 MHz) and tx_clk (133.3 MHz) on seed 4 and on two of seeds 1 to 3, with every other clock and hold met on all four. The margin work without the heartbeat is in runs/pnr_closure.md (Release 1.2 margin in the repack and the parser). This record covers the whole-device runs once the heartbeat, the path-clear vector and the per-side TX reset synchronizers were in. Every run is `make pnr-seeds` (four seeds side by side, `--placer static`) followed by scripts/timing_check.py and scripts/cdc_check.py.

## First run with the heartbeat

The first run placed main with the heartbeat and the host changes merged with the area queue, the early UDP fold and the first parser cut (a scratch merge that was not kept). It failed core_clk on every seed that finished: 99.31, 97.90 and 97.30 MHz on seeds 1, 2 and 4. Seed 3 was stopped before routing ended, because the cause was already clear. The transmit clock passed at 154.73, 143.66 and 158.81 MHz, so the per-side TX reset synchronizers removed the old worst tx_clk path.

The heartbeat start was a flat AND of the due flag, the frame state, the blocked terms, the slot count, the busy close stages, the path-clear vector and the port's traffic, and it fed slots_full and the close pipeline. On seeds 1 and 2 the worst path ran from a close stage or the flush flag through `close_free`, `blocked` and the start into `slots_full`, six LUTs deep with 5 to 7 ns of routing:

```
Info: routing 2.37 4.94 g_port[7].u_repack.blocked_LUT4_C_B[2]
Info: routing 2.09 7.81 g_port[7].u_repack.heartbeat_start
Info: setup  0.00 10.07 g_port[7].u_repack.slots_full_TRELLIS_FF_Q.DI
```

The start is now armed a cycle ahead from the terms that cannot change in one cycle (the due flag, the hold, the path-clear vector and the port's earlier traffic), and only the blocked terms, the slot count, the close stages and the landing register's traffic bit are taken in the cycle itself, so the start is two LUT levels in front of slots_full. An armed port has no take in the arming cycle, so the frame state still holds, and simulation checks it at every start. The arming would have made each heartbeat a cycle late, so the interval count now runs two cycles ahead of the reference event. The first version without that change drifted 10 ns per interval and failed hb_queued_apply_areas.

## Second run

The second run placed commit 15938a7 with the armed start. It still failed core_clk on seeds 4 and 2, and seed 3 was stopped after seeds 1, 2 and 4 showed the next causes:

- Seed 4 (98.13 MHz): port 4's build step compare through `build_done` into the clock enables of the applied limits, three LUTs and a route of 2.3 ns to each end. The end of a build is now a registered flag kept equal to the step compare, checked in simulation.
- Seeds 1 and 2 (103.93 and 91.89 MHz): feed A's parser, from its registered state through about seven LUT levels of the parse step into the `discard` and `malformed` events, 9.62 and 10.88 ns. The lost-message events are now flat terms of the registered state with registers of their own, proved equal to the previous parser (runs/ooc_parser.md, Lost-message events).
- Seed 2's transmit clock (128.35 MHz, 0.21 ns): the TX MAC's byte select, which now decodes the pad phase, five LUTs across port 5's MAC. The phase is decoded beside the select register and the pad is taken as a masked ring byte.

## Third run

The third run placed commit d2a718d with all three fixes. Every clock and hold passed on all four seeds, and 29 of 29 crossing rows passed on each.

| seed | core_clk, release 1.1 | core_clk, d2a718d | tx_clk, release 1.1 | tx_clk, d2a718d |
|---|---|---|---|---|
| 4 (committed) | +0.181 ns (101.84 MHz) | +1.031 ns (111.50 MHz) | +0.676 ns (136.54 MHz) | +1.598 ns (156.20 MHz) |
| 1 | +0.348 ns (103.61 MHz) | +0.377 ns (103.92 MHz) | +0.220 ns (128.53 MHz) | +1.920 ns (164.47 MHz) |
| 2 | +0.545 ns (105.76 MHz) | +0.565 ns (105.99 MHz) | +0.231 ns (128.72 MHz) | +2.110 ns (169.78 MHz) |
| 3 | +0.671 ns (107.19 MHz) | +0.944 ns (110.42 MHz) | +0.485 ns (133.07 MHz) | +1.494 ns (153.70 MHz) |

Both clocks have 0.5 ns to spare on seed 4 and on seeds 2 and 3, so the margin target is met on this run. Seed 1's core clock misses it by 0.123 ns. Its worst path, and that of seed 2, runs in port 2's repack from a close field register through the first-beat length compare into `fits`, 9.62 and 9.43 ns of which 8.12 and 7.93 ns is routing. Seeds 3 and 4 end in feed B's parser, in the CRC and header terms that the lost-message change did not touch (8.96 and 9.06 ns).

Synthesis gave 48,098 LUT4 with carry cells, 39,692 flip-flops, 96 TRELLIS_DPR16X4 and 125 block RAMs. The heartbeat, the path-clear vector and the host registers added about 3,800 LUTs to the design that the area queue had brought to 44,306, so the whole design is now slightly above the requirements' estimate of 48,000 LUTs, which is an estimate and not a limit.

## Release run of f37835a

The first release run of release 1.2 ran on commit f37835a from a clean checkout. Lint, the pin check, the flow check and its self-tests, the Murphi models, synthesis, the unit benches, the 88 cases and the coverage run passed, and then the netlist smoke case failed:

```
FAIL smoke  8 errors, first: port 0: heartbeats cannot be checked without the apply_boundary probe
```

The heartbeat check asked for the boundary probe on every port, and a netlist build has no probes. It now asks for it only on a port whose HEARTBEAT is set, and on a netlist it fails a port that sends a heartbeat with HEARTBEAT 0. The run was stopped there, with place and route, the four-state run and the planted bugs still going, and the release run was started again on the fixed commit. The fix changes the testbench alone.
