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
| `make synth`, `make pack`, `make pnr`, `make bit` | synthesis, pack, place and route of the committed seed (4) with the timing check, bitstream |
| `make pnr-seeds` | seeds 1 to 4 side by side with the timing and crossing checks, the committed seed and one other must pass |
| `make ooc-all` | each core unit and MAC placed and routed alone on the committed seed |
| `make netlist-smoke`, `make icarus-4state` | the smoke case on the synthesized netlist, a four-state Icarus run of a netlist synthesized with the PHY reset hold shortened |
| `make release` | every full-size step from a clean checkout with an empty build folder, with its record in runs/release.md |

build/ may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

## Pinout

The pin and bank plan was frozen at commit 6e416e6. constraints/mdf.lpf is checked against the CABGA554 package database and the top-level ports by `make check-pins`.

## Status

Release 1.1 is commit de27204. It adds a per-port message-type mask (specification, Message-type mask, and interface, TYPE_PORTS) to release 1.0 on the same pins, banks, I/O types and clocks, with no change under constraints/. Every figure below comes from its release run, `make release` from a clean checkout with an empty build folder (runs/release.md, 65 minutes), unless another run is named, and every one of its 17 steps passed. The commits after it change run records and documents only. Its RTL, constraints and synthesis and place-and-route settings are those of 4447a4f, whose release run passed all 17 steps with the same figures (runs/release.md at commit a561202), as did a run of a561202 on a new machine of the same kind (its record differed from that of 4447a4f in run times alone and was not kept). The commits from 4447a4f to de27204 add checks of the mask to the unit benches and the top-level testbench, make the planted-bug check run the unchanged tree first, and correct two figures of the specification that those checks found the RTL did not have (runs/type_mask.md, Checks added after the release of 4447a4f). An earlier release 1.1 commit, a73a14b, also passed all 17 steps (its record is runs/release.md at commit 0d86928), but a review of the mask as built then found one serious fault and three minor ones, which 4447a4f fixes (doc/design_review.rst, rows N1 to N4). The closure and growth runs that led to the release are in runs/type_mask.md.

Release 1.0 was commit 5ae60a8, whose release run passed all 17 steps (runs/release_1_0.md).

| item | state | figure, run |
|---|---|---|
| pin and bank plan, frozen | met | 137 port bits, 22 of 22 pin check cases, constraints/ unchanged since release 1.0 |
| A/B arbitration models | met | both models run with no error (runs/model.md) |
| short testbench cases and unit testbenches | met | 69 cases passed, 0 failed (63 short and 6 full-length), and 6 unit benches passed |
| full-length cases: rates, ring margin, statistics of every instrument | met | 6 of 6 passed. 4.93 million 24-byte messages per second on each line and each of 8 ports with every mask at its reset value, no drops; full_mask_every_port at full rate with a selective mask on every port, every message checked against the model; the worst mix of lengths 11.3 ms past the ring margin with no drops |
| message-type mask: pass or remove each of 256 types per port, switched at the APPLY boundary | met in simulation | mask_flip_restart (every port flips under full-rate traffic, first message under the new mask is number 1), mask_only_port_filters, mask_pass_none, mask_write_race, mask_cut_lock_loss, mask_copies_readback, mask_write_then_apply, mask_refused_after_reset, mask_burst_after_reset_0, _110 and _220 (64-word TYPE_PORTS bursts 0 to 320 ns after a core reset under full-rate traffic, no drops); lookup, host, repack, arbiter and copy engine unit benches, the host bench through the 7-cycle hold after an APPLY, the lookup bench with every TYPE_PORTS word raced by runs of up to four lookups held to its time and one cycle per wait, and every TYPE_PORTS word of every case timed from the QSPI side (worst 16 core cycles against 23) |
| lookup and each repack unit grow by less than a tenth | met | lookup 1,846 to 1,941 LUTs (+5.1%), 2,477 to 2,614 flip-flops (+5.5%), one more EBR (51); each repack unit 3,591 to 3,685 LUTs (+2.6%), 2,836 to 2,912 flip-flops (+2.7%) (out-of-context synthesis against release 1.0, runs/type_mask.md) |
| APPLY: header, limits, restart and mask at one boundary within 200 core cycles | met in simulation | 21 to 25 cycles in the top-level cases; derived bound 162 cycles, unchanged by the switch hold after a type table write (specification, APPLY boundary) |
| a message looked up before a TYPE_PORTS write never meets the next boundary | met in simulation | every case asserts it; closest case mask_write_then_apply, 41 cycles from lookup to landing against 117 from the table write to the boundary (`make sim` on 754c245, same RTL); the copy engine bench drives the full queue, 102 cycles from type read to decision against a switch hold of 114 |
| PHY resets held from configuration and through a PLL lock loss | met in simulation | phy_reset_lock_loss and phy_reset_groups pass, four-state run shows every PHY reset asserted from time zero (runs/resets.md) |
| 1 us limit on frames completed by a message | met in simulation | 968 ns worst with a held message (s1_filler_copy), 558 ns without a hold (full_table_line_rate), as in release 1.0, so the mask adds no cycle; full_mask_every_port 502 ns |
| line coverage of rtl/ | met | 97.1%, 2,379 of 2,449 lines, over every case |
| planted bugs | met | 15 of 15 caught, M007 to M012 drawn over the lines changed since release 1.0 (`scripts/mutate.py draw --since 5ae60a8`), M013 to M015 over those of the mask fixes (`--since 9b6e8c9`) |
| whole design synthesized, placed and routed | met | 46,523 LUT4 with carry cells (50,007 of 83,640 logic cells after packing), 39,002 flip-flops, 125 of 208 block RAMs, 15 global clocks; placement in runs/placement_seed4.png and doc/floorplan.rst |
| every clock met on the full device, hold too, committed seed and one other | met on all four seeds | core_clk 101.84 MHz on seed 4 (committed), 103.61, 105.76 and 107.19 MHz on seeds 1 to 3, against 100. Every other clock and hold met on all four seeds, tx_clk 128.53 to 136.54 MHz against 125 |
| every clock crossing listed, synchronized and bounded in the routed delays | met | 27 of 27 crossing rows within their bounds on all four seeds (doc/clocks_resets.rst, scripts/cdc_check.py) |
| units out of context a third above their clocks | met | on seed 4: lookup 166.56, parser 144.26, arbiter 150.83, host registers 193.20, repack 148.48 and 178.79 on tx_clk, TX MAC 210.97, RX MAC 213.13 and 211.46 MHz against 133 and 166 |
| external interfaces budgeted | met, with assumed figures marked | doc/io_timing.rst, routed figures from seed 4 of the release 1.0 run, not redone for release 1.1 (known issue 1) |
| smoke case on the synthesized netlist | met | passed, 18.1 min |
| four-state Icarus run, no unknown control output after reset | met | 1,000 samples of 32 control outputs known after reset, every PHY reset held from time zero until 63,420 ns (hold shortened to 2^9 cycles in that netlist) |
| bitstream packs | met | ecppack --compress on seed 4, 1,391,819 bytes (not kept) |
| CI from a clean clone with an empty HOME | met | .ci/run from a fresh clone of de27204 with an empty HOME on this kind of machine, 16 min 29 s beside the release run: 58 flow self-tests, 22 pin cases, 63 short cases, 6 unit benches, pack, 15 of 15 planted bugs, each planted-bug check first passing on the unchanged tree (9 min 23 s alone at 0d86928) |

## Known issues

Missed targets, failing checks and unbuilt parts, with the reason for each.

1. The I/O budgets (doc/io_timing.rst) rest on assumed figures where neither a document nor a tool gives one. nextpnr models the global clock network with no delay, so clock insertion (2.5 to 3.5 ns) and the skew between global clocks stay assumed, and the feed receive window closes with about 50 ps a side at the reset count of 45 taps on a 25 ps tap that is also assumed. The host can now move the taps per line (FEED_RX_DELAY) and centre a board from the FCS and RX error counters. The DELAYF control convention and the PLL phase convention come from public descriptions of the cell and from Project Trellis (ecppll), because the vendor's sysCLOCK guide was not reachable, and none is confirmed on a board. The delay from the QSPI tristate register's asynchronous set to its output has no database value, so the release of the data pins at CS_N high is not bounded.
2. Use is above the plan's estimates in each repack unit (about 3,600 LUTs against 1,500, and 6 block RAMs against 3, the transmit RAMs in 18-bit halves so that every bit is read through the output register) and in the host bus (about 4,400 flip-flops, many of them the copies that keep its settings local to each unit). The template areas of the APPLY boundary added about 600 LUTs and 450 flip-flops to each repack unit, most of it an end slot and compare for each of the 35 areas. A queue of areas in switch order in LUT RAM with one compare at its head now replaces them (review finding B4) and saves 296 LUTs with carry cells and 237 flip-flops per unit out of context, about half of what the areas added, because the free-area search and the busy flags stay (runs/ooc_repack.md, Area queue and UDP fold). The message-type mask with its fixes added about 95 LUTs and 75 flip-flops to each repack unit and 95 LUTs, 140 flip-flops and one EBR to the lookup (runs/type_mask.md). The whole design, 46,523 LUTs with carry cells, stays below the 48,000 LUT estimate, and the floorplan's region budget was not checked again.
3. After a core reset both feed lines walk their receive taps back from 45 at once, for up to 662 cycles, so with counts far from 45 a message hit on both lines is lost as a gap (review finding C5).
4. A 1 us stop of the reference clock stretches the link monitor's frequency window, and both feed lines are reset for another 100 us about 72 us later.
5. A line that rejoins ahead of the live line at full rate with 24-byte messages flushes one message per gap timeout and takes long to become live (85 messages in case b_clock_fail_rejoin). No message is lost.
6. Two message errors in one packet, one on each line, lose every message after the later one (review finding S7), because it needs two errors in one packet.
7. GAP_TIMEOUT 0 acts as 1. A read burst prefetches the word after its last, so a burst ending just before a _HI register latches its _LO half again. A write cut by a core reset may take effect in part, and is reported lost. A message dropped for buffer space whose CRC fails is counted in both BUFFER_DROPS and MSG_CRC_ERRORS.
8. The RX MAC counts a frame without SFD or of four bytes or fewer in RX_ERRORS through a status word of its own, but not when its FIFO is completely full, and a burst of preamble alone is not counted.
9. The testbench reads internal nets of mdf_top (the resets, the PLL LOCK output, line_up, the statistics update input, the arbiter's class bits and head_valid, the DELAYF taps, the FEED_RX_DELAY register, the host's APPLY write, each repack unit's slot counts, apply_boundary pulse and landing register, and the lookup's request and type table write strobe) for timing and assertions, so the netlist build runs the smoke case only. It checks latency only on frames completed on an idle port, shows at most 100 ppm of the 200 ppm clock offset and models the DELAYF taps as an ideal 25 ps delay. It follows port and UNIT_* settings through APPLY, but a case that changes the feed groups or ports fails, and the drops of a port disabled during traffic are not predicted.
10. The transmit reset alone cannot be reached from the pins and is tested in the repack unit bench. A transmit start in the first cycle after it cannot occur, because the queues are emptied and the transmit side waits for the flush handshake, so only a message taken in the first core cycle is tested.
11. Region constraints are not used. With nextpnr-ecp5 0.11.1 both placers finish a bound placement but leave hundreds of cells outside their regions, and the bound placements were not faster (runs/floorplan_regions.md). The full runs are unbound, and doc/floorplan.rst lists the spans of the closing run against the planned regions.
12. The committed seed closes core_clk with 0.181 ns to spare (101.84 MHz) in the release 1.1 run, against 0.286 ns at a73a14b and 0.009 ns in release 1.0. Neither change of the mask fixes is on the worst paths, which move with the placement. The worst core path of seeds 2 and 4 runs in port 4 from the UDP checksum fold through nine LUTs of the header write data to the header RAM's input register, 9.45 and 9.82 ns of which 7.12 and 7.28 ns is routing, and that of seeds 1 and 3 in a feed parser, 9.65 and 9.33 ns. The TX reset copies pass through a stage each, which adds a tx_clk edge to the release of the TX reset. On seed 4 the worst tx_clk path is still the route from the synchronizer beside the PLL to port 7's stage, 6.51 ns from (18,12) to (91,71), with 0.676 ns to spare. Release 1.2 computes the UDP fold a stage earlier, replaces the area compares by a queue and shortens the parser's cut logic, with no cycle added. At de27cb1, before the heartbeat and the per-side TX reset synchronizers, core_clk has 0.839, 0.375, 0.979 and 0.759 ns to spare on seeds 4, 1, 2 and 3, and tx_clk 1.250, 0.756, 0.428 and 1.020 ns, so the 0.5 ns target of release 1.2 holds on seed 4 and two others for both clocks. The UDP fold is no longer a worst path. Seed 1's worst core path is still in a feed parser, and the template builder's sums lead on seeds 3 and 4. An earlier run of eb6bb22 had tx_clk below 0.5 ns on three seeds with the same transmit logic, so the transmit margin rests on the placement (runs/pnr_closure.md, Release 1.2 margin).
13. The PHY reset hold of 10.49 ms rests on the data sheet of one PHY, read as quoted in public sources and not in the data sheet itself (specification, section PHY resets), and covers its 10 ms only when the PHY supplies are stable by the end of configuration. No board has confirmed it. The release netlist holds the PHYs longer than any netlist run lasts, so the smoke case on it sees them held throughout, and the four-state run reads a second netlist synthesized with a hold of 2^9 cycles, which differs in the hold counter alone. The testbench's MDIO PHY stands for every PHY of its bus, so a reset of any group on a bus clears every register of that bus.
14. After a sequence restart NEXT_SEQ keeps the old count until the first message for the port after the boundary (review finding B2). The interface states it. Loading the count at the switch would remove it.
15. The top-level testbench pairs each APPLY write with the first boundary of the port at or after it, which is too early for an APPLY that arrives during a template build and waits for the next one (review finding B3). From the pins two APPLY writes are at least 68 core cycles apart and a build takes about 21, so only the build that follows a core reset can be running, and no case writes APPLY then. The repack unit bench pairs every APPLY with its own build.
16. After host_reset_n every port uses copy 0 of the type table with whatever it last held, since the table keeps its content over sys_rst and PORT_CONTROL bit 1 resets to 0 (review finding M3). The interface gives the start-up order that rewrites it. After a core reset each port counts as waiting for an APPLY for about 20 cycles while it builds its first template, so a TYPE_PORTS write then is refused with HOST_ERROR bit 3 and must be repeated (review finding M2), as mask_refused_after_reset shows.
17. No top-level case has a TYPE_PORTS write refused because an APPLY has not reached its boundary, since a write in a transfer of its own reaches the core at least 70 cycles after the APPLY, while the boundary comes 21 to 25 cycles after it. From the pins the refusal is reached only while the ports build their first template after a core reset, in mask_refused_after_reset, which catches planted bug M011 (the busy flags held at 0 where mdf_top registers them for the host). The host's 7-cycle hold after an APPLY is checked in the host unit bench alone, which decodes a TYPE_PORTS write 3 to 17 cycles after the APPLY write. Cycles 1 and 2 cannot be reached there either, because the host registers take one access at a time, so a hold that also covered cycle 1 would pass.
18. Near a mask flip the top-level testbench takes a message within about 0.9 us of the boundary at the pins as optional under both masks, so a port that applied a new mask one message early or late without a restart could pass a top-level case. With a restart the numbering fixes the boundary, and the repack unit bench checks the switch to the cycle.
19. A TYPE_PORTS write takes 15 core cycles from the QSPI side, a read or a write carried out as a read 13, and each one more for each lookup that its read or its write waits for. The specification bounds the waits at 4 per step by the copy engine's queue of four messages, so a word is done within 23 cycles against the 24 before the next word, which holds for a run of lookups in which no message is released. The top-level testbench times every word against these figures, but no case at the pins makes a word wait for more than one lookup, and the worst word there takes 16 cycles. The lookup unit bench drives runs of up to four lookups and holds every word to its time with no wait plus one cycle per wait, worst 15 cycles from the strobe to done against 7 with none. Runs of four are therefore checked in the lookup alone, and the length of a run under real traffic rests on the specification's argument. Longer runs add one cycle per wait (runs of eight gave 20 cycles from the strobe to done).
