# Runs on the synthesized netlist

Both runs used the netlist that `make synth` wrote from a clean clone of commit 7c5f27b, with the testbench probe fix of commit 22d5b4b (the netlist build had read tx_rst, which synthesis now removes).

## Smoke case

```
make netlist-smoke
```

Verilator built the testbench around the netlist, with Yosys's ECP5 cell models, the DP16KD model in sim/fourstate and the primitive models in sim/primitives, and ran the smoke case against the reference model:

```
PASS smoke                        468 us,   480 sent,   1746 delivered,     0 dropped, worst latency 423 ns (29 frames)  [100 s]
1 passed, 0 failed
```

The build and run took 19 min 49 s of wall time, most of it the Verilator build of the flat netlist. The netlist keeps no name for the line state, so this build takes both lines as up 220 us after the core reset ends (sim/tb/README.md).

## Four-state run

```
make icarus-4state
```

Icarus ran the flat netlist four-state with Yosys's cell models for 95.7 us of reset and idle time, and sampled the 32 control outputs (host_irq, TXC, TX_CTL, the PHY resets, MDC, qspi_io and mdio) after reset:

```
fourstate: PASS, 1000 samples of 32 control outputs known after reset
```

The compile and run took about 50 minutes of wall time with the place and route runs sharing the machine. The bench fails on a stand-in top level with one undriven TX_CTL (make fourstate-selftest, part of make ci).
