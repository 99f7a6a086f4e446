# PHY resets and the host settings reset

Release 1.0 drove the ten PHY reset outputs from a core_clk flop set by the core reset (review finding C4), and reset the host settings straight from sys_rst, a ref_clk flop, with no synchronizer. Both were listed as known issues. This record covers the change that fixes both and the runs made on it.

## Host settings

A Yosys query of the flattened RTL (read_slang, proc, flatten) listed every flip-flop by clock and asynchronous reset. On the release RTL 3,370 core_clk flip-flops took sys_rst directly, all of them in the host bus:

| group | flip-flops |
|---|---|
| port shadows and applied port settings (u_host.u_regs.port_shadow, port_cfg) | 2,752 |
| global shadows and applied globals (global_shadow, global_cfg) | 400 |
| table staging (table_key, table_entry) | 96 |
| ARB settings, FEED_RX_DELAY, IRQ_ENABLE, IRQ_STATUS, HOST_ERROR, PHY_RESET, irq | 74 |
| core side of the QSPI handshake in mdf_host (toggle and reset synchronizers, held read word, flags) | 48 |

They now take core_sys_rst, the output of a second mdf_reset_sync in u_clocks whose input is sys_rst alone, so a lock loss still leaves them alone. After the change the same query finds 3,370 flip-flops on core_sys_rst and two core_clk flip-flops on sys_rst, which are the synchronizer itself.

The crossing table's reset rows from ref_clk into core_clk and tx_clk now name only the cells of u_clocks (and the net core_sys_rst, after which synthesis names the synchronizer's output flop) as destinations. Run against the routed release netlist (seed 4 of the release run), the new table fails with 3,364 unmatched crossings, every one from `u_clocks.sys_rst_q_TRELLIS_FF_Q` to a host register's LSR:

```
  /var/cache/.../release/build/pnr/seed4: crossing matches no row: u_host.u_regs.table_key_TRELLIS_FF_Q_27.LSR (ref_clk to core_clk, from u_clocks.sys_rst_q_TRELLIS_FF_Q)
  /var/cache/.../release/build/pnr/seed4: 26 of 27 rows pass, 3365 failures, FAIL
```

The 3,365th failure is the new PHY_RESET row, which has no path in the old netlist.

The first check of the new netlist failed on one crossing, because synthesis names the synchronizer's output flop after the net it drives and not after u_clocks:

```
  build/pnr/seed4: crossing matches no row: core_sys_rst_TRELLIS_FF_Q.LSR (ref_clk to core_clk, from u_clocks.sys_rst_q_TRELLIS_FF_Q)
  build/pnr/seed4: 27 of 27 rows pass, 1 failures, FAIL
```

The row's destinations now name `core_sys_rst*` as well, and the check passes.

## PHY resets

The outputs now come from four ref_clk flops that configuration loads with the held state. sys_rst sets them asynchronously and clears a 19-bit counter, and once the counter reaches 2^18 (10.49 ms) each flop follows its PHY_RESET bit through a two-flop synchronizer. The hold follows the KSZ9031RNX data sheet (specification, section PHY resets). The top-level parameter PHY_HOLD_LOG2 shortens the hold in simulation. The testbench uses 10 and the four-state run 9, on a netlist synthesized for it with `-G PHY_HOLD_LOG2=9` (syn/read_rtl.tcl reads TOP_PARAMETERS).

The testbench now checks the PHY reset outputs at every step (sim/tb/README.md), and its MDIO PHY loses its registers when a PHY of its bus is reset. The PLL model drops LOCK for 16 reference cycles on a reference phase step while its outputs run on, so a case can lose lock with core_clk running (`refclk jump`). With the release's PHY flop put back into a copy of rtl/, the new cases and smoke fail:

```
FAIL phy_reset_groups         3 errors, first: PHY resets held 0x0 at 52.392 us, before the hold of 2^10 ref_clk cycles after sys_rst ended
FAIL phy_reset_lock_loss      4 errors, first: PHY resets held 0x0 at 52.392 us, before the hold of 2^10 ref_clk cycles after sys_rst ended
ERROR line 15: read 0x000904 gave 0x000072a4, expected 0x0000BEEF
ERROR line 18: phy_reset_pulses is 8, expected = 0
```

## Results

| run | release 1.0 | this change |
|---|---|---|
| core_clk flip-flops reset straight from sys_rst | 3,370 | 2 (its synchronizer) |
| synthesis, LUT4 with carry cells / flip-flops / DP16KD | 40,540 / 34,380 / 123 | 40,569 / 34,408 / 123 |
| seed 4, core_clk | 104.21 MHz, +0.404 ns | 101.25 MHz, +0.123 ns |
| seed 4, tx_clk | 137.63 MHz | 137.67 MHz |
| seed 4, hold | met | met |
| crossing rows on seed 4 | 26 of 26 | 27 of 27 |
| worst arrival of the reset at a host register's LSR | 5.35 ns from sys_rst, a crossing | 6.65 ns from core_sys_rst (0.46 ns clock-to-output, 6.19 ns routing to 3,364 inputs), timed in core_clk |
| PHY_RESET into ref_clk, 4 paths | | 1.320 ns against 40 ns |
| short testbench cases | 45 of 45 | 47 of 47 |
| full-length cases | 4 of 5, full_apply_session_restart fails (C1) | 4 of 5, the same failure on port 0 frame 17 |
| unit testbenches | 6 of 6 | 6 of 6 |
| four-state self-test | 1 planted top caught | 3 of 3 caught |
| flow self-test | 53 of 53 | 53 of 53 |
| planted bugs | 6 of 6 | 6 of 6 |
| smoke case on the netlist | passed | passed, PHYs held throughout (0xF) |
| four-state run | 1,000 samples of 32 control outputs known | the same, and every PHY reset output low from 1 ns to 63,420 ns and high in every sample |

The four-state run (`make icarus-4state`) took 61 minutes, of which the second synthesis took 6 and the Icarus compile of the netlist 30:

```
fourstate: PASS, 1000 samples of 32 control outputs known after reset, PHY resets held until 63420 ns
```

Seed 4 was routed once with `make pnr-run-4` and checked with scripts/timing_check.py and scripts/cdc_check.py. Its core clock is 2.96 MHz lower than in the release run and still meets 100 MHz. The worst core path is in line B's parser (the CRC step), not on the new reset net. Seeds 1 to 3 were not routed, so whether the committed seed and one other still meet every clock is open until the next `make pnr-seeds`.

## Not run

- `make pnr-seeds`, coverage, `make model`, ooc-all and `make release` were not run on this change. The full-length cases were run with run_cases.py on the RTL build, not through `make sim-full`.
- No board has shown the PHY hold, the phase-step behaviour of the PLL model, or LOCK behaviour on a real reference glitch.
