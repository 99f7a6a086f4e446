# Out-of-context timing of the feed parser

One `mdf_parser` was placed and routed alone at 133 MHz, a third above the 100 MHz core clock. With the message sum in the descriptor, the final netlist passes on seeds 1 to 4 and on the default seed, with 0.08 to 0.37 ns of slack. Hold passes on every run.

## Commands

```
make ooc-mdf_parser
OOC_CLOCKS="clk=133" syn/pnr.sh build/seeds/seedN --85k --package CABGA554 --speed 7 --out-of-context \
  --placer static --json build/ooc/mdf_parser/mdf_parser.json --pre-pack syn/ooc_clocks.py --seed N
python3 scripts/timing_check.py --clock clk=133 --others-needed 3 build/seeds/seed1 build/seeds/seed2 build/seeds/seed3 build/seeds/seed4
```

`make ooc-mdf_parser` runs nextpnr without `--seed`, so it gives the default-seed figure. The four seeds are separate runs on the same netlist.

## Result

| item | value |
|---|---|
| DP16KD | 3: message buffer 512 x 32 (1), descriptor queue 256 x 72 (2), both mapped through PDPW16KD |
| LUT4 | 1,814 |
| CCU2C | 423 |
| TRELLIS_COMB after packing | 2,850 |
| flip-flops | 1,930 |
| Fmax, seeds 1 to 4 | 139.90, 134.54, 136.61, 136.52 MHz |
| Fmax, default seed | 134.37 MHz |

Every run now has the same worst path. It is the length check of a message's first word, from `p.shift` through three LUT levels of the byte-lane mux (`aligned`) into the 8-bit compare with `room_cap` and on to `length_ok`:

```
Info:   clk-to-q  0.46  0.46 Source p_TRELLIS_FF_Q_15.Q
Info:      logic  0.21  1.52 Source aligned_LUT4_Z_C_LUT4_Z.F
Info:      logic  0.21  3.34 Source aligned_LUT4_Z_15.F
Info: 2.47 ns logic, 4.96 ns routing
Info: Max frequency for clock 'clk': 134.54 MHz (PASS at 133.01 MHz)          seed 2
```

## Message sum

The descriptor gained a 16-bit ones'-complement sum. On its own it added 158 LUT4, 55 CCU2C and 97 flip-flops. The running sum is kept per FIFO half, and each add picks between a + b and a + b + 1 on the carry of a + b, so the parse cycle holds one adder. Written as a + b + 1, the second add was shared with a + b by synthesis and chained behind it, so the +1 enters as a set low bit on both operands instead.

The sum itself never showed up as a worst path, but the larger netlist moved the seeds. Before the change, seeds 1, 2 and 4 failed. The earlier record's 142.59 MHz for seed 1 came from a run without `--seed`, because the same netlist gives that figure without the option and 130.07 MHz with `--seed 1`. With the sum added, seed 1 fell to 129.12 MHz on the length-check path above, and seeds 2 and 4 passed.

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

- The margin is small. Seed 2 and the default seed pass by 0.085 and 0.076 ns. The remaining path is the length check named above, and the next step would be to pick the length field from the previous word a cycle early instead of through the full lane mux.
- Out of context, the paths from the input ports (desc_pop, buf_free_ptr, buf_rd_addr, FIFO data) are not timed. desc_pop now reaches the descriptor enables through `take` and one LUT with `queue_idle`, and the arbiter drives it combinationally.
- The FIFO data comes from its block RAM with about 5 ns clock-to-output, so the parser registers it before any decode.
