# Line coverage of the RTL

Every testbench case (41 short and 3 full-length) was run with Verilator line coverage at commit 7c5f27b, from a clean clone:

```
make coverage        # sim/tb/run.sh coverage, fails below 90% of rtl/ lines
```

All 44 cases passed, and 2,010 of 2,077 lines of rtl/ were covered (96.8%). The run took 4 min 35 s.

| file | lines | covered | share |
|---|---|---|---|
| lookup/mdf_lookup.sv | 127 | 109 | 85.8% |
| repack/mdf_bcast_slice.sv | 14 | 12 | 85.7% |
| mac/mdf_rx_mac.sv | 123 | 111 | 90.2% |
| repack/mdf_repack.sv | 346 | 333 | 96.2% |
| parse/mdf_parser.sv | 378 | 364 | 96.3% |
| parse/mdf_crc16_step.sv | 7 | 0 | 0.0% |
| every other file | | | 99.5% or more |

The uncovered lines of mdf_lookup.sv and all of mdf_crc16_step.sv are functions evaluated at elaboration (the hash and CRC masks), which Verilator counts as lines but never executes at run time.

## Full-length rates

The same run includes the three full-length cases, which report these rates in million messages per second.

```
RATE full_24_every_port       million messages per second, lines 4.929 4.929, ports 4.928 4.928 4.928 4.928 4.928 4.928 4.928 4.928, worst latency 402 ns
RATE full_mixed_every_port    million messages per second, lines 1.582 1.582, ports 1.577 1.577 1.577 1.577 1.577 1.577 1.577 1.577, worst latency 402 ns
RATE full_table_line_rate     million messages per second, lines 1.577 1.577, ports 0.809 0.781 0.807 0.787 0.800 0.772 0.801 0.756, worst latency 532 ns
```

With 24-byte messages back to back on both lines every port carries every message at the line's own rate, 4.93 million per second, with no drops. full_table_line_rate loads all 8,192 instruments over QSPI first and uses random bitmaps.
