# Out-of-context timing of one repack port

One `mdf_repack` instance was placed and routed alone, with its transmit MAC, its header RAM and the four lanes of its payload ring. The core clock was constrained to 133 MHz and the transmit clock to 166 MHz, a third above their running frequencies.

The current figures come from commit 8644552, synthesized once by `make ooc-mdf_repack` and placed and routed on seeds 1 to 4 by hand from the same netlist.

```
make ooc-mdf_repack
OOC_CLOCKS="clk=133 tx_clk=166" syn/pnr.sh $out/seed$seed --85k --package CABGA554 --speed 7 --out-of-context \
  --placer static --json build/ooc/mdf_repack/mdf_repack.json --pre-pack syn/ooc_clocks.py --seed $seed
python3 scripts/timing_check.py --clock clk=133 --clock tx_clk=166 $out/seed$seed
```

At commit 8644552 the make target passed no `--seed`, and nextpnr's default does not place like `--seed 1`, so that make run is listed as a fifth placement. The make target now passes `--seed 1`.

## Heartbeat held while the transmit side is busy

A port started a heartbeat 100 x HEARTBEAT cycles after a close even while the closed frame was still queued or on the wire, so heartbeats and frames queued up behind each other. The heartbeat count is now held while any closed frame or heartbeat is in the close stages, in the queue or on TX_EN. The transmit MAC drives a `sending` level from a flop of its own, which crosses into core_clk through two flops (`sending_sync`), and one register, `transmit_busy`, collects it with the close stages and the compare of the slot write and read pointers. The hold enters the interval count and the arming register only, not the start itself, so the take flags and `slots_full` keep their depth. Both runs are `make ooc-mdf_repack` on seed 4 on the same machine, before at 5f8a235 from a copy outside the repository and after at 1b826dd.

| figure | before (5f8a235) | after (1b826dd) |
|---|---|---|
| clk, against 133 MHz | 149.48 | 148.28 |
| tx_clk, against 166 MHz | 203.00 | 191.90 |
| hold | pass | pass |
| LUT4, a CCU2C counted as two | 4,008 | 4,012 |
| flip-flops | 3,101 | 3,105 |

The release 1.3 run gave 146.33 and 208.94 MHz for the same 5f8a235 netlist. The worst core path moved from the template builder (`written_step` into `build_ip_sum`, 6.69 ns) to the area queue (`queue_read` into `head_reached`, 6.74 ns, 4.37 ns of it routing), and the worst transmit path is the MAC's flush state into its sequencer (5.21 ns, 3.50 ns of it routing). Neither touches the new flops, which add four flip-flops and four LUTs.

## Integrity checks (release 1.3)

Each port now numbers and drops table errors and messages whose active type copy failed (TABLE_DROPS), writes an even parity bit for each byte of every template word, and checks the template words of each header that the TX MAC sends. The table flags are decoded in front of the landing register into three flag pairs, so the first-beat decision keeps its depth. The word check sits behind the block RAM output register in tx_clk, and the failing words of a header cross to the core clock as one held word with a toggle. The core side reports them one per cycle and starts a repair build when they belong to the current template. Every run below is `make ooc-mdf_repack` on seed 4. The "before" run is aaf49b8 on the same machine, which gave 146.58 and 181.03 MHz where the figures quoted for the release 1.2 netlist were 141.70 and 184.95.

The first full version failed the core clock on seed 4. The new term in the build start, the pending repair, put one more LUT in front of the build CRC, whose preset at the build start synthesis had folded into the CRC terms:

```
Info:   clk-to-q  0.46  0.46 Source build_done_LUT4_Z_D_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  3.48 Source build_settings_LUT4_Z.F
Info:    routing  1.86  6.51 Net free_index_..._LUT4_A_Z[1] (61,55) -> (83,56)
Info:      setup  0.00  8.04 Source seq_crc_LUT4_D_B_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 6.33 ns routing                                   124.35 MHz
```

The names are the ones synthesis made up. The source is a flop of the free-area search and the sink one of the 16 build CRC flops, found from their source lines in the netlist. The CRC is now preset in every cycle without a build, so the build start no longer reaches it. Seeds 1 and 2 of the failing netlist had passed at 150.08 and 142.19 MHz.

Synthesis also renamed the crossing registers after the logic that reads them, so no row of the crossing table could have named them. They are now kept (`(* keep *)`) and reach the routed netlist as `template_fault_toggle`, `template_fault_words`, `template_fault_area`, `fault_rows` and `fault_area`. scripts/cdc_check.py, run on the routed out-of-context netlist with a scratch table of the repack's own crossings, matched all 22 paths of the new bundle with a spread of 3.22 ns against the 8 ns bound. With the row left out of that table it failed on 15 unmatched crossings.

| RTL | clk | tx_clk | worst core path |
|---|---|---|---|
| aaf49b8, before | 146.58 | 181.03 | |
| 8264e51, table drops | 147.06 | 182.82 | |
| template words, first version | 124.35 FAIL | 184.30 | build start into the build CRC, 8.04 ns |
| 4cb4b09, CRC preset between builds | 144.89 | 178.16 | first-beat decision through `close_now`, 6.90 ns |
| 317111d, crossing registers kept | 148.81 | 184.91 | template builder into `build_udp_sum`, 6.72 ns |

Figures are in MHz against 133 (clk) and 166 (tx_clk), and hold passes on every run. The netlists of aaf49b8 and 317111d placed by hand on seeds 1 to 3 gave:

| seed | clk before | clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| 1 | 148.65 | 150.72 | 180.96 | 184.47 |
| 2 | 138.29 | 142.67 | 175.87 | 155.59 FAIL |
| 3 | 147.47 | 142.69 | 166.67 | 180.12 |

Seed 2 misses the transmit clock on the MAC field lookup, from `read_field` through six LUTs into `field_byte` (6.43 ns), the path that failed seed 4 of release 1.2 and which this change does not touch. `make ooc-mdf_tx_mac` gives 204.37 MHz against 199.60 before.

| resource, from the synthesis statistics | before (aaf49b8) | after (317111d) |
|---|---|---|
| LUT4 | 2,835 | 2,952 |
| CCU2C | 475 | 499 |
| LUT4 with carry cells | 3,785 | 3,950 (+4.4%) |
| TRELLIS_FF | 2,899 | 3,020 (+4.2%) |
| TRELLIS_COMB after packing | 4,087 | 4,260 |
| DP16KD | 6 | 6 |

The table drops take 38 flip-flops, most of them TABLE_DROPS. The template check takes 45 flip-flops in the TX MAC and 38 on the core side, where clearing the lowest pending word takes the 8 new carry cells.

### Latency

No cycle was added on the message path. The repack unit bench passes and gives 128.0 to 136.0 ns from the first beat to `tx_en`, as before. The top-level cases (`make sim` of this branch, whose copy engine still drives both new bus flags low) passed 76 of 76, with s1_filler_copy at 968 ns and r7_gap_lag_above and r7_gap_lag_below at 431 ns.

### Not checked

- mdf_top does not yet connect `template_report` or the ninth counter, so `make lint` fails on this branch (PINMISSING, WIDTHEXPAND), and a whole-design synthesis would remove the template check. The full design was not placed and routed.
- The crossing table has no row for the template fault bundle yet, and the row must come with the wiring in mdf_top, or the check fails on an empty row.
- The new behaviour was checked only by a scratch bench outside the repository, which drives table flags, flips header RAM bits and checks the counters, reports, repairs and frames. The repack unit bench drives both flags low and flips no bit.

## Header slot check, rebuild and settle hold (release 1.3)

These changes follow the specification after the review of the integrity checks.

- Slot word 3 bits 3 and 2 now hold the even parity of the IPv4 total length (word 2 [19:4]) and of the area (word 2 [3:0] with word 3 [1:0]). The close pipeline takes both from registers that hold still from stage 2 to the last word. The TX MAC checks them when slot word 3 arrives, with the fourth preamble octet. A failing slot drops `tx_en` after three octets of preamble, so the frame has no SFD and no receiver takes it, and the slot number goes to the core side with a toggle. Six transmit cycles later the MAC leaves FLUSH_DONE as on a core reset, and the port empties its queues through the flush handshake. The core side reports the slot on `slot_report` (memory 5, header RAM row of word 3).
- A TX reset clears a fault toggle in the same instant as it raises the flush request, and either synchronizer can resolve a cycle before the other. A toggle change is therefore taken only when no flush is seen in its cycle or the next, for the template toggle as well, and the six cycles keep a real slot fault ahead of its own flush.
- Every build takes the applied settings. With no APPLY on its way they are those of the current template, and a repair that finds an APPLY waiting is that APPLY's build with its restart. An APPLY that arrives during a repair build waits for the next build, as during any build.
- A switch is held only when it flips the mask copy, and only for writes whose flag the port saw up to its APPLY's arrival plus the flag latency. The hold no longer applies to a repair without an APPLY, nor to an APPLY that keeps the copy.

The settle window comes from the staging of mdf_top and the host registers, counted from the APPLY write in cycle 0:

| event | cycle |
|---|---|
| `apply_ports` leaves the host registers | 1 |
| `apply_seen` in the port (arrival A) | 2 |
| host refuses writes of the port's bits | 2 to 8, then while the port is busy |
| `types_we` of the last write that can change the port's bit | W <= 1 |
| `types_recent` at the lookup, at mdf_top's stage, `types_hold` in the port | W + 1, W + 2, W + 3 |

The port therefore loads its count of 110 while `types_hold` is high up to A + 2 (cycle 4), and stops loading until the switch of the last APPLY waiting. The hold ends when the count runs out or `types_hold` drops. For a write in cycle 1 the first decision under the new copy comes in cycle 116, 115 cycles after the write (the specification asks for 114), and a held switch comes at most 114 cycles after A. The unit bench measured 115 cycles from the APPLY to the boundary under a flag that stayed high for 300 cycles, where release 1.2 would have held it for all 300.

### Timing

Every run below is `make ooc-mdf_repack` on seed 4. The "before" run is 2fd0560.

| RTL | clk | tx_clk | worst path |
|---|---|---|---|
| 2fd0560, before | 148.81 | 184.91 | template builder into `build_udp_sum`, 6.72 ns |
| all three changes, first version (not committed) | 152.02 | 178.60 | |
| 4e93926, the slot stop in the sequencer | 143.25 | 155.40 FAIL | MAC sequencer, 6.43 ns |
| c0c53c3, the output held low instead | 144.70 | 214.50 | |
| 65384b4, one flag for template words 0 to 13 | 140.13 | 205.63 | |
| f9aebc4 | 138.68 | 177.90 | close pipeline CRC into `udp_fields`, 7.21 ns |

Figures are in MHz against 133 (clk) and 166 (tx_clk), and hold passes on every run. At 4e93926 a failing slot also stopped the sequencer, which put a term in front of every sequencer register. The first version had the same stop and passed at 178.60 MHz, so placement had a share in the failure. The path runs through a carry chain and five LUTs into a sequencer register, whose names synthesis made up:

```
Info:   clk-to-q  0.46  0.46 Source tx_mac.no_payload_LUT4_D_1_Z_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  6.43 Source tx_mac.flush_request_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 4.73 ns routing                                   155.40 MHz
```

The MAC now lets the sequencer run on for the six cycles and holds only `tx_en` and `tx_data` low. In those cycles the frame reaches neither the end of its header nor its payload, so no pointer moves and no template fault is handed over. At c0c53c3 seed 1 gave 167.03 MHz on tx_clk, from the template word flags through a 14-input OR into the enable of the fault handover (5.99 ns). One flag now records whether any of words 0 to 13 failed.

The netlists of 2fd0560 and f9aebc4 placed by hand on seeds 1 to 3 gave:

| seed | clk before | clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| 1 | 150.72 | 148.50 | 184.47 | 196.46 |
| 2 | 142.67 | 152.88 | 155.59 FAIL | 185.29 |
| 3 | 142.69 | 141.58 | 180.12 | 184.33 |

Seed 2 had missed the transmit clock on the MAC field lookup. The field bytes are now shifted out of a register loaded from the slot words (runs/ooc_tx_mac.md), and the worst transmit path of every seed is in the MAC sequencer or the slot parity behind the header RAM output. The core clock moves by placement alone, since the paths that set it (close pipeline, template builder, first-beat decision) did not change.

| resource, from the synthesis statistics | before (2fd0560) | after (f9aebc4) |
|---|---|---|
| LUT4 | 2,952 | 2,994 |
| CCU2C | 499 | 503 |
| TRELLIS_FF | 3,020 | 3,100 (+2.6%) |
| TRELLIS_COMB after packing | 4,260 | 4,316 |
| DP16KD | 6 | 6 |

The MAC takes 50 of the new flip-flops (the field shift register replaces the slot words, and the slot check and its stop), the settle count and window 11, and the slot report and parities the rest.

scripts/cdc_check.py, run on the routed netlists of seeds 1 to 4 with a scratch table of the repack's own crossings, matched the new bundle of the slot toggle and the held slot number (6 paths, at most 0.33 ns against 8 ns) and the template bundle (22 paths, at most 3.57 ns). Without the slot row it fails on 6 unmatched crossings.

### Verification

The repack unit bench passes, with 128.0 to 136.0 ns from the first beat to `tx_en` as before, a ring read margin of 601.9 ns and 116 cycles at worst from an APPLY to its boundary. Its switch checks stood for the release 1.2 rule, which the specification dropped, and now check the new one. A boundary that flips the copy must come at least 113 cycles after the last flag the port saw up to two cycles after its APPLY, or after the flag dropped. Twelve directed APPLYs under a high flag check that one keeping the copy switches at once, one flipping it waits for the flag, and one under a stream of flags switches within 116 cycles. Copies of the RTL outside the repository with the flip condition removed, with no hold, with `types_hold` stuck at 0 in the switch condition (planted fault M013 at its rewritten line) or with the window never closed fail these checks, and one with the two bytes of the IPv4 checksum field swapped in the MAC fails on the IPv4 header checksum.

A scratch bench outside the repository checks the slot parity of every slot written, six single-bit flips of queued slots (length, area and check bits, and the IPv4 checksum, which is not checked), a failing heartbeat slot, a TX reset with the toggle set, a rebuild under a high flag, a fault during a held APPLY with restart, an APPLY during a repair, ten settle cases and the first build after a core reset. Each failing slot gave one report with the right row, three octets of preamble on the pins, two of the four queued frames sent, FRAMES and MESSAGES counted for all four and one DROPS_DOWN for the message that arrived during the flush. Ten broken copies each failed it: a window one cycle short, no flip condition, constant check bits at the writer, the MAC check off, the flush request without its delay (the report was lost), a repair held by the flag, the repair request kept after an APPLY's switch, a window that never closes, no flush gate on the slot toggle, and no output hold after a failing slot.

### Not checked

- mdf_top on this branch does not connect `slot_report`, so `make lint` fails here, and the whole design was not synthesized or placed with these changes. The top-level cases were not run.
- The crossing row for the slot bundle must come into the crossing table with the wiring in mdf_top.
- That a receiving PHY and NIC discard three preamble octets without an SFD is assumed, not tested on hardware.
- The settle window and the count of 110 hold only for mdf_top's single register on `types_recent` and the host registers' `apply_ports` timing. Another stage on either path needs them derived again.

## Heartbeat

Each port now sends a heartbeat after its HEARTBEAT interval of silence. The unit gains an interval count, a start that enters the frame close pipeline as a close with no message, the HEARTBEATS counter, the `path_clear` input with two registers of its own, and a padded path without payload in the TX MAC (runs/ooc_tx_mac.md). Every run below is `make ooc-mdf_repack` on the committed seed 4. The "before" run is commit 4f6af17 on the same machine, which gave 149.37 and 174.86 MHz where the release 1.1 run gave 148.48 and 178.79.

The first version met both clocks, but its worst core path ran from the busy stages of the close pipeline through `close_free`, `slots_full` and the start into the enables of the interval count. A due heartbeat now holds the count at its restart value, so the start reaches only the due flag. The close fields chose between a frame and a heartbeat by `frame_open` and `close_pending`, which put about 150 selects on the two registers of the first-beat decision. A copy of the frame state, `frame_idle`, now selects them, and simulation checks the copy against the state in every cycle.

After these changes seed 4 failed 133 MHz in the template builder, which the heartbeat does not touch. The write decision ran across the unit into the template sum adders:

```
Info:      logic  0.21  3.84 Source build_write_LUT4_Z.F
Info:    routing  1.76  5.59 Net build_ip_sum_TRELLIS_FF_Q_DI_LUT4_Z_10_D[0] (60,48) -> (68,35)
Info: 1.71 ns logic, 6.00 ns routing
```

The same path is the worst one of the unchanged unit (6.70 ns before). The template sums now take each word a cycle after its write, from registered copies of the word and its step. The last word is summed in the cycle of `build_done`, a cycle before the switch reads the sums, so a build takes no longer. Seeds 1 to 3 of the failing netlist had passed at 138.93, 144.59 and 143.39 MHz.

| RTL | clk | tx_clk | worst core path |
|---|---|---|---|
| 4f6af17, before | 149.37 | 174.86 | template builder into `build_ip_sum`, 6.70 ns |
| 0e0899b, first heartbeat | 138.12 | 179.44 | close pipeline through the start into the count enables, 7.24 ns |
| a due heartbeat holds the count | 138.16 | 178.13 | first-beat decision through `take`, 7.24 ns |
| close fields selected by `frame_idle` | 132.87 FAIL | 186.25 | template builder, 7.53 ns |
| 264f769, no 64-bit copy of the number | 129.79 FAIL | 191.75 | template builder, 7.70 ns |
| 65f7e6e, template sums a cycle after the write | 151.10 | 201.73 | length compare into `completes_if_opened`, 6.62 ns |

Figures are in MHz against 133 (clk) and 166 (tx_clk), and hold passes on every run. The netlist of 65f7e6e placed by hand on seeds 1 to 3 gave 140.73, 139.02 and 143.95 MHz on clk and 180.31, 191.90 and 179.95 MHz on tx_clk.

| resource, from the synthesis statistics | before (4f6af17) | after (65f7e6e) |
|---|---|---|
| LUT4, a CCU2C counted as two | 3,689 | 4,046 (+9.7%) |
| flip-flops | 2,912 | 3,132 (+7.6%) |
| DP16KD | 6 | 6 |

The flip-flops added are HEARTBEAT in the input, build and applied limits (72), the interval count, due flag and HEARTBEATS with its event register (65), the first number terms of a heartbeat (37), the written word and step of the builder (37), the path and state flags (8) and the pad flag of the TX MAC (1). The close field selection takes most of the added LUTs.

### Latency

No cycle was added on the message path. The top-level cases (`make sim`, run with three jobs) passed 63 of 63 with HEARTBEAT 0, and the three cases that bound the limit gave s1_filler_copy 968 ns, r7_gap_lag_above and r7_gap_lag_below 431 ns, as before. The repack unit bench passes with HEARTBEAT 0. A scratch bench outside the repository set HEARTBEAT to 1 to 3 and measured 108.0 to 115.9 ns from the first edge of a heartbeat's start cycle to `tx_en`, and 108.5 to 115.8 ns from that of a frame close, on an idle transmitter.

`make synth` of the whole design at 65f7e6e gives 48,175 LUT4 with carry cells and 39,610 flip-flops, against 46,523 and 39,002 in the release 1.1 run, and `make pack` passes. The design is now above the 48,000 LUTs of the requirements' estimate.

### Not checked

- The full design was not placed and routed with the heartbeat.
- `path_clear` is tied high at the top level until the arbiter drives it, so no run has a real path-clear signal.
- At these runs the unit bench and the top-level cases ran with HEARTBEAT 0, and the heartbeat was checked only by a scratch bench. The repack unit bench and the top-level hb_ cases have checked it since (sim/tb/README.md, Heartbeat).

## Area queue and UDP fold (release 1.2)

Release 1.1 kept an end slot and a compare for each of the 35 template areas, about 600 LUTs and 450 flip-flops of each port. An area that frames opened with now joins a queue of areas in switch order, with `slot_alloc` after its last frame, and only the head is compared with `slot_read`. The queue is 64 words of 12 bits in LUT RAM, because 6-bit pointers then wrap by themselves. Synthesis maps it to 12 TRELLIS_DPR16X4 (`mapping memory mdf_repack.area_queue via $__TRELLIS_DPR16X4_`). The head compare is registered, so an area is freed two cycles after `slot_read` reaches its end, one cycle later than before. A flush frees the areas queued until then one every other cycle instead of all at once. The specification (APPLY boundary) gives the bound.

The worst core path of seeds 2 and 4 in the release 1.1 run went from the UDP fold registers through the carry select, the 0xFFFF test and the header write mux into the header RAM input register:

```
Info:   clk-to-q  0.46  0.46 Source g_port[4].u_repack.udp_fold_carry_TRELLIS_FF_Q_15.Q
Info:      logic  0.21  9.70 Source g_port[4].u_repack.header_write_data_LUT4_Z_3.F
Info:      setup  0.00  9.82 Source g_port[4].u_repack.header_ram_data_TRELLIS_FF_Q_14.DI
Info: 2.54 ns logic, 7.28 ns routing                                   seed 4, nine LUTs
```

Stage 3 of the close pipeline now computes the fold, its end-around carry and the complement, and registers `udp_check`. The 0xFFFF test needs no adder, because the high part of the 24-bit total is at most 255, so the fold is 0xFFFF exactly when bits 15 to 8 are 0xFF and bits 7 to 0 are the complement of bits 23 to 16. Stage 4 then muxes registers alone into the header write data. No cycle is added, the frame is still queued with the fourth header word in the same cycle, and the frame start does not move.

Both runs are `make ooc-mdf_repack` on seed 4, before from the release 1.1 run (de27204) and after at this change.

| figure | release 1.1 | area queue, UDP fold |
|---|---|---|
| LUT4 with carry cells (synthesis) | 3,685 | 3,389 |
| LUT4 | 2,643 | 2,541 |
| CCU2C | 521 | 424 |
| TRELLIS_DPR16X4 | 0 | 12 |
| TRELLIS_FF | 2,912 | 2,675 |
| TRELLIS_COMB after packing, with the RAM | 4,019 | 3,671 |
| TRELLIS_RAMW | 0 | 12 |
| DP16KD | 6 | 6 |
| clk, against 133 MHz | 148.48 | 149.66 |
| tx_clk, against 166 MHz | 178.79 | 161.45 FAIL |
| hold | pass | pass |

Each port saves 296 LUTs with carry cells and 237 flip-flops in synthesis, and 348 logic cells after packing, which count the 72 cells of the LUT RAM. The saving is about half of what the areas added, because the free-area search and the busy flags stay.

The worst core path is now the template builder, from `build_word` through seven LUTs into a build sum register (6.68 ns), and no longer the header write data. The transmit clock failed on the MAC field lookup, a path this change does not touch:

```
Info:   clk-to-q  0.46  0.46 Source tx_mac.read_field_TRELLIS_FF_Q.Q
Info:      logic  0.21  6.07 Source tx_mac.field_byte_TRELLIS_FF_Q_DI_LUT4_Z.F
Info: 1.71 ns logic, 4.49 ns routing                                   6.19 ns, 161.45 MHz
```

It was 5.59 ns with the same six LUTs in release 1.1. Only the placement moved, but the unit now misses 166 MHz out of context on the committed seed.

The repack bench passed, with every area used and at most 34 busy (`APPLY every 40 cycles      areas used 34 of 35, busy at most 34`), and so did every apply and mask case and s1_filler_copy at 968 ns, as in release 1.1.

No planted bug covers the queue. Two faults in a copy of the RTL outside the repository were run through the repack bench. With the head compare taking a distance below 63 instead of 32, so that an area is freed while its frames wait, the bench stopped on the first frame sent from a rebuilt area (`ERROR IPv4 header checksum`, `ERROR UDP checksum`, `ERROR packet header CRC`). With a distance below 33, which frees an area early only when 32 of its frames are queued, the bench passed, so that corner is not checked.

## Landing register for the broadcast bus

On the full design at commit 764bde3, seeds 3 and 4 had their worst core path from a register of the broadcast slice, across the die and through LUTs into a first-beat flag of a port. Seed 3 failed 100 MHz on it:

```
g_side[1].u_slice.stage_TRELLIS_FF_Q_60 (72,59) -> LUTs at (120,28), (117,28), (71,27), (70,26)
  -> g_port[5].u_repack.fits_LUT4_B_Z_TRELLIS_FF_Q (70,20): 11.83 ns, 9.91 ns routing, 84.57 MHz
g_side[1].u_slice.stage_TRELLIS_FF_Q_3 (80,39) -> g_port[7].u_repack.ends_or_refused_TRELLIS_FF_Q:
  9.86 ns, 7.80 ns routing, 101.47 MHz
```

The take flags (`take_if_opened`, `take_if_joined`, `fits`, `ends_or_refused`, `ring_short`, the completion flags and the precomputed sums) were computed from the slice output directly. One slice serves the four ports of a die side, so its output has to cross half the die, and the compares against `frame_room` and `ring_free` sat at the far end of that route.

Every bus field that the port uses, and its bitmap bit, now lands first in `bus_stage` inside the port, with no logic in front. The flags, `sop`, `beat` and `beat_valid` are computed from `bus_stage` one cycle later, so the whole decision moves by one core cycle and the rules it relies on (first beats at least six cycles apart, frame state changing only at a first beat) are unchanged. The name matches the keep rule of syn/synth.tcl, so synthesis cannot fold the four copies of a side into one. The `beat` register stays for the frame logic.

Out of context the bus enters on top-level ports with no register, so this run does not show the slice route. It shows only that the unit still meets its clocks with the new stage. Both runs are `make ooc-mdf_repack` (seed 1), before at commit e1149e0 from an archive of that commit, after at commit 8658174.

| figure | before (e1149e0) | after (8658174) |
|---|---|---|
| clk, against 133 MHz | 136.67 | 146.65 |
| tx_clk, against 166 MHz | 185.12 | 177.90 |
| hold | pass | pass |
| TRELLIS_COMB | 3,191 | 3,179 |
| TRELLIS_FF | 2,327 | 2,389 |
| DP16KD | 6 | 6 |

The 62 new flip-flops are `bus_stage` and its valid bit. The worst core path out of context is now the template builder, from a compare group into `build_ip_sum` (6.82 ns, 4.27 ns routing), and the worst transmit path is the slot read pointer decode in the MAC (5.62 ns). The tx_clk change is placement noise, since the transmit side did not change.

### Latency

The extra cycle adds 8 ns to every frame start seen at the pins, and 16 ns in case m6_alternating_lines, because the frame start moves to the next tx_clk edge. `make sim` passed 45 of 45 cases before and after, and the three cases that bound the limit gave:

| case | worst latency before (e1149e0) | after (8658174) |
|---|---|---|
| s1_filler_copy | 960 ns | 968 ns |
| r7_gap_lag_above | 423 ns | 431 ns |
| r7_gap_lag_below | 423 ns | 431 ns |

s1_filler_copy keeps 32 ns against the 1 us limit, the margin given by the budget in doc/specification.rst (Latency), which now counts 30 ns for the slices and the two port registers. The unit testbench gives 128.0 to 136.0 ns from the first beat to `tx_en`, against 118.0 to 126.0 ns before, and the ring read margin stays at 601.9 ns.

### Not checked

- The full design was not placed and routed with this change, so the effect on core_clk at 100 MHz and the route from the slice to each `bus_stage` on the die are not measured.
- `make synth` of the full design at commit 8658174 keeps a separate `bus_stage` in each of the eight ports (66 flip-flops named so in each, counted by hand in the netlist JSON), and gives 30,450 LUT4 and 33,883 flip-flops. No script checks the copies, and the flip-flop increase against earlier runs was not broken down.

## Result at commit 8644552

| run | clk before | clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| `make ooc-mdf_repack` | 126.66 FAIL | 143.99 | 162.92 FAIL | 172.38 |
| seed 1 | 137.84 | 136.67 | 163.11 FAIL | 185.12 |
| seed 2 | 148.59 | 145.96 | 155.18 FAIL | 179.34 |
| seed 3 | 143.27 | 154.70 | 165.02 FAIL | 179.99 |
| seed 4 | 146.78 | 145.48 | 161.45 FAIL | 171.88 |

Figures are in MHz against 133 (clk) and 166 (tx_clk). "Before" is commit b9e514b, run the same way. Hold passes on every run.

| resource | before | after |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 3,188 | 3,191 |
| TRELLIS_FF | 2,100 | 2,327 |
| DP16KD | 5 | 6 (four ring lanes of 2,048 x 9, header RAM as two of 512 x 18) |

## Settings at the input, take flags and the block RAM output register

On the full device the repack held two of the four worst core paths (runs/pnr_seeds.md). One went from a bit of `global_cfg` across the die into the 232-bit `settings_changed` compare, seven LUT levels after a route of more than 40 columns. The other was the first-beat decision, from `fits` through `frame_ends`, `opens`, `slot_short`, `drop` and `take` into about 200 enables, spread over 40 columns. Out of context the make run failed on the same decision:

```
Info:   clk-to-q  0.46  0.46 Source completes_if_joined_LUT4_B_1_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  3.56 Source take_LUT4_Z.F
Info:      setup  0.00  7.89 Source fits_LUT4_D_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_2.DI
Info: 1.71 ns logic, 6.19 ns routing
```

We made these changes, each checked with the unit testbench before the next run:

- The header settings, the port's own settings, `link_up` and `seq_restart` are registered once where they enter the repack. `settings_changed` is then compared in two registered steps, 16 bits a group and an OR of the 15 groups, so it lags by three cycles. A template build runs for more than 30 cycles once started, so the late compare can neither miss a change nor repeat one. A simulation check stops when the settings and the snapshot have held for three cycles and `settings_changed` disagrees. A planted fourth stage makes the unit testbench stop on it (`settings_changed is 0, but the settings and the snapshot have held for three cycles`).
- The range of MAX_PAYLOAD is checked as it is registered, so the clamp no longer sits in front of the completion compare.
- Everything in the take decision that does not depend on whether the message opens a frame is registered with the first beat as two flags, `take_if_opened` and `take_if_joined`. At the first beat `opens` is one LUT of registers and `take` one more. The close at a first beat uses a registered `ends_or_refused`, which holds because a drop also closes the frame and a slot shortage matters only when the open frame closes anyway.
- `close_now` is a flat sum of terms. This relies on `close_pending` and `frame_open` never being set together and on no first beat arriving while `message_active` is set. Both are checked in simulation, and a planted `frame_open` that stays set after a completing message stops the unit testbench (`frame_open and close_pending set together`). The last beat of a message is found without `take`, since a message has at least six beats.
- The payload ring lanes and the header RAM are DP16KD instances with `REGMODE_B = "OUTREG"`, described below.

No cycle was added on the message path. The repack takes each setting one cycle later than before, so a frame that opens in the first two core cycles after APPLY takes the previous settings (doc/specification.rst, Frames and drops).

The worst core path on seed 1 is still the first-beat decision, now five LUT levels from the frame state through `opens` and `take_opens` into a frame field, and 80% routing:

```
Info:   clk-to-q  0.46  0.46 Source completes_if_joined_LUT4_B_1_Z_TRELLIS_FF_DI_Q_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      logic  0.21  4.56 Source take_opens_LUT4_Z.F
Info:      setup  0.00  7.32 Source completes_if_joined_..._TRELLIS_FF_Q_2.DI
Info: 1.50 ns logic, 5.82 ns routing
```

On seeds 2 and 3 it is the template builder, from a compare group into the build sums (6.85 ns and 6.46 ns). On the make run it is the template word fetch, `build_word` from `image` by `build_step`.

### Latency

The testbench cases were run before (commit b9e514b) and after (commit 8644552) with `make sim`, which runs all three:

| case | worst latency before | after |
|---|---|---|
| s1_filler_copy | 961 ns | 961 ns |
| r7_gap_lag_above | 423 ns | 423 ns |
| r7_gap_lag_below | 567 ns | 567 ns |

The unit testbench gives 118.0 to 126.0 ns from the first beat to `tx_en` before and after, and the ring read margin stays at 601.9 ns.

### What is still open

- The full design has not been placed and routed with this change, so its effect on core_clk at 100 MHz is not known. The settings register helps only if the placer puts it beside the port.
- The first-beat decision is five LUT levels on seed 1, one more than aimed for. A script over the synthesized netlist (not committed) counts the deepest flip-flop inputs of the unit at six LUT levels (43 inputs), against seven (20 inputs) and six (70) before. Some of the six-level inputs are frame-state enables behind the decision, and the others are in the sequence number CRC, the Gray pointer decode, the header write data and the template builder.
- The header RAM now takes two EBRs per port, eight more in the whole design (123 of 208 after synthesis at commit ec42519).

## Frame start at the completing message's first beat

A message that completes its frame now closes it one cycle after its first beat enters the repack, and the frame is queued to the transmit side while the message is still being copied. The UDP checksum takes each message's sum from `bcast.csum`, byte-swapped at an odd payload offset, so the per-beat payload sum is gone. The CRC and sum of the first sequence number are registered ahead from `next_seq`, and the close pipeline is one stage shorter.

We measured the latency in the unit testbench on an idle port, from the clock edge at which the first or last beat of the completing message enters the input register to the rise of `tx_en`. The transmit clock runs 200 ppm off the core clock, so the figures sweep every phase.

| measure | before | after |
|---|---|---|
| first `tx_en` after the sop, 24-byte message | 168 ns | 118.0 to 126.0 ns |
| first `tx_en` after the sop, 128-byte message | 436 ns | 118.0 to 126.0 ns |
| first `tx_en` after the eop, 24-byte message | 126 ns | 76.0 ns |
| first `tx_en` after the eop, 128-byte message | 126 ns | -184.0 ns (before the eop) |
| earliest ring byte read after its write | 651.9 ns | 601.9 ns |

The earlier record gave 123.9 ns from the eop. That testbench drove the bus on the same edge the repack sampled it and took the frame start a transmit cycle late. With both corrected, the previous design measures 125.9 ns.

The transmit side must never read a ring byte before the core side has written it. The testbench dates every ring write and every payload read and fails when a byte is read less than 20 ns after its write, or before it. The tightest case is a message that opens its frame. Its bytes 0 to 3 reach the RAM 20 ns after the first beat, and the first payload byte is read 504 ns after `tx_en` rises, which is at least 118 ns after the first beat. This gives 602 ns. Each later byte gains 5.5 ns, because the copy writes a byte per 2.5 ns and the MAC reads one per 8 ns. A message that joins a frame starts at least 24 payload bytes in, which adds 192 ns more. The copy could therefore stall for about 58 core cycles in all and still keep the 20 ns margin, although the broadcast bus has no gaps. A planted copy with six idle cycles between beats fails the check at byte 64 (`ring byte 64 read before it was written`).

A completed frame waits in `close_pending` while an earlier close holds the first three stages of the close pipeline. This happens only when another frame closed in the same cycle or up to three cycles before, so the port is already busy. The wait ends by the fourth cycle after the first beat, before the next first beat can change the frame fields. The testbench asserts the four-cycle spacing of closes, and that no frame is still waiting at a first beat.

The first routed result of the change lost 29 MHz on the core clock. The CRC of the 64-bit sequence number, written with `crc16_word`, synthesized into a chain of about eleven LUT levels:

```
Info:   clk-to-q  0.46  0.46 Source next_seq_TRELLIS_FF_Q_59.Q
Info:      setup  0.36  9.33 Source seq_crc_TRELLIS_FF_Q.LSR
Info: 2.48 ns logic, 6.85 ns routing
```

After that, the worst path ran from the registered length checks through the drop decision into the slot count adder, as before the change but with more loads on `take`. Later it ran from the decision through `close_now` into the enables of the close fields. Each change below was simulated with the unit testbench before the next run.

| change | clk, seed 1 | tx_clk, seed 1 |
|---|---|---|
| before the change | 136.11 MHz | 162.47 MHz |
| close at the first beat, first-number terms from `crc16_word` | 107.19 MHz | 160.62 MHz |
| first-number CRC and template advance through XOR masks | 123.70 MHz | 160.67 MHz |
| ring reservation and slot count a cycle after the first beat | 127.45 MHz | 158.65 MHz |
| first beat, link state and slot shortage registered, next length and count precomputed | 130.98 MHz | 158.76 MHz |
| completion of the frame decided in the input register | 142.76 MHz | 155.30 MHz |
| sequence restart closes the open frame, from `restart_pending` | 127.65 MHz | 155.81 MHz |
| restart close from its own register `restart_close` | 129.35 MHz | 153.63 MHz |
| close fields captured whenever the close pipeline is free, builder busy flag registered | 137.84 MHz | 163.11 MHz |

Before the restart change all four seeds passed (140.13 to 142.76 MHz). With it, `restart_pending` joined the decision, and it was placed near its 64-bit number mux, far from the decision. Seeds 1 to 4 gave 127.65, 135.96, 119.85 and 129.89 MHz, and with `restart_close` 129.35, 128.16, 134.48 and 142.35 MHz. The capture change removed `close_now` from about 170 enables, which fixed every seed.

A sequence restart used to renumber only the next frame to open, so messages taken after the restart still joined the open frame with the old numbers. It now closes the open frame as the flush timeout does, at once or at the end of the message being written, and the next message taken opens a frame with number 1. A testbench case with a frame open at every restart fails on the old behaviour (`frame still open after a sequence restart`).

The area barely changed. The removed per-beat sum paid for the new registers.

## Transmit clock

Before commit ec42519 the transmit clock missed 166 MHz on every seed. Its worst path had no logic at all. It was the block RAM output into the first flip-flop of the transmit MAC:

```
Info:   clk-to-q  5.05  5.05 Source header_ram.mem.0.0.DOB4
Info:      setup  0.00  6.44 Source tx_mac.header_word_TRELLIS_FF_Q_23.M
Info: 5.05 ns logic, 1.40 ns routing
```

Yosys 0.69 cannot infer the output register. Its ECP5 block RAM rules (brams_16kd.txt) have no option for it, and brams_map_16kd.v writes `REGMODE_A` and `REGMODE_B` as `NOREG` in every case. `mdf_dual_clock_ram` therefore instantiates DP16KD for synthesis, with `REGMODE_B = "OUTREG"`, and gives Verilator a behavioural model with the same two read cycles. The MAC's own `header_word` and `ring_word` registers were removed, so the RAM output register takes their place and the MAC pipeline and the latency are unchanged. The header RAM is built as two EBRs in the 18-bit mode instead of one in the 36-bit mode, because we did not establish which clock the 36-bit mode uses for the output register of its low half.

The four-state model sim/fourstate/DP16KD.sv already models `OUTREG` on both ports. It did not accept the pin inversion parameters (`DIA0MUX` and so on) that synthesis writes for an instantiated DP16KD, so the netlist testbench failed to elaborate (`Parameter not found: 'DIA17MUX'`). The model now accepts them and stops if any of them is set to anything but its default.

`make netlist-smoke` at commit 8644552 passed on the synthesized full design with these instances (`PASS smoke ... worst latency 423 ns (29 frames)`), so the DP16KD ports, address bits and output registers carry the frames as the RTL does. Synthesis of the whole design gave 123 DP16KD, 40,355 LUT4 with carry cells and 32,759 flip-flops, against 115, 40,539 and 31,665 before (runs/pnr_seeds.md). The four-state Icarus run was not repeated.

After the change every run meets 166 MHz, at 171.88 to 185.12 MHz, and the worst transmit paths are in the MAC's field lookup and sequencer, for example on the make run:

```
Info:   clk-to-q  0.46  0.46 Source tx_mac.udp_length_TRELLIS_FF_Q_4.Q
Info:      logic  0.21  3.28 Source tx_mac.field_byte_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z.F
```

## First closure

The first routed result was far off in both clocks. The core side failed in the message decision at the first beat and in the adders after it, and the transmit side failed in the byte selection behind the block RAM outputs.

| change | clk | tx_clk |
|---|---|---|
| first version | 83.7 MHz | 88.6 MHz |
| header write port registered, RAM outputs into flip-flops before any logic | 90.1 MHz | 135.5 MHz |
| next sequence number kept with its successor, phase end flag in the MAC | 92.2 MHz | 144.1 MHz |
| template words fetched a cycle before writing, field bytes registered | 84.6 MHz | 156.7 MHz |
| length comparisons made in the input register, template switch point taken a cycle late | 105.6 MHz | 152.5 MHz |
| payload checksum a cycle behind the beats | 132.1 MHz | 155.5 MHz |
| sequence count advanced a cycle late, field lookup in two steps | 133.8 MHz | 154.4 MHz |
| UDP fold carry computed ahead, payload end registered, counters from registered events | 133.4 MHz | 162.9 MHz |
| `tx_data` zero between frames | 136.1 MHz | 162.5 MHz |

## Not checked

- The clock crossings were not constrained. Their paths start at `slot_write_gray`, `slot_read_gray`, `ring_read_gray`, `flush_request`, `core_reset` and `core_ack` and end at `sync_ff` flip-flops, and nextpnr reports them under the receiving clock. The skew bound for the Gray pointers is checked at the top level.
- The 20 ns read margin stands for the write-to-read time of the block RAM across its two clocks, which no tool here checks.
- The area is about twice the estimate of 1,500 LUTs for a repack port, and no effort was spent on it yet.
- The repack trusts `bcast.csum`. Simulation checks it against the beats of every taken message and stops on a mismatch, but the hardware does not.
