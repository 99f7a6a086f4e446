# Release run of 086e639

`make release` ran every step below on commit 086e639 from a clean checkout with an empty build folder, in 80 minutes. The device, netlist and check steps ran side by side, and a failed step did not stop the others.

| step | result | minutes | closing line |
|---|---|---|---|
| synth | pass | 4.5 |  |
| pnr-seeds | pass | 38.4 |  |
| placement | pass | 0.1 |  |
| bit | pass | 0.2 |  |
| netlist-smoke | pass | 24.5 | 1 passed, 0 failed |
| icarus-4state | pass | 51.0 |  |
| lint | pass | 0.2 |  |
| check-pins | pass | 0.0 | 22 passed, 0 failed |
| flow-check | pass | 0.0 |  |
| flow-selftest | pass | 0.4 | 58 passed, 0 failed |
| fourstate-selftest | pass | 0.0 |  |
| model | pass | 1.1 |  |
| unit | pass | 4.0 | unit: 6 passed, 0 failed |
| sim-full | pass | 3.5 | 88 passed, 0 failed |
| coverage | pass | 10.3 | 88 passed, 0 failed |
| mutation-check | pass | 15.9 | 21 passed, 0 failed, 2 skipped |
| ooc | pass | 1.1 |  |

## Synthesis

```
cell                                 used   device   share
LUT4 with carry                     48098    83640   57.5%
LUT4                                36848    83640   44.1%
CCU2C                                5625                 
TRELLIS_DPR16X4                        96                 
TRELLIS_FF                          39692    83640   47.5%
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
  core_clk        100.00          111.50        +1.031    PASS
  feed_rx_clk[0]  125.00          166.67        +2.000    PASS
  feed_rx_clk[1]  125.00          169.87        +2.113    PASS
  qspi_sclk       25.00           118.08        +31.531   PASS
  ref_clk         25.00           103.30        +30.319   PASS
  sub_rx_clk[0]   125.00          260.15        +4.156    PASS
  sub_rx_clk[1]   125.00          258.00        +4.124    PASS
  sub_rx_clk[2]   125.00          266.52        +4.248    PASS
  sub_rx_clk[3]   125.00          263.99        +4.212    PASS
  sub_rx_clk[4]   125.00          277.85        +4.401    PASS
  sub_rx_clk[5]   125.00          281.53        +4.448    PASS
  sub_rx_clk[6]   125.00          228.73        +3.628    PASS
  sub_rx_clk[7]   125.00          247.59        +3.961    PASS
  tx_clk          125.00          156.20        +1.598    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed4: PASS
build/pnr/seed1
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          103.92        +0.377    PASS
  feed_rx_clk[0]  125.00          178.41        +2.395    PASS
  feed_rx_clk[1]  125.00          151.01        +1.378    PASS
  qspi_sclk       25.00           127.78        +32.174   PASS
  ref_clk         25.00           104.55        +30.435   PASS
  sub_rx_clk[0]   125.00          191.06        +2.766    PASS
  sub_rx_clk[1]   125.00          231.27        +3.676    PASS
  sub_rx_clk[2]   125.00          275.94        +4.376    PASS
  sub_rx_clk[3]   125.00          209.38        +3.224    PASS
  sub_rx_clk[4]   125.00          237.87        +3.796    PASS
  sub_rx_clk[5]   125.00          255.95        +4.093    PASS
  sub_rx_clk[6]   125.00          263.85        +4.210    PASS
  sub_rx_clk[7]   125.00          270.34        +4.301    PASS
  tx_clk          125.00          164.47        +1.920    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed1: PASS
build/pnr/seed2
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          105.99        +0.565    PASS
  feed_rx_clk[0]  125.00          166.42        +1.991    PASS
  feed_rx_clk[1]  125.00          137.72        +0.739    PASS
  qspi_sclk       25.00           120.45        +31.698   PASS
  ref_clk         25.00           102.85        +30.277   PASS
  sub_rx_clk[0]   125.00          269.83        +4.294    PASS
  sub_rx_clk[1]   125.00          265.75        +4.237    PASS
  sub_rx_clk[2]   125.00          197.55        +2.938    PASS
  sub_rx_clk[3]   125.00          251.13        +4.018    PASS
  sub_rx_clk[4]   125.00          244.86        +3.916    PASS
  sub_rx_clk[5]   125.00          227.95        +3.613    PASS
  sub_rx_clk[6]   125.00          240.56        +3.843    PASS
  sub_rx_clk[7]   125.00          221.24        +3.480    PASS
  tx_clk          125.00          169.78        +2.110    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed2: PASS
build/pnr/seed3
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          110.42        +0.944    PASS
  feed_rx_clk[0]  125.00          165.34        +1.952    PASS
  feed_rx_clk[1]  125.00          169.46        +2.099    PASS
  qspi_sclk       25.00           132.15        +32.433   PASS
  ref_clk         25.00           98.52         +29.850   PASS
  sub_rx_clk[0]   125.00          230.73        +3.666    PASS
  sub_rx_clk[1]   125.00          238.27        +3.803    PASS
  sub_rx_clk[2]   125.00          214.64        +3.341    PASS
  sub_rx_clk[3]   125.00          215.01        +3.349    PASS
  sub_rx_clk[4]   125.00          286.62        +4.511    PASS
  sub_rx_clk[5]   125.00          244.26        +3.906    PASS
  sub_rx_clk[6]   125.00          236.97        +3.780    PASS
  sub_rx_clk[7]   125.00          275.03        +4.364    PASS
  tx_clk          125.00          153.70        +1.494    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed3: PASS
timing-check: first run passes, 3 of 3 others pass, 1 needed
```

## Clock crossings, four seeds

```
build/pnr/seed4
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.521     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.962     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.475     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.534     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.813     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.609     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.791     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.166     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.817 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.161     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.343     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.130     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.126     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.283     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.277     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.749 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.194 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.329     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     7.216     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      5.842     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      5.527     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      5.460     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    5.275 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.443     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.661     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.594     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.316     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.954     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      4.280     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed4: 29 of 29 rows pass, 0 failures, PASS
build/pnr/seed1
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.362     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.522     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.572     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.561     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.567     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.350     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.699     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.416     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.627 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.611     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.368     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.587     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.286     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.151     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.557     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.313 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.629 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.259     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.077     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.217     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      5.198     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.421     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    4.901 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.684     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      3.665     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.888     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.352     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.410     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.123     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed1: 29 of 29 rows pass, 0 failures, PASS
build/pnr/seed2
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.595     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.477     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.773     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.586     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.561     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.461     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.789     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.294     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.696 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.400     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.447     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.352     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.425     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.522     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.166     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.054 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.743 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      2.834     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.842     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      3.692     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      3.472     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      3.443     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    5.463 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.896     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      3.434     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      3.405     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.382     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.956     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      5.286     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed2: 29 of 29 rows pass, 0 failures, PASS
build/pnr/seed3
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.543     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.544     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.385     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.509     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.543     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.483     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.771     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.303     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.144 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.326     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.583     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.320     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.092     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.593     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.288     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.019 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.926 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.572     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.133     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      3.905     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      3.901     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      3.901     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    4.896 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.201     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      3.202     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      3.202     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      2.017     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.952     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      4.822     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed3: 29 of 29 rows pass, 0 failures, PASS
cdc-check: first run passes, 3 of 3 others pass, 1 needed
```

## Floorplan of the committed seed

```
unit                    cells  EBR    columns       rows   median           region  outside
link monitor             1278    0     3-122      7-61      17,40        2,2-20,10     1205
feed A RX MAC             821    1     2-17      11-43       5,31        2,11-9,45      108
feed B RX MAC             820    1     6-21      14-37      10,28        2,11-9,45      477
feed A parser            5815    3    13-79      17-54      33,31      10,11-26,45     3857
feed B parser            4984    3    27-83       4-40      42,25      27,11-44,45     3041
arbiter                  6166    2    29-79      18-48      56,33      45,20-68,45     2913
lookup                   4283   51    33-84      12-47      64,16      2,40-124,51     4066
host bus                 6932    0    28-105     17-71      75,52       45,2-86,19     6378
statistics                526   16    52-75      16-48      65,45      40,14-96,27      399
broadcast slice left       69    0    36-62      35-56      48,51      25,44-50,60       30
broadcast slice right      81    0    58-94      35-56      87,48     75,38-100,54       35
port 0                   7369    6     3-45      33-56      18,47       2,47-30,70     4818
port 1                   7358    6     5-49      56-92      35,80      31,47-60,70     5440
port 2                   7316    6    11-60      60-89      29,71       2,71-27,93     5008
port 3                   6708    6     7-77      57-90      65,78      28,71-62,93     4802
port 4                   7425    6    71-99       3-60      88,23      69,20-99,45     5539
port 5                   7450    6    95-119      5-44     108,26     100,4-124,33     2784
port 6                   7508    6    96-123     49-81     112,62     94,47-124,70     2174
port 7                   7418    6    78-111     63-91      93,79     94,71-124,93     4317
floorplan: 19 of 19 units reach outside their regions, which were not bound
```

## Out of context, mdf_lookup

```
build/ooc/mdf_lookup
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          166.56        +1.514    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_lookup: PASS
```

## Out of context, mdf_parser

```
build/ooc/mdf_parser
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          153.89        +1.020    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_parser: PASS
```

## Out of context, mdf_arbiter

```
build/ooc/mdf_arbiter
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          155.47        +1.086    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_arbiter: PASS
```

## Out of context, mdf_host_regs

```
build/ooc/mdf_host_regs
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          186.01        +2.142    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_host_regs: PASS
```

## Out of context, mdf_repack

```
build/ooc/mdf_repack
  clock   constraint MHz  achieved MHz  slack ns  result
  clk     133.01          141.70        +0.461    PASS
  tx_clk  166.00          184.95        +0.617    PASS
  hold    -               -             -         PASS
  build/ooc/mdf_repack: PASS
```

## Out of context, mdf_tx_mac

```
build/ooc/mdf_tx_mac
  clock   constraint MHz  achieved MHz  slack ns  result
  tx_clk  166.00          199.60        +1.014    PASS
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
PASS a_length_flip                438 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS apply_destination            541 us,   960 sent,   7680 delivered,     0 dropped, worst latency 415 ns (8 frames)  [4 s]
PASS apply_queue_full             893 us,   480 sent,   3652 delivered,   188 dropped, worst latency 431 ns (8 frames)  [6 s]
PASS apply_restart                532 us,   398 sent,   3184 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS apply_restart_global         640 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [5 s]
PASS apply_slots_every_port       448 us,   480 sent,   1168 delivered,  2672 dropped, worst latency 431 ns (8 frames)  [3 s]
PASS apply_two_ports              634 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [4 s]
PASS b_clock_fail_rejoin          708 us,  1800 sent,   6182 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS c_pending_host_reset         786 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS c_pending_read_pll           686 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS c_pending_write_pll          686 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS crc_fcs                      452 us,   540 sent,   2260 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS duplicates                   478 us,   195 sent,    825 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS feed_lines_regroup           649 us,  1440 sent,  11520 delivered,     0 dropped, worst latency 415 ns (8 frames)  [5 s]
PASS feed_link_down               631 us,   794 sent,   3039 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS feed_rx_delay                632 us,   794 sent,   3039 delivered,     0 dropped, worst latency 439 ns (56 frames)  [5 s]
PASS feed_rx_delay_outside        538 us,   529 sent,   2150 delivered,     0 dropped, worst latency 439 ns (2 frames)  [3 s]
PASS feed_rx_delay_reset          811 us,   389 sent,    732 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS flush                       1846 us,    90 sent,    308 delivered,     0 dropped, worst latency 439 ns (11 frames)  [10 s]
PASS frame_errors                 449 us,   406 sent,   1824 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS full_24_every_port         10511 us, 33600 sent, 268800 delivered,     0 dropped, worst latency 410 ns (8 frames)  [84 s]
RATE full_24_every_port       million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 4.928, worst latency 410 ns
RING full_24_every_port port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 7: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
PASS full_24_every_port_hb      10514 us, 33600 sent, 235272 delivered,     0 dropped, worst latency 947 ns (78 frames)  [123 s]
RATE full_24_every_port_hb    million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 0.011, worst latency 947 ns
RING full_24_every_port_hb port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 7: behind by 0.0009 %, delay 1.18 to 1.69 us, no drops
PASS full_apply_session_restart    3450 us,  2400 sent,  19200 delivered,     0 dropped, worst latency 415 ns (8 frames)  [21 s]
RATE full_apply_session_restart million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 4.902, worst latency 415 ns
RING full_apply_session_restart port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 7: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
PASS full_apply_session_restart_hb    3450 us,  2400 sent,  16837 delivered,     0 dropped, worst latency 543 ns (43 frames)  [25 s]
RATE full_apply_session_restart_hb million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 0.080, worst latency 543 ns
RING full_apply_session_restart_hb port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 7: behind by -0.0140 %, delay 1.18 to 1.18 us, no drops
PASS full_mask_every_port        7732 us,  4728 sent,  19105 delivered,     0 dropped, worst latency 502 ns (92 frames)  [64 s]
RATE full_mask_every_port     million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.756, worst latency 502 ns
RING full_mask_every_port port 0: behind by -0.0007 %, delay 11.29 to 10.04 us, no drops
RING full_mask_every_port port 1: behind by 0.0032 %, delay 11.67 to 19.74 us, no drops
RING full_mask_every_port port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port port 3: behind by 0.0390 %, delay 12.67 to 19.77 us, no drops
RING full_mask_every_port port 4: behind by 0.0300 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port port 7: behind by 0.0175 %, delay 11.03 to 21.30 us, no drops
PASS full_mask_every_port_hb     7735 us,  4728 sent,  16849 delivered,     0 dropped, worst latency 742 ns (92 frames)  [56 s]
RATE full_mask_every_port_hb  million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.002, worst latency 742 ns
RING full_mask_every_port_hb port 0: behind by -0.0007 %, delay 11.29 to 10.02 us, no drops
RING full_mask_every_port_hb port 1: behind by 0.0032 %, delay 11.68 to 19.74 us, no drops
RING full_mask_every_port_hb port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port_hb port 3: behind by 0.0390 %, delay 12.68 to 19.77 us, no drops
RING full_mask_every_port_hb port 4: behind by 0.0319 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port_hb port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port_hb port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port_hb port 7: behind by -0.0024 %, delay 1.30 to 1.29 us, no drops
PASS full_mixed_every_port       7570 us,  4728 sent,  37824 delivered,     0 dropped, worst latency 410 ns (8 frames)  [60 s]
RATE full_mixed_every_port    million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 1.577, worst latency 410 ns
RING full_mixed_every_port port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 7: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
PASS full_mixed_every_port_hb    7572 us,  4728 sent,  33106 delivered,     0 dropped, worst latency 741 ns (17 frames)  [59 s]
RATE full_mixed_every_port_hb million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 0.003, worst latency 741 ns
RING full_mixed_every_port_hb port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 7: behind by -0.0077 %, delay 1.30 to 1.24 us, no drops
PASS full_table_line_rate       20817 us,  5657 sent,  22631 delivered,     0 dropped, worst latency 558 ns (464 frames)  [132 s]
RATE full_table_line_rate     million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 0.802 0.756, worst latency 558 ns
RING full_table_line_rate port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate port 2: behind by -0.0079 %, delay 9.12 to 12.70 us, no drops
RING full_table_line_rate port 3: behind by -0.0050 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate port 4: behind by -0.0001 %, delay 10.36 to 10.40 us, no drops
RING full_table_line_rate port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate port 6: behind by 0.0158 %, delay 8.66 to 11.00 us, no drops
RING full_table_line_rate port 7: behind by 0.0189 %, delay 11.47 to 15.84 us, no drops
PASS full_table_line_rate_hb    20820 us,  5657 sent,  22705 delivered,     0 dropped, worst latency 550 ns (464 frames)  [133 s]
RATE full_table_line_rate_hb  million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 1.576 0.000, worst latency 550 ns
RING full_table_line_rate_hb port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate_hb port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate_hb port 2: behind by -0.0079 %, delay 9.12 to 12.71 us, no drops
RING full_table_line_rate_hb port 3: behind by -0.0049 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate_hb port 4: behind by -0.0006 %, delay 10.36 to 10.39 us, no drops
RING full_table_line_rate_hb port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate_hb port 6: behind by -0.0040 %, delay 13.28 to 15.86 us, no drops
RING full_table_line_rate_hb port 7: behind by 0.0000 %, delay -0.00 to -0.00 us, no drops
PASS full_worst_mix_past_margin   15867 us, 11000 sent,  88000 delivered,     0 dropped, worst latency 0 ns (0 frames)  [108 s]
RATE full_worst_mix_past_margin million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.974, worst latency 0 ns
RING full_worst_mix_past_margin port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 7: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
PASS full_worst_mix_past_margin_hb   15870 us, 11000 sent,  77009 delivered,     0 dropped, worst latency 942 ns (9 frames)  [119 s]
RATE full_worst_mix_past_margin_hb million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.001, worst latency 942 ns
RING full_worst_mix_past_margin_hb port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 7: behind by -0.0066 %, delay 2.01 to 1.37 us, no drops
PASS gaps                         466 us,   398 sent,   1270 delivered,     0 dropped, worst latency 423 ns (1 frames)  [4 s]
PASS hb_apply_restart             436 us,    22 sent,    176 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS hb_core_reset                427 us,     8 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS hb_drop_gap                  934 us,  2580 sent,  18535 delivered,  2105 dropped, worst latency 431 ns (8 frames)  [8 s]
PASS hb_idle_interval             440 us,    24 sent,    109 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS hb_interval_apply            468 us,     8 sent,     64 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS hb_latency_sweep             466 us,    54 sent,     54 delivered,     0 dropped, worst latency 943 ns (54 frames)  [2 s]
PASS hb_link_disable              447 us,     8 sent,     64 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS hb_queued_apply_areas        370 us,    12 sent,     12 delivered,     0 dropped, worst latency 415 ns (1 frames)  [3 s]
PASS m1_rejoining_fill            599 us,    26 sent,     98 delivered,     0 dropped, worst latency 575 ns (1 frames)  [5 s]
PASS m2_line_lost_queued          355 us,    24 sent,    110 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS m3_rollover_tail_lost        348 us,    24 sent,    110 delivered,     0 dropped, worst latency 431 ns (1 frames)  [3 s]
PASS m4_session_jump_resync       361 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS m5_same_cycle_copies         597 us,  1200 sent,   4439 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS m6_alternating_lines         409 us,    80 sent,    282 delivered,     0 dropped, worst latency 494 ns (21 frames)  [3 s]
PASS m7_lower_head                348 us,     8 sent,     28 delivered,     0 dropped, worst latency 431 ns (2 frames)  [2 s]
PASS m8_fill_at_expiry            701 us,   480 sent,   1797 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS m9_jump_saturated            363 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS mask_burst_after_reset_0    1570 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [11 s]
PASS mask_burst_after_reset_110    1570 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [11 s]
PASS mask_burst_after_reset_220    1570 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [11 s]
PASS mask_copies_readback         634 us,   479 sent,   3726 delivered,     0 dropped, worst latency 415 ns (55 frames)  [4 s]
PASS mask_cut_lock_loss          2560 us,   100 sent,    560 delivered,     0 dropped, worst latency 0 ns (0 frames)  [13 s]
PASS mask_flip_restart            965 us,  2400 sent,   9981 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS mask_only_port_filters       705 us,   265 sent,    128 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS mask_pass_none               509 us,   115 sent,    805 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS mask_refused_after_reset     901 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS mask_write_race              718 us,  1440 sent,   8644 delivered,     0 dropped, worst latency 415 ns (4 frames)  [4 s]
PASS mask_write_then_apply       1544 us,   480 sent,   3589 delivered,     0 dropped, worst latency 0 ns (0 frames)  [10 s]
PASS mdio_irq                     542 us,   240 sent,    812 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS phy_reset_groups             786 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS phy_reset_lock_loss          717 us,   720 sent,    839 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS port_disable_mid_frame       600 us,  1200 sent,   9204 delivered,   396 dropped, worst latency 431 ns (10 frames)  [4 s]
PASS prefetch_burst_before_hi     526 us,   840 sent,   6720 delivered,     0 dropped, worst latency 415 ns (8 frames)  [3 s]
PASS prefetch_single_before_hi     526 us,   840 sent,   6720 delivered,     0 dropped, worst latency 415 ns (8 frames)  [2 s]
PASS r1_qspi_writes               481 us,   115 sent,    429 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS r2_first_access              685 us,   720 sent,    421 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS r2_reset_boundary           1136 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS r3_link_flap                 576 us,   229 sent,   1793 delivered,    39 dropped, worst latency 415 ns (16 frames)  [3 s]
PASS r3_ring_full                 897 us,  2400 sent,  19062 delivered,   138 dropped, worst latency 431 ns (8 frames)  [7 s]
PASS r4_leading_errors            438 us,   365 sent,   1402 delivered,     0 dropped, worst latency 439 ns (24 frames)  [2 s]
PASS r5_header_seq                525 us,   720 sent,   2941 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS r5_jump_line_b_down          535 us,   720 sent,   2947 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS r6_rollover_latency          464 us,   402 sent,    312 delivered,     0 dropped, worst latency 439 ns (27 frames)  [2 s]
PASS r6_rollover_skew             465 us,   398 sent,   1590 delivered,     0 dropped, worst latency 423 ns (1 frames)  [3 s]
PASS r7_gap_lag_above             441 us,   480 sent,   1738 delivered,     0 dropped, worst latency 431 ns (34 frames)  [2 s]
PASS r7_gap_lag_below             438 us,   480 sent,   1746 delivered,     0 dropped, worst latency 431 ns (34 frames)  [2 s]
PASS r8_rxc_stop                  880 us,   330 sent,   2640 delivered,     0 dropped, worst latency 431 ns (31 frames)  [5 s]
PASS r9_max_messages_1            424 us,   360 sent,    936 delivered,  1944 dropped, worst latency 431 ns (8 frames)  [2 s]
PASS rollover                     437 us,   265 sent,   1185 delivered,     0 dropped, worst latency 439 ns (1 frames)  [2 s]
PASS s1_filler_copy              2599 us,   900 sent,   6248 delivered,     0 dropped, worst latency 968 ns (2400 frames)  [16 s]
PASS smoke                        437 us,   480 sent,   1746 delivered,     0 dropped, worst latency 433 ns (29 frames)  [2 s]
PASS stats_back_to_back           404 us,    80 sent,    640 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS table_edits                  602 us,   533 sent,   2113 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS taps_kept_lock_loss          668 us,  1440 sent,   5760 delivered,     0 dropped, worst latency 415 ns (16 frames)  [3 s]
PASS truncated_frame              437 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
88 passed, 0 failed
```

## Line coverage

```
file                                      lines    hit      %
arb/mdf_arb_copy.sv                         133    133  100.0
arb/mdf_arbiter.sv                          266    266  100.0
clock/mdf_clocks.sv                          36     36  100.0
clock/mdf_link_monitor.sv                    64     64  100.0
common/mdf_async_fifo.sv                     39     39  100.0
common/mdf_clock_activity.sv                 15     15  100.0
common/mdf_reset_sync.sv                      3      3  100.0
common/mdf_status_sync.sv                    10     10  100.0
common/mdf_sync.sv                            3      3  100.0
host/mdf_host.sv                             52     52  100.0
host/mdf_host_regs.sv                       285    280   98.2
host/mdf_mdio.sv                             46     46  100.0
host/mdf_qspi_slave.sv                       83     83  100.0
io/mdf_rgmii_rx.sv                            3      3  100.0
io/mdf_rx_delay_control.sv                   19     19  100.0
lookup/mdf_lookup.sv                        180    161   89.4
lookup/mdf_stats.sv                          53     53  100.0
mac/mdf_inband_status.sv                     16     16  100.0
mac/mdf_rx_mac.sv                           131    117   89.3
mdf_top.sv                                   34     34  100.0
parse/mdf_crc16_step.sv                       7      0    0.0
parse/mdf_parser.sv                         405    393   97.0
repack/mdf_bcast_slice.sv                    17     14   82.4
repack/mdf_dual_clock_ram.sv                  5      5  100.0
repack/mdf_repack.sv                        538    525   97.6
repack/mdf_tx_mac.sv                        147    147  100.0
rtl/ total                                 2590   2517   97.2
```

## Netlist smoke case

```
PASS smoke                        468 us,   480 sent,   1746 delivered,     0 dropped, worst latency 436 ns (29 frames)  [60 s]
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
M002  rtl   stuck-0           sim           caught: rtl/arb/mdf_arbiter.sv:135 sim exited 2
M003  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:144 sim exited 2
M004  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:341 sim exited 2
M005  lpf   lpf-io-type       check-pins    caught: constraints/mdf.lpf:225 check-pins exited 2
M006  flow  flow-option       flow-check    caught: Makefile:89 flow-check exited 2
M007  rtl   swap-eq           sim           caught: rtl/host/mdf_host_regs.sv:642 sim exited 2
M008  rtl   off-by-one        sim           caught: rtl/host/mdf_host_regs.sv:630 sim exited 2
M009  rtl   swap-eq           sim           caught: rtl/lookup/mdf_lookup.sv:324 sim exited 2
M010  rtl   invert-condition  sim           caught: rtl/host/mdf_host_regs.sv:641 sim exited 2
M011  rtl   stuck-0           sim           caught: rtl/mdf_top.sv:460 sim exited 2
M012  rtl   delete-nba        sim           caught: rtl/arb/mdf_arb_copy.sv:303 sim exited 2
M013  rtl   stuck-0           sim           caught: rtl/repack/mdf_repack.sv:386 sim exited 2
M014  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:331 sim exited 2
M015  rtl   invert-condition  sim           caught: rtl/repack/mdf_repack.sv:431 sim exited 2
M016  rtl   stuck-1           sim           caught: rtl/host/mdf_host_regs.sv:477 sim exited 2
M017  rtl   off-by-one        sim           caught: rtl/repack/mdf_repack.sv:591 sim exited 2
M018  rtl   delete-nba        sim           caught: rtl/repack/mdf_repack.sv:1231 sim exited 2
M020  rtl   stuck-1           sim           caught: rtl/repack/mdf_repack.sv:422 sim exited 2
M022  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:504 sim exited 2
M023  rtl   delete-nba        sim           caught: rtl/host/mdf_host_regs.sv:465 sim exited 2
M019  rtl   swap-minus        sim           equivalent, listed: drawn with seed 20261223 over lines changed since de27204. Equivalent: PAD_BYTES is 2, so PAD_BYTES - 2 and 2 - PAD_BYTES are both 0
M021  rtl   swap-minus        sim           equivalent, listed: drawn with seed 20261223 over lines changed since de27204. Equivalent: in 6-bit arithmetic x == 32 holds exactly when -x == 32, so the swapped difference gives the same compare with SLOTS = 32
21 passed, 0 failed, 2 skipped
```

## Bitstream

```
python3 scripts/stamp.py build/pnr/bit.stamp --in build/pnr/seed4/mdf_top.config --out build/pnr/mdf_top.bit -- \
  ecppack --compress build/pnr/seed4/mdf_top.config build/pnr/mdf_top.bit
```

## Open

Every step passed.
