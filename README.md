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
| `make pnr-seeds` | seeds 1 to 4 side by side, the committed seed and one other must pass |
| `make ooc-all` | each core unit and MAC placed and routed alone |
| `make netlist-smoke`, `make icarus-4state` | the smoke case on the synthesized netlist, a four-state Icarus run of it |
| `make release` | everything above from a clean checkout, with a summary in runs/ |

build/ may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

## Pinout

The pin and bank plan was frozen at commit 6e416e6. constraints/mdf.lpf is checked against the CABGA554 package database and the top-level ports by `make check-pins`.

## Status

Figures come from the runs named in runs/, on the commits given there (the latest is 7c5f27b). What is met and what is open:

| item | state | figure, run |
|---|---|---|
| pin and bank plan, frozen | met | 137 port bits, 22 of 22 pin check cases (`make check-pins`) |
| A/B arbitration models | met | 3.76 million and 23.1 million states, 28 s and 44 s, no error, at ca19ec7 (runs/model.md) |
| short testbench cases against the reference model | met | 41 passed, 0 failed (`make sim`), plus 6 unit testbenches (`make unit`) |
| rates at full length | met | 4.93 million messages/s on each line and each of 8 ports with 24-byte messages, no drops (runs/coverage.md) |
| 1 us limit on frames completed by a message | met in simulation | 961 ns worst with a held message (s1_filler_copy), 402 ns without a hold (runs/coverage.md) |
| line coverage of rtl/ | met | 96.8%, 2,010 of 2,077 lines, at 7c5f27b (runs/coverage.md) |
| planted bugs | met | 6 of 6 caught (`make mutation-check`, in CI at 112a75d) |
| whole design synthesized, placed and routed | met | 42,831 of 83,640 logic cells, 31,665 flip-flops, 115 of 208 block RAMs, 15 global clocks (runs/pnr_seeds.md), floorplan in doc/floorplan.rst |
| every clock met on the full device, hold too, on four seeds | not met | core_clk 89.81 to 94.55 MHz against 100 on seeds 1 to 4, every other clock and hold met (runs/pnr_seeds.md) |
| units out of context at a third above their clocks | partly met | see known issues |
| smoke case on the synthesized netlist, four-state run with no unknown control output | met | both at 7c5f27b (runs/netlist_runs.md) |
| CI from a clean clone with an empty HOME | met | 17 min 29 s at 112a75d |

## Known issues

Missed targets, failing checks and unbuilt parts, with the reason for each.

1. core_clk misses 100 MHz on the full device, at best 94.55 MHz (seed 4 of commit 7c5f27b, runs/pnr_seeds.md), and on every one of the four seeds (89.81 to 94.55 MHz), so the sign-off rule of the committed seed and one other is not met. Every other clock passes on all four seeds with hold clean, tx_clk at 128.87 to 147.23 MHz. Three fixes were tried: per-unit reset copies, a registered copy engine in the arbiter, and the reset copies as separate flip-flops, which took core_clk from 73.8 through 84.4 to 94.55 MHz. The remaining worst paths are long routes inside units that the placer spread across the die (the repack's first-beat decision, the host settings into each repack, the link monitor), and the next steps are region constraints, registered settings at each port and a two-cycle first-beat decision.
2. Out-of-context targets of a third above the clock. The arbiter reaches 125.4, 145.0, 132.5 and 144.5 MHz on seeds 1 to 4 against 133 (its decision logic is the limit). The transmit side of a repack reaches 155.2 to 165.0 MHz against 166, limited by the block RAM clock-to-output, because Yosys maps DP16KD without its output register. The parser passes all four seeds with as little as 0.08 ns of slack. The lookup, the RX MAC and the repack core side pass.
3. The RGMII receive budget closes with about 50 ps per side on assumed figures (clock network delay, DELAYG tap of 25 ps), and no timer checks the RGMII windows (doc/io_timing.rst). The PLL phase settings assume that CPHASE = DIV - 1 is zero phase, and the simulation model makes the same assumption, so simulation cannot catch it.
4. The clock crossings are listed and synchronized (doc/clocks_resets.rst), but their routed delays are not yet checked against their bounds by any script.
5. LUT use is above the estimates in the host bus (about 4,800 against 2,500, mostly the flat read multiplexer over the counters), in each repack unit (about 3,190 against 1,500) and in the link monitor (about 600 against 500). The whole design stays below the 48,000 estimate.
6. FLUSH_TIMEOUT resets to 1,000 cycles, below the 1,197-cycle fill time of a full frame at full load of 24-byte messages, so with the reset value a port falls 1.1% behind and drops about 1% of messages after its ring margin is used. The host must set at least 1,200 cycles for drop-free full load.
7. The power-on reset lasts 41 us, shorter than typical PHYs need, so the board or the BMC (through PHY_RESET) must hold the PHYs longer. QSPI read data has about 0.55 ns of margin at 25 MHz.
8. A 1 us stop of the reference clock stretches the link monitor's frequency window, and both feed lines are reset for another 100 us about 72 us later.
9. A line that rejoins ahead of the live line at full rate with 24-byte messages flushes one message per gap timeout and takes long to become live (85 messages in case b_clock_fail_rejoin). No message is lost.
10. Two message errors in one packet, one on each line, lose every message after the later one (review finding S7). This is left as is because it needs two errors in one packet.
11. GAP_TIMEOUT 0 acts as 1. A read burst prefetches the word after its last, so a burst ending just before a _HI register latches its _LO half again. A write cut by a core reset may take effect in part, and is reported lost. A message dropped for buffer space whose CRC fails is counted in both BUFFER_DROPS and MSG_CRC_ERRORS.
12. The testbench reads five internal nets of mdf_top (sys_rst, core_rst, tx_rst, feed_rx_rst, line_up) to time reset-boundary accesses. It checks statistics for the first 16 instruments only, latency only on frames completed on an idle port, and full runs cover 2 to 4 ms of traffic, short of the 8.5 ms after which the worst packing loss would exhaust a ring.
13. The transmit reset alone is not reachable from the pins, so it is tested only together with the core reset.
14. `make bit` packs a bitstream only after a run meets timing, so it has not run on the full design. ecppack --compress was run by hand on the routed configuration of seed 4 (runs/pnr_seeds.md) and packed it into a 1.2 MB bitstream in 6 s. A release run (`make release`) from a clean checkout has not been run as one target, and its steps were run one by one as recorded in runs/.
