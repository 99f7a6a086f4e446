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

## Subscriber status after a core reset

A core reset restarted the activity detector's idle count but left the port's in-band status in its own clock as it was. A receive clock that stopped during a core reset, or less than 1,030 core cycles before its end, was therefore declared stopped only 10.30 us after the reset, and until then the port came up on the status from before the stop and sent messages on a dead clock. The feed lines never had the fault: a core reset also resets their receive side and in-band status, which stay in reset until the clock runs.

The activity detector now also gives a flag that is set by the first toggle after the reset. The synchronizer and the last-value flop leave reset at 0 whatever the toggle holds, so a change counts only from the fourth core edge. A port's link bit waits for the flag, and its speed and duplex read 0 until then, so PORT_STATUS reads 0 from the end of the reset. A running clock adds at most 2 receive periods and 7 core cycles to the port's start after a reset, 870 ns at 10 Mb/s, which the status filter's own bound covers at every speed (specification, Heartbeat).

| case | 497745d | 1cf1e84 (link bit only) | c002ef1 (RTL of d3e3b16) |
|---|---|---|---|
| sublink_stop_before_core_reset | fails, 54 errors: `read 0x001260 gave 0x0000000d`, and port 2 sends message 112, which it must drop | fails, 6 errors: `read 0x001260 gave 0x0000000c, expected !0xF` | passes, DROPS_DOWN 103 on ports 2 and 5 |
| sublink_stop_during_core_reset | fails, 54 errors | fails, 6 errors | passes |
| feed_stop_before_core_reset | passes | passes | passes |
| feed_stop_during_core_reset | passes | passes | passes |
| sublink_10m_after_core_reset | passes, port up 200 to 240 ns after the reset | passes | passes, port up 450 to 490 ns after the reset |

The feed check that a line comes up after a core reset only once its clock has run failed, as it should, on a copy whose feed receive reset was no longer tied to the core reset. The short set passed with the tightened cases on c002ef1, whose RTL is that of d3e3b16, 135 of 135.

Not checked: a port that comes up before its first toggle while its clock runs is not caught, because a running clock may unblock at any time within the bound. At 10 Mb/s the 870 ns of the toggle are always inside the 2,240 ns of a status change, so that bound is not tested alone. No planted bug was drawn over the new lines.
