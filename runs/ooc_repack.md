# Out-of-context timing of one repack port

One `mdf_repack` instance was placed and routed alone, with its transmit MAC, its header RAM and the four lanes of its payload ring. The core clock was constrained to 133 MHz and the transmit clock to 166 MHz, a third above their running frequencies.

```
yosys -p "read_slang rtl/mdf_pkg.sv rtl/common/mdf_sync.sv rtl/repack/mdf_dual_clock_ram.sv \
  rtl/repack/mdf_tx_mac.sv rtl/repack/mdf_repack.sv --top mdf_repack; \
  synth_ecp5 -nowidelut -top mdf_repack -json build/K/mdf_repack.json"
OOC_CLOCKS="clk=133 tx_clk=166" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --placer static --json build/K/mdf_repack.json --pre-pack syn/ooc_clocks.py --seed 1
```

## Result

| clock | target | seed 1 |
|---|---|---|
| clk (core) | 133 MHz | 136.11 MHz |
| tx_clk | 166 MHz | 162.47 MHz, fails |

| resource | used |
|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 3,172 |
| TRELLIS_FF | 2,094 |
| DP16KD | 5 (four ring lanes of 2,048 x 9, one header RAM of 512 x 36) |

The revision before the last one, which differed only in forcing `tx_data` to zero between frames, gave 133.44, 133.56 and 137.65 MHz for the core clock and 162.92, 163.61 and 162.76 MHz for the transmit clock on seeds 1, 2 and 3.

The core clock meets its target with little margin. On the earlier seed 1 run the worst core path started at the registered ring-space comparison and ran through the drop decision into the slot allocation adder:

```
Info:   clk-to-q  0.46  0.46 Source ring_short_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.49 Source slots_full_..._CCU2C_S1_A1_TRELLIS_FF_Q.DI
Info: 2.17 ns logic, 5.33 ns routing
```

## Transmit clock

The transmit clock misses 166 MHz by about 2% on every seed. Its worst path has no logic at all. It is the block RAM output into the first flip-flop of the transmit MAC:

```
Info:   clk-to-q  5.05  5.05 Source header_ram.mem.0.0.DOB16
Info:    routing  1.09  6.14 Net header_read_data[34] (64,46) -> (63,43)
Info:                          Sink tx_mac.header_word_TRELLIS_FF_Q_34.M
```

Yosys maps the RAMs with `REGMODE NOREG`, and its ECP5 block RAM rules have no option for the output register. The clock-to-output delay of 5.05 ns leaves about 1 ns for routing at 166 MHz. The fix is a DP16KD instantiated with `REGMODE_B = "OUTREG"` for the read ports, which needs a DP16KD simulation model beside the other primitive models. Until then the target stays unmet at 162.5 MHz, which is 30% above the 125 MHz the clock runs at.

## Cause and fix

The first routed result was far off in both clocks. The core side failed in the message decision at the first beat and in the adders after it, and the transmit side failed in the byte selection behind the block RAM outputs. Each change below was simulated with the unit testbench before the next run.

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

The pipelining cost one core cycle in the close pipeline and two transmit cycles. The unit testbench measures 123.9 ns from the registered last beat of a message that completes a frame to the first `tx_en` at the MAC output of an idle port, with the transmit clock 200 ppm off the core clock.

## Not checked

The clock crossings were not constrained. Their paths start at `slot_write_gray`, `slot_read_gray`, `ring_read_gray`, `flush_request`, `core_reset` and `core_ack` and end at `sync_ff` flip-flops, and nextpnr reports them under the receiving clock. The skew bound for the Gray pointers is checked at the top level. The area is about twice the estimate of 1,500 LUTs for a repack port, and no effort was spent on it yet.
