# Out-of-context timing of the transmit MAC

`mdf_tx_mac` was placed and routed alone at 166 MHz. The header RAM and payload ring belong to `mdf_repack`, so here their read data arrive from unplaced ports and the block RAM output path is not part of this run. That path is timed in the repack run.

```
yosys -p "read_slang rtl/mdf_pkg.sv rtl/common/mdf_sync.sv rtl/repack/mdf_tx_mac.sv --top mdf_tx_mac; \
  synth_ecp5 -nowidelut -top mdf_tx_mac -json build/ooc-tx-mac/mdf_tx_mac.json"
OOC_CLOCKS="tx_clk=166" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --placer static --json build/ooc-tx-mac/mdf_tx_mac.json --pre-pack syn/ooc_clocks.py --seed 1
```

## Result

| clock | target | Fmax |
|---|---|---|
| tx_clk | 166 MHz | 223.86 MHz |

| resource | used |
|---|---|
| TRELLIS_COMB | 478 |
| TRELLIS_FF | 393 |
| DP16KD | 0 |

The worst path runs from a state flip-flop through the header address and phase logic (the netlist names are merged by synthesis):

```
Info:   clk-to-q  0.46  0.46 Source header_addr_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  4.47 Source header_addr_..._TRELLIS_FF_DI.DI
Info: 1.29 ns logic, 3.17 ns routing
```

With the RAMs in place the transmit clock reaches 162.5 MHz, limited by the 5.05 ns clock-to-output delay of a block RAM without its output register (see the repack run). The MAC logic itself has about 1.5 ns of slack at 166 MHz.
