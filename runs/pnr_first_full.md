# First place and route of the whole design

The whole unit at full size was synthesized and placed and routed once, from a clean clone of commit 0ce0c9f with build/ under /var/cache. That RTL is the complete design before the gap timer fix, the 20-cycle cap and the reset copies. Commands:

```
make synth
make pnr-run-1        # nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed 1
python3 scripts/timing_check.py --clocks syn/clocks.tsv build/pnr/seed1
```

Placement took 469 s and router1 2,460 s.

## Utilization

| resource | used | device | share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 39,231 | 83,640 | 46% |
| TRELLIS_FF | 29,360 | 83,640 | 35% |
| DP16KD | 114 | 208 | 54% |
| DCCA (global clocks) | 15 | 16 usable | |
| IOLOGIC (DELAYG, IDDRX1F, ODDRX1F) | 110 | 224 | 49% |
| TRELLIS_IO | 137 | 365 | 37% |
| EHXPLLL | 1 | 4 | |

The requirements estimate 48,000 LUTs and 134 block RAMs. Synthesis gave 37,143 LUT4 with carry cells (28,039 LUT4 and 4,552 CCU2C).

## Timing

```
  clock           constraint MHz  achieved MHz  slack ns  result
  core_clk        100.00          73.81         -3.549    FAIL
  feed_rx_clk[0]  125.00          206.06        +3.147    PASS
  feed_rx_clk[1]  125.00          183.59        +2.553    PASS
  qspi_sclk       25.00           140.98        +32.907   PASS
  ref_clk         25.00           98.39         +29.836   PASS
  sub_rx_clk[0-7] 125.00          232.83 worst  +3.705    PASS
  tx_clk          125.00          122.20        -0.183    FAIL
  tx_clk90        125.00          -             -         NO PATHS
  hold            -               -             -         PASS
```

Two clocks fail.

- tx_clk. The worst path is the tx_rst net itself, 7.37 ns of routing from one flip-flop at (28,20) to a TX MAC flip-flop of port 6 at (121,72). The same reset drove 764 loads on both sides of the die, and core_rst drove 10,629.
- core_clk. The worst path (13.55 ns, 10.86 ns of it routing) runs from the arbiter's copy engine through the lookup's response logic and six more LUT levels of the copy engine's control to the reset input of issue_word. The arbiter sits between the parsers on the left, the lookup's row of block RAMs across the die and the broadcast slices on both sides, so every level of that chain pays a long net.

```
clk-to-q  0.46  0.46 Source u_arbiter.copy.beat_entry_TRELLIS_FF_Q.Q
routing   3.24  5.47 Net u_lookup.rsp_hit_LUT4_B_Z[2] (98,28) -> (46,33)
routing   2.32  8.00 Net u_arbiter.copy.emit_LUT4_Z_D_LUT4_Z_D[1] (46,33) -> (81,32)
routing   1.44 10.53 Net u_arbiter.copy.beat_squash_TRELLIS_FF_Q_DI_LUT4_Z_C[1] (81,29) -> (96,26)
setup     0.36 13.55 Source u_arbiter.copy.issue_word_TRELLIS_FF_Q.LSR
2.69 ns logic, 10.86 ns routing
```

## Fixes that followed

- Every unit now takes its own registered copy of the core and transmit resets, one stage behind the synchronizers, so no reset net spans the die.
- The copy engine registers the lookup response at its input and its control chain is cut into shorter stages.
- The timing check had reported the ten receive clocks as unconstrained, because their global nets carry the names inside the design (feed_rx_clk, sub_rx_clk) while the LPF constrains the ports. syn/clocks.tsv now names the port for each, and the check accepts the port's constraint for that clock.
