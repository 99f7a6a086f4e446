# Out-of-context timing of the transmit MAC

`mdf_tx_mac` was placed and routed alone at 166 MHz by `make ooc-mdf_tx_mac`. The header RAM and payload ring belong to `mdf_repack`, so here their read data arrive from unplaced ports and the block RAM output path is not part of this run. That path is timed in the repack run (runs/ooc_repack.md).

```
make ooc-mdf_tx_mac
```

## Sending level

The MAC now drives `sending`, high from the first preamble byte to the last FCS byte, from a flop beside `tx_en` that feeds only the core side's heartbeat hold. Both runs are `make ooc-mdf_tx_mac` on seed 4 on the same machine, before at 5f8a235 from a copy outside the repository and after at 1b826dd.

| figure | before (5f8a235) | after (1b826dd) |
|---|---|---|
| tx_clk, against 166 MHz | 229.83 | 234.80 |
| hold | pass | pass |
| LUT4, a CCU2C counted as two | 560 | 556 |
| flip-flops | 431 | 432 |

The worst path is the FCS update in both runs (4.35 ns before, 4.26 ns after).

## Frames without payload

The MAC took the end of the payload from the IPv4 total length less 46, which wraps for the 44 of a heartbeat, so the MAC would send about 2 KB of ring bytes and free ring space that queued frames still hold. A frame whose IPv4 length is at most 44 now goes from the header to two zero pad bytes, which the FCS covers, and then to the FCS. It reads no ring byte, so the ring read pointer stays where it is. The decision is a registered flag beside the payload end, taken from the slot words read during the preamble.

Both runs are `make ooc-mdf_tx_mac` on seed 4, before at commit 4f6af17 on the same machine (as in the release 1.1 run) and after at commit 0e0899b, whose MAC is the current one.

| figure | before (4f6af17) | after (0e0899b) |
|---|---|---|
| tx_clk, against 166 MHz | 210.97 | 204.42 |
| hold | pass | pass |
| LUT4, a CCU2C counted as two | 464 | 496 |
| flip-flops | 330 | 331 |

The worst path is the same in both runs, from `count` through the field number decode into `read_field` (4.74 ns before, 4.89 ns after), so the new phase costs no level on it. A scratch bench outside the repository checked 128 heartbeat frames of 64 bytes against an independent computation of the IPv4 and UDP checksums, the packet header CRC and the FCS, and the 59 message frames sent between them.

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

## Field shift register and header slot check (release 1.3)

Seed 2 of the repack out of context missed tx_clk at 155.59 MHz on the field lookup, from `read_field` through six LUTs of a 19-way byte select into `field_byte` (runs/ooc_repack.md). The MAC now loads the 19 header bytes that vary per frame into a byte shift register as the slot words arrive during the preamble, and shifts one byte out at each field position of the header. `field_byte` is then one LUT behind registers. The slot words themselves are no longer kept, except the IPv4 total length and the area. No cycle is added, and every byte is sent in the same cycle as before.

The header slot check and the cut of a failing frame in its preamble came in the commits after it (runs/ooc_repack.md), and one flag now records whether any of template words 0 to 13 failed, so the enable of the fault handover no longer ORs the 14 word flags.

Both runs are `make ooc-mdf_tx_mac` on seed 4.

| figure | before (2fd0560) | after (65384b4) |
|---|---|---|
| tx_clk, against 166 MHz | 204.37 | 226.09 |
| hold | pass | pass |
| LUT4 | 465 | 479 |
| CCU2C | 35 | 35 |
| TRELLIS_FF | 380 | 430 |
| TRELLIS_COMB after packing | 561 | 575 |

The worst path before was the field number decode, `count` into `read_field` (4.89 ns). After the change it is in the sequencer (4.42 ns, 1.29 ns logic). At c0c53c3, before the single flag, the MAC gave 205.93 MHz with the template word flags into the handover enable as its worst path (4.86 ns). The MAC did not change after 65384b4.

