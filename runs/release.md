# Release run of fa74481

`make release` ran every step below on commit fa74481 from a clean checkout with an empty build folder, in 144 minutes. The device, netlist and check steps ran side by side, and a failed step did not stop the others.

| step | result | minutes | closing line |
|---|---|---|---|
| synth | pass | 9.5 |  |
| pnr-seeds | pass | 84.8 |  |
| placement | pass | 0.2 |  |
| bit | pass | 0.4 |  |
| netlist-smoke | pass | 44.8 | 1 passed, 0 failed |
| icarus-4state | pass | 89.7 |  |
| lint | pass | 0.4 |  |
| check-pins | pass | 0.1 | 22 passed, 0 failed |
| flow-check | pass | 0.0 |  |
| flow-selftest | pass | 0.9 | 58 passed, 0 failed |
| fourstate-selftest | pass | 0.0 |  |
| model | pass | 6.5 |  |
| unit | pass | 3.7 | unit: 6 passed, 0 failed |
| sim-full | pass | 10.1 | 157 passed, 0 failed, 1 known failures |
| coverage | pass | 15.6 | 157 passed, 0 failed, 1 known failures |
| mutation-check | pass | 15.7 | 28 passed, 0 failed, 3 skipped |
| ooc | pass | 4.9 |  |

## Synthesis

```
cell                                 used   device   share
LUT4 with carry                     52614    83640   62.9%
LUT4                                39796    83640   47.6%
CCU2C                                6409                 
TRELLIS_DPR16X4                        96                 
TRELLIS_FF                          43258    83640   51.7%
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
  core_clk        100.00          100.29        +0.029    PASS
  feed_rx_clk[0]  125.00          158.91        +1.707    PASS
  feed_rx_clk[1]  125.00          152.02        +1.422    PASS
  qspi_sclk       25.00           152.02        +33.422   PASS
  ref_clk         25.00           106.59        +30.618   PASS
  sub_rx_clk[0]   125.00          294.12        +4.600    PASS
  sub_rx_clk[1]   125.00          211.51        +3.272    PASS
  sub_rx_clk[2]   125.00          257.27        +4.113    PASS
  sub_rx_clk[3]   125.00          249.75        +3.996    PASS
  sub_rx_clk[4]   125.00          225.02        +3.556    PASS
  sub_rx_clk[5]   125.00          235.02        +3.745    PASS
  sub_rx_clk[6]   125.00          201.69        +3.042    PASS
  sub_rx_clk[7]   125.00          254.52        +4.071    PASS
  tx_clk          125.00          160.90        +1.785    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed4: PASS
build/pnr/seed1
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          106.24        +0.587    PASS
  feed_rx_clk[0]  125.00          158.00        +1.671    PASS
  feed_rx_clk[1]  125.00          177.68        +2.372    PASS
  qspi_sclk       25.00           160.64        +33.775   PASS
  ref_clk         25.00           103.15        +30.305   PASS
  sub_rx_clk[0]   125.00          262.67        +4.193    PASS
  sub_rx_clk[1]   125.00          234.96        +3.744    PASS
  sub_rx_clk[2]   125.00          216.50        +3.381    PASS
  sub_rx_clk[3]   125.00          239.81        +3.830    PASS
  sub_rx_clk[4]   125.00          239.58        +3.826    PASS
  sub_rx_clk[5]   125.00          217.11        +3.394    PASS
  sub_rx_clk[6]   125.00          224.06        +3.537    PASS
  sub_rx_clk[7]   125.00          266.74        +4.251    PASS
  tx_clk          125.00          162.02        +1.828    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed1: PASS
build/pnr/seed2
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          110.79        +0.974    PASS
  feed_rx_clk[0]  125.00          155.76        +1.580    PASS
  feed_rx_clk[1]  125.00          177.90        +2.379    PASS
  qspi_sclk       25.00           156.20        +33.598   PASS
  ref_clk         25.00           105.66        +30.536   PASS
  sub_rx_clk[0]   125.00          284.41        +4.484    PASS
  sub_rx_clk[1]   125.00          291.21        +4.566    PASS
  sub_rx_clk[2]   125.00          230.04        +3.653    PASS
  sub_rx_clk[3]   125.00          219.78        +3.450    PASS
  sub_rx_clk[4]   125.00          246.12        +3.937    PASS
  sub_rx_clk[5]   125.00          254.07        +4.064    PASS
  sub_rx_clk[6]   125.00          272.63        +4.332    PASS
  sub_rx_clk[7]   125.00          247.71        +3.963    PASS
  tx_clk          125.00          161.89        +1.823    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed2: PASS
build/pnr/seed3
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          111.51        +1.032    PASS
  feed_rx_clk[0]  125.00          151.24        +1.388    PASS
  feed_rx_clk[1]  125.00          178.83        +2.408    PASS
  qspi_sclk       25.00           165.43        +33.955   PASS
  ref_clk         25.00           98.13         +29.809   PASS
  sub_rx_clk[0]   125.00          225.02        +3.556    PASS
  sub_rx_clk[1]   125.00          220.56        +3.466    PASS
  sub_rx_clk[2]   125.00          233.05        +3.709    PASS
  sub_rx_clk[3]   125.00          191.31        +2.773    PASS
  sub_rx_clk[4]   125.00          261.64        +4.178    PASS
  sub_rx_clk[5]   125.00          250.88        +4.014    PASS
  sub_rx_clk[6]   125.00          208.03        +3.193    PASS
  sub_rx_clk[7]   125.00          231.32        +3.677    PASS
  tx_clk          125.00          162.28        +1.838    PASS
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
  build/pnr/seed3: PASS
timing-check: first run passes, 3 of 3 others pass, 1 needed
```

## Clock crossings, four seeds

```
build/pnr/seed4
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.650     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.542     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.532     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.566     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.724     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.483     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.724     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.427     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.577 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.415     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.918     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.306     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.563     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    4.181 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.555     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.365     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.607     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.636     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.970 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.237 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.348     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.294     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.780     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      3.904     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      3.719     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      3.719     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    4.086 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.031     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.846     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.846     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.499     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.514     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.498     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed4: 33 of 33 rows pass, 0 failures, PASS
build/pnr/seed1
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.866     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.514     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.320     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.617     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.727     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.479     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.785     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.265     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.189 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.375     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.463     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.832     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.629     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    3.544 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.867     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.130     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.307     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.581     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.711 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.941 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.513     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.820     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.530     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      3.932     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      4.044     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      3.953     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    3.820 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.164     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.276     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.185     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.550     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      0.937     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.751     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed1: 33 of 33 rows pass, 0 failures, PASS
build/pnr/seed2
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.955     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.634     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.572     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.546     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.649     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.306     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.539     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.063     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     5.041 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.406     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.470     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.427     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.576     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    4.531 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.735     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.320     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.293     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.592     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.570 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     2.306 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      4.016     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     6.600     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.560     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      4.667     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      4.872     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      4.818     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    3.849 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      2.107     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      2.312     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      2.258     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.550     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.048     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.438     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed2: 33 of 33 rows pass, 0 failures, PASS
build/pnr/seed3
  crossing                                                  kind    paths  worst ns  bound ns  result
  feed_rx_clk* -> core_clk, RX FIFO write pointer           gray    20     0.476     8.00      PASS
  core_clk -> feed_rx_clk*, RX FIFO read pointer            gray    20     0.632     8.00      PASS
  core_clk -> tx_clk, header slot write pointer             gray    48     0.761     8.00      PASS
  tx_clk -> core_clk, header slot read pointer              gray    48     0.735     8.00      PASS
  tx_clk -> core_clk, ring read pointer                     gray    112    0.751     8.00      PASS
  feed_rx_clk* -> ref_clk, receive cycle count              gray    32     0.288     8.00      PASS
  qspi_sclk -> core_clk, request toggle and held word       bundle  59     0.612     10.00     PASS
  qspi_sclk -> core_clk, not-ready and dropped toggles      toggle  2      1.375     10.00     PASS
  core_clk -> qspi_sclk, acknowledge toggle and read word   bundle  33     4.427 *   10.00     PASS
  *_rx_clk* -> core_clk, clock activity toggle              toggle  10     1.351     10.00     PASS
  *_rx_clk* -> core_clk, RGMII in-band status               level   34     1.794     160.00    PASS
  tx_clk -> core_clk, flush request (TX in reset)           level   8      1.365     10.00     PASS
  tx_clk -> core_clk, transmitter sending level             level   8      1.328     10.00     PASS
  tx_clk -> core_clk, template fault toggle and words       bundle  176    3.552 *   8.00      PASS
  tx_clk -> core_clk, slot fault toggle and slot            bundle  48     0.696     8.00      PASS
  core_clk -> tx_clk, core reset and flush acknowledge      level   16     1.560     8.00      PASS
  core_clk -> ref_clk, line reset request                   level   2      1.130     40.00     PASS
  core_clk -> ref_clk, PHY_RESET bits                       level   4      1.798     40.00     PASS
  core_clk -> feed_rx_clk*, line reset                      reset   4      2.141 *   8.00      PASS
  feed_rx_clk* -> core_clk, receive reset                   reset   10     3.662 *   10.00     PASS
  ref_clk -> feed_rx_clk*, sys_rst, clock out of tolerance  reset   8      3.562     8.00      PASS
  ref_clk -> sub_rx_clk*, sys_rst                           reset   16     5.519     8.00      PASS
  core_clk -> sub_rx_clk*, clock lost                       reset   16     1.303     8.00      PASS
  ref_clk -> core_clk, sys_rst, lock loss                   reset   4      3.806     10.00     PASS
  ref_clk -> tx_clk, sys_rst, lock loss, right side         reset   2      3.638     8.00      PASS
  ref_clk -> tx_clk, sys_rst, lock loss                     reset   2      3.638     8.00      PASS
  ref_clk -> qspi_sclk, sys_rst                             reset   165    4.397 *   40.00     PASS
  async -> core_clk, PLL LOCK low                           reset   2      3.318     10.00     PASS
  async -> tx_clk, PLL LOCK low, right side                 reset   2      3.323     8.00      PASS
  async -> tx_clk, PLL LOCK low                             reset   2      3.323     8.00      PASS
  async -> ref_clk, PLL LOCK                                level   1      1.837     40.00     PASS
  async -> ref_clk, host_reset_n pin                        level   1      1.392     40.00     PASS
  async -> core_clk, MDIO read data pins                    level   2      3.192     10.00     PASS
  * an input reached from several clocks, taken at the widest of their arrivals
  build/pnr/seed3: 33 of 33 rows pass, 0 failures, PASS
cdc-check: first run passes, 3 of 3 others pass, 1 needed
```

## Floorplan of the committed seed

```
unit                    cells  EBR    columns       rows   median           region  outside
link monitor             1318    0     2-124      4-63      13,45        2,2-20,10     1165
feed A RX MAC             861    1     3-16       3-43       7,36        2,11-9,45      154
feed B RX MAC             862    1     2-23      13-33       6,20        2,11-9,45      247
feed A parser            4698    3     5-66      23-47      24,33      10,11-26,45     2546
feed B parser            5683    3    14-71       5-48      32,26      27,11-44,45     4415
arbiter                  7940    2    13-69       9-51      55,25      45,20-68,45     5456
lookup                   6153   51    30-84       4-24      49,14      2,40-124,51     6140
host bus                 7496    0    39-102     21-74      71,49       45,2-86,19     7278
statistics                591   18    63-84      31-44      77,40      40,14-96,27      571
broadcast slice left       72    0    21-67      47-68      33,57      25,44-50,60       56
broadcast slice right      84    0    37-87      39-59      78,50     75,38-100,54       44
port 0                   7965    6     4-49      41-68      19,52       2,47-30,70     3801
port 1                   7905    6    12-53      57-92      38,79      31,47-60,70     5812
port 2                   7860    6     8-71      63-92      56,84       2,71-27,93     5985
port 3                   7868    6     7-85      45-78      73,67      28,71-62,93     7081
port 4                   7230    6    76-111      3-42      91,15      69,20-99,45     5255
port 5                   7933    6    92-123      9-44     112,28     100,4-124,33     3547
port 6                   7880    6    92-123     44-80     112,60     94,47-124,70     2876
port 7                   8226    6    78-113     61-92      96,83     94,71-124,93     4069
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
  clk    133.01          147.51        +0.739    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_parser: PASS
```

## Out of context, mdf_arbiter

```
build/ooc/mdf_arbiter
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          141.90        +0.471    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_arbiter: PASS
```

## Out of context, mdf_host_regs

```
build/ooc/mdf_host_regs
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          175.69        +1.826    PASS
  hold   -               -             -         PASS
  build/ooc/mdf_host_regs: PASS
```

## Out of context, mdf_repack

```
build/ooc/mdf_repack
  clock   constraint MHz  achieved MHz  slack ns  result
  clk     133.01          150.26        +0.863    PASS
  tx_clk  166.00          186.57        +0.664    PASS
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
PASS full_apply_session_restart    3463 us,  2400 sent,  19200 delivered,     0 dropped, worst latency 415 ns (8 frames)  [99 s]
RATE full_apply_session_restart million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 4.902, worst latency 415 ns
RING full_apply_session_restart port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart port 7: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
PASS full_apply_session_restart_hb    3463 us,  2400 sent,  16837 delivered,     0 dropped, worst latency 927 ns (43 frames)  [114 s]
RATE full_apply_session_restart_hb million messages per second, lines 4.934 4.934, ports 4.902 4.902 4.902 4.902 4.902 4.902 4.902 0.080, worst latency 927 ns
RING full_apply_session_restart_hb port 0: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 1: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 2: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 3: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 4: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 5: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 6: behind by 0.0797 %, delay 12.49 to 15.18 us, no drops
RING full_apply_session_restart_hb port 7: behind by -0.0259 %, delay 1.18 to 1.18 us, no drops
PASS full_mask_every_port_hb     7748 us,  4728 sent,  16849 delivered,     0 dropped, worst latency 822 ns (92 frames)  [194 s]
RATE full_mask_every_port_hb  million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.002, worst latency 822 ns
RING full_mask_every_port_hb port 0: behind by -0.0007 %, delay 11.29 to 10.02 us, no drops
RING full_mask_every_port_hb port 1: behind by 0.0032 %, delay 11.68 to 19.74 us, no drops
RING full_mask_every_port_hb port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port_hb port 3: behind by 0.0390 %, delay 12.68 to 19.77 us, no drops
RING full_mask_every_port_hb port 4: behind by 0.0319 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port_hb port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port_hb port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port_hb port 7: behind by -0.0040 %, delay 1.30 to 1.29 us, no drops
PASS full_mixed_every_port       7584 us,  4728 sent,  37824 delivered,     0 dropped, worst latency 410 ns (8 frames)  [200 s]
RATE full_mixed_every_port    million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 1.577, worst latency 410 ns
RING full_mixed_every_port port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port port 7: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
PASS full_mask_every_port        7746 us,  4728 sent,  19105 delivered,     0 dropped, worst latency 502 ns (92 frames)  [201 s]
RATE full_mask_every_port     million messages per second, lines 1.582 1.582, ports 0.848 0.888 0.718 0.796 0.808 0.823 0.764 0.756, worst latency 502 ns
RING full_mask_every_port port 0: behind by -0.0007 %, delay 11.29 to 10.04 us, no drops
RING full_mask_every_port port 1: behind by 0.0032 %, delay 11.67 to 19.74 us, no drops
RING full_mask_every_port port 2: behind by 0.0175 %, delay 11.40 to 19.52 us, no drops
RING full_mask_every_port port 3: behind by 0.0390 %, delay 12.67 to 19.77 us, no drops
RING full_mask_every_port port 4: behind by 0.0300 %, delay 11.51 to 20.88 us, no drops
RING full_mask_every_port port 5: behind by 0.0242 %, delay 12.38 to 20.68 us, no drops
RING full_mask_every_port port 6: behind by 0.0049 %, delay 8.40 to 13.04 us, no drops
RING full_mask_every_port port 7: behind by 0.0175 %, delay 11.03 to 21.30 us, no drops
PASS full_mixed_every_port_hb    7586 us,  4728 sent,  33106 delivered,     0 dropped, worst latency 821 ns (17 frames)  [202 s]
RATE full_mixed_every_port_hb million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 0.003, worst latency 821 ns
RING full_mixed_every_port_hb port 0: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 1: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 2: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 3: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 4: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 5: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 6: behind by -0.0059 %, delay 12.54 to 21.90 us, no drops
RING full_mixed_every_port_hb port 7: behind by -0.0093 %, delay 1.30 to 1.24 us, no drops
PASS a_length_flip                452 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS apply_destination            555 us,   960 sent,   7680 delivered,     0 dropped, worst latency 415 ns (8 frames)  [9 s]
PASS apply_queue_full             907 us,   480 sent,   3652 delivered,   188 dropped, worst latency 431 ns (8 frames)  [14 s]
PASS apply_restart                546 us,   398 sent,   3184 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS apply_slots_every_port       462 us,   480 sent,   1168 delivered,  2672 dropped, worst latency 431 ns (8 frames)  [6 s]
PASS apply_restart_global         654 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [10 s]
PASS apply_two_ports              647 us,   464 sent,   3712 delivered,     0 dropped, worst latency 407 ns (8 frames)  [10 s]
PASS arb_jump_kept_no_resync      419 us,    10 sent,     80 delivered,     0 dropped, worst latency 807 ns (80 frames)  [6 s]
PASS arb_jump_then_line_lost      431 us,    12 sent,     96 delivered,     0 dropped, worst latency 607 ns (96 frames)  [5 s]
PASS arb_jump_then_clock_lost     431 us,    12 sent,     96 delivered,     0 dropped, worst latency 607 ns (96 frames)  [6 s]
PASS arb_jump_then_line_rejoins_held     651 us,    50 sent,    128 delivered,     0 dropped, worst latency 807 ns (128 frames)  [8 s]
PASS full_24_every_port         10525 us, 33600 sent, 268800 delivered,     0 dropped, worst latency 410 ns (8 frames)  [255 s]
RATE full_24_every_port       million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 4.928, worst latency 410 ns
RING full_24_every_port port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port port 7: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
PASS arb_rejoin_behind_after_restart     618 us,   180 sent,   1440 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS arb_rejoin_lead_latency      764 us,   160 sent,    573 delivered,     0 dropped, worst latency 528 ns (571 frames)  [11 s]
PASS arb_rejoin_lead_full_rate     764 us,  1800 sent,  12600 delivered,     0 dropped, worst latency 415 ns (112 frames)  [13 s]
PASS arb_rejoin_lead_line_lost     766 us,  1800 sent,  13528 delivered,     0 dropped, worst latency 415 ns (128 frames)  [11 s]
PASS arb_rejoin_timer_lagging_live     622 us,    88 sent,    325 delivered,     0 dropped, worst latency 567 ns (196 frames)  [9 s]
PASS arb_rejoin_lead_moderate     824 us,   250 sent,   2000 delivered,     0 dropped, worst latency 414 ns (24 frames)  [13 s]
PASS arb_restart_after_quiet      396 us,    20 sent,    152 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS arb_rejoin_timer_lost_both     610 us,    60 sent,    456 delivered,     0 dropped, worst latency 432 ns (144 frames)  [7 s]
PASS arb_restart_both_lines       385 us,    30 sent,    232 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS arb_resync_jump_silent_live     475 us,   160 sent,   1248 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS arb_resync_lagging_line      396 us,     6 sent,     48 delivered,     0 dropped, worst latency 407 ns (48 frames)  [4 s]
PASS arb_rejoin_silent_live      2161 us,   232 sent,   1168 delivered,     0 dropped, worst latency 558 ns (8 frames)  [26 s]
PASS arb_top_sequence             369 us,     8 sent,     64 delivered,     0 dropped, worst latency 407 ns (8 frames)  [4 s]
PASS arb_session_then_line_lost     429 us,    12 sent,     96 delivered,     0 dropped, worst latency 607 ns (96 frames)  [5 s]
PASS arb_top_sequence_session     374 us,    12 sent,     96 delivered,     0 dropped, worst latency 407 ns (8 frames)  [5 s]
PASS arb_went_back_before_take     396 us,    20 sent,    160 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS b_clock_fail_rejoin          722 us,  1800 sent,   6182 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS c_pending_host_reset         800 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS c_pending_read_pll           700 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS full_24_every_port_hb      10527 us, 33600 sent, 235272 delivered,     0 dropped, worst latency 936 ns (78 frames)  [309 s]
RATE full_24_every_port_hb    million messages per second, lines 4.928 4.928, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 0.011, worst latency 936 ns
RING full_24_every_port_hb port 0: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 1: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 2: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 3: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 4: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 5: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 6: behind by 0.0000 %, delay 12.49 to 12.50 us, no drops
RING full_24_every_port_hb port 7: behind by -0.0002 %, delay 1.18 to 1.18 us, no drops
PASS crc_fcs                      465 us,   540 sent,   2260 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS c_pending_write_pll          700 us,   480 sent,   1329 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS duplicates                   492 us,   195 sent,    825 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS feed_false_carrier           431 us,   160 sent,   1280 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS feed_lines_regroup           662 us,  1440 sent,  11520 delivered,     0 dropped, worst latency 415 ns (8 frames)  [8 s]
PASS feed_link_down               645 us,   794 sent,   3039 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS feed_rx_delay_outside        551 us,   529 sent,   2150 delivered,     0 dropped, worst latency 439 ns (2 frames)  [7 s]
PASS feed_rx_delay                645 us,   794 sent,   3039 delivered,     0 dropped, worst latency 439 ns (56 frames)  [9 s]
PASS feed_stop_before_core_reset     671 us,   800 sent,   5504 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS feed_stop_during_core_reset     671 us,   800 sent,   5504 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS feed_rx_delay_reset          825 us,   389 sent,    732 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS flush_one_message            372 us,    24 sent,    192 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS frame_errors                 463 us,   406 sent,   1824 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS gap_messages_saturated       383 us,    47 sent,    118 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS gaps                         480 us,   398 sent,   1270 delivered,     0 dropped, worst latency 423 ns (1 frames)  [7 s]
PASS hb_apply_restart             450 us,    22 sent,    176 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS hb_core_reset                441 us,     8 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS flush                       1860 us,    90 sent,    308 delivered,     0 dropped, worst latency 439 ns (11 frames)  [24 s]
PASS hb_idle_after_frames         451 us,    80 sent,    640 delivered,     0 dropped, worst latency 519 ns (360 frames)  [6 s]
PASS hb_idle_after_frames_300     727 us,   300 sent,   2400 delivered,     0 dropped, worst latency 519 ns (1232 frames)  [10 s]
PASS hb_interval_apply            482 us,     8 sent,     64 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS hb_idle_interval             454 us,    24 sent,    109 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS hb_drop_gap                  947 us,  2580 sent,  18535 delivered,  2105 dropped, worst latency 431 ns (8 frames)  [17 s]
PASS hb_link_disable              461 us,     8 sent,     64 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS hb_queued_apply_areas        383 us,    12 sent,     12 delivered,     0 dropped, worst latency 415 ns (1 frames)  [5 s]
PASS hb_latency_sweep             537 us,    54 sent,     54 delivered,     0 dropped, worst latency 943 ns (54 frames)  [8 s]
PASS integrity_bitmap_bit         534 us,   262 sent,    550 delivered,   278 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS integrity_check_bit          534 us,   262 sent,    783 delivered,   280 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS integrity_core_reset         471 us,    64 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS integrity_desc_filler        400 us,   132 sent,   1056 delivered,     0 dropped, worst latency 0 ns (8 frames)  [5 s]
PASS integrity_desc_line_lost     666 us,  1440 sent,  11384 delivered,     0 dropped, worst latency 430 ns (16 frames)  [9 s]
PASS integrity_desc_alone         861 us,  2400 sent,  19048 delivered,     0 dropped, worst latency 415 ns (8 frames)  [12 s]
PASS integrity_lookup_first       438 us,   360 sent,   2624 delivered,   256 dropped, worst latency 415 ns (8 frames)  [4 s]
PASS integrity_desc_rejoin        848 us,  2400 sent,  19128 delivered,     0 dropped, worst latency 415 ns (136 frames)  [12 s]
PASS integrity_inject             600 us,   327 sent,   1936 delivered,   680 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS integrity_other_bank         458 us,   262 sent,    913 delivered,     0 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS integrity_other_way          454 us,   262 sent,   2096 delivered,     0 dropped, worst latency 431 ns (16 frames)  [6 s]
PASS integrity_repair_traffic     535 us,   840 sent,   6112 delivered,   608 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS integrity_scrub_idle         456 us,     0 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS integrity_slot_area          451 us,    58 sent,    438 delivered,     0 dropped, worst latency 431 ns (2 frames)  [5 s]
PASS integrity_scrub_load         617 us,   840 sent,   6632 delivered,     0 dropped, worst latency 431 ns (28 frames)  [9 s]
PASS integrity_slot_parity        451 us,    58 sent,    450 delivered,     0 dropped, worst latency 431 ns (4 frames)  [5 s]
PASS integrity_slot_length        451 us,    58 sent,    446 delivered,     0 dropped, worst latency 431 ns (2 frames)  [7 s]
PASS integrity_stats_prefetch     414 us,   134 sent,   1072 delivered,     0 dropped, worst latency 431 ns (16 frames)  [4 s]
PASS integrity_slot_unchecked     451 us,    58 sent,    464 delivered,     0 dropped, worst latency 431 ns (4 frames)  [5 s]
PASS integrity_stats_counter      499 us,   100 sent,    800 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS integrity_symbol_bit         535 us,   262 sent,    771 delivered,   184 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS integrity_template_apply_restart     477 us,    12 sent,     96 delivered,     0 dropped, worst latency 431 ns (3 frames)  [6 s]
PASS integrity_template           502 us,   196 sent,   1568 delivered,     0 dropped, worst latency 439 ns (34 frames)  [7 s]
PASS integrity_template_heartbeat     441 us,    12 sent,     96 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS integrity_template_source_mac     542 us,   196 sent,   1568 delivered,     0 dropped, worst latency 439 ns (33 frames)  [9 s]
PASS integrity_type_copy          841 us,   327 sent,   2320 delivered,   120 dropped, worst latency 415 ns (27 frames)  [14 s]
PASS integrity_type_split_write     842 us,   657 sent,   4400 delivered,     0 dropped, worst latency 415 ns (32 frames)  [11 s]
PASS integrity_type_move_off      841 us,   327 sent,   2480 delivered,    29 dropped, worst latency 415 ns (35 frames)  [14 s]
PASS latency_next_not_fit         441 us,    30 sent,    240 delivered,     0 dropped, worst latency 415 ns (10 frames)  [6 s]
PASS integrity_valid_bit          535 us,   262 sent,    755 delivered,   190 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS integrity_type_unused        922 us,   389 sent,   1681 delivered,     0 dropped, worst latency 415 ns (6 frames)  [15 s]
PASS full_table_line_rate       20831 us,  5657 sent,  22631 delivered,     0 dropped, worst latency 558 ns (464 frames)  [321 s]
RATE full_table_line_rate     million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 0.802 0.756, worst latency 558 ns
RING full_table_line_rate port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate port 2: behind by -0.0079 %, delay 9.12 to 12.70 us, no drops
RING full_table_line_rate port 3: behind by -0.0050 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate port 4: behind by -0.0001 %, delay 10.36 to 10.40 us, no drops
RING full_table_line_rate port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate port 6: behind by 0.0158 %, delay 8.66 to 11.00 us, no drops
RING full_table_line_rate port 7: behind by 0.0189 %, delay 11.47 to 15.84 us, no drops
PASS m2_line_lost_queued          369 us,    24 sent,    110 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS m3_rollover_tail_lost        362 us,    24 sent,    110 delivered,     0 dropped, worst latency 431 ns (1 frames)  [4 s]
PASS m1_rejoining_fill            613 us,    26 sent,     98 delivered,     0 dropped, worst latency 575 ns (1 frames)  [11 s]
PASS m4_session_jump_resync       375 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS m6_alternating_lines         423 us,    80 sent,    282 delivered,     0 dropped, worst latency 494 ns (21 frames)  [5 s]
PASS m7_lower_head                362 us,     8 sent,     28 delivered,     0 dropped, worst latency 431 ns (2 frames)  [5 s]
PASS full_table_line_rate_hb    20834 us,  5657 sent,  22705 delivered,     0 dropped, worst latency 550 ns (464 frames)  [314 s]
RATE full_table_line_rate_hb  million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.789 0.801 0.772 1.576 0.000, worst latency 550 ns
RING full_table_line_rate_hb port 0: behind by 0.0013 %, delay 6.56 to 14.16 us, no drops
RING full_table_line_rate_hb port 1: behind by 0.0013 %, delay 4.95 to 12.09 us, no drops
RING full_table_line_rate_hb port 2: behind by -0.0079 %, delay 9.12 to 12.71 us, no drops
RING full_table_line_rate_hb port 3: behind by -0.0049 %, delay 7.48 to 9.50 us, no drops
RING full_table_line_rate_hb port 4: behind by -0.0006 %, delay 10.36 to 10.39 us, no drops
RING full_table_line_rate_hb port 5: behind by 0.0274 %, delay 10.10 to 13.85 us, no drops
RING full_table_line_rate_hb port 6: behind by -0.0040 %, delay 13.28 to 15.86 us, no drops
RING full_table_line_rate_hb port 7: behind by 0.0000 %, delay -0.00 to -0.00 us, no drops
PASS m9_jump_saturated            377 us,    40 sent,     87 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS m5_same_cycle_copies         610 us,  1200 sent,   4439 delivered,     0 dropped, worst latency 0 ns (0 frames)  [9 s]
PASS m8_fill_at_expiry            714 us,   480 sent,   1797 delivered,     0 dropped, worst latency 0 ns (0 frames)  [12 s]
PASS mask_apply_type_stream       761 us,   529 sent,   4027 delivered,     0 dropped, worst latency 415 ns (66 frames)  [11 s]
PASS mask_copies_readback         647 us,   479 sent,   3726 delivered,     0 dropped, worst latency 415 ns (55 frames)  [8 s]
PASS mask_only_port_filters       719 us,   265 sent,    128 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS mask_burst_after_reset_0    1584 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [25 s]
PASS mask_flip_restart            979 us,  2400 sent,   9981 delivered,     0 dropped, worst latency 0 ns (0 frames)  [17 s]
PASS mask_burst_after_reset_110    1584 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [27 s]
PASS full_worst_mix_past_margin   15881 us, 11000 sent,  88000 delivered,     0 dropped, worst latency 0 ns (0 frames)  [261 s]
RATE full_worst_mix_past_margin million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.974, worst latency 0 ns
RING full_worst_mix_past_margin port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin port 7: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
PASS mask_pass_none               523 us,   115 sent,    805 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS mask_burst_after_reset_220    1584 us,  1590 sent,    832 delivered,     0 dropped, worst latency 439 ns (152 frames)  [29 s]
PASS max_payload_upper_bits       468 us,   120 sent,    960 delivered,     0 dropped, worst latency 431 ns (61 frames)  [7 s]
PASS mdio_irq                     556 us,   240 sent,    812 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS mask_refused_after_reset     915 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS mask_write_race              732 us,  1440 sent,   8644 delivered,     0 dropped, worst latency 415 ns (4 frames)  [9 s]
PASS preamble_rules               375 us,    32 sent,    256 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS phy_reset_groups             800 us,   480 sent,   1052 delivered,     0 dropped, worst latency 0 ns (0 frames)  [13 s]
PASS phy_reset_lock_loss          731 us,   720 sent,    839 delivered,     0 dropped, worst latency 0 ns (0 frames)  [10 s]
PASS prefetch_burst_before_hi     540 us,   840 sent,   6720 delivered,     0 dropped, worst latency 415 ns (8 frames)  [9 s]
PASS port_disable_mid_frame       614 us,  1200 sent,   9204 delivered,   396 dropped, worst latency 431 ns (10 frames)  [10 s]
PASS mask_cut_lock_loss          2574 us,   100 sent,    560 delivered,     0 dropped, worst latency 0 ns (0 frames)  [39 s]
PASS qspi_address_wrap            449 us,   240 sent,   1047 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS prefetch_single_before_hi     540 us,   840 sent,   6720 delivered,     0 dropped, worst latency 415 ns (8 frames)  [9 s]
PASS r1_qspi_writes               495 us,   115 sent,    429 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS r4_leading_errors            451 us,   365 sent,   1402 delivered,     0 dropped, worst latency 439 ns (24 frames)  [5 s]
PASS mask_write_then_apply       1557 us,   480 sent,   3589 delivered,     0 dropped, worst latency 0 ns (0 frames)  [27 s]
PASS full_worst_mix_past_margin_hb   15884 us, 11000 sent,  77009 delivered,     0 dropped, worst latency 758 ns (9 frames)  [283 s]
RATE full_worst_mix_past_margin_hb million messages per second, lines 0.975 0.975, ports 0.974 0.974 0.974 0.974 0.974 0.974 0.974 0.001, worst latency 758 ns
RING full_worst_mix_past_margin_hb port 0: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 1: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 2: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 3: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 4: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 5: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 6: behind by 0.0104 %, delay 13.29 to 22.00 us, no drops
RING full_worst_mix_past_margin_hb port 7: behind by -0.0066 %, delay 2.33 to 1.37 us, no drops
PASS r2_first_access              699 us,   720 sent,    421 delivered,     0 dropped, worst latency 0 ns (0 frames)  [11 s]
PASS r3_link_flap                 589 us,   229 sent,   1793 delivered,    39 dropped, worst latency 415 ns (16 frames)  [10 s]
PASS r2_reset_boundary           1150 us,    60 sent,      0 delivered,     0 dropped, worst latency 0 ns (0 frames)  [14 s]
PASS r5_header_seq                538 us,   720 sent,   2941 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS r5_jump_line_b_down          548 us,   720 sent,   2947 delivered,     0 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS r7_gap_lag_below             452 us,   480 sent,   1746 delivered,     0 dropped, worst latency 431 ns (34 frames)  [5 s]
PASS r3_ring_full                 911 us,  2400 sent,  19062 delivered,   138 dropped, worst latency 431 ns (8 frames)  [13 s]
PASS r7_gap_lag_above             455 us,   480 sent,   1738 delivered,     0 dropped, worst latency 431 ns (34 frames)  [6 s]
PASS r6_rollover_skew             479 us,   398 sent,   1590 delivered,     0 dropped, worst latency 423 ns (1 frames)  [6 s]
PASS r6_rollover_latency          478 us,   402 sent,    312 delivered,     0 dropped, worst latency 439 ns (27 frames)  [8 s]
PASS r9_max_messages_1            437 us,   360 sent,    936 delivered,  1944 dropped, worst latency 431 ns (8 frames)  [5 s]
PASS rollover                     451 us,   265 sent,   1185 delivered,     0 dropped, worst latency 439 ns (1 frames)  [5 s]
PASS stats_back_to_back           418 us,    80 sent,    640 delivered,     0 dropped, worst latency 0 ns (0 frames)  [4 s]
PASS smoke                        451 us,   480 sent,   1746 delivered,     0 dropped, worst latency 433 ns (29 frames)  [6 s]
PASS sublink_10m_after_core_reset     481 us,   224 sent,    320 delivered,     0 dropped, worst latency 415 ns (46 frames)  [6 s]
PASS sublink_clock_return_25      541 us,   600 sent,   3401 delivered,   199 dropped, worst latency 431 ns (7 frames)  [6 s]
PASS sublink_clock_return_125     541 us,   600 sent,   3402 delivered,   198 dropped, worst latency 431 ns (7 frames)  [7 s]
PASS sublink_clock_return_2_5     541 us,   600 sent,   3396 delivered,   204 dropped, worst latency 423 ns (7 frames)  [6 s]
PASS sublink_false_carrier        431 us,   160 sent,   1252 delivered,    28 dropped, worst latency 0 ns (0 frames)  [6 s]
PASS sublink_stop_during_core_reset     541 us,   320 sent,    418 delivered,   206 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS sublink_stop_before_core_reset     541 us,   320 sent,    418 delivered,   206 dropped, worst latency 0 ns (0 frames)  [7 s]
PASS r8_rxc_stop                  893 us,   330 sent,   2640 delivered,     0 dropped, worst latency 431 ns (31 frames)  [16 s]
PASS truncated_frame              451 us,   480 sent,   1746 delivered,     0 dropped, worst latency 0 ns (0 frames)  [5 s]
PASS table_edits                  616 us,   533 sent,   2113 delivered,     0 dropped, worst latency 0 ns (0 frames)  [8 s]
PASS taps_kept_lock_loss          681 us,  1440 sent,   5760 delivered,     0 dropped, worst latency 415 ns (16 frames)  [12 s]
PASS s1_filler_copy              2613 us,   900 sent,   6248 delivered,     0 dropped, worst latency 968 ns (2400 frames)  [34 s]
157 passed, 0 failed, 1 known failures
```

## Line coverage

```
file                                      lines    hit      %
arb/mdf_arb_copy.sv                         145    145  100.0
arb/mdf_arbiter.sv                          319    319  100.0
clock/mdf_clocks.sv                          36     36  100.0
clock/mdf_link_monitor.sv                    68     68  100.0
common/mdf_async_fifo.sv                     39     39  100.0
common/mdf_clock_activity.sv                 19     19  100.0
common/mdf_reset_sync.sv                      3      3  100.0
common/mdf_status_sync.sv                    10     10  100.0
common/mdf_sync.sv                            3      3  100.0
host/mdf_host.sv                             52     52  100.0
host/mdf_host_regs.sv                       374    364   97.3
host/mdf_mdio.sv                             46     46  100.0
host/mdf_qspi_slave.sv                       83     83  100.0
io/mdf_rgmii_rx.sv                            3      3  100.0
io/mdf_rx_delay_control.sv                   19     19  100.0
lookup/mdf_lookup.sv                        296    277   93.6
lookup/mdf_stats.sv                          96     96  100.0
mac/mdf_inband_status.sv                     16     16  100.0
mac/mdf_rx_mac.sv                           131    117   89.3
mdf_top.sv                                   34     34  100.0
parse/mdf_crc16_step.sv                      47     10   21.3
parse/mdf_parser.sv                         507    488   96.3
repack/mdf_bcast_slice.sv                    17     14   82.4
repack/mdf_dual_clock_ram.sv                  5      5  100.0
repack/mdf_repack.sv                        646    633   98.0
repack/mdf_tx_mac.sv                        219    219  100.0
rtl/ total                                 3233   3118   96.4
```

## Netlist smoke case

```
PASS smoke                        481 us,   480 sent,   1746 delivered,     0 dropped, worst latency 436 ns (29 frames)  [86 s]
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
M004  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:377 sim exited 2 in sim-quick
M005  lpf   lpf-io-type       check-pins    caught: constraints/mdf.lpf:225 check-pins exited 2 in check-pins
M006  flow  flow-option       flow-check    caught: Makefile:102 flow-check exited 2 in flow-check
M007  rtl   swap-eq           sim           caught: rtl/host/mdf_host_regs.sv:840 sim exited 2 in sim-quick
M008  rtl   off-by-one        sim           caught: rtl/host/mdf_host_regs.sv:828 sim exited 2 in sim-quick
M009  rtl   swap-eq           sim           caught: rtl/lookup/mdf_lookup.sv:540 sim exited 2 in sim-quick
M010  rtl   invert-condition  sim           caught: rtl/host/mdf_host_regs.sv:839 sim exited 2 in sim-quick
M011  rtl   stuck-0           sim           caught: rtl/mdf_top.sv:515 sim exited 2 in sim-quick
M012  rtl   delete-nba        sim           caught: rtl/arb/mdf_arb_copy.sv:324 sim exited 2 in sim-quick
M013  rtl   stuck-0           sim           caught: rtl/repack/mdf_repack.sv:430 sim exited 2 in unit-repack
M014  rtl   delete-nba        sim           caught: rtl/lookup/mdf_lookup.sv:549 sim exited 2 in sim-quick
M015  rtl   invert-condition  sim           caught: rtl/repack/mdf_repack.sv:509 sim exited 2 in unit-repack
M016  rtl   stuck-1           sim           caught: rtl/host/mdf_host_regs.sv:530 sim exited 2 in sim-quick
M017  rtl   off-by-one        sim           caught: rtl/repack/mdf_repack.sv:674 sim exited 2 in sim-quick
M018  rtl   delete-nba        sim           caught: rtl/repack/mdf_repack.sv:1482 sim exited 2 in unit-repack
M020  rtl   stuck-1           sim           caught: rtl/repack/mdf_repack.sv:500 sim exited 2 in sim-quick
M022  rtl   invert-condition  sim           caught: rtl/parse/mdf_parser.sv:540 sim exited 2 in unit-parser
M023  rtl   delete-nba        sim           caught: rtl/host/mdf_host_regs.sv:518 sim exited 2 in unit-host
M024  rtl   invert-condition  sim           caught: rtl/repack/mdf_tx_mac.sv:88 sim exited 2 in sim-quick
M025  rtl   stuck-1           sim           caught: rtl/repack/mdf_repack.sv:740 sim exited 2 in sim-quick
M026  rtl   swap-minus        sim           caught: rtl/repack/mdf_tx_mac.sv:293 sim exited 2 in sim-quick
M027  rtl   delete-nba        sim           caught: rtl/parse/mdf_parser.sv:969 sim exited 2 in unit-parser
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

Every step passed.
