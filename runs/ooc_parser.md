# Out-of-context timing of the feed parser

One `mdf_parser` was placed and routed alone at 133 MHz, a third above the 100 MHz core clock. At commit 31636d8 it passes on seeds 1 to 4 and on the default seed at 144.26 to 150.22 MHz, so the smallest slack is 0.59 ns (seed 4). Hold passes on every run. The record before this one had 0.08 ns of slack at best and, rerun on its own netlist, seed 2 failed.

## Commands

```
make ooc-mdf_parser
OOC_CLOCKS="clk=133" syn/pnr.sh build/seeds/seedN --85k --package CABGA554 --speed 7 --out-of-context \
  --placer static --json build/ooc/mdf_parser/mdf_parser.json --pre-pack syn/ooc_clocks.py --seed N
python3 scripts/timing_check.py --clock clk=133 --others-needed 3 build/seeds/seed1 build/seeds/seed2 build/seeds/seed3 build/seeds/seed4
```

`make ooc-mdf_parser` runs nextpnr without `--seed`, so it gives the default-seed figure. The four seeds are separate runs on the same netlist, at most three at a time.

## Result

| item | b9e514b | 31636d8 |
|---|---|---|
| DP16KD | 3 | 3 |
| LUT4 | 1,814 | 1,894 |
| CCU2C | 423 | 404 |
| TRELLIS_COMB after packing | 2,850 | 2,896 |
| flip-flops | 1,930 | 1,948 |
| Fmax, seed 1 | 139.90 | 145.10 |
| Fmax, seed 2 | 130.72 FAIL | 149.10 |
| Fmax, seed 3 | 136.61 | 148.04 |
| Fmax, seed 4 | 136.52 | 144.26 |
| Fmax, default seed (`make ooc-mdf_parser`) | 134.37 | 150.22 |

The b9e514b column was rerun for this record. Seeds 1, 3 and 4 and the default seed gave the figures of the earlier record, but seed 2 gave 130.72 MHz where the earlier record had 134.54 MHz.

## Frame cut and CRC verdict on the phase (release 1.2)

In the release 1.1 run the worst core path of seeds 1 and 3 was in a feed parser. On seed 1 it ran from the input register `cur`, across the die from the FIFO block RAM, through seven LUTs of the parse step into the `filtered` event. On seed 3 it ran from `crc_fail_q` through the phase override and the parse step into a field of `p`:

```
Info:   clk-to-q  0.46  0.46 Source g_feed[0].u_parser.cur_TRELLIS_FF_Q_21.Q
Info:    routing  3.49  3.95 Net g_feed[0].u_parser.after_short_..._CCU2C_S1_B1_LUT4_Z_D[0] (17,47) -> (34,14)
Info:      setup  0.00  9.65 Source g_feed[0].u_parser.ev_q_TRELLIS_FF_Q_3.DI
Info: 2.12 ns logic, 7.53 ns routing                                   seed 1
Info:   clk-to-q  0.46  0.46 Source g_feed[1].u_parser.crc_fail_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.33 Source g_feed[1].u_parser.pn_LUT4_Z_1_B_LUT4_D_1_Z_TRELLIS_FF_Q.DI
Info: 2.12 ns logic, 7.20 ns routing                                   seed 3
```

A frame that ends in its header phase was found from the next phase, which waits for the whole message step, although that step never changes a header phase. The cut in the header is now decided from the registered phase and word index, so the `filtered` and `ip_error` events of a cut header no longer depend on the message step. A yosys equivalence check (`equiv_make`, `equiv_simple`, `equiv_induct`) proved the parser equal to release 1.1 with this change alone, and left 6 cells unproven on a copy that also took the verdict word for a header cut.

A failed message CRC used to turn PAYLOAD into SKIP through `crc_fail_q` in front of every use of the phase. The phase register now takes SKIP in the cycle of the verdict, so the parse step starts from registers. The phase seen by the parse step is the same in every cycle, but the registers differ, so this step was not proved equal. A bounded check of the two versions on the miter ran out of its 500 s limit at induction length 2, and the parser testbench and `make sim` were run instead.

The full design placed with these two changes (runs/pnr_closure.md, Release 1.2 margin) still had feed A's parser on seed 1's worst core path, now into the `ip_error` event through nine LUTs (9.69 ns, 7.35 ns routing). A cut in a message still took its kind from the next phase. The message step now raises a flag where it ends the packet, and the cut takes its kind from the registered phase, that flag and the flag of a message begun in the word, so no event waits for the next phase. The equivalence check against the previous step proved every cell equal in two-valued logic. With x values modeled (`equiv_simple -undef`, up to `-seq 4`) `release_msg` stayed unproven, although every flip-flop of the parse step is reset. The first form of this change took the begun flag of a word that did not end the frame, and the check left `ev` bits 0, 1 and 3 and `release_msg` unproven on it.

None of the changes adds a cycle, and a message still reaches its descriptor three cycles after its last word. All runs are `make ooc-mdf_parser` on seed 4.

| figure | release 1.1 | frame cut, phase register | message cut flags |
|---|---|---|---|
| LUT4 | 1,894 | 1,897 | 1,891 |
| CCU2C | 404 | 404 | 404 |
| flip-flops | 1,948 | 1,948 | 1,948 |
| clk, against 133 MHz | 144.26 | 147.73 | 147.10 |

The CRC verdict is no longer the worst path out of context. After the second step the worst was the end of a message in the parse step, from `cur` through seven LUTs into an enabled field of `p`, 6.77 ns of which 4.85 ns is routing. After the third it is the message sum, from a field of `p` into `sum_acc` (6.80 ns, 4.80 ns routing). The parser testbench passed after each step, and `make sim` passed 63 of 63 cases after each, with s1_filler_copy at 968 ns.

## Lost-message events (release 1.2)

In the whole-design runs of main, seeds 1 and 2 had their worst core path in feed A's parser, into the `discard` event. It took 9.62 ns on seed 1 and 10.88 ns on seed 2 against the 10 ns clock, with three quarters of it in routing:

```
Info:   clk-to-q  0.46  0.46 Source g_feed[0].u_parser.cur_TRELLIS_FF_Q_27.Q
Info:    routing  1.91  5.61 Net g_feed[0].u_parser.after_zero_LUT4_B_Z[3] (26,28) -> (37,41)
Info:    routing  1.81  7.62 Net g_feed[0].u_parser.after_zero_LUT4_A_C_LUT4_B_Z[3] (37,41) -> (24,23)
Info:      setup  0.00  9.62 Source g_feed[0].u_parser.end_in_header_LUT4_C_1_Z_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 2.12 ns logic, 7.50 ns routing                                   seed 1
```

The `malformed`, `discard` and `discard_one` events, and the `ip_error` of a cut packet header, were set in the branches of the message step, so they waited for its whole chain of conditions. A message is lost in one of three ways: its length check fails, its end ends the packet early or meets the end of the frame, or the frame is cut in a way the message step leaves open. Each of these is now a flat term of the registered state and the input word with its own flip-flop, and the counter stage joins the three where it read the event register. Every count therefore lands in the same cycle as before, and the message path is unchanged. `malformed` and `discard` were always equal and are now one signal.

A yosys equivalence check against the previous parser (`equiv_make`, `equiv_simple -seq 3`, two-valued) proved all 3,827 matched signals equal, the counters among them. On a copy that took the wrong term for `discard_one`, 16 bits of `discard_amount` stayed unproven. The parser testbench was also run with the previous parser beside the new one on the same inputs, comparing the counters, descriptors and buffer data every cycle. There were no differences in about 450,000 cycles on each of seeds 1 to 3, and the same bad copy gave 297,510.

In the out-of-context netlist the new terms are at most four LUT levels deep, and the deepest event left is `filtered` of a header cut (five levels, through the EtherType compare). The worst path is now the descriptor queue's block RAM output into `queue_r` (6.50 ns, 5.05 ns of it the RAM clock-to-output). The whole design was not placed for this change.

| figure, `make ooc-mdf_parser`, seed 4 | before | lost-message terms |
|---|---|---|
| LUT4 | 1,891 | 1,906 |
| CCU2C | 404 | 404 |
| flip-flops | 1,948 | 1,950 |
| clk, against 133 MHz | 147.10 | 153.89 |
| worst path | message sum into `sum_acc`, 6.80 ns | block RAM into `queue_r`, 6.50 ns |

## Descriptor queue check (release 1.3)

Each 18-bit word of a descriptor queue row now holds 17 descriptor bits and their even parity bit. The parity is computed on the row as it is written and checked on `queue_r` as each row is fetched. The first two rows set a registered flag, and the last row's check goes straight into `desc_valid`, so a queued descriptor takes no extra cycle. A failing descriptor is never presented, counts in `desc_errors`, raises `desc_report` and gives its buffer words back. The row layout and the freeing rule are in rtl/parse/README.md. The queue stays in the same three block RAMs, because the rows were already 72 bits wide.

The first version freed every run of failed descriptors in the parser, and dropped a run that the arbiter's pointer had passed by comparing distances from the free pointer. That logic sat in one cycle behind the run state and failed on seed 4:

```
Info:   clk-to-q  0.46  0.46 Source run_next_LUT4_Z_1_D_..._TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.87 Source run_next_LUT4_Z_1_D_LUT4_Z_1_C_..._CCU2C_COUT_A1_TRE...
Info: 2.33 ns logic, 5.54 ns routing
ERROR: Max frequency for clock 'clk': 127.06 MHz (FAIL at 133.01 MHz)
```

The parser now frees only the trailing run, the failed descriptors behind the last presented one, which it closes when the queue has emptied. A run that a good descriptor follows is left to the arbiter, which frees it with that descriptor, so no distance compare is needed. The free pointer follows a registered copy of buf_free_ptr. This gave 143.43 MHz, with the message word count into `alloc_ptr` as the worst path. That count is now taken from a register loaded a cycle earlier, for the allocation and for the end of a queued descriptor, which gave 143.86 MHz. The worst path is the message sum again, as before the lost-message change:

```
Info:   clk-to-q  0.46  0.46 Source pn_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_CE.Q
Info:      setup  0.00  6.95 Source sum_acc_TRELLIS_FF_Q_24.DI
Info: 1.93 ns logic, 5.02 ns routing
Info: Max frequency for clock 'clk': 143.86 MHz (PASS at 133.01 MHz)
```

| figure, `make ooc-mdf_parser`, seed 4 | aaf49b8 | every run freed | trailing run only | registered word count (3e091c1) |
|---|---|---|---|---|
| LUT4 | 1,906 | 2,066 | 2,054 | 2,045 |
| CCU2C | 404 | 455 | 437 | 437 |
| flip-flops | 1,950 | 2,059 | 2,098 | 2,098 |
| DP16KD | 3 | 3 | 3 | 3 |
| clk, against 133 MHz | 153.89 | 127.06 FAIL | 143.43 | 143.86 |

Seeds 1 to 3 were also run on the netlists of aaf49b8 and 3e091c1. They give 147.23, 149.72 and 152.39 MHz before and 147.73, 140.06 and 149.41 MHz after. Seed 2 now ends in the CRC verdict (`cur` into `end_crc_nonzero`, 7.14 ns). Hold passes on every run.

The parser testbench passes on seeds 1 to 3 with the two new outputs left open. The new behaviour was checked with a copy of that testbench outside the repository, which flips one bit of a queued row through `queue_mem` (every one of the 72 bit positions, rows 0 to 2), expects the report of the first failing row and DESC_ERRORS, and checks that every word is free and no entry is used whenever the parser is quiet and at the end of each phase, and that the free pointer never passes a presented message. It passes on seeds 1 to 4 and failed on each of eight planted faults: the check of one word left out, desc_used not decremented, the run not freed, a run kept after a good descriptor, a joined run that loses its start, a run closed in the cycle a good descriptor leaves, a run closed at alloc_ptr, and the wrong failing row reported. No cycle is added on the message path, and the bypass of an empty queue is not checked. `make sim` was not run, because mdf_top does not yet connect the new ports.

## Length, header and write paths

On b9e514b every run had the same worst path, the length check of a message's first word. `p.shift` went through three LUT levels of the byte-lane mux (`aligned`), then the 8-bit compare chain with `room_cap`, then two LUTs into `length_ok`:

```
Info:   clk-to-q  0.46  0.46 Source p_TRELLIS_FF_Q_15.Q
Info:      logic  0.21  1.80 Source spill_LUT4_Z_4_D_LUT4_Z.F
Info:      logic  0.21  3.36 Source aligned_LUT4_Z_17.F
Info:      logic  0.38  5.46 Source $nextpnr_CCU2C_85$CCU2_COMB0.F
Info: 2.29 ns logic, 5.36 ns routing
ERROR: Max frequency for clock 'clk': 130.72 MHz (FAIL at 133.01 MHz)          seed 2
```

We removed the causes one at a time and reran the seeds after each step. None of the changes adds a cycle, so a message still reaches its descriptor three cycles after its last word.

- Length checks. The length field of a message that starts on lane 1 or 2 lies in the word before, and one on lane 3 has its high byte there. Those bytes are kept from that word as it is parsed, the range, `room_cap` and free-space compares run on all three possible sources at once, and the registered shift picks a result. No lane mux is left in front of a compare.
- Write address and CRC reseed. A buffer write with `first_word` set is always the first word of a message, so `write_addr` takes `alloc_ptr` on `p.first_word` alone instead of through the branches of the parse step. The CRC reseed tests the registered phase, because the failed-CRC override never applies to HEADER.
- IPv4 header sum. Words 4 to 7 added both halves to the sum in two chained adders. A carry-save step now folds the three terms into two, so each word takes one adder, and the halves to add come from flags registered from the word index.
- Header checks of word 9. The UDP length is compared with the total length less 20, taken at word 4, instead of through an adder. The sum check needs no adder either: the 20-bit sum folds to 0xFFFF exactly when its low 16 bits are 0xFFFF less its high 4 bits.
- CRC verdict. Synthesis built parts of the verdict tree from parts of the running CRC tree and chained the two, up to seven LUT levels. The verdict now splits each lane's bits as 2, 3 and 3 instead of 3, 3 and 2, which leaves fewer parts to share. It did not remove the sharing in every run (see the seed 4 path below), but it gave 145.10 and 144.26 MHz on seeds 1 and 4 against 143.93 and 143.78 MHz without it.

| step | seed 1 | seed 2 | seed 3 | seed 4 | default seed |
|---|---|---|---|---|---|
| b9e514b | 139.90 | 130.72 FAIL | 136.61 | 136.52 | 134.37 |
| length checks | 145.54 | 134.12 | 141.12 | 139.76 | 140.75 |
| write address, CRC reseed | 137.08 | 138.62 | 145.88 | 143.35 | 145.07 |
| header sum, carry-save | 145.14 | not run | not run | not run | not run |
| verdict split | 141.16 | 142.21 | not run | not run | not run |
| word 9 checks, 31636d8 | 145.10 | 149.10 | 148.04 | 144.26 | 150.22 |
| 31636d8 without the verdict split | 143.93 | not run | not run | 143.78 | not run |
| 31636d8 with the 16-bit verdict registered | 152.21 | 141.96 | 145.90 | 148.13 | 143.18 |

The last row registered all 16 verdict bits and moved the OR into the next cycle. It raised seed 1 but lowered seeds 2 and the default seed, where the running CRC and the parse step then led, so it was not kept.

At 31636d8 the worst paths are the CRC verdict (seeds 1 and 4), the message sum (seed 2 and the default seed) and `crc_fail` into the parse step (seed 3). Each has two thirds of its delay in routing. Seed 4:

```
Info:   clk-to-q  0.46  0.46 Source cur_TRELLIS_FF_Q_22.Q
Info:      logic  0.35  2.16 Source crc_step.g_bit[0].part_CCU2C_S1$CCU2_COMB1.F
Info:      logic  0.21  3.19 Source verdict_step.g_bit[0].part_LUT4_Z_5.F
Info:      logic  0.21  4.79 Source verdict_step.g_bit[2].group_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1.F
Info:      logic  0.21  6.81 Source end_crc_nonzero_TRELLIS_FF_Q_3_DI_LUT4_Z.F
Info: 2.25 ns logic, 4.68 ns routing
Info: Max frequency for clock 'clk': 144.26 MHz (PASS at 133.01 MHz)          seed 4
```

The parser unit testbench passed after every step. It was also seen to fail on two planted faults, a wrong high-part term in the sum check (487 errors) and the lane 3 result picked for lane 2 (87,333 errors). `make sim` passed 41 of 41 cases on 31636d8, and the latency cases gave 960 ns (s1_filler_copy), 423 ns (r7_gap_lag_above) and 567 ns (r7_gap_lag_below), against 961, 423 and 567 ns on b9e514b.

## Message sum

The descriptor gained a 16-bit ones'-complement sum. On its own it added 158 LUT4, 55 CCU2C and 97 flip-flops. The running sum is kept per FIFO half, and each add picks between a + b and a + b + 1 on the carry of a + b, so the parse cycle holds one adder. Written as a + b + 1, the second add was shared with a + b by synthesis and chained behind it, so the +1 enters as a set low bit on both operands instead.

The sum did not show up as a worst path then, but the larger netlist moved the seeds. Before the change, seeds 1, 2 and 4 failed. The earlier record's 142.59 MHz for seed 1 came from a run without `--seed`, because the same netlist gives that figure without the option and 130.07 MHz with `--seed 1`. With the sum added, seed 1 fell to 129.12 MHz on the length-check path above, and seeds 2 and 4 passed.

We then shortened the paths that set the seed-to-seed spread:

- The CRC verdict is now one CRC tree over the last word with the lanes after the message cleared. Its result is zero when the CRC is good, and four nibble flags of it are registered, so the verdict is a five-input AND-OR of registered bits instead of a 32-bit compare of two registered CRCs.
- The registers read in the cycle after `end_set` load on every cycle instead of under an enable from it.
- The bypass test of the descriptor queue uses a registered `queue_idle`, taken from the cycle before, and `fetch_last` replaces the compare of `fetch_row`. The pointer compare is then off the enable of the 201 descriptor flip-flops, which was the worst path of seed 1 before the change. A descriptor that is ready in the cycle when the queue has just become idle goes through the queue. The unit testbench asserts that no descriptor bypasses a busy queue.

| version | seed 1 | seed 2 | seed 3 | seed 4 | default seed | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| before the sum | 130.07 | 132.94 | 136.86 | 131.48 | 142.59 | 2,570 | 1,875 | 3 |
| sum added | 129.12 | 138.87 | 135.91 | 133.26 | not run | 2,866 | 1,972 | 3 |
| verdict, end registers, queue idle | 139.90 | 134.54 | 136.61 | 136.52 | 134.37 | 2,850 | 1,930 | 3 |

## Earlier steps

The first version did the whole message step in one cycle: realign, CRC with a variable byte count, the zero test of the CRC, the length and space checks and every state update, with the 64-entry descriptor queue in distributed RAM. It reached 59.13 MHz with about 13 LUT levels, and the queue alone took 188 TRELLIS_DPR16X4.

- The descriptor queue went into two block RAMs, three 72-bit rows per descriptor, with the head in the output register. The CRC verdict moved to the next cycle, so a message still reaches its descriptor three cycles after its last word.
- The byte count of the CRC was a mux between the byte steps of the loop. The word CRC is now a fixed three-level tree (`mdf_crc16_step`) with a per-lane enable.
- The length and space compares moved to the word that completes the length field, and their results are registered for the decision one word later. The first two words are written into free space before that decision.
- Releases, reservations, the boundary flags and the buffer write port became registers. The descriptor registers load before the CRC verdict and only their valid bits wait for it.
- The verdict stopped gating the parse step of the same cycle. A failed CRC sets the phase to SKIP one cycle later, and the events of the word in between are dropped in the counter stage.

| version | Fmax | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|
| one-cycle message step, distributed-RAM queue | 59.13 | 3,883 | 1,157 | 1 |
| block RAM queue, CRC verdict one cycle later | 86.38 | 2,498 | 1,726 | 3 |
| one CRC network per byte count | 114.19 | 2,447 | 1,726 | 3 |
| registered length checks, loads before the verdict | 134.95 | 2,386 | 1,729 | 3 |

These are the figures recorded at the time, one run each. Running the length checks for all four start lanes in parallel cost 200 LUTs and left the worst seed at 127.91 MHz, so it was taken out again.

## Not checked or open

- The slack is 0.59 to 0.86 ns over the four seeds and the default seed. The CRC verdict is still six LUT levels where four would do, because synthesis shares parts between the verdict and running CRC trees. Building the trees from instantiated LUT4 cells could fix the depth, but the testbenches would then need a LUT4 model.
- In the whole design the parser is still spread by the placer. `make pnr` (seed 1 only) on 31636d8, which also registers the link monitor's outputs at each reading unit, gave core_clk 87.31 MHz against 100, below the 90.24 MHz of seed 1 on 7c5f27b, with tx_clk at 133.03 MHz and hold clean. The link monitor's reset request is no longer the worst path. The worst is now in the feed A parser, from `pending_valid` through the parse step to the counter events, 11.45 ns of which 9.33 ns is routing, with one LUT at (64,44) between cells at (35,32) and (33,29). Seeds 2 to 4 were not run on this commit. A region constraint that keeps each parser together is the next step.
- Out of context, the paths from the input ports (desc_pop, buf_free_ptr, buf_rd_addr, FIFO data) are not timed. desc_pop reaches the descriptor enables through `take` and one LUT with `queue_idle`, and the arbiter drives it combinationally.
- The FIFO data comes from its block RAM with about 5 ns clock-to-output, so the parser registers it before any decode.
- The earlier record's 134.54 MHz for seed 2 was not reproduced by a rerun on b9e514b (130.72 MHz), so a single figure per seed may not repeat.

## Descriptor parity in front of the output register

The parity of a fetched descriptor row, six LUT levels behind the queue's output register, set seed 4 of the
second whole-device run of release 1.3 into the enable of desc_valid (runs/closure_1_3.md). Moving the whole
tree of each 18-bit word in front of the output register gave 110.72 MHz out of context, because the block RAM
output arrives 5.05 ns after the clock. Only the first level of each tree (five LUTs per word) sits there now, and
the rest, two levels, behind it. Seed 4 out of context gives 135.37 MHz on 690d35f against 133, with the block
RAM through that first level as its worst path (5.46 ns logic, 1.92 ns routing).

| version | seed 4 MHz |
|---|---|
| tree behind the output register (as above) | 143.86, and 103.54 in the whole device (b68e7a4) |
| whole tree in front | 110.72 |
| first level in front (690d35f) | 135.37 |

## Descriptor queue without the read bypass

The out-of-context run with the space flag for a rejoining line (branch of a0c4137, seed 4) gave 130.96 MHz
against 133. Its worst path ran from the queue's block RAM through a LUT that Yosys had placed behind
the RAM outputs (`emulate_transparency` in the Yosys log) to keep old data on a read of the row being
written, and only then through the first parity level (7.64 ns, 2.17 ns of it routing).

A fetch never reads the row being written, because `desc_used` counts both descriptors and stays within the
64 slots. The queue array now carries `no_rw_check`, and a simulation check in the parser stops the run on
a fetch of the row being written. The check fired in a copy whose write address followed the fetched slot
(`descriptor row 81 fetched while it is written`), and the parser unit bench passes with it. A counter added
to a copy showed that the unit bench never fetches in the cycles of a write, so the check is exercised by the
top-level cases alone, which were not counted.

| version | seed 4 MHz | worst path | TRELLIS_COMB | FF |
|---|---|---|---|---|
| bypass behind the queue RAM | 130.96 | RAM, bypass LUT, parity LUT: 7.64 ns | 3,140 | 2,115 |
| `no_rw_check` on the queue | 148.37 | RAM, parity LUT: 6.74 ns (1.49 ns routing) | 3,058 | 1,963 |

The message buffer keeps its bypass, since a read of a word being written is not excluded there by a count.
