# Out-of-context timing of the arbiter

One `mdf_arbiter` with its copy engine was placed and routed alone at 133 MHz, a third above the 100 MHz core clock. It reaches 125.09 MHz on the default seed, so the 133 MHz target is missed by 0.48 ns. The unit meets the 100 MHz core clock with 2.0 ns of slack, and hold passes.

## Command

```
make ooc-mdf_arbiter BUILD=build/A/flow
```

## Result

| item | value |
|---|---|
| Fmax, clk | 125.09 MHz against 133.01 MHz, slack -0.476 ns, FAIL |
| hold | PASS |
| LUT4 | 2,474 (1,308 logic, 1,166 in 583 CCU2C carry cells) |
| TRELLIS_FF | 2,062 |
| DP16KD | 1, the gap log (512 x 32) |
| distributed RAM | none |

The plan allows 2,500 LUTs and 2 block RAMs for this unit. The ten 32-bit counters take about 160 of the carry cells and the two head-plus-one adders 64.

## Worst path

```
clk-to-q  0.46  0.46  head_seq_TRELLIS_FF_Q_27.Q
routing   1.00  1.46  ... (64-bit equality, head sequence against the expected number)
logic     0.21  1.67
  ... six LUT levels ...
logic     0.21  7.87  cls_take_TRELLIS_FF_Q_DI_LUT4_Z.F
setup     0.00  7.99  cls_take_TRELLIS_FF_Q.DI
```

The path is the 64-bit equality between a head and the expected sequence number, six LUT levels with 4.8 ns of routing, followed by the class logic. Yosys maps the equality to a LUT tree. Writing it as two magnitude compares gave the same netlist.

## Record

The first complete arbiter reached 75 MHz. Each run below fixed the worst path of the run before. Figures are from `--freq 133 --placer static` runs in build/A/syn, except the last, and vary by about 3 MHz from placement alone.

| run | change | Fmax MHz | worst path after the change |
|---|---|---|---|
| 1 | first complete arbiter | 75.3 | decision into the buffer free-pointer arithmetic |
| 2 | decisions and copy releases registered before the free pointer | 101.0 | decision, desc_pop, then the head load enables |
| 3 | a head loads only into an empty register, room and log_busy registered | 106.5 | decision into the forwarding select of the class registers |
| 4 | forwarding only for takes, a hold end or resync clears the other class for a cycle | 101.3 | decision into the resync limit compare |
| 5 | resync limit compared one count ahead | 105.1 | copy engine response select into room |
| 6 | send bit stored with each lookup response, room without this cycle's release | 119.2 | gap log 64-bit subtract and saturation |
| 7 | gap log subtract and saturation in separate steps | 114.6 | decision into the gap timer reset |
| 8 | decision written flat, gap timer off the decision | 121.7 | 64-bit equality into the class |
| 9 | resync count restart, counters and free-pointer target one cycle late | 116.9 | decision into room |
| 10 | room keeps a slot for a push in the same cycle | 121.9 | 64-bit equality into the class |
| 11 | message checksum carried to the sop beat, project flow | 125.09 | 64-bit equality into the class |

Runs 4 and 10 changed the pipeline. The message and pipeline models were rerun after each, and both pass (runs/model.md).

## Not met

The 133 MHz target is not met. Two changes remain that we expect to close it. The first registers 16-bit partial equalities of each head against both forwarding candidates a cycle before the class, which adds a cycle between a head's load and its first decision and makes the latency to sop 11 cycles. The second duplicates the decision for its two largest loads, the class registers and the copy-engine queue. Both change the pipeline and need the pipeline model rerun.
