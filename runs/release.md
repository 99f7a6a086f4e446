# Release run of 9a551e2

`make release` ran every step below on commit 9a551e2 from a clean checkout with an empty build folder, in 129 minutes. The device, netlist and check steps ran side by side, and a failed step did not stop the others.

| step | result | minutes | closing line |
|---|---|---|---|
| synth | pass | 7.8 |  |
| pnr-seeds | pass | 65.6 |  |
| placement | pass | 0.2 |  |
| bit | pass | 0.3 |  |
| netlist-smoke | pass | 44.4 | 1 passed, 0 failed |
| icarus-4state | pass | 77.2 |  |
| lint | pass | 0.3 |  |
| check-pins | pass | 0.1 | 22 passed, 0 failed |
| flow-check | pass | 0.0 |  |
| flow-selftest | pass | 0.7 | 58 passed, 0 failed |
| fourstate-selftest | pass | 0.0 |  |
| model | pass | 5.1 |  |
| unit | pass | 3.4 | unit: 6 passed, 0 failed |
| sim-full | pass | 8.2 | 157 passed, 0 failed, 1 known failures |
| coverage | pass | 21.2 | 157 passed, 0 failed, 1 known failures |
| mutation-check | pass | 12.4 | 28 passed, 0 failed, 3 skipped |
| ooc | pass | 4.0 |  |

## Synthesis

```
cell                                 used   device   share
LUT4 with carry                     52455    83640   62.7%
LUT4                                40277    83640   48.2%
CCU2C                                6089                 
TRELLIS_DPR16X4                        96                 
TRELLIS_FF                          43033    83640   51.5%
DP16KD                                127      208   61.1%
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
  core_clk        100.00          105.24        +0.498    PASS
  feed_rx_clk[0]  125.00          160.38        +1.765    PASS
  feed_rx_clk[1]  125.00          159.97        +1.749    PASS
  qspi_sclk       25.00           164.53        +33.922   PASS
  ref_clk         25.00           100.97        +30.096   PASS
  sub_rx_clk[0]   125.00          247.52        +3.960    PASS
  sub_rx_clk[1]   125.00          222.07        +3.497    PASS
  sub_rx_clk[2]   125.00          243.72        +3.897    PASS
  sub_rx_clk[3]   125.00          224.87        +3.553    PASS
  sub_rx_clk[4]   125.00          278.47        +4.409    PASS
  sub_rx_clk[5]   125.00          252.08        +4.033    PASS
  sub_rx_clk[6]   125.00          254.19        +4.066    PASS
  sub_rx_clk[7]   125.00          285.55        +4.498    PASS
  tx_clk          125.00          153.16        +1.471    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed4: PASS
build/pnr/seed1
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          102.36        +0.231    PASS
  feed_rx_clk[0]  125.00          161.63        +1.813    PASS
  feed_rx_clk[1]  125.00          162.89        +1.861    PASS
  qspi_sclk       25.00           145.99        +33.150   PASS
  ref_clk         25.00           95.05         +29.479   PASS
  sub_rx_clk[0]   125.00          237.08        +3.782    PASS
  sub_rx_clk[1]   125.00          206.44        +3.156    PASS
  sub_rx_clk[2]   125.00          257.73        +4.120    PASS
  sub_rx_clk[3]   125.00          276.01        +4.377    PASS
  sub_rx_clk[4]   125.00          181.92        +2.503    PASS
  sub_rx_clk[5]   125.00          264.13        +4.214    PASS
  sub_rx_clk[6]   125.00          261.51        +4.176    PASS
  sub_rx_clk[7]   125.00          258.67        +4.134    PASS
  tx_clk          125.00          160.75        +1.779    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed1: PASS
build/pnr/seed2
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          85.46         -1.701    FAIL
  feed_rx_clk[0]  125.00          167.50        +2.030    PASS
  feed_rx_clk[1]  125.00          174.70        +2.276    PASS
  qspi_sclk       25.00           166.64        +33.999   PASS
  ref_clk         25.00           107.98        +30.739   PASS
  sub_rx_clk[0]   125.00          229.46        +3.642    PASS
  sub_rx_clk[1]   125.00          210.00        +3.238    PASS
  sub_rx_clk[2]   125.00          237.14        +3.783    PASS
  sub_rx_clk[3]   125.00          209.82        +3.234    PASS
  sub_rx_clk[4]   125.00          219.01        +3.434    PASS
  sub_rx_clk[5]   125.00          243.31        +3.890    PASS
  sub_rx_clk[6]   125.00          240.44        +3.841    PASS
  sub_rx_clk[7]   125.00          283.13        +4.468    PASS
  tx_clk          125.00          152.00        +1.421    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed2: clock core_clk: FAIL
  build/pnr/seed2: FAIL
build/pnr/seed3
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          95.31         -0.492    FAIL
  feed_rx_clk[0]  125.00          161.97        +1.826    PASS
  feed_rx_clk[1]  125.00          155.76        +1.580    PASS
  qspi_sclk       25.00           159.97        +33.749   PASS
  ref_clk         25.00           99.17         +29.916   PASS
  sub_rx_clk[0]   125.00          206.10        +3.148    PASS
  sub_rx_clk[1]   125.00          241.14        +3.853    PASS
  sub_rx_clk[2]   125.00          237.93        +3.797    PASS
  sub_rx_clk[3]   125.00          217.16        +3.395    PASS
  sub_rx_clk[4]   125.00          224.77        +3.551    PASS
  sub_rx_clk[5]   125.00          227.07        +3.596    PASS
  sub_rx_clk[6]   125.00          217.39        +3.400    PASS
  sub_rx_clk[7]   125.00          259.27        +4.143    PASS
  tx_clk          125.00          145.52        +1.128    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed3: clock core_clk: FAIL
  build/pnr/seed3: FAIL
timing-check: first run passes, 1 of 3 others pass, 1 needed
```

## Clock crossings, four seeds

```
build/pnr/seed4
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.722     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.754     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.408     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.524     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.642     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.649     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.832     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.063     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.398 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.301     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.403     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.443     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.368     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    3.940 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.478     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.218     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.577     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.711     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.331 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.129 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.115     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.132     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.823     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      5.120     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      4.620     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.620     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    4.659 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.373     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.411     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.411     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.623     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.046     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.329     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed4: 33 of 33 rows pass, 0 failures, PASS
build/pnr/seed1
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.437     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.434     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.614     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.574     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.807     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.479     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.581     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.396     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.979 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.579     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.674     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.299     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.375     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    3.716 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.770     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.472     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.109     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.591     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.213 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.851 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.335     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.572     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.250     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.249     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      4.356     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.356     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    5.689 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      1.895     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.002     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.002     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.248     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.429     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.874     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed1: 33 of 33 rows pass, 0 failures, PASS
build/pnr/seed2
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.438     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.489     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     1.036     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.789     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.994     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.483     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.789     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.342     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.262 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.359     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.668     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.380     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.660     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    4.247 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.712     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.590     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.579     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.842     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.833 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     4.351 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.099     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.619     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.761     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.393     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      4.213     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.213     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    5.445 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.572     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.392     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.392     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.501     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.006     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      5.183     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed2: 33 of 33 rows pass, 0 failures, PASS
build/pnr/seed3
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.527     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.688     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.481     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.483     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.599     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.288     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.777     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.166     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.389 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.611     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     2.002     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.125     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.359     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    3.621 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.548     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.588     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.406     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.885     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.430 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.586 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.124     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.593     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.862     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      5.862     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      4.960     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.960     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    4.729 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.673     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.695     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.695     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.614     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.930     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      5.496     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed3: 33 of 33 rows pass, 0 failures, PASS
cdc-check: first run passes, 3 of 3 others pass, 1 needed
```

## Floorplan of the committed seed

```
unit                    cells  EBR    columns       rows   median           region  outside
link monitor             1318    0     3-124      6-59      21,43        2,2-20,10     1167
feed A RX MAC             860    1     3-13       3-47       6,40        2,11-9,45      200
feed B RX MAC             862    1     2-12      19-39       7,28        2,11-9,45      212
feed A parser            5490    3    10-67      24-50      37,35      10,11-26,45     4191
feed B parser            5078    3    10-68       7-48      27,21      27,11-44,45     3835
arbiter                  6684    2    21-75      11-53      56,28      45,20-68,45     4535
lookup                   6161   51    33-75       4-27      50,14      2,40-124,51     6139
host bus                 8689    0    32-108     14-71      69,44       45,2-86,19     7676
statistics                586   18    64-80      36-47      76,43      40,14-96,27      586
broadcast slice left       72    0    31-62      47-74      48,63      25,44-50,60       62
broadcast slice right      84    0    32-93      40-66      80,51     75,38-100,54       53
port 0                   7874    6     5-56      51-89      24,73       2,47-30,70     6967
port 1                   7796    6     2-49      42-72      15,55      31,47-60,70     6166
port 2                   7813    6    12-65      64-92      46,81       2,71-27,93     7122
port 3                   7735    6    59-86      44-92      76,78      28,71-62,93     7019
port 4                   7417    6    34-106      3-41      89,14      69,20-99,45     5543
port 5                   7758    6    92-123      6-41     113,26     100,4-124,33     2865
port 6                   7713    6    86-104     43-91      95,67     94,47-124,70     5692
port 7                   8116    6   103-123     49-90     114,69     94,71-124,93     4156
floorplan: 19 of 19 units reach outside their regions, which were not bound
```

## Out of context, mdf_lookup

```
build/ooc/mdf_lookup
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          140.69        +0.410    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_lookup: PASS
```

## Out of context, mdf_parser

```
build/ooc/mdf_parser
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          146.48        +0.691    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_parser: PASS
```

## Out of context, mdf_arbiter

```
build/ooc/mdf_arbiter
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          152.37        +0.955    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_arbiter: PASS
```

## Out of context, mdf_host_regs

```
build/ooc/mdf_host_regs
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          186.95        +2.169    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_host_regs: PASS
```

## Out of context, mdf_repack

```
build/ooc/mdf_repack
  clock   constraint MHz  achieved MHz  slack ns  result
  clk     133.01          148.28        +0.774    PASS
  tx_clk  166.00          191.90        +0.813    PASS
  hold    -               -             -         PASS
  build/ooc/mdf_repack: PASS
```

## Out of context, mdf_tx_mac

```
build/ooc/mdf_tx_mac
  clock   constraint MHz  achieved MHz  slack ns  result
  tx_clk  166.00          234.80        +1.765    PASS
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
PASS full_apply_session_restart    3463 us,  2400 sent,  19200 delivered,     0 dropped, worst latency 415 ns (8 frames)  [42 s]
RATE full_apply_session_restart million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 4.902, worst latency 415 ns
RING full_apply_session_restart port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 7: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
PASS full_apply_session_restart_hb    3463 us,  2400 sent,  16837 delivered,     0 dropped, worst latency 927 ns (43 frames)  [45 s]
RATE full_apply_session_restart_hb million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 0.080, worst latency 927 ns
RING full_apply_session_restart_hb port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 7: behind by -0.0259 %, delay 1.18 to 1.18 us, no drops
PASS full_mask_every_port        7746 us,  4728 sent,  19105 delivered,     0 dropped, worst latency 502 ns (92 frames)  [105 s]
RATE full_mask_every_port     million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.756, worst latency 502 ns
RING full_mask_every_port port 0: behind by -0.0007 %, delay 11.29 to 10.04 us, no drops
RING full_mask_every_port port 1: behind by 0.0032 %, delay 11.67 to 19.74 us, no drops
RING full_mask_every_port port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port port 3: behind by 0.0390 %, delay 12.67 to 19.77 us, no drops
RING full_mask_every_port port 4: behind by 0.0300 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port port 7: behind by 0.0175 %, delay 11.03 to 21.30 us, no drops
PASS full_mixed_every_port_hb    7586 us,  4728 sent,  33106 delivered,     0 dropped, worst latency 821 ns (17 frames)  [105 s]
RATE full_mixed_every_port_hb million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 0.003, worst latency 821 ns
RING full_mixed_every_port_hb port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 7: behind by -0.0093 %, delay 1.30 to 1.24 us, no drops
PASS full_mixed_every_port       7584 us,  4728 sent,  37824 delivered,     0 dropped, worst latency 410 ns (8 frames)  [110 s]
RATE full_mixed_every_port    million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 1.577, worst latency 410 ns
RING full_mixed_every_port port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 7: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
PASS full_mask_every_port_hb     7748 us,  4728 sent,  16849 delivered,     0 dropped, worst latency 822 ns (92 frames)  [111 s]
RATE full_mask_every_port_hb  million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.002, worst latency 822 ns
RING full_mask_every_port_hb port 0: behind by -0.0007 %, delay 11.29 to 10.02 us, no drops
RING full_mask_every_port_hb port 1: behind by 0.0032 %, delay 11.68 to 19.74 us, no drops
RING full_mask_every_port_hb port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port_hb port 3: behind by 0.0390 %, delay 12.68 to 19.77 us, no drops
RING full_mask_every_port_hb port 4: behind by 0.0319 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port_hb port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port_hb port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port_hb port 7: behind by -0.0040 %, delay 1.30 to 1.29 us, no drops
PASS a_length_flip                452 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS apply_destination            555 us,   960 sent,   7680 delivered,     0 dropped, worst latency 415 ns (8 frames)  [6 s]
PASS apply_restart                546 us,   398 sent,   3184 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS apply_queue_full             907 us,   480 sent,   3652 delivered,   188 dropped, worst latency 431 ns (8 frames)  [12 s]
PASS apply_slots_every_port       462 us,   480 sent,   1168 delivered,  2672 dropped, worst latency 431 ns (8 frames)  [5 s]
PASS apply_restart_global         654 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [7 s]
PASS arb_jump_kept_no_resync      419 us,    10 sent,     80 delivered,     0 dropped, worst latency 807 ns (80 frames)  [5 s]
PASS apply_two_ports              647 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [7 s]
PASS arb_jump_then_clock_lost     431 us,    12 sent,     96 delivered,     0 dropped, worst latency 607 ns (96 frames)  [4 s]
PASS arb_jump_then_line_lost      431 us,    12 sent,     96 delivered,     0 dropped, worst latency 607 ns (96 frames)  [5 s]
PASS arb_jump_then_line_rejoins_held     651 us,    50 sent,    128 delivered,     0 dropped, worst latency 807 ns (128 frames)  [8 s]
PASS full_24_every_port         10525 us, 33600 sent, 268800 delivered,     0 dropped, worst latency 410 ns (8 frames)  [152 s]
RATE full_24_every_port       million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 4.928, worst latency 410 ns
RING full_24_every_port port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 7: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
PASS arb_rejoin_behind_after_restart     618 us,   180 sent,   1440 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS arb_rejoin_lead_full_rate     764 us,  1800 sent,  12600 delivered,     0 dropped, worst latency 415 ns (112 frames)  [8 s]
PASS arb_rejoin_lead_latency      764 us,   160 sent,    573 delivered,     0 dropped, worst latency 528 ns (571 frames)  [8 s]
PASS arb_rejoin_lead_line_lost     766 us,  1800 sent,  13528 delivered,     0 dropped, worst latency 415 ns (128 frames)  [8 s]
PASS arb_rejoin_lead_moderate     824 us,   250 sent,   2000 delivered,     0 dropped, worst latency 414 ns (24 frames)  [9 s]
PASS arb_rejoin_timer_lagging_live     622 us,    88 sent,    325 delivered,     0 dropped, worst latency 567 ns (196 frames)  [6 s]
PASS arb_restart_after_quiet      396 us,    20 sent,    152 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS arb_rejoin_timer_lost_both     610 us,    60 sent,    456 delivered,     0 dropped, worst latency 432 ns (144 frames)  [6 s]
PASS arb_restart_both_lines       385 us,    30 sent,    232 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS arb_resync_jump_silent_live     475 us,   160 sent,   1248 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS arb_rejoin_silent_live      2161 us,   232 sent,   1168 delivered,     0 dropped, worst latency 558 ns (8 frames)  [20 s]
PASS arb_resync_lagging_line      396 us,     6 sent,     48 delivered,     0 dropped, worst latency 407 ns (48 frames)  [4 s]
PASS arb_session_then_line_lost     429 us,    12 sent,     96 delivered,     0 dropped, worst latency 607 ns (96 frames)  [4 s]
PASS arb_top_sequence             369 us,     8 sent,     64 delivered,     0 dropped, worst latency 407 ns (8 frames)  [4 s]
PASS arb_top_sequence_session     374 us,    12 sent,     96 delivered,     0 dropped, worst latency 407 ns (8 frames)  [4 s]
PASS arb_went_back_before_take     396 us,    20 sent,    160 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS b_clock_fail_rejoin          722 us,  1800 sent,   6182 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS c_pending_host_reset         800 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [10 s]
PASS c_pending_read_pll           700 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS full_24_every_port_hb      10527 us, 33600 sent, 235272 delivered,     0 dropped, worst latency 936 ns (78 frames)  [198 s]
RATE full_24_every_port_hb    million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 0.011, worst latency 936 ns
RING full_24_every_port_hb port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 7: behind by -0.0002 %, delay 1.18 to 1.18 us, no drops
PASS crc_fcs                      465 us,   540 sent,   2260 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS c_pending_write_pll          700 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS duplicates                   492 us,   195 sent,    825 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS feed_false_carrier           431 us,   160 sent,   1280 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS feed_lines_regroup           662 us,  1440 sent,  11520 delivered,     0 dropped, worst latency 415 ns (8 frames)  [10 s]
PASS feed_rx_delay                645 us,   794 sent,   3039 delivered,     0 dropped, worst latency 439 ns (56 frames)  [8 s]
PASS feed_rx_delay_outside        551 us,   529 sent,   2150 delivered,     0 dropped, worst latency 439 ns (2 frames)  [7 s]
PASS feed_link_down               645 us,   794 sent,   3039 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS feed_stop_during_core_reset     671 us,   800 sent,   5504 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS feed_stop_before_core_reset     671 us,   800 sent,   5504 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS feed_rx_delay_reset          825 us,   389 sent,    732 delivered,     0 dropped, worst latency 0 ns (0 frames)  [10 s]
PASS flush_one_message            372 us,    24 sent,    192 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS frame_errors                 463 us,   406 sent,   1824 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS gap_messages_saturated       383 us,    47 sent,    118 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS hb_apply_restart             450 us,    22 sent,    176 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS hb_core_reset                441 us,     8 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [3 s]
PASS gaps                         480 us,   398 sent,   1270 delivered,     0 dropped, worst latency 423 ns (1 frames)  [8 s]
PASS flush                       1860 us,    90 sent,    308 delivered,     0 dropped, worst latency 439 ns (11 frames)  [19 s]
PASS hb_idle_after_frames         451 us,    80 sent,    640 delivered,     0 dropped, worst latency 519 ns (360 frames)  [4 s]
PASS hb_idle_interval             454 us,    24 sent,    109 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS hb_interval_apply            482 us,     8 sent,     64 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS hb_drop_gap                  947 us,  2580 sent,  18535 delivered,  2105 dropped, worst latency 431 ns (8 frames)  [11 s]
PASS hb_idle_after_frames_300     727 us,   300 sent,   2400 delivered,     0 dropped, worst latency 519 ns (1232 frames)  [9 s]
PASS hb_latency_sweep             537 us,    54 sent,     54 delivered,     0 dropped, worst latency 943 ns (54 frames)  [6 s]
PASS hb_queued_apply_areas        383 us,    12 sent,     12 delivered,     0 dropped, worst latency 415 ns (1 frames)  [3 s]
PASS hb_link_disable              461 us,     8 sent,     64 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_bitmap_bit         534 us,   262 sent,    550 delivered,   278 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_check_bit          534 us,   262 sent,    783 delivered,   280 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_core_reset         471 us,    64 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS integrity_desc_filler        400 us,   132 sent,   1056 delivered,     0 dropped, worst latency 0 ns (8 frames)  [4 s]
PASS integrity_inject             600 us,   327 sent,   1936 delivered,   680 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_desc_alone         861 us,  2400 sent,  19048 delivered,     0 dropped, worst latency 415 ns (8 frames)  [10 s]
PASS integrity_desc_line_lost     666 us,  1440 sent,  11384 delivered,     0 dropped, worst latency 430 ns (16 frames)  [7 s]
PASS integrity_desc_rejoin        848 us,  2400 sent,  19128 delivered,     0 dropped, worst latency 415 ns (136 frames)  [9 s]
PASS integrity_other_way          454 us,   262 sent,   2096 delivered,     0 dropped, worst latency 431 ns (16 frames)  [4 s]
PASS integrity_lookup_first       438 us,   360 sent,   2624 delivered,   256 dropped, worst latency 415 ns (8 frames)  [5 s]
PASS integrity_other_bank         458 us,   262 sent,    913 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS integrity_repair_traffic     535 us,   840 sent,   6112 delivered,   608 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_scrub_idle         456 us,     0 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_slot_area          451 us,    58 sent,    438 delivered,     0 dropped, worst latency 431 ns (2 frames)  [5 s]
PASS integrity_scrub_load         617 us,   840 sent,   6632 delivered,     0 dropped, worst latency 431 ns (28 frames)  [7 s]
PASS integrity_slot_length        451 us,    58 sent,    446 delivered,     0 dropped, worst latency 431 ns (2 frames)  [5 s]
PASS integrity_slot_parity        451 us,    58 sent,    450 delivered,     0 dropped, worst latency 431 ns (4 frames)  [5 s]
PASS integrity_slot_unchecked     451 us,    58 sent,    464 delivered,     0 dropped, worst latency 431 ns (4 frames)  [4 s]
PASS integrity_stats_prefetch     414 us,   134 sent,   1072 delivered,     0 dropped, worst latency 431 ns (16 frames)  [4 s]
PASS integrity_stats_counter      499 us,   100 sent,    800 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_symbol_bit         535 us,   262 sent,    771 delivered,   184 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_template           502 us,   196 sent,   1568 delivered,     0 dropped, worst latency 439 ns (34 frames)  [6 s]
PASS integrity_template_heartbeat     441 us,    12 sent,     96 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS integrity_template_apply_restart     477 us,    12 sent,     96 delivered,     0 dropped, worst latency 431 ns (3 frames)  [5 s]
PASS integrity_template_source_mac     542 us,   196 sent,   1568 delivered,     0 dropped, worst latency 439 ns (33 frames)  [6 s]
PASS full_table_line_rate       20831 us,  5657 sent,  22631 delivered,     0 dropped, worst latency 558 ns (464 frames)  [235 s]
RATE full_table_line_rate     million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 0.802 0.756, worst latency 558 ns
RING full_table_line_rate port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate port 2: behind by -0.0079 %, delay 9.12 to 12.70 us, no drops
RING full_table_line_rate port 3: behind by -0.0050 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate port 4: behind by -0.0001 %, delay 10.36 to 10.40 us, no drops
RING full_table_line_rate port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate port 6: behind by 0.0158 %, delay 8.66 to 11.00 us, no drops
RING full_table_line_rate port 7: behind by 0.0189 %, delay 11.47 to 15.84 us, no drops
PASS integrity_type_move_off      841 us,   327 sent,   2480 delivered,    29 dropped, worst latency 415 ns (35 frames)  [9 s]
PASS integrity_type_copy          841 us,   327 sent,   2320 delivered,   120 dropped, worst latency 415 ns (27 frames)  [10 s]
PASS integrity_type_split_write     842 us,   657 sent,   4400 delivered,     0 dropped, worst latency 415 ns (32 frames)  [9 s]
PASS integrity_valid_bit          535 us,   262 sent,    755 delivered,   190 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS m2_line_lost_queued          369 us,    24 sent,    110 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS latency_next_not_fit         441 us,    30 sent,    240 delivered,     0 dropped, worst latency 415 ns (10 frames)  [7 s]
PASS m3_rollover_tail_lost        362 us,    24 sent,    110 delivered,     0 dropped, worst latency 431 ns (1 frames)  [6 s]
PASS m1_rejoining_fill            613 us,    26 sent,     98 delivered,     0 dropped, worst latency 575 ns (1 frames)  [10 s]
PASS integrity_type_unused        922 us,   389 sent,   1681 delivered,     0 dropped, worst latency 415 ns (6 frames)  [17 s]
PASS full_table_line_rate_hb    20834 us,  5657 sent,  22705 delivered,     0 dropped, worst latency 550 ns (464 frames)  [250 s]
RATE full_table_line_rate_hb  million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 1.576 0.000, worst latency 550 ns
RING full_table_line_rate_hb port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate_hb port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate_hb port 2: behind by -0.0079 %, delay 9.12 to 12.71 us, no drops
RING full_table_line_rate_hb port 3: behind by -0.0049 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate_hb port 4: behind by -0.0006 %, delay 10.36 to 10.39 us, no drops
RING full_table_line_rate_hb port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate_hb port 6: behind by -0.0040 %, delay 13.28 to 15.86 us, no drops
RING full_table_line_rate_hb port 7: behind by 0.0000 %, delay -0.00 to -0.00 us, no drops
PASS m4_session_jump_resync       375 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS m6_alternating_lines         423 us,    80 sent,    282 delivered,     0 dropped, worst latency 494 ns (21 frames)  [6 s]
PASS m7_lower_head                362 us,     8 sent,     28 delivered,     0 dropped, worst latency 431 ns (2 frames)  [7 s]
PASS m5_same_cycle_copies         610 us,  1200 sent,   4439 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS m9_jump_saturated            377 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS m8_fill_at_expiry            714 us,   480 sent,   1797 delivered,     0 dropped, worst latency 0 ns (0 frames)  [16 s]
PASS mask_apply_type_stream       761 us,   529 sent,   4027 delivered,     0 dropped, worst latency 415 ns (66 frames)  [16 s]
PASS mask_copies_readback         647 us,   479 sent,   3726 delivered,     0 dropped, worst latency 415 ns (55 frames)  [14 s]
PASS mask_only_port_filters       719 us,   265 sent,    128 delivered,     0 dropped, worst latency 0 ns (0 frames)  [16 s]
PASS mask_flip_restart            979 us,  2400 sent,   9981 delivered,     0 dropped, worst latency 0 ns (0 frames)  [23 s]
PASS mask_burst_after_reset_220    1584 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [38 s]
PASS mask_burst_after_reset_0    1584 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [42 s]
PASS mask_burst_after_reset_110    1584 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [42 s]
PASS mask_pass_none               523 us,   115 sent,    805 delivered,     0 dropped, worst latency 0 ns (0 frames)  [13 s]
PASS full_worst_mix_past_margin   15881 us, 11000 sent,  88000 delivered,     0 dropped, worst latency 0 ns (0 frames)  [239 s]
RATE full_worst_mix_past_margin million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.974, worst latency 0 ns
RING full_worst_mix_past_margin port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 7: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
PASS max_payload_upper_bits       468 us,   120 sent,    960 delivered,     0 dropped, worst latency 431 ns (61 frames)  [8 s]
PASS mdio_irq                     556 us,   240 sent,    812 delivered,     0 dropped, worst latency 0 ns (0 frames)  [12 s]
PASS mask_write_race              732 us,  1440 sent,   8644 delivered,     0 dropped, worst latency 415 ns (4 frames)  [19 s]
PASS mask_refused_after_reset     915 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [21 s]
PASS phy_reset_groups             800 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [17 s]
PASS preamble_rules               375 us,    32 sent,    256 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS phy_reset_lock_loss          731 us,   720 sent,    839 delivered,     0 dropped, worst latency 0 ns (0 frames)  [17 s]
PASS mask_cut_lock_loss          2574 us,   100 sent,    560 delivered,     0 dropped, worst latency 0 ns (0 frames)  [59 s]
PASS prefetch_burst_before_hi     540 us,   840 sent,   6720 delivered,     0 dropped, worst latency 415 ns (8 frames)  [13 s]
PASS port_disable_mid_frame       614 us,  1200 sent,   9204 delivered,   396 dropped, worst latency 431 ns (10 frames)  [14 s]
PASS full_worst_mix_past_margin_hb   15884 us, 11000 sent,  77009 delivered,     0 dropped, worst latency 758 ns (9 frames)  [266 s]
RATE full_worst_mix_past_margin_hb million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.001, worst latency 758 ns
RING full_worst_mix_past_margin_hb port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 7: behind by -0.0066 %, delay 2.33 to 1.37 us, no drops
PASS prefetch_single_before_hi     540 us,   840 sent,   6720 delivered,     0 dropped, worst latency 415 ns (8 frames)  [11 s]
PASS r1_qspi_writes               495 us,   115 sent,    429 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS qspi_address_wrap            449 us,   240 sent,   1047 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS mask_write_then_apply       1557 us,   480 sent,   3589 delivered,     0 dropped, worst latency 0 ns (0 frames)  [37 s]
PASS r4_leading_errors            451 us,   365 sent,   1402 delivered,     0 dropped, worst latency 439 ns (24 frames)  [7 s]
PASS r2_first_access              699 us,   720 sent,    421 delivered,     0 dropped, worst latency 0 ns (0 frames)  [14 s]
PASS r3_link_flap                 589 us,   229 sent,   1793 delivered,    39 dropped, worst latency 415 ns (16 frames)  [11 s]
PASS r6_rollover_latency          478 us,   402 sent,    312 delivered,     0 dropped, worst latency 439 ns (27 frames)  [7 s]
PASS r5_header_seq                538 us,   720 sent,   2941 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS r5_jump_line_b_down          548 us,   720 sent,   2947 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS r7_gap_lag_above             455 us,   480 sent,   1738 delivered,     0 dropped, worst latency 431 ns (34 frames)  [6 s]
PASS r6_rollover_skew             479 us,   398 sent,   1590 delivered,     0 dropped, worst latency 423 ns (1 frames)  [8 s]
PASS r3_ring_full                 911 us,  2400 sent,  19062 delivered,   138 dropped, worst latency 431 ns (8 frames)  [17 s]
PASS r7_gap_lag_below             452 us,   480 sent,   1746 delivered,     0 dropped, worst latency 431 ns (34 frames)  [8 s]
PASS r9_max_messages_1            437 us,   360 sent,    936 delivered,  1944 dropped, worst latency 431 ns (8 frames)  [7 s]
PASS r2_reset_boundary           1150 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [22 s]
PASS rollover                     451 us,   265 sent,   1185 delivered,     0 dropped, worst latency 439 ns (1 frames)  [9 s]
PASS smoke                        451 us,   480 sent,   1746 delivered,     0 dropped, worst latency 433 ns (29 frames)  [9 s]
PASS stats_back_to_back           418 us,    80 sent,    640 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS r8_rxc_stop                  893 us,   330 sent,   2640 delivered,     0 dropped, worst latency 431 ns (31 frames)  [17 s]
PASS sublink_10m_after_core_reset     481 us,   224 sent,    320 delivered,     0 dropped, worst latency 415 ns (46 frames)  [10 s]
PASS sublink_clock_return_25      541 us,   600 sent,   3401 delivered,   199 dropped, worst latency 431 ns (7 frames)  [10 s]
PASS sublink_clock_return_125     541 us,   600 sent,   3402 delivered,   198 dropped, worst latency 431 ns (7 frames)  [11 s]
PASS sublink_clock_return_2_5     541 us,   600 sent,   3396 delivered,   204 dropped, worst latency 423 ns (7 frames)  [10 s]
PASS sublink_false_carrier        431 us,   160 sent,   1252 delivered,    28 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS sublink_stop_before_core_reset     541 us,   320 sent,    418 delivered,   206 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS truncated_frame              451 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS sublink_stop_during_core_reset     541 us,   320 sent,    418 delivered,   206 dropped, worst latency 0 ns (0 frames)  [10 s]
PASS table_edits                  616 us,   533 sent,   2113 delivered,     0 dropped, worst latency 0 ns (0 frames)  [10 s]
PASS taps_kept_lock_loss          681 us,  1440 sent,   5760 delivered,     0 dropped, worst latency 415 ns (16 frames)  [11 s]
PASS s1_filler_copy              2613 us,   900 sent,   6248 delivered,     0 dropped, worst latency 968 ns (2400 frames)  [63 s]
157 passed, 0 failed, 1 known failures
```

## Line coverage

```
file                                      lines    hit      %
arb/mdf_arb_copy.sv                         145    145  100.0
arb/mdf_arbiter.sv                          298    298  100.0
clock/mdf_clocks.sv                          36     36  100.0
clock/mdf_link_monitor.sv                    68     68  100.0
common/mdf_async_fifo.sv                     39     39  100.0
common/mdf_clock_activity.sv                 19     19  100.0
common/mdf_reset_sync.sv                      3      3  100.0
common/mdf_status_sync.sv                    10     10  100.0
common/mdf_sync.sv                            3      3  100.0
host/mdf_host.sv                             52     52  100.0
host/mdf_host_regs.sv                       367    357   97.3
host/mdf_mdio.sv                             46     46  100.0
host/mdf_qspi_slave.sv                       83     83  100.0
io/mdf_rgmii_rx.sv                            3      3  100.0
io/mdf_rx_delay_control.sv                   19     19  100.0
lookup/mdf_lookup.sv                        296    277   93.6
lookup/mdf_stats.sv                          96     96  100.0
mac/mdf_inband_status.sv                     16     16  100.0
mac/mdf_rx_mac.sv                           131    117   89.3
mdf_top.sv                                   34     34  100.0
parse/mdf_crc16_step.sv                       7      0    0.0
parse/mdf_parser.sv                         498    479   96.2
repack/mdf_bcast_slice.sv                    17     14   82.4
repack/mdf_dual_clock_ram.sv                  5      5  100.0
repack/mdf_repack.sv                        631    618   97.9
repack/mdf_tx_mac.sv                        219    219  100.0
rtl/ total                                 3141   3056   97.3
```

## Netlist smoke case

```
PASS smoke                        481 us,   480 sent,   1746 delivered,     0 dropped, worst latency 436 ns (29 frames)  [72 s]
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
M001  rtl   swap-eq           sim           caught: rtl/clock/mdf_link_monitor.sv:58 sim exited 2 in sim-quick
M002  rtl   stuck-0           sim           caught: rtl/arb/mdf_arbiter.sv:144 sim exited 2 in unit-arbiter
M004  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:351 sim exited 2 in sim-quick
M005  lpf   lpf-io-type       check-pins    caught: constraints/mdf.lpf:225 check-pins exited 2 in check-pins
M006  flow  flow-option       flow-check    caught: Makefile:102 flow-check exited 2 in flow-check
M007  rtl   swap-eq           sim           caught: rtl/host/mdf_host_regs.sv:827 sim exited 2 in sim-quick
M008  rtl   off-by-one        sim           caught: rtl/host/mdf_host_regs.sv:815 sim exited 2 in sim-quick
M009  rtl   swap-eq           sim           caught: rtl/lookup/mdf_lookup.sv:540 sim exited 2 in sim-quick
M010  rtl   invert-condition  sim           caught: rtl/host/mdf_host_regs.sv:826 sim exited 2 in sim-quick
M011  rtl   stuck-0           sim           caught: rtl/mdf_top.sv:515 sim exited 2 in sim-quick
M012  rtl   delete-nba        sim           caught: rtl/arb/mdf_arb_copy.sv:324 sim exited 2 in sim-quick
M013  rtl   stuck-0           sim           caught: rtl/repack/mdf_repack.sv:430 sim exited 2 in unit-repack
M014  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:549 sim exited 2 in sim-quick
M015  rtl   invert-condition  sim           caught: rtl/repack/mdf_repack.sv:509 sim exited 2 in unit-repack
M016  rtl   stuck-1           sim           caught: rtl/host/mdf_host_regs.sv:530 sim exited 2 in sim-quick
M017  rtl   off-by-one        sim           caught: rtl/repack/mdf_repack.sv:674 sim exited 2 in sim-quick
M018  rtl   delete-nba        sim           caught: rtl/repack/mdf_repack.sv:1451 sim exited 2 in unit-repack
M020  rtl   stuck-1           sim           caught: rtl/repack/mdf_repack.sv:500 sim exited 2 in sim-quick
M022  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:514 sim exited 2 in unit-parser
M023  rtl   delete-nba        sim           caught: rtl/host/mdf_host_regs.sv:518 sim exited 2 in unit-host
M024  rtl   invert-condition  sim           caught: rtl/repack/mdf_tx_mac.sv:88 sim exited 2 in sim-quick
M025  rtl   stuck-1           sim           caught: rtl/repack/mdf_repack.sv:740 sim exited 2 in sim-quick
M026  rtl   swap-minus        sim           caught: rtl/repack/mdf_tx_mac.sv:293 sim exited 2 in sim-quick
M027  rtl   delete-nba        sim           caught: rtl/parse/mdf_parser.sv:943 sim exited 2 in unit-parser
M028  rtl   invert-condition  sim           caught: rtl/repack/mdf_repack.sv:719 sim exited 2 in sim-quick
M029  rtl   swap-minus        sim           caught: rtl/repack/mdf_repack.sv:460 sim exited 2 in unit-repack
M030  rtl   swap-minus        sim           caught: rtl/lookup/mdf_lookup.sv:663 sim exited 2 in sim-quick
M031  rtl   invert-condition  sim           caught: rtl/repack/mdf_tx_mac.sv:387 sim exited 2 in sim-quick
M003  rtl   delete-nba        sim           retired, listed: drawn with seed 20261221. Retired: release 1.3 replaced its line, since a commit now writes the check bits it computes
M019  rtl   swap-minus        sim           equivalent, listed: drawn with seed 20261223 over lines changed since de27204. Equivalent: PAD_BYTES is 2, so PAD_BYTES - 2 and 2 - PAD_BYTES are both 0
M021  rtl   swap-minus        sim           equivalent, listed: drawn with seed 20261223 over lines changed since de27204. Equivalent: in 6-bit arithmetic x == 32 holds exactly when -x == 32, so the swapped difference gives the same compare with SLOTS = 32
28 passed, 0 failed, 3 skipped
```

## Bitstream

```
python3 scripts/stamp.py build/pnr/bit.stamp --in build/pnr/seed4/mdf_top.config --out build/pnr/mdf_top.bit -- \
  ecppack --compress build/pnr/seed4/mdf_top.config build/pnr/mdf_top.bit
```

## Open

Every step passed. The pnr-seeds step needs the committed seed and one other, and core_clk missed 100 MHz on seed 2 (85.46 MHz, -1.701 ns) and seed 3 (95.31 MHz, -0.492 ns), with every other clock and hold met on both (README, known issue 35).
