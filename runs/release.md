# Release run of de27204

`make release` ran every step below on commit de27204 from a clean checkout with an empty build folder, in 65 minutes. The device, netlist and check steps ran side by side, and a failed step did not stop the others.

| step | result | minutes | closing line |
|---|---|---|---|
| synth | pass | 4.3 |  |
| pnr-seeds | pass | 33.0 |  |
| placement | pass | 0.2 |  |
| bit | pass | 0.2 |  |
| netlist-smoke | pass | 16.2 | 1 passed, 0 failed |
| icarus-4state | pass | 44.3 |  |
| lint | pass | 0.2 |  |
| check-pins | pass | 0.0 | 22 passed, 0 failed |
| flow-check | pass | 0.0 |  |
| flow-selftest | pass | 0.4 | 58 passed, 0 failed |
| fourstate-selftest | pass | 0.0 |  |
| model | pass | 1.1 |  |
| unit | pass | 2.0 | unit: 6 passed, 0 failed |
| sim-full | pass | 3.0 | 69 passed, 0 failed |
| coverage | pass | 4.7 | 69 passed, 0 failed |
| mutation-check | pass | 8.7 | 15 passed, 0 failed |
| ooc | pass | 1.0 |  |

## Synthesis

```
cell                                 used   device   share
LUT4 with carry                     46523    83640   55.6%
LUT4                                34537    83640   41.3%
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
  core_clk        100.00          101.84        +0.181    PASS
  feed_rx_clk[0]  125.00          149.12        +1.294    PASS
  feed_rx_clk[1]  125.00          153.52        +1.486    PASS
  qspi_sclk       25.00           141.66        +32.941   PASS
  ref_clk         25.00           93.94         +29.355   PASS
  sub_rx_clk[0]   125.00          226.86        +3.592    PASS
  sub_rx_clk[1]   125.00          246.37        +3.941    PASS
  sub_rx_clk[2]   125.00          207.38        +3.178    PASS
  sub_rx_clk[3]   125.00          256.74        +4.105    PASS
  sub_rx_clk[4]   125.00          197.43        +2.935    PASS
  sub_rx_clk[5]   125.00          249.56        +3.993    PASS
  sub_rx_clk[6]   125.00          259.07        +4.140    PASS
  sub_rx_clk[7]   125.00          240.91        +3.849    PASS
  tx_clk          125.00          136.54        +0.676    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed4: PASS
build/pnr/seed1
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          103.61        +0.348    PASS
  feed_rx_clk[0]  125.00          148.77        +1.278    PASS
  feed_rx_clk[1]  125.00          144.61        +1.085    PASS
  qspi_sclk       25.00           142.23        +32.969   PASS
  ref_clk         25.00           97.39         +29.732   PASS
  sub_rx_clk[0]   125.00          280.19        +4.431    PASS
  sub_rx_clk[1]   125.00          221.39        +3.483    PASS
  sub_rx_clk[2]   125.00          246.91        +3.950    PASS
  sub_rx_clk[3]   125.00          220.17        +3.458    PASS
  sub_rx_clk[4]   125.00          264.97        +4.226    PASS
  sub_rx_clk[5]   125.00          252.27        +4.036    PASS
  sub_rx_clk[6]   125.00          269.61        +4.291    PASS
  sub_rx_clk[7]   125.00          248.02        +3.968    PASS
  tx_clk          125.00          128.53        +0.220    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed1: PASS
build/pnr/seed2
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          105.76        +0.545    PASS
  feed_rx_clk[0]  125.00          147.12        +1.203    PASS
  feed_rx_clk[1]  125.00          152.98        +1.463    PASS
  qspi_sclk       25.00           142.69        +32.992   PASS
  ref_clk         25.00           101.61        +30.158   PASS
  sub_rx_clk[0]   125.00          253.04        +4.048    PASS
  sub_rx_clk[1]   125.00          232.18        +3.693    PASS
  sub_rx_clk[2]   125.00          231.91        +3.688    PASS
  sub_rx_clk[3]   125.00          267.59        +4.263    PASS
  sub_rx_clk[4]   125.00          264.83        +4.224    PASS
  sub_rx_clk[5]   125.00          285.88        +4.502    PASS
  sub_rx_clk[6]   125.00          228.26        +3.619    PASS
  sub_rx_clk[7]   125.00          289.60        +4.547    PASS
  tx_clk          125.00          128.72        +0.231    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed2: PASS
build/pnr/seed3
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          107.19        +0.671    PASS
  feed_rx_clk[0]  125.00          157.58        +1.654    PASS
  feed_rx_clk[1]  125.00          187.09        +2.655    PASS
  qspi_sclk       25.00           135.87        +32.640   PASS
  ref_clk         25.00           104.38        +30.420   PASS
  sub_rx_clk[0]   125.00          287.44        +4.521    PASS
  sub_rx_clk[1]   125.00          241.31        +3.856    PASS
  sub_rx_clk[2]   125.00          215.01        +3.349    PASS
  sub_rx_clk[3]   125.00          229.89        +3.650    PASS
  sub_rx_clk[4]   125.00          214.13        +3.330    PASS
  sub_rx_clk[5]   125.00          256.08        +4.095    PASS
  sub_rx_clk[6]   125.00          294.12        +4.600    PASS
  sub_rx_clk[7]   125.00          249.19        +3.987    PASS
  tx_clk          125.00          133.07        +0.485    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed3: PASS
timing-check: first run passes, 3 of 3 others pass, 1 needed
```

## Clock crossings, four seeds

```
build/pnr/seed4
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.489     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.791     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.489     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.506     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.534     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.294     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.524     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.295     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.517 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.295     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.661     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.123     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.278     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.092     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.320     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      3.084 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.009 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.825     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.110     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.416     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.147     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.601 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.156     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.887     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.800     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.356     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      2.975     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed4: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed1
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.440     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.611     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.341     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.353     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.533     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.276     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.564     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.159     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.496 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.108     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.299     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.293     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.294     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.083     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.052     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.044 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.262 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.551     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.666     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.314     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.381     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.951 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.842     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.909     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.789     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.035     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      2.932     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed1: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed2
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.451     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.618     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.505     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.611     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.561     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.495     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.562     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.304     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.112 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.337     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.577     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.304     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.271     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      0.905     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.110     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.052 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.835 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.282     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.288     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.927     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      5.129     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.416 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.666     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.868     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      2.075     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.048     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.854     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed2: 27 of 27 rows pass, 0 failures, PASS
build/pnr/seed3
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.384     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.478     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.390     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.491     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.533     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.491     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  58     0.562     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.108     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.250 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.337     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.382     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.306     10.00     PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.299     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.271     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.063     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.577 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.210 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.559     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.102     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.371     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.143     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   163    4.335 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.851     10.00     PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.623     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.789     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.892     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      4.023     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed3: 27 of 27 rows pass, 0 failures, PASS
cdc-check: first run passes, 3 of 3 others pass, 1 needed
```

## Floorplan of the committed seed

```
unit                    cells  EBR    columns       rows   median           region  outside
link monitor             1278    0     5-124      7-73      14,39        2,2-20,10     1124
feed A RX MAC             821    1     3-14      12-42      10,35        2,11-9,45      495
feed B RX MAC             820    1     7-22       5-31      16,25        2,11-9,45      687
feed A parser            5242    3    16-69      24-43      43,33      10,11-26,45     4519
feed B parser            5611    3    35-83       3-37      50,12      27,11-44,45     4761
arbiter                  5951    2    36-91      12-43      70,26      45,20-68,45     4509
lookup                   4292   51    48-89      12-35      67,19      2,40-124,51     4156
host bus                 5909    0    44-111     17-74      79,54       45,2-86,19     5607
statistics                408   16    72-95      36-45      85,44      40,14-96,27      408
broadcast slice left       69    0    36-74      44-69      47,61      25,44-50,60       64
broadcast slice right      81    0    59-98      39-66      87,50     75,38-100,54       48
port 0                   7291    6    30-83      72-93      67,86       2,47-30,70     7262
port 1                   7201    6     3-68      40-69      21,52      31,47-60,70     5550
port 2                   7344    6    10-56      57-91      37,80       2,71-27,93     5106
port 3                   7221    6     3-76      53-77      29,65      28,71-62,93     6756
port 4                   6765    6    34-103     30-57      91,44      69,20-99,45     4989
port 5                   7341    6    24-122     12-42     110,24     100,4-124,33     3183
port 6                   7247    6    16-123     38-74     112,59     94,47-124,70     2313
port 7                   7300    6    57-109     49-87      93,73     94,71-124,93     4125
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
  clk     133.01          148.48        +0.783    PASS
  tx_clk  166.00          178.79        +0.431    PASS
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
PASS a_length_flip                435 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS apply_destination            538 us,   960 sent,   7680 delivered,     0 dropped, worst latency 415 ns (8 frames)  [3 s]
PASS apply_queue_full             890 us,   480 sent,   3652 delivered,   188 dropped, worst latency 431 ns (8 frames)  [7 s]
PASS apply_restart                530 us,   398 sent,   3184 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS apply_restart_global         638 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [4 s]
PASS apply_slots_every_port       446 us,   480 sent,   1168 delivered,  2672 dropped, worst latency 431 ns (8 frames)  [3 s]
PASS apply_two_ports              631 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [5 s]
PASS b_clock_fail_rejoin          706 us,  1800 sent,   6182 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS c_pending_host_reset         784 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS c_pending_read_pll           684 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS c_pending_write_pll          684 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS crc_fcs                      449 us,   540 sent,   2260 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS duplicates                   475 us,   195 sent,    825 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS feed_link_down               629 us,   794 sent,   3039 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS feed_rx_delay                629 us,   794 sent,   3039 delivered,     0 dropped, worst latency 439 ns (56 frames)  [4 s]
PASS feed_rx_delay_outside        535 us,   529 sent,   2150 delivered,     0 dropped, worst latency 439 ns (2 frames)  [5 s]
PASS feed_rx_delay_reset          809 us,   389 sent,    732 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS flush                       1844 us,    90 sent,    308 delivered,     0 dropped, worst latency 439 ns (11 frames)  [9 s]
PASS frame_errors                 447 us,   406 sent,   1824 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS full_24_every_port         10508 us, 33600 sent, 268800 delivered,     0 dropped, worst latency 410 ns (8 frames)  [82 s]
RATE full_24_every_port       million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 4.928, worst latency 410 ns
RING full_24_every_port port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 7: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
PASS full_apply_session_restart    3447 us,  2400 sent,  19200 delivered,     0 dropped, worst latency 415 ns (8 frames)  [22 s]
RATE full_apply_session_restart million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 4.902, worst latency 415 ns
RING full_apply_session_restart port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 7: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
PASS full_mask_every_port        7730 us,  4728 sent,  19105 delivered,     0 dropped, worst latency 502 ns (92 frames)  [58 s]
RATE full_mask_every_port     million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.756, worst latency 502 ns
RING full_mask_every_port port 0: behind by -0.0007 %, delay 11.29 to 10.04 us, no drops
RING full_mask_every_port port 1: behind by 0.0032 %, delay 11.67 to 19.74 us, no drops
RING full_mask_every_port port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port port 3: behind by 0.0390 %, delay 12.67 to 19.77 us, no drops
RING full_mask_every_port port 4: behind by 0.0300 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port port 7: behind by 0.0175 %, delay 11.03 to 21.30 us, no drops
PASS full_mixed_every_port       7567 us,  4728 sent,  37824 delivered,     0 dropped, worst latency 410 ns (8 frames)  [65 s]
RATE full_mixed_every_port    million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 1.577, worst latency 410 ns
RING full_mixed_every_port port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 7: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
PASS full_table_line_rate       20815 us,  5657 sent,  22631 delivered,     0 dropped, worst latency 558 ns (464 frames)  [152 s]
RATE full_table_line_rate     million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 0.802 0.756, worst latency 558 ns
RING full_table_line_rate port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate port 2: behind by -0.0079 %, delay 9.12 to 12.70 us, no drops
RING full_table_line_rate port 3: behind by -0.0050 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate port 4: behind by -0.0001 %, delay 10.36 to 10.40 us, no drops
RING full_table_line_rate port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate port 6: behind by 0.0158 %, delay 8.66 to 11.00 us, no drops
RING full_table_line_rate port 7: behind by 0.0189 %, delay 11.47 to 15.84 us, no drops
PASS full_worst_mix_past_margin   15865 us, 11000 sent,  88000 delivered,     0 dropped, worst latency 0 ns (0 frames)  [139 s]
RATE full_worst_mix_past_margin million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.974, worst latency 0 ns
RING full_worst_mix_past_margin port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 7: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
PASS gaps                         464 us,   398 sent,   1270 delivered,     0 dropped, worst latency 423 ns (1 frames)  [3 s]
PASS m1_rejoining_fill            597 us,    26 sent,     98 delivered,     0 dropped, worst latency 575 ns (1 frames)  [6 s]
PASS m2_line_lost_queued          352 us,    24 sent,    110 delivered,     0 dropped, worst latency 0 ns (0 frames)  [2 s]
PASS m3_rollover_tail_lost        346 us,    24 sent,    110 delivered,     0 dropped, worst latency 431 ns (1 frames)  [4 s]
PASS m4_session_jump_resync       358 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS m5_same_cycle_copies         594 us,  1200 sent,   4439 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS m6_alternating_lines         406 us,    80 sent,    282 delivered,     0 dropped, worst latency 494 ns (21 frames)  [4 s]
PASS m7_lower_head                346 us,     8 sent,     28 delivered,     0 dropped, worst latency 431 ns (2 frames)  [2 s]
PASS m8_fill_at_expiry            698 us,   480 sent,   1797 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS m9_jump_saturated            360 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS mask_burst_after_reset_0    1568 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [13 s]
PASS mask_burst_after_reset_110    1568 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [14 s]
PASS mask_burst_after_reset_220    1568 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [13 s]
PASS mask_copies_readback         631 us,   479 sent,   3726 delivered,     0 dropped, worst latency 415 ns (55 frames)  [6 s]
PASS mask_cut_lock_loss          2558 us,   100 sent,    560 delivered,     0 dropped, worst latency 0 ns (0 frames)  [20 s]
PASS mask_flip_restart            963 us,  2400 sent,   9981 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS mask_only_port_filters       702 us,   265 sent,    128 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS mask_pass_none               507 us,   115 sent,    805 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS mask_refused_after_reset     899 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS mask_write_race              715 us,  1440 sent,   8644 delivered,     0 dropped, worst latency 415 ns (4 frames)  [7 s]
PASS mask_write_then_apply       1541 us,   480 sent,   3589 delivered,     0 dropped, worst latency 0 ns (0 frames)  [15 s]
PASS mdio_irq                     540 us,   240 sent,    812 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS phy_reset_groups             784 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS phy_reset_lock_loss          715 us,   720 sent,    839 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS r1_qspi_writes               479 us,   115 sent,    429 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS r2_first_access              682 us,   720 sent,    421 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS r2_reset_boundary           1134 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS r3_link_flap                 573 us,   229 sent,   1793 delivered,    39 dropped, worst latency 415 ns (16 frames)  [5 s]
PASS r3_ring_full                 895 us,  2400 sent,  19062 delivered,   138 dropped, worst latency 431 ns (8 frames)  [7 s]
PASS r4_leading_errors            435 us,   365 sent,   1402 delivered,     0 dropped, worst latency 439 ns (24 frames)  [4 s]
PASS r5_header_seq                522 us,   720 sent,   2941 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS r5_jump_line_b_down          532 us,   720 sent,   2947 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS r6_rollover_latency          462 us,   402 sent,    312 delivered,     0 dropped, worst latency 439 ns (27 frames)  [4 s]
PASS r6_rollover_skew             462 us,   398 sent,   1590 delivered,     0 dropped, worst latency 423 ns (1 frames)  [4 s]
PASS r7_gap_lag_above             438 us,   480 sent,   1738 delivered,     0 dropped, worst latency 431 ns (34 frames)  [4 s]
PASS r7_gap_lag_below             436 us,   480 sent,   1746 delivered,     0 dropped, worst latency 431 ns (34 frames)  [4 s]
PASS r8_rxc_stop                  877 us,   330 sent,   2640 delivered,     0 dropped, worst latency 431 ns (31 frames)  [9 s]
PASS r9_max_messages_1            421 us,   360 sent,    936 delivered,  1944 dropped, worst latency 431 ns (8 frames)  [4 s]
PASS rollover                     435 us,   265 sent,   1185 delivered,     0 dropped, worst latency 439 ns (1 frames)  [5 s]
PASS s1_filler_copy              2596 us,   900 sent,   6248 delivered,     0 dropped, worst latency 968 ns (2400 frames)  [21 s]
PASS smoke                        435 us,   480 sent,   1746 delivered,     0 dropped, worst latency 433 ns (29 frames)  [4 s]
PASS stats_back_to_back           401 us,    80 sent,    640 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS table_edits                  600 us,   533 sent,   2113 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS truncated_frame              435 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
69 passed, 0 failed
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
PASS smoke                        465 us,   480 sent,   1746 delivered,     0 dropped, worst latency 436 ns (29 frames)  [35 s]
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
M003  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:144 sim exited 2
M004  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:333 sim exited 2
M005  lpf   lpf-io-type       check-pins    caught: constraints/mdf.lpf:225 check-pins exited 2
M006  flow  flow-option       flow-check    caught: Makefile:89 flow-check exited 2
M007  rtl   swap-eq           sim           caught: rtl/host/mdf_host_regs.sv:579 sim exited 2
M008  rtl   off-by-one        sim           caught: rtl/host/mdf_host_regs.sv:567 sim exited 2
M009  rtl   swap-eq           sim           caught: rtl/lookup/mdf_lookup.sv:324 sim exited 2
M010  rtl   invert-condition  sim           caught: rtl/host/mdf_host_regs.sv:578 sim exited 2
M011  rtl   stuck-0           sim           caught: rtl/mdf_top.sv:448 sim exited 2
M012  rtl   delete-nba        sim           caught: rtl/arb/mdf_arb_copy.sv:292 sim exited 2
M013  rtl   stuck-0           sim           caught: rtl/repack/mdf_repack.sv:381 sim exited 2
M014  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:331 sim exited 2
M015  rtl   invert-condition  sim           caught: rtl/repack/mdf_repack.sv:405 sim exited 2
15 passed, 0 failed
```

## Bitstream

```
python3 scripts/stamp.py build/pnr/bit.stamp --in build/pnr/seed4/mdf_top.config --out build/pnr/mdf_top.bit -- \
  ecppack --compress build/pnr/seed4/mdf_top.config build/pnr/mdf_top.bit
```

## Open

Every step passed.
