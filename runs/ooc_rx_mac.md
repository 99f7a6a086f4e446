# RX MAC out-of-context timing

The feed receive MAC and its RX FIFO (mdf_rx_mac) were placed and routed alone at 166 MHz on rx_clk and 133 MHz on the core side. The RGMII input cells (DELAYG and IDDRX1F in mdf_rgmii_rx) cannot be placed out of context, because nextpnr packs them only against a pin-constrained PIO. We therefore also ran a small harness (rx_path_pins) that puts mdf_rgmii_rx on the feed A pins and feeds mdf_rx_mac from it.

```
SEED=N sim/unit/periphery/time_rx_path.sh
```

The script synthesizes with syn/synth_ooc.tcl and then runs:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed N \
  --json mdf_rx_mac.json --pre-pack syn/ooc_clocks.py --report report.json   # OOC_CLOCKS="rx_clk=166 clk=133"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed N \
  --json rx_path_pins.json --lpf sim/unit/periphery/rx_path_pins.lpf --lpf-allow-unconstrained --report report.json
```

## Results

| run | seed | rx_clk (MHz) | clk (MHz) |
|---|---|---|---|
| out of context | 1 | 217.01 | 245.76 |
| out of context | 2 | 210.88 | 223.81 |
| out of context | 3 | 191.86 | 208.42 |
| out of context | 4 | 200.56 | 232.34 |
| on pins | 1 | 205.85 | 192.46 |
| on pins | 2 | 207.73 | 200.40 |
| on pins | 3 | 194.44 | 204.92 |
| on pins | 4 | 213.04 | 212.86 |

Every run passes both clocks. Across both runs the worst case leaves 16% on rx_clk (191.86 against 166 MHz) and 45% on the core side (192.46 against 133 MHz).

| resource | count |
|---|---|
| LUT4 | 306 |
| CCU2C | 40 |
| TRELLIS_FF | 340 |
| DP16KD | 1 |
| IOLOGIC (pin run) | 5 |

Worst paths of the out-of-context run on seed 3:

```
Info:   clk-to-q  0.46  0.46 Source in_preamble_..._TRELLIS_FF.Q
...     (four LUT4 levels through the frame state decode)
Info:      setup  0.00  5.21 Source ..._TRELLIS_FF_CE_Q_....CE
Info: 1.29 ns logic, 3.92 ns routing                                  (rx_clk)

Info:   clk-to-q  0.46  0.46 Source fifo.rd_bin ... .Q
Info:      setup  0.00  4.80 Source fifo.rd_gray_TRELLIS_FF_Q_6.CE
Info: 1.29 ns logic, 3.51 ns routing                                  (clk, through fifo_ready and fetch)
```

## Cause and fix

The first version failed at 102.05 MHz on rx_clk. Its worst path ran from the frame length compare through the FIFO write enable into the write pointer increment, then through two more carry chains into the free count register. We fixed it in steps:

- The FIFO computes pointer, Gray code and free count for both outcomes from registers alone, and the write and read enables only select between them. The MAC keeps its length tests (more than four bytes, runt) in registers.
- The free count is the read pointer with its top bit inverted less the write pointer, a single carry chain, and wr_full is decoded from it.
- The MAC registers its FIFO write, and the room check is a register taken from the previous free count. It asks for two entries more than the three it reserves, because two writes can be missing from that count.
- The SFD and preamble byte compares are registered beside the input byte, ahead of the frame state machine.

| step (seed 1, out of context) | rx_clk (MHz) |
|---|---|
| first version | 102.05, failed |
| both outcomes precomputed in the FIFO, length tests registered | 174.58 |
| free count as one carry chain | 189.97 |
| FIFO write registered, room check still combinational | 177.05 |
| room check registered | 194.70 |
| SFD and preamble decoded at the input register | 217.01 |

## Not checked

- `make ooc-mdf_rx_mac` synthesizes the unit but its nextpnr step stops with "bitstream generation is not available in out-of-context mode", because syn/pnr.sh passes --textcfg. The figures above come from the direct nextpnr command.
- The pin run lets nextpnr place the harness ports other than the six RGMII pins, which needs --lpf-allow-unconstrained. Those ports are not pins in the real design, and the paths to them are not part of the result.
- The capture window at the RXD and RX_CTL pins is not checked by the timer. It is set by the DELAYG taps and the hand budget.
- Hold was not reported separately by these runs.
