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

The test command is `make ci`, which `.ci/run` calls. It runs the flow self-tests, lint (Verilator and read_slang), the pin check, the flow option check, the short testbench cases, the unit testbenches, synthesis, pack and the planted-bug check side by side, each with its own log in build/ci.

| target | what it does |
|---|---|
| `make ci` | the CI run above |
| `make sim`, `make sim-full`, `make unit` | short and full-length testbench cases (sim/tb/README.md), unit testbenches |
| `make coverage` | every case with line coverage, fails below 90% of rtl/ lines |
| `make model` | both Murphi models with rumur, each limited to 300 s |
| `make synth`, `make pack`, `make pnr`, `make bit` | synthesis, pack, place and route of the committed seed (4) with the timing check, bitstream |
| `make pnr-seeds` | seeds 1 to 4 side by side with the timing and crossing checks, the committed seed and one other must pass |
| `make ooc-all` | each core unit and MAC placed and routed alone on the committed seed |
| `make netlist-smoke`, `make icarus-4state` | the smoke case on the synthesized netlist, a four-state Icarus run of a netlist synthesized with the PHY reset hold shortened |
| `make release` | every full-size step from a clean checkout with an empty build folder, with its record in runs/release.md |

build/ may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

## Pinout

The pin and bank plan was frozen at commit 6e416e6. constraints/mdf.lpf is checked against the CABGA554 package database and the top-level ports by `make check-pins`.

## Status

Release 1.3, the integrity of the routing memories (specification, Integrity of the routing memories, and interface, Integrity), is on main and not released. Release 1.2, commit 086e639, stays the current release, and the table further below gives its figures. The release 1.3 figures here come from `make ci` on the commit that merged it into main and from the runs named.

| release 1.3 item | state | figure, run |
|---|---|---|
| specification, interface, memory table, review rows I1 to I7 and Q1 to Q13 | written | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| check bits of slots, type entries, descriptors, template words and counters; table errors as numbered drops; scrub; reports; injection; TYPE_PORTS refusal copy by copy | in the RTL | every unit timed out of context on seed 4: lookup 149.66, statistics 148.32, parser 143.86, arbiter 155.86, host registers 190.84, repack 148.81 and 184.91 on tx_clk, TX MAC 204.37 MHz (runs/ooc_*.md) |
| review fixes Q3 (header slot fields), Q4 (rebuild with a pending APPLY) and Q5 (settle hold only for a mask flip) | not in the RTL | being built in the repack unit, known issue 31 |
| short cases and unit benches | 4 known failures | 90 passed, 0 failed and 4 known failures (known issues 27 to 29), 18 of them integrity cases; 6 of 6 unit benches with the integrity checks of the lookup, statistics and parser benches |
| planted bugs | met for the rows drawn | 20 of 20 active rows caught, M003 retired because release 1.3 replaced its line, M019 and M021 equivalent; no rows drawn yet over the lines changed since 086e639 (known issue 32) |
| whole device | core_clk missed | first run: core_clk 91.71, 95.75, 90.79 and 96.92 MHz on seeds 4, 1, 2 and 3, tx_clk met, 30 of 30 crossing rows, 51,177 LUT4 with carry cells, 127 of 208 block RAMs (runs/closure_1_3.md, known issue 30) |
| CI time | met beside other builds | make ci on the merge commit: 8 min 28 s with other builds running; .ci/run from a fresh clone alone not yet timed |

Release 1.2 is commit 086e639. It adds an idle heartbeat on every port (specification, Heartbeat, and interface, HEARTBEAT and HEARTBEATS), keeps the feed receive taps over a core reset, removes the side effect of the read prefetch, checks feed-group and port-enable changes under traffic, replaces the template areas' end-slot compares by a queue in LUT RAM, and gives core_clk and tx_clk at least 0.5 ns of margin on the committed seed and two others. The pins, banks, I/O types and clocks are those of release 1.0, with no change under constraints/. Every figure below comes from its release run, `make release` from a clean checkout with an empty build folder (runs/release.md, 80 minutes), unless another run is named, and every one of its 17 steps passed. The commits after it change run records and documents only. The closure runs that led to it are in runs/closure_1_2.md and runs/pnr_closure.md, and the review of its plan is in doc/design_review.rst (rows H1 to H9). An earlier candidate, f37835a, failed the netlist smoke case in its release run, because the heartbeat check asked for a probe that a netlist build does not have, and 086e639 fixes the testbench alone.

Release 1.1 was commit de27204 (runs/release.md at commit a030355), and release 1.0 was commit 5ae60a8 (runs/release_1_0.md).

| item | state | figure, run |
|---|---|---|
| pin and bank plan, frozen | met | 137 port bits, 22 of 22 pin check cases, constraints/ unchanged since release 1.0 |
| A/B arbitration models | met | both models run with no error (runs/model.md) |
| short testbench cases and unit testbenches | met | 88 cases passed, 0 failed (76 short and 12 full-length), and 6 unit benches passed |
| full-length cases: rates, ring margin, statistics of every instrument | met | 12 of 12 passed. 4.93 million 24-byte messages per second on each line and each of 8 ports, no drops; full_mask_every_port with a selective mask on every port; the worst mix of lengths 11.3 ms past the ring margin with no drops; each of the six again with HEARTBEAT 5 us on every port (the `_hb` cases), where no port that takes the traffic sends a heartbeat during it and port 7, on a quiet symbol, sends 630 to 2,791 |
| idle heartbeat on every port | met in simulation | hb_idle_interval (ports at 1 to 40 us, consecutive starts exactly the interval apart at the pins over 459 pairs), hb_drop_gap, hb_apply_restart, hb_interval_apply, hb_latency_sweep, hb_queued_apply_areas, hb_link_disable, hb_core_reset and the six `_hb` cases, every heartbeat checked byte by byte against the model; the repack unit bench checks 1,806 heartbeats octet by octet, their start conditions to the cycle, the TX reset, a full set of header slots and the ring accounting between frames |
| frame behind a heartbeat within the 1 us limit | met in simulation | 947 ns worst (full_24_every_port_hb), 943 ns in hb_latency_sweep, against a derived bound of 960 ns (specification, Latency); the plan's estimate of 940 ns is not met (known issue 20) |
| feed taps kept over a core reset | met in simulation | taps_kept_lock_loss (A at 10 taps, B at 110, a lock loss under full-rate traffic, no gap), feed_rx_delay_reset, testbench assertion 6 |
| read prefetch without side effects | met in simulation | prefetch_burst_before_hi, prefetch_single_before_hi, host unit bench (bursts and single reads before each _HI, a _HI cut mid-word, pairs in one burst and in two transfers) |
| feed-group, feed-port and port-enable changes under traffic | met in simulation | feed_lines_regroup (each line moved to a new group and port while the other carries the feed, no gap), port_disable_mid_frame (DROPS_DOWN and numbering against the model) |
| message-type mask of release 1.1 | met in simulation | every mask case of release 1.1 passes unchanged |
| area queue in each repack unit | met | 296 LUTs with carry cells and 237 flip-flops fewer per unit out of context, 12 TRELLIS_DPR16X4 (runs/ooc_repack.md, Area queue and UDP fold) |
| APPLY: header, limits, restart, mask and heartbeat interval at one boundary within 200 core cycles | met in simulation | 21 to 54 cycles in the top-level cases, the longest in mask_write_then_apply, whose switch waits after a type table write; derived bound 162 cycles, unchanged by the heartbeat (specification, APPLY boundary) |
| a message looked up before a TYPE_PORTS write never meets the next boundary | met in simulation | every case asserts it; closest case mask_write_then_apply, 117 cycles from the table write to the boundary |
| PHY resets held from configuration and through a PLL lock loss | met in simulation | phy_reset_lock_loss and phy_reset_groups pass, four-state run shows every PHY reset asserted from time zero (runs/resets.md) |
| 1 us limit on frames completed by a message | met in simulation | 968 ns worst with a held message (s1_filler_copy), 558 ns without a hold (full_table_line_rate), as in releases 1.0 and 1.1, so release 1.2 adds no cycle to the message path |
| line coverage of rtl/ | met | 97.2%, 2,517 of 2,590 lines, over every case over every case |
| planted bugs | met | 21 of 21 active rows caught, M016 to M023 drawn over the lines changed since release 1.1 (`scripts/mutate.py draw --since de27204`); M019 and M021 are equivalent and stay listed, each check first passing on the unchanged tree |
| whole design synthesized, placed and routed | met | 48,098 LUT4 with carry cells (51,326 of 83,640 logic cells after packing), 39,692 flip-flops, 96 TRELLIS_DPR16X4, 125 of 208 block RAMs, 15 global clocks; slightly above the 48,000 LUT estimate (known issue 2); placement in runs/placement_seed4.png and doc/floorplan.rst |
| every clock met on the full device, hold too, committed seed and one other | met on all four seeds | core_clk 111.50 MHz on seed 4 (committed), 103.92, 105.99 and 110.42 MHz on seeds 1 to 3, against 100; tx_clk 156.20 MHz on seed 4 and 164.47, 169.78 and 153.70 MHz on seeds 1 to 3, against 125; every other clock and hold met on all four seeds |
| 0.5 ns of setup slack on core_clk and tx_clk, committed seed and two others | met | setup slack on seeds 4, 1, 2 and 3: core_clk +1.031, +0.377, +0.565 and +0.944 ns, tx_clk +1.598, +1.920, +2.110 and +1.494 ns, so both clocks have 0.5 ns on seed 4 and on seeds 2 and 3; seed 1's core_clk misses it (known issue 12) |
| every clock crossing listed, synchronized and bounded in the routed delays | met | 29 of 29 crossing rows within their bounds on all four seeds, with the right-side TX reset synchronizer's two rows (doc/clocks_resets.rst, scripts/cdc_check.py) |
| units out of context a third above their clocks | met | on seed 4: lookup 166.56, parser 153.89, arbiter 155.47, host registers 186.01, repack 141.70 and 184.95 on tx_clk, TX MAC 199.60, RX MAC 213.13 and 211.46 MHz against 133 and 166 |
| external interfaces budgeted | met, with assumed figures marked | doc/io_timing.rst, the QSPI figures from seed 4 of the run of d2a718d, whose netlist is that of the release |
| smoke case on the synthesized netlist | met | passed, 24.5 min |
| four-state Icarus run, no unknown control output after reset | met | 1,000 samples of 32 control outputs known after reset, every PHY reset held from time zero until 63,420 ns (hold shortened to 2^9 cycles in that netlist) |
| bitstream packs | met | ecppack --compress on seed 4, 1,406,504 bytes (not kept) |
| CI from a clean clone with an empty HOME | met | .ci/run from a fresh clone of 086e639 with an empty HOME on this kind of machine, 28 min 15 s beside the release run and at lower priority: 58 flow self-tests, 22 pin cases, 76 short cases, 6 unit benches, pack, 21 of 21 active planted bugs, each planted-bug check first passing on the unchanged tree. It was not timed alone, and beside a release run it is above the 20 minutes it aims at (known issue 26) |

## Known issues

Missed targets, failing checks and unbuilt parts, with the reason for each.

1. The I/O budgets (doc/io_timing.rst) rest on assumed figures where neither a document nor a tool gives one. nextpnr models the global clock network with no delay, so clock insertion (2.5 to 3.5 ns) and the skew between global clocks stay assumed, and the feed receive window closes with about 50 ps a side at the reset count of 45 taps on a 25 ps tap that is also assumed. The host can now move the taps per line (FEED_RX_DELAY) and centre a board from the FCS and RX error counters. The DELAYF control convention and the PLL phase convention come from public descriptions of the cell and from Project Trellis (ecppll), because the vendor's sysCLOCK guide was not reachable, and none is confirmed on a board. The delay from the QSPI tristate register's asynchronous set to its output has no database value, so the release of the data pins at CS_N high is not bounded.
2. Use is above the plan's estimates in each repack unit (about 3,600 LUTs against 1,500, and 6 block RAMs against 3, the transmit RAMs in 18-bit halves so that every bit is read through the output register) and in the host bus (about 4,400 flip-flops, many of them the copies that keep its settings local to each unit). The template areas of the APPLY boundary added about 600 LUTs and 450 flip-flops to each repack unit, most of it an end slot and compare for each of the 35 areas. A queue of areas in switch order in LUT RAM with one compare at its head now replaces them (review finding B4) and saves 296 LUTs with carry cells and 237 flip-flops per unit out of context, about half of what the areas added, because the free-area search and the busy flags stay (runs/ooc_repack.md, Area queue and UDP fold). The message-type mask with its fixes added about 95 LUTs and 75 flip-flops to each repack unit and 95 LUTs, 140 flip-flops and one EBR to the lookup (runs/type_mask.md). The heartbeat, the path-clear vector and the host registers of release 1.2 added about 3,800 LUTs to the design, so the whole design, 48,098 LUTs with carry cells, is now slightly above the 48,000 LUT estimate, which is an estimate and not a limit (runs/closure_1_2.md). Each repack unit grew by about 360 LUTs and 220 flip-flops for the heartbeat against the plan's 150 and 100 (runs/ooc_repack.md, Heartbeat). The floorplan's region budget was not checked again.
3. Closed in release 1.2. A core reset no longer moves the feed receive taps (review finding C5), as taps_kept_lock_loss and feed_rx_delay_reset show. The testbench's ideal tap model samples correctly within 80 taps of the centred count, so the old walk from 45 damaged no frame at its pins, and the case catches it through assertion 6 and the tap change counts rather than through lost messages.
4. A 1 us stop of the reference clock stretches the link monitor's frequency window, and both feed lines are reset for another 100 us about 72 us later.
5. A line that rejoins ahead of the live line at full rate with 24-byte messages flushes one message per gap timeout and takes long to become live (85 messages in case b_clock_fail_rejoin). No message is lost.
6. Two message errors in one packet, one on each line, lose every message after the later one (review finding S7), because it needs two errors in one packet.
7. GAP_TIMEOUT 0 acts as 1. The read prefetch no longer latches a _LO half (closed in release 1.2, prefetch_burst_before_hi, prefetch_single_before_hi and the host unit bench), but a burst whose _LO word is not ready leaves the latch as it was, as the interface states, and no case makes a _LO word late. A write cut by a core reset may take effect in part, and is reported lost. A message dropped for buffer space whose CRC fails is counted in both BUFFER_DROPS and MSG_CRC_ERRORS.
8. The RX MAC counts a frame without SFD or of four bytes or fewer in RX_ERRORS through a status word of its own, but not when its FIFO is completely full, and a burst of preamble alone is not counted.
9. The testbench reads internal nets of mdf_top (the resets, the PLL LOCK output, line_up, the statistics update input, the arbiter's class bits and head_valid, the DELAYF taps, the FEED_RX_DELAY register, the host's APPLY write, each repack unit's slot counts, apply_boundary pulse and landing register, and the lookup's request and type table write strobe) for timing and assertions, so the netlist build runs the smoke case only. It checks latency only on frames completed on an idle port, shows at most 100 ppm of the 200 ppm clock offset and models the DELAYF taps as an ideal 25 ps delay. It follows the port, UNIT_* and feed settings through APPLY and predicts the drops of a port disabled during traffic, but it places the parsers' switch to new feed groups and ports only within 2 us of the APPLY, and where a restart follows the drops it bounds DROPS_DOWN only to about five messages on each side of the boundary.
10. The transmit reset alone cannot be reached from the pins and is tested in the repack unit bench. A transmit start in the first cycle after it cannot occur, because the queues are emptied and the transmit side waits for the flush handshake, so only a message taken in the first core cycle is tested.
11. Region constraints are not used. With nextpnr-ecp5 0.11.1 both placers finish a bound placement but leave hundreds of cells outside their regions, and the bound placements were not faster (runs/floorplan_regions.md). The full runs are unbound, and doc/floorplan.rst lists the spans of the closing run against the planned regions.
12. Release 1.2 has at least 0.5 ns of setup slack on core_clk and tx_clk on the committed seed 4 and on seeds 2 and 3, which meets the margin target (runs/closure_1_2.md, Third run). Seed 1's core clock has 0.377 ns (103.92 MHz). Its worst path and that of seed 2 run in port 2's repack from a close field register through the first-beat length compare into `fits`, 9.62 and 9.43 ns of which 8.12 and 7.93 ns is routing, and those of seeds 3 and 4 in feed B's parser, 8.96 and 9.06 ns. The paths are mostly routing and move with the placement, so any later change can move the margin.
13. The PHY reset hold of 10.49 ms rests on the data sheet of one PHY, read as quoted in public sources and not in the data sheet itself (specification, section PHY resets), and covers its 10 ms only when the PHY supplies are stable by the end of configuration. No board has confirmed it. The release netlist holds the PHYs longer than any netlist run lasts, so the smoke case on it sees them held throughout, and the four-state run reads a second netlist synthesized with a hold of 2^9 cycles, which differs in the hold counter alone. The testbench's MDIO PHY stands for every PHY of its bus, so a reset of any group on a bus clears every register of that bus.
14. After a sequence restart NEXT_SEQ keeps the old count until the first message for the port after the boundary (review finding B2). The interface states it. Loading the count at the switch would remove it.
15. The top-level testbench pairs each APPLY write with the first boundary of the port at or after it, which is too early for an APPLY that arrives during a template build and waits for the next one (review finding B3). From the pins two APPLY writes are at least 68 core cycles apart and a build takes about 21, so only the build that follows a core reset can be running, and no case writes APPLY then. The repack unit bench pairs every APPLY with its own build.
16. After host_reset_n every port uses copy 0 of the type table with whatever it last held, since the table keeps its content over sys_rst and PORT_CONTROL bit 1 resets to 0 (review finding M3). The interface gives the start-up order that rewrites it. After a core reset each port counts as waiting for an APPLY for about 20 cycles while it builds its first template, so a TYPE_PORTS write then is refused with HOST_ERROR bit 3 and must be repeated (review finding M2), as mask_refused_after_reset shows.
17. No top-level case has a TYPE_PORTS write refused because an APPLY has not reached its boundary, since a write in a transfer of its own reaches the core at least 70 cycles after the APPLY, while the boundary comes 21 to 25 cycles after it. From the pins the refusal is reached only while the ports build their first template after a core reset, in mask_refused_after_reset, which catches planted bug M011 (the busy flags held at 0 where mdf_top registers them for the host). The host's 7-cycle hold after an APPLY is checked in the host unit bench alone, which decodes a TYPE_PORTS write 3 to 17 cycles after the APPLY write. Cycles 1 and 2 cannot be reached there either, because the host registers take one access at a time, so a hold that also covered cycle 1 would pass.
18. Near a mask flip the top-level testbench takes a message within about 0.9 us of the boundary at the pins as optional under both masks, so a port that applied a new mask one message early or late without a restart could pass a top-level case. With a restart the numbering fixes the boundary, and the repack unit bench checks the switch to the cycle.
19. A TYPE_PORTS write takes 15 core cycles from the QSPI side, a read or a write carried out as a read 13, and each one more for each lookup that its read or its write waits for. The specification bounds the waits at 4 per step by the copy engine's queue of four messages, so a word is done within 23 cycles against the 24 before the next word, which holds for a run of lookups in which no message is released. The top-level testbench times every word against these figures, but no case at the pins makes a word wait for more than one lookup, and the worst word there takes 16 cycles. The lookup unit bench drives runs of up to four lookups and holds every word to its time with no wait plus one cycle per wait, worst 15 cycles from the strobe to done against 7 with none. Runs of four are therefore checked in the lookup alone, and the length of a run under real traffic rests on the specification's argument. Longer runs add one cycle per wait (runs of eight gave 20 cycles from the strobe to done).
20. The plan estimated 940 ns for a frame that waits behind a heartbeat. The ports see the path-clear vector two core cycles after the arbiter, so the derived bound is 960 ns (specification, Latency), and the worst measured is 947 ns (full_24_every_port_hb), with 943 ns in hb_latency_sweep. The 1 us limit holds, but the plan's estimate does not. The checker was first written to 940 ns and failed three cases by 1 to 7 ns before it was set to the derived bound (sim/tb/README.md, Heartbeat).
21. The top-level testbench holds a heartbeat sent under traffic only to its earliest time and its content, because the path-clear wait cannot be bounded from the pins, and a heartbeat that waited behind frames only to its content. It holds a change of a subscriber's in-band link status to 280 ns and a stopped receive clock to 10.30 us at the port, the bounds that the specification derives for a 125 MHz receive clock (Heartbeat). A heartbeat that starts while a message for another port is undecided is not caught at the pins. The repack unit bench checks these to the cycle, but it reads internal signals and chooses the input lags itself, and it checks HEARTBEAT 16,777,215 only for no start within 3,000 cycles.
22. A message whose bitmap is not yet known holds the heartbeat of every port, so under full-rate traffic for other ports a quiet port's heartbeat waits for gaps in the arbiter's work. The full-rate copies with HEARTBEAT set show such heartbeats sent (630 to 2,791 on port 7), but the specification gives no bound on that wait.
23. Planted bugs M019 and M021 are equivalent and stay listed. M017, an area freed while 32 frames of it are queued, is caught only by apply_queue_full, which the planted-bug check now runs, and the repack unit bench does not catch it. The bound on freeing the areas after a flush (32 areas within 64 cycles) is argued in the specification and guarded by a simulation check, and no case tests it.
24. The parser's lost-message events were proved equal to the previous parser with Yosys in two-valued logic only, and its phase register change for a failed message CRC rests on the unit bench and the top-level cases.
25. The TX reset has a synchronizer for each die side, but nextpnr places the right-side one near the PLL on seeds 4 and 1, so the release of ports 4 to 7 still crosses the top of the die. It leaves from a flop of its own and arrives in about 4.3 ns (runs/host_path_clear_tx_reset.md), off the worst paths.
26. CI from a fresh clone took 28 min 15 s for release 1.2, beside the release run and at lower priority, above the twenty minutes it aims at. Its steps now run side by side, and the planted-bug check stops each mutant at its first failing target or case (runs/ci_time.md). Held to 6 of the 15 cores beside other builds, a fresh clone took 15 min 40 s and 4,879 CPU seconds, against 31 min 0 s and 7,558 CPU seconds before. Alone on 15 cores we expect 7 to 9 minutes, which was not measured. The repack unit bench still takes about 4 minutes, most of it the single-threaded build of its testbench, and it bounds the unit step and every mutant that only that bench catches.
27. hb_drop_gap fails and is listed as a known failure. With the release 1.3 RTL the last message of its traffic for port 0 is sent rather than dropped for a header slot, so port 0's first heartbeat after the traffic shows no gap, which the case expects. The heartbeat numbering itself is checked against the model in every case and passes. The case needs traffic whose last message for port 0 is surely dropped.
28. integrity_desc_rejoin and integrity_desc_alone fail and are listed as known failures. Their upset lands on a descriptor queue row that holds no queued descriptor at that moment, because most descriptors go straight to the parser's output register, so nothing is discarded and DESC_ERRORS stays 0. The discard of a failing descriptor is checked in the parser unit bench (every bit of a row, the queue refilled after), not yet at the pins.
29. integrity_type_copy fails and is listed as a known failure. Its model still refuses a TYPE_PORTS write that changes a good copy while the other copy fails in use, which the review changed (Q1): such a write now goes ahead and the failing copy is written back as read. The lookup unit bench follows the new rule.
30. core_clk misses 100 MHz on every seed of the first whole-device run of release 1.3 (runs/closure_1_3.md), on three new paths: the FIRST_BAD choice (now split into two registered groups), the lookup's select stage with the table error decision, and the repack's template repair request at the build start. The release 1.2 margin of 0.5 ns is not reached either. The second run waits for the lookup and repack changes.
31. The review's fixes Q3, Q4 and Q5 are specified and not yet in the RTL. Until they are, a flipped length or area field of a queued header slot shifts the port's ring read pointer unreported, a template rebuild that meets an APPLY with a restart can split it, and a stream of TYPE_PORTS words for other ports can hold a port's APPLY switch past its 200-cycle bound (Q5, present since release 1.1).
32. Not yet run for release 1.3: the full-length cases with the scrub, coverage, the netlist smoke case, the four-state run and the release run. No planted bugs have been drawn over the lines changed since 086e639. The review findings Q7 (a failing empty slot turns unmatched symbols of its bucket into table errors) and Q8 (adjacent double errors in type copies, template bytes and descriptor words are not detected) are left as they are specified.

