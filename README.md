# bandsaw-mdf

The production image of the market-data fanout unit on an LFE5U-85F, speed grade 7, CABGA554. Two redundant gigabit RGMII feeds of IPv4/UDP multicast in our normalized message format come in. The unit keeps the first good copy of every message, looks its symbol up in an 8,192-instrument table that the BMC edits over QSPI while traffic runs, and repacks it into UDP frames with rebuilt headers and a per-subscriber sequence number on eight RGMII ports. The design is SystemVerilog, synthesized with Yosys (read_slang, synth_ecp5) and placed and routed with nextpnr-ecp5.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | formats, hashes, arbitration, frames and drops, rates, latency, buffers, line loss, resets |
| doc/interface.rst | top-level ports and pins, QSPI transfers, register map, outcomes where requests meet |
| doc/pins.rst | the frozen pin and bank plan |
| doc/clocks_resets.rst | clocks, PLL settings, clock crossings, reset domains |
| doc/io_timing.rst | RGMII, QSPI and MDIO timing budgets |
| doc/arbitration_models.rst | the Murphi models of the A/B arbitration and what they found |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| runs/ | tool figures and a record of each run that decided something |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the flow self-tests, lint (Verilator and read_slang), the pin check, the flow option check, the short testbench cases, the unit testbenches, synthesis, pack and the planted-bug check.

| target | what it does |
|---|---|
| `make ci` | the CI run above |
| `make sim`, `make sim-full`, `make unit` | short and full-length testbench cases (sim/tb/README.md), unit testbenches |
| `make coverage` | every case with line coverage, fails below 90% of rtl/ lines |
| `make model` | both Murphi models with rumur, each limited to 300 s |
| `make synth`, `make pack`, `make pnr`, `make bit` | synthesis, pack, place and route of seed 1 with the timing check, bitstream |
| `make pnr-seeds` | seeds 1 to 4 side by side with the timing and crossing checks, the committed seed and one other must pass |
| `make ooc-all` | each core unit and MAC placed and routed alone on the committed seed |
| `make netlist-smoke`, `make icarus-4state` | the smoke case on the synthesized netlist, a four-state Icarus run of a netlist synthesized with the PHY reset hold shortened |
| `make release` | every full-size step from a clean checkout with an empty build folder, with its record in runs/release.md |

build/ may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

## Pinout

The pin and bank plan was frozen at commit 6e416e6. constraints/mdf.lpf is checked against the CABGA554 package database and the top-level ports by `make check-pins`.

## Status

Release 1.0 is commit c30ce34. Every figure below comes from its release run, `make release` from a clean checkout with an empty build folder (runs/release.md, 76 minutes), unless another run is named. Later commits change documents and run records, and since then the PHY reset outputs and the reset of the host settings (runs/resets.md, which gives the runs made on that change). The release run passed 15 of its 17 steps, and the two full-length steps (sim-full and coverage) fail on the case of known issue 1.

| item | state | figure, run |
|---|---|---|
| pin and bank plan, frozen | met | 137 port bits, 22 of 22 pin check cases |
| A/B arbitration models | met | both models run with no error in the release run (runs/model.md) |
| short testbench cases and unit testbenches | met | 45 passed, 0 failed, and 6 unit benches passed |
| full-length cases: rates, ring margin, statistics of every instrument | met, one listed miss | 4 of 5 passed, and full_apply_session_restart fails (known issue 1). 4.93 million 24-byte messages per second on each line and each of 8 ports with every register at its reset value, no drops; the worst mix of lengths 11.3 ms past the ring margin with no drops |
| 1 us limit on frames completed by a message | met in simulation | 968 ns worst with a held message (s1_filler_copy), 558 ns without a hold (full_table_line_rate) |
| line coverage of rtl/ | met | 96.9%, 2,183 of 2,252 lines, over every case (the target fails on the failing case) |
| planted bugs | met | 6 of 6 caught |
| whole design synthesized, placed and routed | met | 40,540 LUT4 with carry cells (42,896 of 83,640 logic cells after packing), 34,380 flip-flops, 123 of 208 block RAMs, 15 global clocks; placement in runs/placement_seed4.png and doc/floorplan.rst |
| every clock met on the full device, hold too, committed seed and one other | met | core_clk 104.21 MHz on seed 4 (committed) and 101.94 MHz on seed 3, against 100; seeds 1 and 2 miss it at 97.09 and 97.85 MHz. Every other clock and hold met on all four seeds, tx_clk 127.84 to 146.41 MHz (runs/pnr_closure.md) |
| every clock crossing listed, synchronized and bounded in the routed delays | met | 26 of 26 crossing rows within their bounds on all four seeds (doc/clocks_resets.rst, scripts/cdc_check.py) |
| units out of context a third above their clocks | met | on seed 4: lookup 154.49, parser 144.26, arbiter 159.41, repack 144.03 and 177.02 on tx_clk, TX MAC 211.91, RX MAC 213.13 and 211.46 MHz against 133 and 166 |
| external interfaces budgeted | met, with assumed figures marked | doc/io_timing.rst, routed figures from seed 4 of the release run (known issue 2) |
| smoke case on the synthesized netlist | met | passed, 18 min |
| four-state Icarus run, no unknown control output after reset | met | 1,000 samples of 32 control outputs known after reset |
| bitstream packs | met | ecppack --compress on seed 4, 1,278,845 bytes (not kept) |
| CI from a clean clone with an empty HOME | met | 14 min 1 s at f1b8643 |

## Known issues

Missed targets, failing checks and unbuilt parts, with the reason for each.

1. A port's header settings (DST_MAC, DST_IP, DST_PORT, SESSION, and the global UNIT_* and TTL) take effect only when the port has rebuilt its header template, at least about 35 core cycles after APPLY and later while queued frames hold the spare template, but the sequence restart and the frame limits take effect two cycles after APPLY. A SESSION change with a restart in one APPLY therefore sends one frame numbered from 1 under the old session (review finding C1). The full-length case full_apply_session_restart shows it and fails. The fix, a restart that waits for the new template and frames that wait for it, was not made in this release.
2. The I/O budgets (doc/io_timing.rst) rest on assumed figures where neither a document nor a tool gives one. nextpnr models the global clock network with no delay, so clock insertion (2.5 to 3.5 ns) and the skew between global clocks stay assumed, and the feed receive window closes with about 50 ps a side at the reset count of 45 taps on a 25 ps tap that is also assumed. The host can now move the taps per line (FEED_RX_DELAY) and centre a board from the FCS and RX error counters. The DELAYF control convention and the PLL phase convention come from public descriptions of the cell and from Project Trellis (ecppll), because the vendor's sysCLOCK guide was not reachable, and none is confirmed on a board. The delay from the QSPI tristate register's asynchronous set to its output has no database value, so the release of the data pins at CS_N high is not bounded.
3. Use is above the plan's estimates in each repack unit (about 3,200 LUTs against 1,500, and 6 block RAMs against 3, the transmit RAMs in 18-bit halves so that every bit is read through the output register) and in the host bus (about 4,400 flip-flops, many of them the copies that keep its settings local to each unit). The whole design stays below the 48,000 LUT estimate.
4. After a core reset both feed lines walk their receive taps back from 45 at once, for up to 662 cycles, so with counts far from 45 a message hit on both lines is lost as a gap (review finding C5).
5. A 1 us stop of the reference clock stretches the link monitor's frequency window, and both feed lines are reset for another 100 us about 72 us later.
6. A line that rejoins ahead of the live line at full rate with 24-byte messages flushes one message per gap timeout and takes long to become live (85 messages in case b_clock_fail_rejoin). No message is lost.
7. Two message errors in one packet, one on each line, lose every message after the later one (review finding S7), because it needs two errors in one packet.
8. GAP_TIMEOUT 0 acts as 1. A read burst prefetches the word after its last, so a burst ending just before a _HI register latches its _LO half again. A write cut by a core reset may take effect in part, and is reported lost. A message dropped for buffer space whose CRC fails is counted in both BUFFER_DROPS and MSG_CRC_ERRORS.
9. The RX MAC counts a frame without SFD or of four bytes or fewer in RX_ERRORS through a status word of its own, but not when its FIFO is completely full, and a burst of preamble alone is not counted.
10. The testbench reads internal nets of mdf_top (the resets, the PLL LOCK output, line_up, the statistics update input, the arbiter's class bits and head_valid, the DELAYF taps, the FEED_RX_DELAY register, the host's APPLY write and each repack unit's slot counts and apply_boundary pulse) for timing and assertions, so the netlist build runs the smoke case only. It checks latency only on frames completed on an idle port, shows at most 100 ppm of the 200 ppm clock offset and models the DELAYF taps as an ideal 25 ps delay. It follows port and UNIT_* settings through APPLY, but a case that changes the feed groups or ports fails, and the drops of a port disabled during traffic are not predicted.
11. The transmit reset alone cannot be reached from the pins and is tested in the repack unit bench. A transmit start in the first cycle after it cannot occur, because the queues are emptied and the transmit side waits for the flush handshake, so only a message taken in the first core cycle is tested.
12. Region constraints are not used. With nextpnr-ecp5 0.11.1 both placers finish a bound placement but leave hundreds of cells outside their regions, and the bound placements were not faster (runs/floorplan_regions.md). The full runs are unbound, and doc/floorplan.rst lists the spans of the closing run against the planned regions.
13. The core clock closes with little margin. On the release netlist seeds 3 and 4 meet 100 MHz with 0.19 and 0.40 ns to spare, and seeds 1 and 2 miss it by 0.30 and 0.22 ns. Seed 1 was the committed seed until this run, and seed 4 was committed after the four seeds had been routed, because it meets every clock with the most slack (runs/pnr_closure.md). The two worst paths of that netlist, the host's MAX_PAYLOAD clamp into each port's copy of it and the gap log block RAM into the host read multiplexer, now have one more register each. Only seed 4 has been placed and routed since, at 102.94 MHz with its worst path in the CRC check of parser B, and the four seeds have not been run again (runs/core_registers.md).
14. The PHY reset hold of 10.49 ms rests on the data sheet of one PHY (specification, section PHY resets) and covers its 10 ms only when the PHY supplies are stable by the end of configuration. No board has confirmed it. The release netlist holds the PHYs longer than any netlist run lasts, so the smoke case on it sees them held throughout, and the four-state run reads a second netlist synthesized with a hold of 2^9 cycles, which differs in the hold counter alone. The testbench's MDIO PHY stands for every PHY of its bus, so a reset of any group on a bus clears every register of that bus.
