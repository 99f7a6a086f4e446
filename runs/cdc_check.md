# Clock crossings on the routed design, seed 4

The synthesized netlist of commit 7c5f27b was placed and routed again on seed 4 with the options of `make pnr-run-4` and `--detailed-timing-report`, which syn/pnr.sh now passes on every run. It reached the same figures as the seed 4 run in runs/pnr_seeds.md (core_clk 94.55 MHz, FAIL at 100, every other clock and hold met). The crossing check of commit 9bded08 was then run on it.

```
python3 scripts/cdc_check.py <run folder>
```

The trace found 4,284 register inputs reached from another clock, 7 s for the whole check. Every one matched a row of the crossing table in doc/clocks_resets.rst, and every row matched at least one path. For every input the number of arrivals in the report equals the number of launch clocks that the trace finds, so the trace and nextpnr agree on the clocks.

## Figures

| crossing | kind | paths | worst ns | bound ns | result |
|---|---|---|---|---|---|
| feed_rx_clk to core_clk, RX FIFO write pointer | gray | 20 | 0.587 | 8.00 | pass |
| core_clk to feed_rx_clk, RX FIFO read pointer | gray | 20 | 0.362 | 8.00 | pass |
| core_clk to tx_clk, header slot write pointer | gray | 48 | 0.557 | 8.00 | pass |
| tx_clk to core_clk, header slot read pointer | gray | 48 | 0.715 | 8.00 | pass |
| tx_clk to core_clk, ring read pointer | gray | 112 | 0.551 | 8.00 | pass |
| feed_rx_clk to ref_clk, receive cycle count | gray | 32 | 0.490 | 8.00 | pass |
| qspi_sclk to core_clk, request toggle and held word | bundle | 58 | 0.549 | 10.00 | pass |
| qspi_sclk to core_clk, not-ready and dropped toggles | toggle | 2 | 1.155 | 10.00 | pass |
| core_clk to qspi_sclk, acknowledge toggle and read word | bundle | 33 | 4.861 * | 10.00 | pass |
| rx clocks to core_clk, clock activity toggle | toggle | 10 | 1.166 | 10.00 | pass |
| rx clocks to core_clk, RGMII in-band status | level | 34 | 1.545 | 160.00 | pass |
| tx_clk to core_clk, flush request | level | 8 | 1.301 | 10.00 | pass |
| core_clk to tx_clk, core reset and flush acknowledge | level | 16 | 1.338 | 8.00 | pass |
| core_clk to ref_clk, line reset request | level | 2 | 1.304 | 40.00 | pass |
| core_clk to feed_rx_clk, line reset | reset | 4 | 2.342 * | 8.00 | pass |
| feed_rx_clk to core_clk, receive reset | reset | 8 | 4.926 * | 10.00 | pass |
| ref_clk to feed_rx_clk, sys_rst and clock out of tolerance | reset | 8 | 3.346 | 8.00 | pass |
| ref_clk to sub_rx_clk, sys_rst | reset | 16 | 6.132 | 8.00 | pass |
| ref_clk to core_clk, sys_rst and lock loss | reset | 3,370 | 7.908 | 10.00 | pass |
| ref_clk to tx_clk, sys_rst and lock loss | reset | 11 | 7.905 | 8.00 | pass |
| ref_clk to qspi_sclk, sys_rst | reset | 167 | 5.163 * | 40.00 | pass |
| PLL LOCK to core_clk | reset | 20 | untimed | 10.00 | FAIL |
| PLL LOCK to tx_clk | reset | 11 | untimed | 8.00 | FAIL |
| PLL LOCK to ref_clk | level | 1 | untimed | 40.00 | FAIL |
| host_reset_n pin to ref_clk | level | 1 | 1.201 | 40.00 | pass |
| MDIO read data pins to core_clk | level | 2 | 3.763 | 10.00 | pass |

A figure with an asterisk belongs to inputs reached from several clocks, taken at the widest of their arrivals. The check exits with 1: 23 of 26 rows pass and the three LOCK rows fail.

No crossing exceeds its bound. The closest are the resets from ref_clk:

```
row (ref_clk -> tx_clk, sys_rst, lock loss): 7.905 ns at u_clocks.g_tx_copy[6].rst_copy_ff_TRELLIS_FF_Q.LSR
  (ref_clk to tx_clk, from u_clocks.clock_fault_LUT4_Z_B_TRELLIS_FF_Q, u_clocks.sys_rst_q_TRELLIS_FF_Q)
row (ref_clk -> core_clk, sys_rst, lock loss): 7.908 ns at u_clocks.g_core_copy[10].rst_copy_ff_TRELLIS_FF_Q.LSR
row (ref_clk -> sub_rx_clk*, sys_rst): 6.132 ns at g_port[3].u_status.rx_rst_TRELLIS_FF_Q.LSR
```

The tx_clk reset copies are 95 ps inside one tx_clk period. They are driven through the clock_fault LUT from sys_rst and the lock counter, and a placement that spreads the copies further would fail this row. The widest bundle is the read word into the SCLK domain, 4.86 ns of spread through the load multiplexer of the shift register, against 10 ns.

## LOCK

nextpnr starts no timing path at the EHXPLLL LOCK output, so the report has no arrival for any input that LOCK reaches. The check counts these paths and fails their rows rather than take a figure from another launch clock. LOCK only asserts the core and transmit resets asynchronously and enters ref_clk through two flops, but its routed delay is not bounded by any figure here.

## Not run

- Seeds 1 to 3 of 7c5f27b were routed without the detailed report, and the check fails on them with "no detailed_net_timings section". They need a new `make pnr-seeds`.
- Whether every flop released straight from sys_rst holds its reset value at the release is not checked.
- `make pnr` and `make pnr-seeds` were not run with the new rules. The rules were listed with `make -n`.

## Transmitter sending level

The row for the transmit MAC's sending level, which holds the heartbeat count of its port, was checked on the out-of-context repack run of 1b826dd (`make ooc-mdf_repack`, seed 4), with a copy of the table outside the repository that keeps the eight repack rows with the unit's own names and clocks at 100 and 125 MHz. The check found one path, `tx_mac.sending` into `sending_sync`, at 1.375 ns against the bound of 10 ns, and passed all eight rows. With the row removed it failed on "crossing matches no row: sending_sync.sync_ff_TRELLIS_FF_Q.M", with the bound set to 1 ns it failed on the figure, and on the 5f8a235 netlist, which has no such flop, it failed on "no crossing path found". No whole-device run has the new row yet.
