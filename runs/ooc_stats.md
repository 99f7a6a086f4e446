# Out-of-context timing of the statistics unit

`mdf_stats` keeps one 32-bit message count per instrument with four check bits, 8,192 words of 36 bits in block RAM. An increment reads its word, adds one in stage 3 and writes it back, and a host read or write passes through the same pipeline. We placed and routed it alone at 133 MHz, a third above the 100 MHz core clock. At 8cef7e8 it reaches 148.32 MHz on seed 4 with 18 DP16KD.

## Commands

```
make ooc-mdf_stats
```

The unit is in OOC_UNITS with `clk=133`, and the make target runs seed 4.

## Block RAM mapping

Yosys maps the counter array as 18 DP16KD in the 8,192 x 2 mode, 16 for the counts and 2 for the check bits, with no logic between the block RAM outputs and the stage 3 register. The 32-bit counters of release 1.2 took 16 blocks in the same mode. The check bits, the host write path and the third forwarding source of release 1.3 add 2 DP16KD, 109 LUTs and 113 flip-flops.

```
    Write port 0: don't care on collision.
    Write port 1: don't care on collision.
  Merging ports 0, 1 (address \last_instr).
mapping memory mdf_stats.ram via $__DP16KD_
       18   DP16KD
```

## Cause and fix

The first layout wrote the incremented count and its check bits in stage 3, as release 1.2 wrote the count. Yosys then mapped the 36-bit array as 16 blocks of 2,048 x 9, which its cost model prefers to 18 blocks of 8,192 x 2, and placed a 4-to-1 depth mux and its read-first bypass behind the block RAM outputs. The read failed:

```
Info:   clk-to-q  5.05  5.05 Source ram.0.13.DOB1
Info:    routing  1.68  6.73 Net ram.0.13_DOB9[1] (49,46) -> (65,47)
Info:      logic  0.21  7.68 Source ram_data_LUT4_Z_14.F
ERROR: Max frequency for clock 'clk': 128.17 MHz (FAIL at 133.01 MHz)
```

We made three changes.

- The array is marked `no_rw_check`. The forwarding never uses a read that meets a write of its own counter, so Yosys needs no bypass. Without the bypass the write from the adder through the check trees into the block RAM became the worst path (115.17 MHz).
- The block RAM is written from a write register in stage 4, with check bits formed from the registered count. A read now misses three writes ahead of it instead of two. The two older ones are selected in stage 2 from registers, so stage 3 keeps a three-input mux in front of the adder. With the 2,048 x 9 mapping the read still failed, at 131.29 and 121.54 MHz in two runs.
- The check bits are written under an enable of their own, a second flop beside the count's enable. Yosys then keeps them out of the 9-bit lanes, and the 8,192 x 2 mapping becomes the cheaper one. Both enable flops carry keep, because opt_merge otherwise folds them into one and the mapping returns to 2,048 x 9.

| layout | DP16KD | mode | Fmax, seed 4 |
|---|---|---|---|
| release 1.2, 32-bit counts (aaf49b8) | 16 | 8,192 x 2 | 150.42 MHz |
| 36-bit words written from the adder | 16 | 2,048 x 9 | 128.17 MHz |
| as above, `no_rw_check` | 16 | 2,048 x 9 | 115.17 MHz |
| write register in stage 4 | 16 | 2,048 x 9 | 121.54 to 131.29 MHz |
| separate check enable (8cef7e8) | 18 | 8,192 x 2 | 148.32 MHz |

| item | aaf49b8 | 8cef7e8 |
|---|---|---|
| LUT4 (CCU2C counted as two) | 193 | 302 |
| CCU2C | 16 | 16 |
| flip-flops | 193 | 306 |
| DP16KD | 16 | 18 |

The worst path at 8cef7e8 is a block RAM read straight into the stage 3 register, and the stage 3 increment reaches its register at 5.66 ns:

```
Info:   clk-to-q  5.05  5.05 Source ram.0.3.DOB1
Info:    routing  1.70  6.74 Net ram_data[7] (46,46) -> (67,45)
Info: Max frequency for clock 'clk': 148.32 MHz (PASS at 133.01 MHz)
```

No cycle was added at the ports. host_done still follows a host strobe by the same cycles, and an increment still takes effect for a read issued in the next cycle.

## Not checked or open

- Seeds 1 to 3 were not run.
- The 8,192 x 2 mapping rests on the two kept enable flops and on the cost model of Yosys 0.69. Another Yosys version may choose 2,048 x 9 again, so the DP16KD count and the mode should be read from the log after each tool update.
- The whole-design synthesis was not run, because mdf_top does not yet drive `host_write` and `host_wdata` or take `host_rd_bad` and `report`.
