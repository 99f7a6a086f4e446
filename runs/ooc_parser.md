# Out-of-context timing of the feed parser

One `mdf_parser` was placed and routed alone at 133 MHz, a third above the 100 MHz core clock. The final netlist passes on seeds 1 and 3 and misses by up to 1.5 MHz on seeds 2 and 4.

## Commands

```
env RTL_FILES="rtl/mdf_pkg.sv rtl/parse/mdf_crc16_step.sv rtl/parse/mdf_parser.sv" \
  SCRATCH_DIR=build/R/ooc SYNTH_DIR=build/R/ooc TOP=mdf_parser \
  yosys -q -l build/R/ooc/yosys.log -c syn/synth_ooc.tcl
OOC_CLOCKS="clk=133" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json build/R/ooc/mdf_parser.json --pre-pack syn/ooc_clocks.py --seed N --report build/R/ooc/report.json
```

`make ooc-mdf_parser` does not finish, because `syn/pnr.sh` passes `--textcfg` and nextpnr refuses to write a bitstream configuration out of context ("bitstream generation is not available in out-of-context mode"). The runs below therefore call nextpnr directly with the same options.

## Result

| item | value |
|---|---|
| DP16KD | 3: message buffer 512 x 32 (1), descriptor queue 256 x 72 (2), both mapped through PDPW16KD |
| LUT4 | 1,672 |
| CCU2C | 368 |
| TRELLIS_COMB after packing | 2,570 |
| flip-flops | 1,875 |
| Fmax, seeds 1 to 4 | 142.59, 132.94, 136.86, 131.48 MHz |

The worst paths are six LUT levels, and routing takes about three quarters of them:

```
Info:   clk-to-q  0.46  0.46 Source end_trailing_TRELLIS_FF_Q_4.Q
Info:      logic  0.21  5.27 Source crc_fail_LUT4_Z.F
Info:    routing  1.41  6.68 Net crc_fail (69,59) -> (70,50)
Info: Max frequency for clock 'clk': 142.59 MHz (PASS at 133.01 MHz)          seed 1

Info:   clk-to-q  0.46  0.46 Source pending_valid_LUT4_A_Z_TRELLIS_FF_CE.Q
Info:      setup  0.00  7.61 Source desc_TRELLIS_FF_Q_169.CE                  seed 4, 5.91 ns routing
ERROR: Max frequency for clock 'clk': 131.48 MHz (FAIL at 133.01 MHz)
```

## Cause and fix

The first version did the whole message step in one cycle: realign, CRC with a variable byte count, the zero test of the CRC, the length and space checks and every state update, with the 64-entry descriptor queue in distributed RAM. It reached 59.13 MHz with about 13 LUT levels, and the queue alone took 188 TRELLIS_DPR16X4.

We took the steps in this order:

- The descriptor queue went into two block RAMs, three 72-bit rows per descriptor, with the head in the output register. The CRC verdict moved to the next cycle, so a message still reaches its descriptor three cycles after its last word.
- The byte count of the CRC was a mux between the byte steps of the loop. One XOR network per count removed it, and later a masked copy of the word removed the extra networks. The word CRC is now a fixed three-level tree (`mdf_crc16_step`), and the last word is judged by comparing it with the CRC of the trailing bytes from zero.
- The length and space compares moved to the word that completes the length field, and their results are registered for the decision one word later. The first two words are written into free space before that decision.
- Releases, reservations, the boundary flags and the buffer write port became registers. The descriptor registers load before the CRC verdict and only their valid bits wait for it.
- The verdict stopped gating the parse step of the same cycle. A failed CRC sets the phase to SKIP one cycle later, and the events of the word in between are dropped in the counter stage.

| version | seed 1 | seeds 2 to 4 | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|
| one-cycle message step, distributed-RAM queue | 59.13 | not run | 3,883 | 1,157 | 1 |
| block RAM queue, CRC verdict one cycle later | 86.38 | not run | 2,498 | 1,726 | 3 |
| one CRC network per byte count | 114.19 | not run | 2,447 | 1,726 | 3 |
| registered length checks, loads before the verdict | 134.95 | 126.15 to 133.32 | 2,386 | 1,729 | 3 |
| final | 142.59 | 131.48 to 136.86 | 2,570 | 1,875 | 3 |

Running the length checks for all four start lanes in parallel cost 200 LUTs and left the worst seed at 127.91 MHz, so it was taken out again.

## Not checked or open

- Seeds 2 and 4 miss 133 MHz by 0.07 and 1.53 MHz. Their worst paths are the CRC verdict into the descriptor enables and the release base, six LUT levels with 5.4 to 5.9 ns of routing. Moving the verdict later would add a cycle to the three-cycle latency, so we have left it.
- Out of context, the paths from the input ports (desc_pop, buf_free_ptr, buf_rd_addr, FIFO data) are not timed. desc_pop reaches the descriptor output enables through about two LUT levels, and the arbiter drives it combinationally.
- The FIFO data comes from its block RAM with about 5 ns clock-to-output, so the parser registers it before any decode.
