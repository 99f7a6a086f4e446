# Release run of 5ae60a8

`make release` ran every step below on commit 5ae60a8 from a clean checkout with an empty build folder, in 91 minutes. The device, netlist and check steps ran side by side, and a failed step did not stop the others.

| step | result | minutes | closing line |
|---|---|---|---|
| synth | pass | 6.8 |  |
| pnr-seeds | pass | 41.5 |  |
| placement | pass | 0.2 |  |
| bit | pass | 0.4 |  |
| netlist-smoke | pass | 16.2 | 1 passed, 0 failed |
| icarus-4state | pass | 67.8 |  |
| lint | pass | 0.2 |  |
| check-pins | pass | 0.0 | 22 passed, 0 failed |
| flow-check | pass | 0.0 |  |
| flow-selftest | pass | 0.5 | 53 passed, 0 failed |
| fourstate-selftest | pass | 0.0 |  |
| model | pass | 1.1 |  |
| unit | pass | 2.2 | unit: 6 passed, 0 failed |
| sim-full | pass | 3.9 | 57 passed, 0 failed |
| coverage | pass | 4.7 | 57 passed, 0 failed |
| mutation-check | pass | 3.9 | 6 passed, 0 failed |
| ooc | pass | 2.5 |  |

## Synthesis

```
cell                                 used   device   share
LUT4 with carry                     45454    83640   54.3%
LUT4                                33732    83640   40.3%
CCU2C                                5861                 
TRELLIS_DPR16X4                         0                 
TRELLIS_FF                          37928    83640   45.3%
DP16KD                                124      208   59.6%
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
  core_clk        100.00          100.09        +0.009    PASS
  feed_rx_clk[0]  125.00          174.09        +2.256    PASS
  feed_rx_clk[1]  125.00          165.26        +1.949    PASS
  qspi_sclk       25.00           154.51        +33.528   PASS
  ref_clk         25.00           98.53         +29.851   PASS
  sub_rx_clk[0]   125.00          225.73        +3.570    PASS
  sub_rx_clk[1]   125.00          272.70        +4.333    PASS
  sub_rx_clk[2]   125.00          253.68        +4.058    PASS
  sub_rx_clk[3]   125.00          242.48        +3.876    PASS
  sub_rx_clk[4]   125.00          293.86        +4.597    PASS
  sub_rx_clk[5]   125.00          309.69        +4.771    PASS
  sub_rx_clk[6]   125.00          231.32        +3.677    PASS
  sub_rx_clk[7]   125.00          254.58        +4.072    PASS
  tx_clk          125.00          162.21        +1.835    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed4: PASS
build/pnr/seed1
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          104.41        +0.422    PASS
  feed_rx_clk[0]  125.00          172.44        +2.201    PASS
  feed_rx_clk[1]  125.00          151.72        +1.409    PASS
  qspi_sclk       25.00           155.33        +33.562   PASS
  ref_clk         25.00           105.02        +30.478   PASS
  sub_rx_clk[0]   125.00          246.79        +3.948    PASS
  sub_rx_clk[1]   125.00          237.30        +3.786    PASS
  sub_rx_clk[2]   125.00          269.25        +4.286    PASS
  sub_rx_clk[3]   125.00          247.46        +3.959    PASS
  sub_rx_clk[4]   125.00          261.57        +4.177    PASS
  sub_rx_clk[5]   125.00          251.83        +4.029    PASS
  sub_rx_clk[6]   125.00          229.15        +3.636    PASS
  sub_rx_clk[7]   125.00          271.37        +4.315    PASS
  tx_clk          125.00          155.96        +1.588    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed1: PASS
build/pnr/seed2
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          103.36        +0.325    PASS
  feed_rx_clk[0]  125.00          157.13        +1.636    PASS
  feed_rx_clk[1]  125.00          154.89        +1.544    PASS
  qspi_sclk       25.00           127.08        +32.131   PASS
  ref_clk         25.00           105.41        +30.513   PASS
  sub_rx_clk[0]   125.00          278.32        +4.407    PASS
  sub_rx_clk[1]   125.00          295.95        +4.621    PASS
  sub_rx_clk[2]   125.00          226.04        +3.576    PASS
  sub_rx_clk[3]   125.00          253.74        +4.059    PASS
  sub_rx_clk[4]   125.00          237.70        +3.793    PASS
  sub_rx_clk[5]   125.00          297.18        +4.635    PASS
  sub_rx_clk[6]   125.00          222.17        +3.499    PASS
  sub_rx_clk[7]   125.00          214.92        +3.347    PASS
  tx_clk          125.00          127.67        +0.167    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed2: PASS
build/pnr/seed3
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          105.20        +0.494    PASS
  feed_rx_clk[0]  125.00          133.62        +0.516    PASS
  feed_rx_clk[1]  125.00          174.89        +2.282    PASS
  qspi_sclk       25.00           153.02        +33.465   PASS
  ref_clk         25.00           101.41        +30.139   PASS
  sub_rx_clk[0]   125.00          316.36        +4.839    PASS
  sub_rx_clk[1]   125.00          294.29        +4.602    PASS
  sub_rx_clk[2]   125.00          226.76        +3.590    PASS
  sub_rx_clk[3]   125.00          259.27        +4.143    PASS
  sub_rx_clk[4]   125.00          281.37        +4.446    PASS
  sub_rx_clk[5]   125.00          220.95        +3.474    PASS
  sub_rx_clk[6]   125.00          284.09        +4.480    PASS
  sub_rx_clk[7]   125.00          206.91        +3.167    PASS
  tx_clk          125.00          127.63        +0.165    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed3: PASS
timing-check: first run passes, 3 of 3 others pass, 1 needed
```

## Clock crossings, four seeds

```
build/pnr/seed4
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.645     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.688     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.375     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.495     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.555     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.294     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.551     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.127     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.554 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.108     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.284     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.299     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.108     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.319     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.407     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.382 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.435 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.284     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.542     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.163     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      6.329     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.639 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.026     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      5.192     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      2.071     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.175     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      4.038     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed4: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed1
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.502     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.585     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.348     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.558     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.520     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.334     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.527     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.303     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.671 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.366     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.444     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.277     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.130     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.448     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.378     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.106 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.076 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.567     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.027     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.922     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      5.151     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.732 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.309     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      3.538     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      2.349     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.055     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      4.463     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed1: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed2
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.478     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.556     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.306     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.534     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.546     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.534     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.510     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.092     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.925 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.298     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.353     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.083     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.192     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.092     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.384     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.638 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.363 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.084     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.885     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      3.805     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      3.646     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    5.060 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.639     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.480     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.617     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.768     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.613     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed2: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed3
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.591     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.691     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.356     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.490     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.611     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.495     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.529     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.130     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.486 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.287     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.403     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.135     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.295     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.092     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.108     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.317 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.439 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.099     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.801     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      5.136     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.763     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.693 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.168     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.795     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      2.363     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.875     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      2.797     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed3: 27 of 27 rows pass, 0 failures, PASS
cdc-check: first run passes, 3 of 3 others pass, 1 needed
```

## Floorplan of the committed seed

```
unit                    cells  EBR    columns       rows   median           region  outside
link monitor             1277    0     2-124      6-55      19,38        2,2-20,10     1277
feed A RX MAC             822    1     9-24      21-44      16,41        2,11-9,45      724
feed B RX MAC             864    1     7-22      12-42      13,36        2,11-9,45      716
feed A parser            5426    3    19-68      21-44      47,32      10,11-26,45     4821
feed B parser            5418    3    34-79       4-39      55,16      27,11-44,45     5083
arbiter                  5858    2    39-84      11-48      67,25      45,20-68,45     4827
lookup                   4128   50    53-101      5-25      84,18      2,40-124,51     4101
host bus                 5615    0    35-106     20-73      76,52       45,2-86,19     5479
statistics                413   16    73-90      33-47      79,45      40,14-96,27      413
broadcast slice left       61    0    49-60      43-74      53,65      25,44-50,60       60
broadcast slice right      65    0    57-105     35-67      90,54     75,38-100,54       40
port 0                   7086    6    17-51      68-92      38,83       2,47-30,70     7060
port 1                   7022    6     4-49      55-79      21,65      31,47-60,70     4868
port 2                   6916    6     3-62      35-71      21,51       2,71-27,93     6588
port 3                   7279    6    29-82      36-92      64,79      28,71-62,93     5395
port 4                   6772    6    17-123     17-53      93,37      69,20-99,45     4525
port 5                   7121    6    44-121     13-50     110,37     100,4-124,33     3971
port 6                   7081    6    69-123     53-73     110,62     94,47-124,70     2519
port 7                   7088    6    68-109     52-92      90,76     94,71-124,93     4654
floorplan: 19 of 19 units reach outside their regions, which were not bound
```

## Out of context, mdf_lookup

```
build/ooc/mdf_lookup
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          154.49        +1.045    PASS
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
  clk    133.01          149.39        +0.824    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_arbiter: PASS
```

## Out of context, mdf_host_regs

```
build/ooc/mdf_host_regs
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          200.80        +2.538    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_host_regs: PASS
```

## Out of context, mdf_repack

```
build/ooc/mdf_repack
  clock   constraint MHz  achieved MHz  slack ns  result
  clk     133.01          149.86        +0.845    PASS
  tx_clk  166.00          181.92        +0.527    PASS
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
PASS a_length_flip                430 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS apply_destination            534 us,   960 sent,   7680 delivered,     0 dropped, worst latency 415 ns (8 frames)  [5 s]
PASS apply_queue_full             886 us,   480 sent,   3652 delivered,   188 dropped, worst latency 431 ns (8 frames)  [9 s]
PASS apply_restart                525 us,   398 sent,   3184 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS apply_restart_global         633 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [7 s]
PASS apply_slots_every_port       441 us,   480 sent,   1168 delivered,  2672 dropped, worst latency 431 ns (8 frames)  [5 s]
PASS apply_two_ports              626 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [7 s]
PASS b_clock_fail_rejoin          701 us,  1800 sent,   6182 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS c_pending_host_reset         779 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS c_pending_read_pll           679 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS c_pending_write_pll          679 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS crc_fcs                      444 us,   540 sent,   2260 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS duplicates                   471 us,   195 sent,    825 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS feed_link_down               624 us,   794 sent,   3039 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS feed_rx_delay                624 us,   794 sent,   3039 delivered,     0 dropped, worst latency 439 ns (56 frames)  [7 s]
PASS feed_rx_delay_outside        530 us,   529 sent,   2150 delivered,     0 dropped, worst latency 439 ns (2 frames)  [4 s]
PASS feed_rx_delay_reset          804 us,   389 sent,    732 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS flush                       1839 us,    90 sent,    308 delivered,     0 dropped, worst latency 439 ns (11 frames)  [17 s]
PASS frame_errors                 442 us,   406 sent,   1824 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS full_24_every_port         10504 us, 33600 sent, 268800 delivered,     0 dropped, worst latency 410 ns (8 frames)  [109 s]
RATE full_24_every_port       million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 4.928, worst latency 410 ns
RING full_24_every_port port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 7: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
PASS full_apply_session_restart    3442 us,  2400 sent,  19200 delivered,     0 dropped, worst latency 415 ns (8 frames)  [31 s]
RATE full_apply_session_restart million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 4.902, worst latency 415 ns
RING full_apply_session_restart port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 7: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
PASS full_mixed_every_port       7563 us,  4728 sent,  37824 delivered,     0 dropped, worst latency 410 ns (8 frames)  [74 s]
RATE full_mixed_every_port    million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 1.577, worst latency 410 ns
RING full_mixed_every_port port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 7: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
PASS full_table_line_rate       20810 us,  5657 sent,  22631 delivered,     0 dropped, worst latency 558 ns (464 frames)  [201 s]
RATE full_table_line_rate     million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 0.802 0.756, worst latency 558 ns
RING full_table_line_rate port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate port 2: behind by -0.0079 %, delay 9.12 to 12.70 us, no drops
RING full_table_line_rate port 3: behind by -0.0050 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate port 4: behind by -0.0001 %, delay 10.36 to 10.40 us, no drops
RING full_table_line_rate port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate port 6: behind by 0.0158 %, delay 8.66 to 11.00 us, no drops
RING full_table_line_rate port 7: behind by 0.0189 %, delay 11.47 to 15.84 us, no drops
PASS full_worst_mix_past_margin   15860 us, 11000 sent,  88000 delivered,     0 dropped, worst latency 0 ns (0 frames)  [182 s]
RATE full_worst_mix_past_margin million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.974, worst latency 0 ns
RING full_worst_mix_past_margin port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 7: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
PASS gaps                         459 us,   398 sent,   1270 delivered,     0 dropped, worst latency 423 ns (1 frames)  [3 s]
PASS m1_rejoining_fill            592 us,    26 sent,     98 delivered,     0 dropped, worst latency 575 ns (1 frames)  [5 s]
PASS m2_line_lost_queued          348 us,    24 sent,    110 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS m3_rollover_tail_lost        341 us,    24 sent,    110 delivered,     0 dropped, worst latency 431 ns (1 frames)  [3 s]
PASS m4_session_jump_resync       354 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS m5_same_cycle_copies         589 us,  1200 sent,   4439 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS m6_alternating_lines         402 us,    80 sent,    282 delivered,     0 dropped, worst latency 494 ns (21 frames)  [4 s]
PASS m7_lower_head                341 us,     8 sent,     28 delivered,     0 dropped, worst latency 431 ns (2 frames)  [4 s]
PASS m8_fill_at_expiry            693 us,   480 sent,   1797 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS m9_jump_saturated            356 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS mdio_irq                     535 us,   240 sent,    812 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS phy_reset_groups             779 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS phy_reset_lock_loss          710 us,   720 sent,    839 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS r1_qspi_writes               474 us,   115 sent,    429 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS r2_first_access              678 us,   720 sent,    421 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS r2_reset_boundary           1129 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS r3_link_flap                 568 us,   229 sent,   1793 delivered,    39 dropped, worst latency 415 ns (16 frames)  [6 s]
PASS r3_ring_full                 890 us,  2400 sent,  19062 delivered,   138 dropped, worst latency 431 ns (8 frames)  [8 s]
PASS r4_leading_errors            430 us,   365 sent,   1402 delivered,     0 dropped, worst latency 439 ns (24 frames)  [4 s]
PASS r5_header_seq                517 us,   720 sent,   2941 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS r5_jump_line_b_down          527 us,   720 sent,   2947 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS r6_rollover_latency          457 us,   402 sent,    312 delivered,     0 dropped, worst latency 439 ns (27 frames)  [3 s]
PASS r6_rollover_skew             458 us,   398 sent,   1590 delivered,     0 dropped, worst latency 423 ns (1 frames)  [3 s]
PASS r7_gap_lag_above             434 us,   480 sent,   1738 delivered,     0 dropped, worst latency 431 ns (34 frames)  [3 s]
PASS r7_gap_lag_below             431 us,   480 sent,   1746 delivered,     0 dropped, worst latency 431 ns (34 frames)  [3 s]
PASS r8_rxc_stop                  872 us,   330 sent,   2640 delivered,     0 dropped, worst latency 431 ns (31 frames)  [8 s]
PASS r9_max_messages_1            416 us,   360 sent,    936 delivered,  1944 dropped, worst latency 431 ns (8 frames)  [4 s]
PASS rollover                     430 us,   265 sent,   1185 delivered,     0 dropped, worst latency 439 ns (1 frames)  [3 s]
PASS s1_filler_copy              2592 us,   900 sent,   6248 delivered,     0 dropped, worst latency 968 ns (2400 frames)  [25 s]
PASS smoke                        430 us,   480 sent,   1746 delivered,     0 dropped, worst latency 433 ns (29 frames)  [4 s]
PASS stats_back_to_back           397 us,    80 sent,    640 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS table_edits                  595 us,   533 sent,   2113 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS truncated_frame              430 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
57 passed, 0 failed
```

## Line coverage

```
file                                      lines    hit      %
arb/mdf_arb_copy.sv                         118    118  100.0
arb/mdf_arbiter.sv                          263    263  100.0
clock/mdf_clocks.sv                          22     22  100.0
clock/mdf_link_monitor.sv                    64     64  100.0
common/mdf_async_fifo.sv                     39     39  100.0
common/mdf_clock_activity.sv                 15     15  100.0
common/mdf_reset_sync.sv                      3      3  100.0
common/mdf_status_sync.sv                    10     10  100.0
common/mdf_sync.sv                            3      3  100.0
host/mdf_host.sv                             51     51  100.0
host/mdf_host_regs.sv                       223    222   99.6
host/mdf_mdio.sv                             46     46  100.0
host/mdf_qspi_slave.sv                       75     75  100.0
io/mdf_rgmii_rx.sv                            3      3  100.0
io/mdf_rx_delay_control.sv                   19     19  100.0
lookup/mdf_lookup.sv                        127    109   85.8
lookup/mdf_stats.sv                          53     53  100.0
mac/mdf_inband_status.sv                     16     16  100.0
mac/mdf_rx_mac.sv                           131    117   89.3
mdf_top.sv                                   29     29  100.0
parse/mdf_crc16_step.sv                       7      0    0.0
parse/mdf_parser.sv                         396    382   96.5
repack/mdf_bcast_slice.sv                    14     12   85.7
repack/mdf_dual_clock_ram.sv                  5      5  100.0
repack/mdf_repack.sv                        454    441   97.1
repack/mdf_tx_mac.sv                        140    140  100.0
rtl/ total                                 2326   2257   97.0
```

## Netlist smoke case

```
PASS smoke                        460 us,   480 sent,   1746 delivered,     0 dropped, worst latency 436 ns (29 frames)  [47 s]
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
M002  rtl   stuck-0           sim           caught: rtl/arb/mdf_arbiter.sv:132 sim exited 2
M003  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:127 sim exited 2
M004  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:333 sim exited 2
M005  lpf   lpf-io-type       check-pins    caught: constraints/mdf.lpf:225 check-pins exited 2
M006  flow  flow-option       flow-check    caught: Makefile:89 flow-check exited 2
6 passed, 0 failed
```

## Bitstream

```
python3 scripts/stamp.py build/pnr/bit.stamp --in build/pnr/seed4/mdf_top.config --out build/pnr/mdf_top.bit -- \
  ecppack --compress build/pnr/seed4/mdf_top.config build/pnr/mdf_top.bit
```

## Open

Every step passed.
