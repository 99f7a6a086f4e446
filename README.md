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

Main holds release 1.6, which is the function of release 1.5 with four timing changes that bring core_clk back above 100 MHz on every seed: the repack's flush timeout count loads a cycle after a frame opens, the host chooses FIRST_BAD in blocks of three, the arbiter's sequence compares use carry chains and compare the head order a cycle early, and the parser keeps its running CRC in two registered halves (runs/closure_1_5.md). No change moves a cycle at its unit's ports. Release 1.5 added the rejoin timer in the arbiter, which makes a rejoining line live once the live line has decided nothing for RESYNC_TIMEOUT core cycles, so a live line that stays up but silent no longer stops the output while the other line rejoins (specification, Line arbitration; runs/rejoin_timer.md; doc/design_review.rst, Rejoin timer). The release run of commit fa74481, from a clean checkout with an empty build folder, passed all 17 steps in 144 minutes (runs/release.md), so fa74481 is release 1.6. It meets every clock and hold on all four seeds, but the committed seed has 0.029 ns of core_clk slack, short of the 0.5 ns target (known issue 35). The commits after it add run records and documents, and the RTL of closure runs 2 and 3 is kept in the history but not in the tree. Release 1.5 was commit 9a551e2 (runs/release.md at commit 3af3bde), release 1.4 commit dfc1b3f (runs/release.md at commit 4ae2b0f), release 1.3 commit 8477f50 (runs/release.md at commit 497745d), release 1.2 commit 086e639 (runs/release.md at commit c78dbf2), release 1.1 commit de27204 and release 1.0 commit 5ae60a8 (runs/release_1_0.md).

The pins, banks, I/O types and clocks are those of release 1.0, with no change under constraints/ since release 1.2. Figures below come from the release run of fa74481 unless another run is named.

| item | state | figure, run |
|---|---|---|
| a rejoin beside a live line that stays up but silent | met in simulation, with the weaknesses of known issue 41 | arb_rejoin_silent_live and arb_rejoin_timer_lost_both fail on the RTL of 09fa942 and pass; the arbiter unit bench holds the take to RESYNC_TIMEOUT + GAP_TIMEOUT + 3 cycles, + 5 after a flush (runs/rejoin_timer.md) |
| short and full-length cases, unit benches | met, one known failure | 157 passed, 0 failed and arb_jump_then_line_rejoins as a known failure in the release run (known issue 41), with every case log byte for byte the same as in the release run of 9a551e2; 145 short cases and 6 of 6 unit benches in CI from a fresh clone of fa74481, with the arbiter bench's 32 cases |
| latency | met in simulation | 968 ns worst with a held message (s1_filler_copy), 558 ns without a hold (full_table_line_rate), 936 ns behind a heartbeat (full_24_every_port_hb) and 943 ns in hb_latency_sweep; frames after a completed rejoin and messages released by the rejoin timer are later than 1 us (known issues 5 and 41) |
| rates | met in simulation | 4.928 million 24-byte messages per second on each line and port (full_24_every_port) |
| line coverage of rtl/ | met | 96.4% over every case (3,118 of 3,233 lines); the parser's CRC step has 10 of 47 lines hit, because the functions that build its tap masks run at elaboration |
| planted bugs | met | 28 of 28 active rows caught, M019 and M021 equivalent, M003 retired |
| Murphi models of the arbitration | met | the rejoin timer with the went-back rule, the lone-line mark and the forgotten head, 12.7 and 62.1 million states, passed in the model step of the release run (runs/model.md; known issue 39) |
| smoke case on the synthesized netlist | met | passed, 44.8 min |
| four-state Icarus run, no unknown control output after reset | met | passed, 1,000 samples of 32 control outputs known after reset, 89.7 min |
| units out of context a third above their clocks | met | on seed 4: lookup 140.69, parser 147.51, arbiter 141.90, host registers 175.69, repack 150.26 and 186.57 on tx_clk, TX MAC 234.80, RX MAC 213.13 and 211.46, statistics 148.32 MHz against 133 and 166 |
| whole design synthesized | met | 52,614 LUT4 with carry cells, 43,258 flip-flops, 96 TRELLIS_DPR16X4, 127 of 208 block RAMs (known issue 2) |
| every clock and hold met on the committed seed and the other seeds | met | every clock and hold on all four seeds, core_clk 100.29, 106.24, 110.79 and 111.51 MHz and tx_clk 160.90, 162.02, 161.89 and 162.28 MHz on seeds 4, 1, 2 and 3 |
| 0.5 ns of setup slack on core_clk and tx_clk, committed seed and two others | missed for core_clk on the committed seed | core_clk +0.029 ns on seed 4 and +0.587, +0.974 and +1.032 ns on seeds 1, 2 and 3; tx_clk at least +1.785 ns on every seed; three closure runs did not bring the margin and all four seeds together (known issue 35, runs/closure_1_5.md) |
| every clock crossing listed, synchronized and bounded in the routed delays | met | 33 of 33 crossing rows on all four seeds (doc/clocks_resets.rst, scripts/cdc_check.py) |
| external interfaces budgeted | met, with assumed figures marked | doc/io_timing.rst, routed figures from seed 4 of the release run of fa74481; the release of the QSPI data pins at CS_N high closes only if the unknown set-to-output delay of the I/O register is at most 3.54 ns, and the unit needs 2.03 ns of QSPI setup, 2.97 ns inside the interface (known issue 1) |
| bitstream packs | met | the bit step of the release run |
| CI from a clean clone with an empty HOME | met | .ci/run from a fresh clone of fa74481 with an empty HOME passed in 1,010 s (16 min 50 s) beside the release run's routing and four-state steps (runs/ci_time.md) |

## Known issues

Missed targets, failing checks and unbuilt parts, with the reason for each.

1. The I/O budgets (doc/io_timing.rst) rest on assumed figures where neither a document nor a tool gives one. nextpnr models the global clock network with no delay, so clock insertion (2.5 to 3.5 ns) and the skew between global clocks stay assumed, and the feed receive window closes with about 50 ps a side at the reset count of 45 taps on a 25 ps tap that is also assumed. The host can now move the taps per line (FEED_RX_DELAY) and centre a board from the FCS and RX error counters. The DELAYF control convention and the PLL phase convention come from public descriptions of the cell and from Project Trellis (ecppll), because the vendor's sysCLOCK guide was not reachable, and none is confirmed on a board. The delay from the QSPI tristate register's asynchronous set to its output has no database value, so the release of the data pins at CS_N high is not bounded.
2. Use is above the plan's estimates in each repack unit (about 3,600 LUTs against 1,500, and 6 block RAMs against 3, the transmit RAMs in 18-bit halves so that every bit is read through the output register) and in the host bus (about 4,400 flip-flops, many of them the copies that keep its settings local to each unit). The template areas of the APPLY boundary added about 600 LUTs and 450 flip-flops to each repack unit, most of it an end slot and compare for each of the 35 areas. A queue of areas in switch order in LUT RAM with one compare at its head now replaces them (review finding B4) and saves 296 LUTs with carry cells and 237 flip-flops per unit out of context, about half of what the areas added, because the free-area search and the busy flags stay (runs/ooc_repack.md, Area queue and UDP fold). The message-type mask with its fixes added about 95 LUTs and 75 flip-flops to each repack unit and 95 LUTs, 140 flip-flops and one EBR to the lookup (runs/type_mask.md). The heartbeat, the path-clear vector and the host registers of release 1.2 added about 3,800 LUTs to the design, so the whole design, 48,098 LUTs with carry cells, is now slightly above the 48,000 LUT estimate, which is an estimate and not a limit (runs/closure_1_2.md). Each repack unit grew by about 360 LUTs and 220 flip-flops for the heartbeat against the plan's 150 and 100 (runs/ooc_repack.md, Heartbeat). The integrity checks of release 1.3 added about 4,100 LUTs and 3,100 flip-flops, to 52,254 LUT4 with carry cells in the release run of 1ba148f, about 9% above the estimate. The floorplan's region budget was not checked again.
3. Closed in release 1.2. A core reset no longer moves the feed receive taps (review finding C5), as taps_kept_lock_loss and feed_rx_delay_reset show. The testbench's ideal tap model samples correctly within 80 taps of the centred count, so the old walk from 45 damaged no frame at its pins, and the case catches it through assertion 6 and the tap change counts rather than through lost messages.
4. A 1 us stop of the reference clock stretches the link monitor's frequency window, and both feed lines are reset for another 100 us about 72 us later.
5. A line that rejoins ahead of the live line holds its messages until the live line reaches them and flushes only for buffer space, so a rejoin completes when the lead fits in the message buffer (specification, Buffers). When it completes, the held run is copied at once and the rejoined line's next messages wait behind it, so their frames start later than 1 us after their last byte, by about 10 ns a held word (review finding L1). Beside a live line that stays up and decides nothing, the rejoin timer releases the rejoining line (known issue 41). If the live line is lost while a rejoining line that leads beyond its buffer is flushing, the copies that it flushed are declared a gap (review finding J7).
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
20. The plan estimated 940 ns for a frame that waits behind a heartbeat. The ports see the path-clear vector two core cycles after the arbiter, so the derived bound is 960 ns (specification, Latency). A heartbeat now starts only on a transmitter that has been idle for the interval, and on the RTL of 1b826dd and b36ca4d merged the worst frame behind a heartbeat started 943 ns after its message in hb_latency_sweep and 936 ns in full_24_every_port_hb (sim/tb/README.md, Heartbeat), against 947 ns before that hold. The 1 us limit holds, but the plan's estimate does not. The checker was first written to 940 ns and failed three cases by 1 to 7 ns before it was set to the derived bound.
21. The top-level testbench holds a heartbeat sent under traffic only to its earliest time and its content, because the path-clear wait cannot be bounded from the pins. Every heartbeat must follow the end of the frame or heartbeat before it on the wire by at least the interval and 118 ns, so one that starts on a busy transmitter fails the case. Subscriber link changes are held to the specification's bounds for the receive clock of each case (a status change within 5 receive periods and 24 core cycles, a stopped clock within 10.30 us, a returning clock within 6 receive periods and 29 core cycles), and an unblock is timed at the pins only through the first heartbeat of a quiet port, good to about 16 ns. A heartbeat that starts while a message for another port is undecided is not caught at the pins. The repack unit bench checks the heartbeat start, spacing and hold to the cycle, but it reads internal signals and chooses the input lags itself, and it checks HEARTBEAT 16,777,215 only for no start within 3,000 cycles.
22. A message whose bitmap is not yet known holds the heartbeat of every port, so under full-rate traffic for other ports a quiet port's heartbeat waits for gaps in the arbiter's work. The full-rate copies with HEARTBEAT set show such heartbeats sent on port 7 (1,619 in full_24_every_port_hb and 549 in full_apply_session_restart_hb on the RTL of 1b826dd and b36ca4d merged), but the specification gives no bound on that wait.
23. Planted bugs M019 and M021 are equivalent and stay listed. M017, an area freed while 32 frames of it are queued, is caught only by apply_queue_full, which the planted-bug check now runs, and the repack unit bench does not catch it. The bound on freeing the areas after a flush (32 areas within 64 cycles) is argued in the specification and guarded by a simulation check, and no case tests it.
24. The parser's lost-message events were proved equal to the previous parser with Yosys in two-valued logic only, and its phase register change for a failed message CRC rests on the unit bench and the top-level cases.
25. The TX reset has a synchronizer for each die side, but nextpnr places the right-side one near the PLL on seeds 4 and 1, so the release of ports 4 to 7 still crosses the top of the die. It leaves from a flop of its own and arrives in about 4.3 ns (runs/host_path_clear_tx_reset.md), off the worst paths.
26. Closed. CI from a fresh clone of d2aeaad with an empty HOME passed in 885 s (14 min 45 s) beside the routing and four-state steps of a release run, within the twenty minutes it aims at (runs/ci_time.md). Before, the single-threaded synthesis shared the cores with every other step and the planted-bug check compiled a whole testbench for every mutant, and CI from a fresh clone of ffff488 took 1,545 s (25 min 45 s) beside other runs and one of 5f8a235 took 21 min 31 s on a quiet machine. The testbench builds now go through ccache, and every step but pack runs at a lower priority. The time on a quiet machine was not measured.
27. Closed in release 1.3. hb_drop_gap failed on the first-step RTL of release 1.3, whose last message of the traffic for port 0 was sent rather than dropped for a header slot. It passes unchanged on the integrated RTL.
28. A descriptor upset that costs a message on a line that alone carries it cannot be made from the pins, so the requirement's case of a flipped descriptor on a line alone with the gap visible is not met at the top level. A line whose messages are taken waits at most the gap timeout (200 ns) for the other line, and the copy engine queues four messages, so no descriptor of it waits in its queue (integrity_desc_alone and integrity_desc_filler read a queue peak of 0). Only a rejoining line that leads builds a queue, and its messages matter only once the live line is lost, which is seen 2.24 us after that line's last frame, when the queue has emptied. The nearest case, integrity_desc_line_lost, discards 16 descriptors of a rejoining line and then loses the live line, with one gap of 17 messages that equals what port 0 misses. The discard of a failing descriptor and the other line's copy taking its place are checked in the parser unit bench and in integrity_desc_rejoin (no gap). A queued descriptor hit by two upsets in one word passes its parity, and in an early draft of a case its buffer pointer then moved past the allocation pointer and the line counted every later message in BUFFER_DROPS until a core reset. A double error is outside what the parity promises, but the line does not recover from it by itself.
29. Closed in release 1.3. integrity_type_copy passes with the model of review finding Q1 (a write of a good copy goes ahead while the other copy fails in use), and integrity_type_move_off covers the finding itself.
30. Before the fixes of the six faults (known issue 35 gives the figures of the current RTL), core_clk missed the release 1.2 bar of 0.5 ns on the committed seed, and in the release run of 1ba148f it missed 100 MHz on seed 4 (99.08 MHz). The whole-device runs, each with the fixes that the reports of the one before justified, are in runs/closure_1_3.md. The best figures per seed are 103.55 MHz (+0.343 ns) on seed 4 (third run), 107.23 MHz (+0.674 ns) on seed 1 and 107.01 MHz (+0.655 ns) on seed 2 (release run) and 111.33 MHz (+1.018 ns) on seed 3 (third run). tx_clk has more than 1.1 ns on every seed of every run. The worst core paths have at most six LUT levels, and at least 79% of each is routing between cells of one unit that the placer spread over much of the die: port 4's open and take decision into its frame registers (seed 4 of the third and release runs, seed 3 of the second), the take flags and slots_full with the heartbeat start of other ports, and the parsers' parse step and CRC verdict. The fourth run gives the frame registers their own copy of the take decision (f86d429), which gave 107.38 (+0.687 ns), 109.10 (+0.834 ns), 98.93 (-0.108 ns) and 100.62 MHz (+0.062 ns) on seeds 4, 1, 2 and 3, so the committed seed and seed 1 have 0.5 ns, while seed 2 misses 100 MHz on port 4's frame decision through the copy. The next release run is to be made from it. The checks added about 4,100 LUTs, and release 1.2 had 111.50, 103.92, 105.99 and 110.42 MHz on seeds 4, 1, 2 and 3. Region constraints, the remedy for spread units, do not work with this nextpnr (known issue 11).
31. Closed in release 1.3. The review's fixes Q3 (parity of a header slot's length and area fields, checked by the transmit MAC), Q4 (a rebuild that meets a pending APPLY is that APPLY's build) and Q5 (the settle hold only for a mask flip) are in the RTL, with integrity_slot_length, integrity_slot_area, integrity_slot_parity, integrity_template_apply_restart and mask_apply_type_stream. From the pins Q4 cannot be told apart from a fault that arrives after the switch, and a hold that ends with the settle flag (the release 1.2 rule) stays within the 200-cycle bound at the pins, so mask_apply_type_stream catches it only through the boundary of an APPLY that keeps its copy (54 cycles against 21). The model accepts an extra rebuild after an APPLY, and it does not model a rebuild merged into a pending APPLY, so a case with such a merge keeps the port's traffic within 20 us of the upset. A failing header slot ends its frame after 3 preamble bytes with no SFD, which the testbench takes as not sent. The specification gives no time for the flush that follows, and the testbench holds it to 1 us. DROPS_DOWN during that flush reads 0 in every slot case, and heartbeats beside a slot upset are not modelled.
32. Review findings Q7 (a failing empty slot turns the unmatched symbols of its bucket into table errors) and Q8 (two adjacent flipped bits of a type copy, template byte or descriptor word leave its parity unchanged) are left as they are specified. Wherever the scrub could reach a failing word before a lookup, the testbench leaves FIRST_BAD bit 24 open, and integrity_lookup_first is the one case that requires a lookup to report first.
33. Flip-flops, LUT RAM (the area queues) and the configuration memory are not checked, as the specification's memory table states, because release 1.3 covers the block RAM words that the unit acts on. An upset there is found only where the end-to-end checks catch its effect on a frame. The ECP5's configuration error detection is not used, because no part of this flow has been shown to set it up on a board. The gap log has no check.
34. A frame built from a failing template word is dropped at the subscriber through its FCS, which the transmit MAC leaves uninverted (review finding T1). The testbench takes a frame in an upset window that arrives whole as good, so a frame that should have carried the uninverted CRC but did not would be caught only where a case pins `damaged_frames`.
35. The target of 0.5 ns of core_clk setup slack on the committed seed is not met. Release 1.6 (fa74481) meets every clock and hold on all four seeds, with core_clk at 100.29, 106.24, 110.79 and 111.51 MHz on seeds 4, 1, 2 and 3, but the committed seed has only 0.029 ns (runs/release.md). Its worst core path on seed 4 runs in feed B's parser from the end-of-message flags through eight LUTs and a carry cell into the descriptor pop, 9.97 ns of which 7.64 ns is routing. Release 1.5 (9a551e2) missed core_clk on seeds 2 and 3 (85.46 and 95.31 MHz) with 0.498 ns on seed 4. Three whole-device runs were made, each with fixes for the worst paths of the one before (runs/closure_1_5.md). Run 1 is the release RTL. Run 2 (df2f2f8) missed core_clk on seeds 4 and 1 (94.30 and 96.25 MHz), and run 3 (0d25cf9) had 0.677 ns on seed 4 but missed on seeds 2 and 3 (95.30 and 97.56 MHz). The best figure of each seed is 107.26 MHz (+0.677 ns) on seed 4 in run 3, limited by the arbiter's order compare against the previous head (below_previous, 9.32 ns), and 106.24 (+0.587), 110.79 (+0.974) and 111.51 MHz (+1.032 ns) on seeds 1, 2 and 3 in run 1, limited by feed B's descriptor pop. Each fix shortened its own path, but the worst paths are 60 to 90% routing between cells of one unit that the placer spreads over a third of the die, and each netlist change moved core_clk on one seed by up to 25 MHz. Region constraints, the remedy for spread units, do not work with this nextpnr (known issue 11).
36. Closed. A subscriber receive clock that stopped during a core reset, or within about 1,030 core cycles before its end, let the port come up on its old in-band status for up to about 10 us after the reset. A port now shows no status and stays blocked after a core reset until its receive clock has toggled (runs/subscriber_clock_loss.md), and sublink_stop_before_core_reset and sublink_stop_during_core_reset fail on 497745d and pass on the fix. The feed lines never had the fault, because a core reset also resets their receive side. Left open: a port that comes up before its first toggle while its clock runs is not caught, the 870 ns toggle bound at 10 Mb/s is not tested alone, the link model takes a message whose port window crosses the start of a core reset as either sent or dropped, and where two heartbeat windows overlap it takes the later one. No planted bug covers the new lines.
37. A resynchronization needs a line whose own numbers went back, or a line that is live alone. While both lines are live, a line that jumps ahead and goes on from the jumped number never resynchronizes, which is what the format allows, and a restart of the numbers within one session, which the format forbids, resynchronizes only on the line that went back. RESYNC_TIMEOUT must exceed the lag between the lines, since a line left alone by the loss of a leader that leads by more, or both lines after a restart with such a lag, send lagging copies twice (runs/model.md). Review findings W3 to W5 are open. Every restart drops the messages that arrive before the count expires, counted as duplicates or stale and not in the gap log (W3). A jump that passes its CRC while the other line is live sends the other line's messages again under the jumped numbers (W4). A rejoining line can hold messages from before a restart of one session and have them taken in place of the new ones (W5). arb_resync_jump_silent_live shows review finding L7 at the pins, a jump on one line while the other is live and silent, and three more cases show the rule's other consequences (sim/tb/README.md, Resynchronization cases). No case places a take or live hold within two cycles of a head that went back, a live hold that clears the mark, or a rejoining line whose numbers go back. The testbench's reference model followed the replaced every-line rule until these cases, and the short cases passed with it because none of them reached the difference.
38. Closed. The parser out of context missed its 133 MHz bar at 130.96 MHz on seed 4, on the descriptor queue's read path, where Yosys had placed a bypass LUT behind the block RAM outputs for a read of the row being written. A fetch never reads that row, so the queue array now carries no_rw_check, with a simulation check in the parser that fires on such a read (runs/ooc_parser.md). The parser reached 146.48 MHz and the arbiter, with the went-back rule, 157.33 MHz in the stopped release run of f2a5ddd (runs/six_faults.md). The check fired on a copy whose write address followed the fetched slot, but the parser unit bench never fetches in the cycle of a write, so only the top-level cases exercise it, and how often they do was not counted.
39. `make model` checks the rejoin timer with the lone-line mark and the forgotten head in 12.7 and 62.1 million states, 160 s and 161 s with the verifiers' threads on 15 cores at a load average of 15 to 21 (runs/model.md, commit 8c74bc5), but with one thread the two models take 545 s and 1,366 s, beyond the 300 s limit of each, and two runs under load were killed at the limit, one at a load average of 71 and one on ffff488 beside CI, whose message model had 7.5 million states after 293 s. The same commit then passed on a quieter machine in 114 s and 83 s. CI does not run the models, and the release runs them on a machine shared with its other steps. The pipeline model has no restart run and no liveness property.
40. Closed. The behaviours that the specification and interface state and no testbench check held each have a case: qspi_address_wrap (the QSPI address wraps from 0xFFFFFC to 0), feed_false_carrier and sublink_false_carrier (false carrier leaves the in-band status as it was), preamble_rules (RX_ER on a 0x55 preamble byte, a foreign byte before the SFD, a preamble burst alone), flush_one_message (FLUSH_TIMEOUT 1 and 2), gap_messages_saturated (GAP_MESSAGES adds the saturated count, which the top-level check compares in every case), feed_link_down and feed_false_carrier (LINE_DOWN exactly 1 and 0) and latency_next_not_fit (the 1 us of a frame closed because the next message does not fit, which the latency check includes). RX_ERRORS and LINE_DOWN are still compared with the model only through the cases' expectations. False carrier is sent only in idle time at 1,000 Mb/s, a FLUSH_TIMEOUT from 3 up to the first message's beats also gives one message per frame and is not checked, and a frame closed by a message that does not fit is timed only on an idle port where neither an APPLY boundary nor the flush timeout could have closed it. A line that keeps receiving frames while its link is down, which a PHY does not do, is back up to one frame time after the 200 us, as the specification states, and no case shows it.
41. The rejoin timer ends a rejoin beside a live line that stays up and decides nothing, RESYNC_TIMEOUT + GAP_TIMEOUT + 3 core cycles after the later of that line's last decision and the rejoining line's first hand-over, and 2 cycles later when a flush reloads the held head just before (specification, Line arbitration; runs/rejoin_timer.md). Its weaknesses, from the review of the change (doc/design_review.rst, J1 to J12) and its tests, are these.
    - While it waits, the rejoining line flushes once its buffer is full, so at full rate nearly every message of the wait is lost, about 4,870 of 24 bytes at the reset value of 1 ms (J1). In arb_rejoin_silent_live, at one message every 8 us, 66 are flushed and declared a gap with the 20 lost on both lines. Taking the line at its flush point instead skipped a message that a live line lagging beyond the buffer still delivered, so RESYNC_TIMEOUT is best set a little above the largest lag.
    - A line that comes up first with no traffic makes the other line rejoin behind it and wait as long (J2). A message released by the timer leaves about RESYNC_TIMEOUT after its last byte, and copies queued behind the released run miss 1 us by up to about 5 us (J3). No counter or status tells an expiry apart from a loss on both lines, and heartbeats go on through the wait (J5).
    - A restart of the numbers within one session, which the format forbids, or a jump that passed its CRC, behind a live line that stays silent, still stops the output until the numbers climb past the expected one, because the other line is never marked (J4). Marking a line whose partner has decided nothing for RESYNC_TIMEOUT was tried and sent lagging copies twice in four unit bench cases.
    - arb_jump_then_line_rejoins is a listed known failure. Once B's traffic ends, the timer releases A's held jumped copies, and messages 40 to 49 go to every port a second time under the jumped numbers, the weakness of a jump that passes its CRC (W4, known issue 37).
    - The testbench's heartbeat number check counts a held message from its own arrival rather than its release, so a case with HEARTBEAT set fails on a heartbeat that starts during a timer hold, which the path-clear rule allows. Heartbeats around a timer release are checked only by the arbiter unit bench's path-clear check.
42. The repack keeps copies of its take flags and of fits for the frame registers, named with "stage" (take_if_opened_stage, take_if_joined_stage, fits_stage), and its comment says that synthesis keeps them apart. It does not: syn/synth.tcl keeps the flip-flop of the stage copy, and opt_merge folds the plain copy into it, so in the synthesized netlist of the release run fits and fits_stage are one flip-flop. The take flags were renamed by synthesis and were not traced. Both copies hold the same value, so only the placement that the split was meant to allow is lost.
43. The closure changes of release 1.6 were checked against the RTL before them by proofs where these closed and by bounded checks where they did not (runs/closure_1_5.md). The host's integrity priority is proved equal by Yosys equiv_induct on every cell and by an sby pdr proof of the outputs from a common zero state, and the repack's flush count by k-induction. The whole repack unit was compared only to 29 cycles, the arbiter's compares to 10 cycles and the parser's CRC change to 17 cycles, with the new CRC step matched to the old one on every lane setting and basis vector. Beyond those bounds the changes rest on the unit benches, the top-level cases and the planted bugs.
