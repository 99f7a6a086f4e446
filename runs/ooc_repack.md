# Out-of-context timing of one repack port

One `mdf_repack` instance was placed and routed alone, with its transmit MAC, its header RAM and the four lanes of its payload ring. The core clock was constrained to 133 MHz and the transmit clock to 166 MHz, a third above their running frequencies.

The run used the scripts behind `make ooc-mdf_repack` with the file list cut to the repack's own files, because at the time the full list did not elaborate (an error in `rtl/arb/mdf_arb_copy.sv`, outside this unit).

```
RTL_FILES="rtl/mdf_pkg.sv rtl/common/mdf_sync.sv rtl/repack/mdf_dual_clock_ram.sv rtl/repack/mdf_tx_mac.sv \
  rtl/repack/mdf_repack.sv" SCRATCH_DIR=$out SYNTH_DIR=$out TOP=mdf_repack yosys -c syn/synth_ooc.tcl
OOC_CLOCKS="clk=133 tx_clk=166" syn/pnr.sh $out/seed$seed --85k --package CABGA554 --speed 7 --out-of-context \
  --placer static --json $out/mdf_repack.json --pre-pack syn/ooc_clocks.py --seed $seed
python3 scripts/timing_check.py --clock clk=133 --clock tx_clk=166 $out/seed$seed
```

## Result

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk (core) | 133 MHz | 137.84 MHz | 148.59 MHz | 143.27 MHz | 146.78 MHz |
| tx_clk | 166 MHz | 163.11 MHz, fails | 155.18 MHz, fails | 165.02 MHz, fails | 161.45 MHz, fails |

Hold passes on every seed.

| resource | used |
|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 3,188 |
| TRELLIS_FF | 2,100 |
| DP16KD | 5 (four ring lanes of 2,048 x 9, one header RAM of 512 x 36) |

The worst core path on seed 1 is now in the template builder, from the template switch into the build sums, away from the message decision:

```
Info:   clk-to-q  0.46  0.46 Source switch_pending_..._TRELLIS_FF_CE.Q
Info:      setup  0.00  7.26 Source build_udp_sum_TRELLIS_FF_Q_17.DI
Info: 2.55 ns logic, 4.71 ns routing
```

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

The transmit clock misses 166 MHz on every seed. The transmit MAC was not changed, and its worst path still has no logic at all. It is the block RAM output into the first flip-flop of the transmit MAC:

```
Info:   clk-to-q  4.85  4.85 Source header_ram.mem.0.0.DOA14
Info:    routing  1.28  6.13 Net header_read_data[14] (53,46) -> (50,43)
Info:                          Sink tx_mac.header_word_TRELLIS_FF_Q_15.M
```

Yosys maps the RAMs with `REGMODE NOREG`, and its ECP5 block RAM rules have no option for the output register. The clock-to-output delay of 4.85 to 5.05 ns leaves about 1 ns for routing at 166 MHz, and the result depends on where the placer puts the RAMs (155.2 to 165.0 MHz over four seeds). The fix is a DP16KD instantiated with `REGMODE_B = "OUTREG"` for the read ports, which needs a DP16KD simulation model beside the other primitive models. Until then the target stays unmet, at 155.2 MHz or more, which is 24% above the 125 MHz the clock runs at.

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
