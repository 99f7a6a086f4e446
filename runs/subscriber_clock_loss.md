# Subscriber clock loss and the MAX_PAYLOAD clamp

## Subscriber clock loss

A subscriber port whose receive clock stopped was blocked 10.30 us later as specified, but the clock activity detector and the in-band status logic shared one receive reset taken from sys_rst alone. The status therefore kept its last value through the stop, and the first activity toggle of a returning clock unblocked the port on that value. With the PHY at link down by then, the port was unblocked, IRQ_STATUS bit 5 was set, and messages were sent until the new status had passed the filter.

The link monitor now holds the stall flag in a flop, `clock_lost`, and from it resets the port's in-band status through a synchronizer of its own in the receive clock and the status filter through two core flops. The activity detector keeps its own synchronizer from sys_rst, so it counts through the stop and sees the clock return. The filter is reset as well because a clock that returns within the filter's 16 steady cycles would otherwise still pass the old status. The return adds the receive reset release to the path, so the specification (Heartbeat) now gives 6 receive periods and 29 core cycles from the first edge of a returning clock, 338 ns at 1,000 Mb/s, against the 280 ns of a status change.

The periphery bench stops port 0's clock at 125, 25 and 2.5 MHz, returns it with link down 0 to 24 core cycles after the stop is seen, then raises the link, and returns it once more with link up. At the monitor's output, two core cycles ahead of the port's register, it measured:

```
125 MHz: port up 275000 after the first edge of the returning clock, bound 318000
25 MHz: port up 361000 after the first edge of the returning clock, bound 510000
2.5 MHz: port up 2201000 after the first edge of the returning clock, bound 2670000
```

| monitor | periphery bench, clock loss checks |
|---|---|
| 5f8a235 | fails, 27 errors: the port comes up on the old status after every return with link down |
| status reset without the filter reset | fails, 18 errors: the port comes up when the clock returns 0 or 8 core cycles after the stop is seen |
| e8834ee | passes |

The first version (commit fe799ca) put one OR of sys_rst and `clock_lost` in front of the receive reset synchronizer. Its routed run on seed 4 met every clock (core_clk 107.22 MHz) but failed the crossing check twice. The OR's LUT put sys_rst at 8.594 ns into port 3's synchronizer, and synthesis named the clock-lost flop after the LUT it drives, so the new row matched none of the 16 paths:

```
  ref_clk -> sub_rx_clk*, sys_rst                           reset   32     8.594 *   8.00      FAIL
  core_clk -> sub_rx_clk*, clock lost                       reset   0      -         8.00      FAIL
  build/pnr/seed4: 30 of 32 rows pass, 18 failures, FAIL
```

Commit e8834ee gives each source its own synchronizer and joins them in the receive clock. Its routed run on seed 4 passes both checks:

```
  core_clk        100.00          106.50        +0.610    PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.067     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.596     8.00      PASS
  build/pnr/seed4: 32 of 32 rows pass, 0 failures, PASS
```

On that run the check fails, as it should, with a copy of the table that lacks the new row (16 crossings match no row) and with a copy whose bound for the row is 1.00 ns (1.596 ns above it at port 1).

## MAX_PAYLOAD clamp

The clamp compared the whole written word with 24 and 1,456, so 0xFFFFF864 was stored as 1,456 instead of 100. It now compares bits [10:0] alone. The host bench writes words with bits set above the field, reads them back and applies one. On 5f8a235 it fails four of them (0xFFFFF864 reads 0x5B0). Its old check that 5,000 reads 1,456 now expects 904, the field of 5,000, and 2,000 is written for the high clamp.

| unit | 5f8a235 | e8834ee |
|---|---|---|
| MAX_PAYLOAD after writing 0xFFFFF864 | 1,456 | 100 |
| mdf_host_regs out of context, seed 4 | 192.46 MHz | 183.99 MHz, +2.083 ns at 133 MHz |

## Not run

Seeds 1 to 3, the planted-bug check, coverage, the full-length cases and the netlist runs were not made on these commits. The top-level cases of the two rules are written separately from the specification. The testbench still allows 280 ns for a subscriber link change after a returning clock, which the specification now bounds at 338 ns.
