# Release run of a73a14b

`make release` ran every step below on commit a73a14b from a clean checkout with an empty build folder, in 43 minutes. The device, netlist and check steps ran side by side, and a failed step did not stop the others.

| step | result | minutes | closing line |
|---|---|---|---|
| synth | pass | 3.0 |  |
| pnr-seeds | pass | 25.0 |  |
| placement | pass | 0.1 |  |
| bit | pass | 0.2 |  |
| netlist-smoke | pass | 8.4 | 1 passed, 0 failed |
| icarus-4state | pass | 31.9 |  |
| lint | pass | 0.1 |  |
| check-pins | pass | 0.0 | 22 passed, 0 failed |
| flow-check | pass | 0.0 |  |
| flow-selftest | pass | 0.3 | 56 passed, 0 failed |
| fourstate-selftest | pass | 0.0 |  |
| model | pass | 0.7 |  |
| unit | pass | 1.2 | unit: 6 passed, 0 failed |
| sim-full | pass | 1.8 | 66 passed, 0 failed |
| coverage | pass | 2.9 | 66 passed, 0 failed |
| mutation-check | pass | 3.7 | 12 passed, 0 failed |
| ooc | pass | 0.8 |  |

## Synthesis

```
cell                                 used   device   share
LUT4 with carry                     46540    83640   55.6%
LUT4                                34554    83640   41.3%
CCU2C                                5993                 
TRELLIS_DPR16X4                         0                 
TRELLIS_FF                          39002    83640   46.6%
DP16KD                                125      208   60.1%
MULT18X18D                              0      156    0.0%
DELAYG                                 40                 
IDDRX1F                                50                 
ODDRX1F                                60                 
EHXPLLL                                 1        4   25.0%
DCCA                                    0       56    0.0%
$_TBUF_                                 2                 
DELAYF                                 10                 
TRELLIS_IO                              4
```

## Place and route, four seeds

```
build/pnr/seed4
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          102.94        +0.286    PASS
  feed_rx_clk[0]  125.00          176.55        +2.336    PASS
  feed_rx_clk[1]  125.00          151.13        +1.383    PASS
  qspi_sclk       25.00           142.84        +32.999   PASS
  ref_clk         25.00           101.48        +30.146   PASS
  sub_rx_clk[0]   125.00          213.40        +3.314    PASS
  sub_rx_clk[1]   125.00          275.41        +4.369    PASS
  sub_rx_clk[2]   125.00          270.49        +4.303    PASS
  sub_rx_clk[3]   125.00          242.66        +3.879    PASS
  sub_rx_clk[4]   125.00          238.95        +3.815    PASS
  sub_rx_clk[5]   125.00          274.20        +4.353    PASS
  sub_rx_clk[6]   125.00          236.29        +3.768    PASS
  sub_rx_clk[7]   125.00          293.34        +4.591    PASS
  tx_clk          125.00          132.29        +0.441    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed4: PASS
build/pnr/seed1
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          106.39        +0.601    PASS
  feed_rx_clk[0]  125.00          161.32        +1.801    PASS
  feed_rx_clk[1]  125.00          175.04        +2.287    PASS
  qspi_sclk       25.00           142.19        +32.967   PASS
  ref_clk         25.00           101.34        +30.132   PASS
  sub_rx_clk[0]   125.00          219.11        +3.436    PASS
  sub_rx_clk[1]   125.00          248.26        +3.972    PASS
  sub_rx_clk[2]   125.00          261.57        +4.177    PASS
  sub_rx_clk[3]   125.00          232.34        +3.696    PASS
  sub_rx_clk[4]   125.00          250.38        +4.006    PASS
  sub_rx_clk[5]   125.00          255.82        +4.091    PASS
  sub_rx_clk[6]   125.00          264.13        +4.214    PASS
  sub_rx_clk[7]   125.00          245.10        +3.920    PASS
  tx_clk          125.00          139.84        +0.849    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed1: PASS
build/pnr/seed2
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          106.15        +0.579    PASS
  feed_rx_clk[0]  125.00          159.36        +1.725    PASS
  feed_rx_clk[1]  125.00          179.57        +2.431    PASS
  qspi_sclk       25.00           156.52        +33.611   PASS
  ref_clk         25.00           103.00        +30.291   PASS
  sub_rx_clk[0]   125.00          251.13        +4.018    PASS
  sub_rx_clk[1]   125.00          260.96        +4.168    PASS
  sub_rx_clk[2]   125.00          231.43        +3.679    PASS
  sub_rx_clk[3]   125.00          242.37        +3.874    PASS
  sub_rx_clk[4]   125.00          254.97        +4.078    PASS
  sub_rx_clk[5]   125.00          228.52        +3.624    PASS
  sub_rx_clk[6]   125.00          273.60        +4.345    PASS
  sub_rx_clk[7]   125.00          230.52        +3.662    PASS
  tx_clk          125.00          141.38        +0.927    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed2: PASS
build/pnr/seed3
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          110.67        +0.964    PASS
  feed_rx_clk[0]  125.00          166.42        +1.991    PASS
  feed_rx_clk[1]  125.00          182.25        +2.513    PASS
  qspi_sclk       25.00           141.70        +32.943   PASS
  ref_clk         25.00           97.71         +29.766   PASS
  sub_rx_clk[0]   125.00          276.85        +4.388    PASS
  sub_rx_clk[1]   125.00          292.48        +4.581    PASS
  sub_rx_clk[2]   125.00          239.41        +3.823    PASS
  sub_rx_clk[3]   125.00          215.56        +3.361    PASS
  sub_rx_clk[4]   125.00          239.18        +3.819    PASS
  sub_rx_clk[5]   125.00          262.74        +4.194    PASS
  sub_rx_clk[6]   125.00          246.00        +3.935    PASS
  sub_rx_clk[7]   125.00          283.13        +4.468    PASS
  tx_clk          125.00          141.70        +0.943    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed3: PASS
timing-check: first run passes, 3 of 3 others pass, 1 needed
```

## Clock crossings, four seeds

```
build/pnr/seed4
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.362     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.722     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.376     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.624     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.730     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.497     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.629     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.345     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.009 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.451     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.543     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.295     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.400     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.313     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.306     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.433 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.670 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.064     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.832     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.599     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.805     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.761 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.942     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      3.148     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      2.036     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.164     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.433     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed4: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed1
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.543     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.808     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.473     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.496     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.531     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.288     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.548     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.595     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.076 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.382     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.385     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.448     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.368     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.319     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.623     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.496 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.946 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      2.539     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.790     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.134     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      3.933     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.645 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.091     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.890     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.837     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.926     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.214     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed1: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed2
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.507     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.569     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.477     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.524     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.497     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.350     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.721     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.060     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.875 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.074     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.320     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.313     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.126     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.671     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.400     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.778 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.631 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.115     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.269     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.406     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      5.387     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    6.089 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.134     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      4.115     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      2.058     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.385     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.007     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed2: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed3
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.507     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.705     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.479     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.616     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.731     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.483     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.546     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.092     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.255 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.126     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.319     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.544     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.357     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.617     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.698     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      1.983 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.519 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.305     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.344     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      5.025     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.856     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.584 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.633     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.834     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.739     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.035     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.324     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed3: 27 of 27 rows pass, 0 failures, PASS
cdc-check: first run passes, 3 of 3 others pass, 1 needed
```

## Floorplan of the committed seed

```
unit                    cells  EBR    columns       rows   median           region  outside
link monitor             1276    0     4-123      4-76      28,43        2,2-20,10     1276
feed A RX MAC             819    1    12-18      16-45      15,39        2,11-9,45      806
feed B RX MAC             823    1    20-44       8-41      30,30        2,11-9,45      823
feed A parser            5250    3    21-91      35-54      67,41      10,11-26,45     4468
feed B parser            5630    3    34-94       6-39      67,18      27,11-44,45     4904
arbiter                  5947    2    52-97       9-53      83,29      45,20-68,45     5036
lookup                   4284   51    33-86      12-26      65,19      2,40-124,51     4122
host bus                 5922    0    32-104     17-74      76,53       45,2-86,19     5617
statistics                408   16    68-87      42-48      82,45      40,14-96,27      407
broadcast slice left       69    0    32-60      52-75      53,66      25,44-50,60       67
broadcast slice right      81    0    55-107     49-72      68,59     75,38-100,54       79
port 0                   7292    6     2-42      36-84      20,67       2,47-30,70     5590
port 1                   7230    6     3-43      20-73      14,60      31,47-60,70     6008
port 2                   7410    6    14-73      69-92      50,85       2,71-27,93     6255
port 3                   7030    6     9-78      33-80      56,64      28,71-62,93     5644
port 4                   6019    6    36-117      3-49      50,30      69,20-99,45     5948
port 5                   6388    6    30-121      6-44     109,24     100,4-124,33     3129
port 6                   7241    6    99-123     52-87     113,65     94,47-124,70     2597
port 7                   7308    6    77-104     57-91      89,77     94,71-124,93     5056
floorplan: 19 of 19 units reach outside their regions, which were not bound
```

## Out of context, mdf_lookup

```
build/ooc/mdf_lookup
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          162.18        +1.352    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_lookup: PASS
```

## Out of context, mdf_parser

```
build/ooc/mdf_parser
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          144.26        +0.586    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_parser: PASS
```

## Out of context, mdf_arbiter

```
build/ooc/mdf_arbiter
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          150.83        +0.888    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_arbiter: PASS
```

## Out of context, mdf_host_regs

```
build/ooc/mdf_host_regs
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          193.20        +2.342    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_host_regs: PASS
```

## Out of context, mdf_repack

```
build/ooc/mdf_repack
  clock   constraint MHz  achieved MHz  slack ns  result
  clk     133.01          146.84        +0.708    PASS
  tx_clk  166.00          186.05        +0.649    PASS
  hold    -               -             -         PASS
  build/ooc/mdf_repack: PASS
```

## Out of context, mdf_tx_mac

```
build/ooc/mdf_tx_mac
  clock   constraint MHz  achieved MHz  slack ns  result
  tx_clk  166.00          210.97        +1.284    PASS
  hold    -               -             -         PASS
  build/ooc/mdf_tx_mac: PASS
```

## Out of context, mdf_rx_mac

```
build/ooc/mdf_rx_mac
  clock   constraint MHz  achieved MHz  slack ns  result
  clk     133.01          213.13        +2.826    PASS
  rx_clk  166.00          211.46        +1.295    PASS
  hold    -               -             -         PASS
  build/ooc/mdf_rx_mac: PASS
```

## Full-length cases

```
PASS a_length_flip                435 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS apply_destination            538 us,   960 sent,   7680 delivered,     0 dropped, worst latency 415 ns (8 frames)  [2 s]
PASS apply_queue_full             890 us,   480 sent,   3652 delivered,   188 dropped, worst latency 431 ns (8 frames)  [4 s]
PASS apply_restart                530 us,   398 sent,   3184 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS apply_restart_global         638 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [3 s]
PASS apply_slots_every_port       446 us,   480 sent,   1168 delivered,  2672 dropped, worst latency 431 ns (8 frames)  [2 s]
PASS apply_two_ports              631 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [3 s]
PASS b_clock_fail_rejoin          706 us,  1800 sent,   6182 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS c_pending_host_reset         784 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS c_pending_read_pll           684 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS c_pending_write_pll          684 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS crc_fcs                      449 us,   540 sent,   2260 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS duplicates                   475 us,   195 sent,    825 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS feed_link_down               629 us,   794 sent,   3039 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS feed_rx_delay                629 us,   794 sent,   3039 delivered,     0 dropped, worst latency 439 ns (56 frames)  [3 s]
PASS feed_rx_delay_outside        535 us,   529 sent,   2150 delivered,     0 dropped, worst latency 439 ns (2 frames)  [2 s]
PASS feed_rx_delay_reset          809 us,   389 sent,    732 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS flush                       1844 us,    90 sent,    308 delivered,     0 dropped, worst latency 439 ns (11 frames)  [7 s]
PASS frame_errors                 447 us,   406 sent,   1824 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS full_24_every_port         10508 us, 33600 sent, 268800 delivered,     0 dropped, worst latency 410 ns (8 frames)  [51 s]
RATE full_24_every_port       million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 4.928, worst latency 410 ns
RING full_24_every_port port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 7: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
PASS full_apply_session_restart    3447 us,  2400 sent,  19200 delivered,     0 dropped, worst latency 415 ns (8 frames)  [14 s]
RATE full_apply_session_restart million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 4.902, worst latency 415 ns
RING full_apply_session_restart port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 7: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
PASS full_mask_every_port        7730 us,  4728 sent,  19105 delivered,     0 dropped, worst latency 502 ns (92 frames)  [36 s]
RATE full_mask_every_port     million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.756, worst latency 502 ns
RING full_mask_every_port port 0: behind by -0.0007 %, delay 11.29 to 10.04 us, no drops
RING full_mask_every_port port 1: behind by 0.0032 %, delay 11.67 to 19.74 us, no drops
RING full_mask_every_port port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port port 3: behind by 0.0390 %, delay 12.67 to 19.77 us, no drops
RING full_mask_every_port port 4: behind by 0.0300 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port port 7: behind by 0.0175 %, delay 11.03 to 21.30 us, no drops
PASS full_mixed_every_port       7567 us,  4728 sent,  37824 delivered,     0 dropped, worst latency 410 ns (8 frames)  [36 s]
RATE full_mixed_every_port    million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 1.577, worst latency 410 ns
RING full_mixed_every_port port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 7: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
PASS full_table_line_rate       20815 us,  5657 sent,  22631 delivered,     0 dropped, worst latency 558 ns (464 frames)  [90 s]
RATE full_table_line_rate     million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 0.802 0.756, worst latency 558 ns
RING full_table_line_rate port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate port 2: behind by -0.0079 %, delay 9.12 to 12.70 us, no drops
RING full_table_line_rate port 3: behind by -0.0050 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate port 4: behind by -0.0001 %, delay 10.36 to 10.40 us, no drops
RING full_table_line_rate port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate port 6: behind by 0.0158 %, delay 8.66 to 11.00 us, no drops
RING full_table_line_rate port 7: behind by 0.0189 %, delay 11.47 to 15.84 us, no drops
PASS full_worst_mix_past_margin   15865 us, 11000 sent,  88000 delivered,     0 dropped, worst latency 0 ns (0 frames)  [83 s]
RATE full_worst_mix_past_margin million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.974, worst latency 0 ns
RING full_worst_mix_past_margin port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 7: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
PASS gaps                         464 us,   398 sent,   1270 delivered,     0 dropped, worst latency 423 ns (1 frames)  [2 s]
PASS m1_rejoining_fill            597 us,    26 sent,     98 delivered,     0 dropped, worst latency 575 ns (1 frames)  [2 s]
PASS m2_line_lost_queued          352 us,    24 sent,    110 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS m3_rollover_tail_lost        346 us,    24 sent,    110 delivered,     0 dropped, worst latency 431 ns (1 frames)  [1 s]
PASS m4_session_jump_resync       358 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS m5_same_cycle_copies         594 us,  1200 sent,   4439 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS m6_alternating_lines         406 us,    80 sent,    282 delivered,     0 dropped, worst latency 494 ns (21 frames)  [2 s]
PASS m7_lower_head                346 us,     8 sent,     28 delivered,     0 dropped, worst latency 431 ns (2 frames)  [1 s]
PASS m8_fill_at_expiry            698 us,   480 sent,   1797 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS m9_jump_saturated            360 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [1 s]
PASS mask_copies_readback         631 us,   479 sent,   3726 delivered,     0 dropped, worst latency 415 ns (55 frames)  [3 s]
PASS mask_cut_lock_loss          2558 us,   100 sent,    560 delivered,     0 dropped, worst latency 0 ns (0 frames)  [10 s]
PASS mask_flip_restart            963 us,  2400 sent,   9981 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS mask_only_port_filters       702 us,   265 sent,    128 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS mask_pass_none               507 us,   115 sent,    805 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS mask_refused_after_reset     899 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS mask_write_race              715 us,  1440 sent,   8644 delivered,     0 dropped, worst latency 415 ns (4 frames)  [3 s]
PASS mask_write_then_apply       1541 us,   480 sent,   3589 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS mdio_irq                     540 us,   240 sent,    812 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS phy_reset_groups             784 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS phy_reset_lock_loss          715 us,   720 sent,    839 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS r1_qspi_writes               479 us,   115 sent,    429 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS r2_first_access              682 us,   720 sent,    421 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS r2_reset_boundary           1134 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS r3_link_flap                 573 us,   229 sent,   1793 delivered,    39 dropped, worst latency 415 ns (16 frames)  [2 s]
PASS r3_ring_full                 895 us,  2400 sent,  19062 delivered,   138 dropped, worst latency 431 ns (8 frames)  [4 s]
PASS r4_leading_errors            435 us,   365 sent,   1402 delivered,     0 dropped, worst latency 439 ns (24 frames)  [2 s]
PASS r5_header_seq                522 us,   720 sent,   2941 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS r5_jump_line_b_down          532 us,   720 sent,   2947 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS r6_rollover_latency          462 us,   402 sent,    312 delivered,     0 dropped, worst latency 439 ns (27 frames)  [2 s]
PASS r6_rollover_skew             462 us,   398 sent,   1590 delivered,     0 dropped, worst latency 423 ns (1 frames)  [2 s]
PASS r7_gap_lag_above             438 us,   480 sent,   1738 delivered,     0 dropped, worst latency 431 ns (34 frames)  [2 s]
PASS r7_gap_lag_below             436 us,   480 sent,   1746 delivered,     0 dropped, worst latency 431 ns (34 frames)  [2 s]
PASS r8_rxc_stop                  877 us,   330 sent,   2640 delivered,     0 dropped, worst latency 431 ns (31 frames)  [4 s]
PASS r9_max_messages_1            421 us,   360 sent,    936 delivered,  1944 dropped, worst latency 431 ns (8 frames)  [2 s]
PASS rollover                     435 us,   265 sent,   1185 delivered,     0 dropped, worst latency 439 ns (1 frames)  [2 s]
PASS s1_filler_copy              2596 us,   900 sent,   6248 delivered,     0 dropped, worst latency 968 ns (2400 frames)  [12 s]
PASS smoke                        435 us,   480 sent,   1746 delivered,     0 dropped, worst latency 433 ns (29 frames)  [2 s]
PASS stats_back_to_back           401 us,    80 sent,    640 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS table_edits                  600 us,   533 sent,   2113 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS truncated_frame              435 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
66 passed, 0 failed
```

## Line coverage

```
file                                      lines    hit      %
arb/mdf_arb_copy.sv                         122    122  100.0
arb/mdf_arbiter.sv                          263    263  100.0
clock/mdf_clocks.sv                          28     28  100.0
clock/mdf_link_monitor.sv                    64     64  100.0
common/mdf_async_fifo.sv                     39     39  100.0
common/mdf_clock_activity.sv                 15     15  100.0
common/mdf_reset_sync.sv                      3      3  100.0
common/mdf_status_sync.sv                    10     10  100.0
common/mdf_sync.sv                            3      3  100.0
host/mdf_host.sv                             51     51  100.0
host/mdf_host_regs.sv                       255    254   99.6
host/mdf_mdio.sv                             46     46  100.0
host/mdf_qspi_slave.sv                       75     75  100.0
io/mdf_rgmii_rx.sv                            3      3  100.0
io/mdf_rx_delay_control.sv                   19     19  100.0
lookup/mdf_lookup.sv                        180    161   89.4
lookup/mdf_stats.sv                          53     53  100.0
mac/mdf_inband_status.sv                     16     16  100.0
mac/mdf_rx_mac.sv                           131    117   89.3
mdf_top.sv                                   34     34  100.0
parse/mdf_crc16_step.sv                       7      0    0.0
parse/mdf_parser.sv                         396    382   96.5
repack/mdf_bcast_slice.sv                    14     12   85.7
repack/mdf_dual_clock_ram.sv                  5      5  100.0
repack/mdf_repack.sv                        477    464   97.3
repack/mdf_tx_mac.sv                        140    140  100.0
rtl/ total                                 2449   2379   97.1
```

## Netlist smoke case

```
PASS smoke                        465 us,   480 sent,   1746 delivered,     0 dropped, worst latency 436 ns (29 frames)  [32 s]
1 passed, 0 failed
```

## Four-state run

```
fourstate: 11980 ns
fourstate: 21980 ns
fourstate: 31980 ns
fourstate: 41980 ns
fourstate: 51980 ns
fourstate: 61980 ns
fourstate: 71980 ns
fourstate: 81980 ns
fourstate: PASS, 1000 samples of 32 control outputs known after reset, PHY resets held until 63420 ns
sim/fourstate/tb_fourstate.sv:136: $finish called at 95680000 (1ps)
```

## Planted bugs

```
M001  rtl   swap-eq           sim           caught: rtl/clock/mdf_link_monitor.sv:58 sim exited 2
M002  rtl   stuck-0           sim           caught: rtl/arb/mdf_arbiter.sv:134 sim exited 2
M003  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:143 sim exited 2
M004  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:333 sim exited 2
M005  lpf   lpf-io-type       check-pins    caught: constraints/mdf.lpf:225 check-pins exited 2
M006  flow  flow-option       flow-check    caught: Makefile:89 flow-check exited 2
M007  rtl   swap-eq           sim           caught: rtl/host/mdf_host_regs.sv:579 sim exited 2
M008  rtl   off-by-one        sim           caught: rtl/host/mdf_host_regs.sv:567 sim exited 2
M009  rtl   swap-eq           sim           caught: rtl/lookup/mdf_lookup.sv:323 sim exited 2
M010  rtl   invert-condition  sim           caught: rtl/host/mdf_host_regs.sv:578 sim exited 2
M011  rtl   stuck-0           sim           caught: rtl/mdf_top.sv:448 sim exited 2
M012  rtl   delete-nba        sim           caught: rtl/arb/mdf_arb_copy.sv:292 sim exited 2
12 passed, 0 failed
```

## Bitstream

```
python3 scripts/stamp.py build/pnr/bit.stamp --in build/pnr/seed4/mdf_top.config --out build/pnr/mdf_top.bit -- \
  ecppack --compress build/pnr/seed4/mdf_top.config build/pnr/mdf_top.bit
```

## Open

Every step passed.
