# Out-of-context timing of the transmit MAC

`mdf_tx_mac` was placed and routed alone at 166 MHz by `make ooc-mdf_tx_mac`. The header RAM and payload ring belong to `mdf_repack`, so here their read data arrive from unplaced ports and the block RAM output path is not part of this run. That path is timed in the repack run (runs/ooc_repack.md).

```
make ooc-mdf_tx_mac
```

## Result

| commit | tx_clk target | Fmax | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| b9e514b, before | 166 MHz | 222.32 MHz | 478 | 393 |
| 8644552, after | 166 MHz | 203.09 MHz | 477 | 325 |

Hold passes in both runs. The make target passes no `--seed`, so these are nextpnr's default placement, and no other seed was run for the MAC alone.

Since commit ec42519 the read data come from the DP16KD output registers, two cycles after the address, and the MAC no longer registers them itself (`header_word` and `ring_word` are wires). The byte select and the slot word capture now start at the RAM output register rather than at a flip-flop of the MAC, which is why the flip-flop count drops and the read data ports drive logic directly in this run. The pipeline stages `read_phase`, `read_index` and `read_lane` are unchanged, so the MAC sends the same bytes in the same cycles.

The worst path after the change is in the sequencer, not on the read data:

```
Info:   clk-to-q  0.46  0.46 Source slot_read_gray_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_D_Z_TRELLIS_FF_CE_1.Q
Info:      setup  0.00  4.92 Source slot_read_gray_TRELLIS_FF_Q_CE_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 3.42 ns routing
```

Before the change the worst path was the field lookup, `read_field` into `field_byte` (4.50 ns, 3.21 ns of it routing). The sequencer logic was not changed, so its path at 4.92 ns after the change reflects another placement, which we did not investigate further. The MAC keeps 1.1 ns of slack at 166 MHz.
