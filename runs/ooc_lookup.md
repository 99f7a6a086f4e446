# Out-of-context timing of the symbol table lookup

The lookup was placed and routed alone at 133 MHz, a third above the 100 MHz core clock. It passes on all four seeds tried, with at least 16% to spare.

## Commands

```
yosys -p "read_slang rtl/mdf_pkg.sv rtl/lookup/mdf_lookup.sv --top mdf_lookup; \
          synth_ecp5 -nowidelut -top mdf_lookup -json build/ooc-lookup/mdf_lookup.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 133 --seed N --json build/ooc-lookup/mdf_lookup.json --log build/ooc-lookup/pnr_lookup_sN.log
```

## Result

| item | value |
|---|---|
| DP16KD | 50 (1,024 x 18, one per slice, nothing else in block RAM) |
| LUT4 | 1,846 (1,848 TRELLIS_COMB after packing) |
| flip-flops | 2,477 |
| Fmax, seeds 1 to 4 | 165.67, 163.88, 159.49, 154.49 MHz |

The worst path on every seed is a block RAM read into its output register in the fabric:

```
Info:   clk-to-q  4.85  4.85 Source g_bank[1].g_way[0].g_slice[4].ram.0.0.DOA6
Info:    routing  1.62  6.47 Net g_bank[1].g_way[0].g_slice[4].ram_data[6] (87,70) -> (79,57)
Info: Max frequency for clock 'clk': 154.49 MHz (PASS at 133.00 MHz)
```

## Cause and fix

The first layout registered the key, hashed it in the next cycle, and left one cycle after the slice compares to combine the ten way hits and pick the winner. The 50 block RAMs fill most of one 52-site EBR row, which runs across the whole die, so that last cycle began with a hop of up to 51 columns (2.85 ns) and then ran five LUT levels. It passed on some seeds and failed on others:

```
Info:   clk-to-q  0.46  0.46 Source stage5_match_TRELLIS_FF_Q_26.Q
Info:    routing  2.85  3.31 Net stage5_match[23] (31,48) -> (82,48)
ERROR: Max frequency for clock 'clk': 122.67 MHz (FAIL at 133.00 MHz)
```

Finishing the way compare beside the block RAMs instead (one registered hit per way) moved the hop into the compare cycle, because the five block RAMs of one way are not placed together. Its worst path ran 35 columns between two slices of one way (145.62 MHz on seed 1). Its runs on other seeds were not kept.

The fix takes the hash from `req_symbol` before the first register. The XOR trees are three LUT levels. The cycle saved now carries the slice results from the EBR row to the select logic with only a four-input AND per way, and the priority select has registered way hits as inputs. The requester must drive `req_symbol` and `req_valid` straight from registers.

| layout | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| combine and select in one cycle | 122.67 | 147.38 | 140.45 | 151.70 |
| hash before the first register, gather cycle | 165.67 | 163.88 | 159.49 | 154.49 |

The hash was first written as the bitwise CRC loop. Yosys kept it as a deep mux chain (48.84 MHz, with the worst path from the key register to the bucket address), so the masks of the CRC are now worked out at elaboration and each hash bit is one parity tree.

## Not checked or open

- Out of context, the paths from the input ports are not timed, so the hash tree after `req_symbol` does not appear in the runs above. With a register placed in front of `req_valid` and `req_symbol` in a wrapper kept out of the repository, seed 1 gave 153.47 MHz. Its worst path was again a block RAM read, so the hash tree is not the limit. The arbiter's own path into `req_symbol` is not covered by this.
- Yosys 0.69 maps DP16KD with REGMODE NOREG only (brams_map_16kd.v), so the output register of each slice is a fabric flip-flop, and the 4.85 ns clock-to-output of the block RAM sets Fmax. A DP16KD instance with REGMODE_A "OUTREG" measured 0.86 ns in a one-RAM test. It needs a DP16KD declaration that read_slang can see and a netlist model that honours REGMODE, so we have not used it.
- The key copies and bucket address copies survive synthesis only because of the keep attribute on their always_ff blocks. Without it opt_merge folds them back into one register.

## Release 1.3, integrity checks

The lookup now checks every probed slot and the type entry of each message, and a scrubber reads both tables in every cycle that the memory port has free. The checks sit beside the existing stages, so no cycle was added and LOOKUP_LATENCY stays 6.

- In the compare cycle each slice register gives the parity of its bits in each of the four check groups, registered beside the slice compare. The type entry's two copy parities are formed in the same cycle.
- In the gather cycle each way combines its five slice parities into one failing flag, next to the four-input AND of its hit.
- The select stage carries the failing flag with the payload through the priority tree and decides hit, table error or unmatched. It also picks the first failing slot for the report.
- The scrub bucket is chosen against the host bucket before the mux that takes the hash, so the hash path gains no mux level.

We ran `make ooc-mdf_lookup` on seed 4 at aaf49b8 (release 1.2 lookup) and at 8cef7e8.

| item | aaf49b8 | 8cef7e8 |
|---|---|---|
| Fmax, seed 4 | 166.56 MHz | 145.50 MHz |
| LUT4 (CCU2C counted as two) | 1,941 | 2,512 |
| CCU2C | 4 | 41 |
| flip-flops | 2,614 | 3,070 |
| DP16KD | 51 | 51 |

The type table still takes one DP16KD, because its 18-bit entries fit the 1,024 x 18 mode. The 37 new carry cells are the two 32-bit scrub counters and the scrub index. The flip-flops added are mainly the 200 slice parities, the bucket and type number carried to the select stage for the reports, and the counters.

The worst path is still a block RAM read into its fabric output register, now with a longer route:

```
Info:   clk-to-q  4.85  4.85 Source g_bank[1].g_way[0].g_slice[0].ram.0.0.DOA15
Info:    routing  2.02  6.87 Net g_bank[1].g_way[0].g_slice[0].ram_data[15] (100,46) -> (74,47)
Info: Max frequency for clock 'clk': 145.50 MHz (PASS at 133.01 MHz)
```

The new logic is not the limit. The select stage with the table error decision reaches the response registers at 6.41 ns (`rsp_instr`), and the slice compares at 6.42 ns, both below the block RAM path. The loss against release 1.2 comes from placement, since the added parity registers and report logic spread the cells that the output registers share the EBR row with.

Not checked: seeds 1 to 3 were not run for this release. Out of context the paths from `req_valid`, the host strobes and `types_copy_in_use` are not timed, and the whole-design synthesis was not run, because mdf_top does not connect the new ports yet.

## TYPE_PORTS write decided copy by copy

The read step of a TYPE_PORTS write now decides each copy of the entry on its own. A write is refused only when it would change a copy that read failing while a port uses it, so a write to the good copy goes ahead beside a failing one in use. A failing copy that the write does not rewrite whole (enable 8'hFF) is written back with its parity inverted again, and the copy named by the new `inject_copy` input is stored failing in the same way. The two keep-failing flags are registered in the merge step beside the merged copies, so the read and write steps keep their timing: 5 cycles for a read or a refused write and 7 for a write that stores its entry, without waits.

We ran `make ooc-mdf_lookup` on seed 4 again at 1db3b42.

| item | 8cef7e8 | 1db3b42 |
|---|---|---|
| Fmax, seed 4 | 145.50 MHz | 149.66 MHz |
| LUT4 (CCU2C counted as two) | 2,512 | 2,529 |
| CCU2C | 41 | 41 |
| flip-flops | 3,070 | 3,071 |
| DP16KD | 51 | 51 |

The rule costs 17 LUT4. The flip-flop count grows by one, because two keep-failing flags are added and the flag that marked every write for the old refusal is gone. The worst path has moved from the block RAM output to the host slot read select, which takes the way of stage 3 across four LUT levels to `host_rd_slot`:

```
Info:   clk-to-q  0.46  0.46 Source stage3_way_TRELLIS_FF_Q_2.Q
Info:    routing  1.14  1.60 Net stage3_way[0] (59,45) -> (53,45)
Info:    routing  2.51  4.32 Net g_bank[0].g_way[4].g_slice[1].ram_data_q_LUT4_C_Z_LUT4_D_Z_LUT4_Z_4_D_LUT4_Z_1_D_LUT4_Z_1_D[3] (53,45) -> (69,43)
Info: 1.29 ns logic, 5.39 ns routing
Info: Max frequency for clock 'clk': 149.66 MHz (PASS at 133.01 MHz)
```

That path is not changed by this step, and the gain over 8cef7e8 comes from placement.

Not checked: seeds 1 to 3, the slack of the type table paths on their own (nextpnr reports only the worst path), and the paths from `types_copy_in_use`, `types_enable` and `inject_copy`, which are input ports and not timed out of context.

## Select stage for the whole device

In the whole device at 0ce9406 core_clk failed on all four seeds (95.75, 90.79, 96.92 and 91.71 MHz). On seed 2 the worst path ran from a way hit through the select stage into the response:

```
Info:   clk-to-q  0.46  0.46 Source u_lookup.stage5_hit_TRELLIS_FF_Q_2.Q
Info:    routing  2.78  7.62 Net u_lookup.rsp_bitmap_TRELLIS_FF_Q_2_DI_LUT4_Z_C_LUT4_Z_D_LUT4_D_1_Z_LUT4_D_Z[1] (89,11) -> (70,36)
Info:    routing  1.77  10.69 Net u_lookup.rsp_bitmap_TRELLIS_FF_Q_6_DI[1] (72,33) -> (70,50)
Info: 2.12 ns logic, 8.89 ns routing
ERROR: Max frequency for clock                '$glbnet$core_clk': 90.79 MHz (FAIL at 100.00 MHz)
```

The cause was the order of the decisions. The failing flag of each way travelled with its payload through the priority tree, the table error was then decided from the chosen flag, and the table error in turn steered `rsp_bitmap` and `rsp_selected`. That made seven LUT levels after the stage 5 registers in the whole-device netlist, and with the ten ways spread over the die most of them cost a hop.

The fix moves every per-way decision into the gather cycle, where the logic of one way sits together:

- Each way registers the answer it would give as the first hit: the table error (a lookup and a failing way), the bitmap (all ones when failing), both type copies masked by that bitmap, the hit (a lookup and a good hit) and the instrument (zero unless a good hit). A failing way without a hit registers the same error fields, and their OR is the answer when no way hits.
- The select stage only chooses. The hit and instrument go through the same tree of pairs as in release 1.2. The error fields use a merge of two groups that keeps the first group's fields when it has no hit and the second group has none either. Each node is one LUT4, so the response is four LUT levels deep, with no level that waits for the table error.
- The type entry is applied per way in the gather cycle, because a final AND with the entry would need a fifth input at the last level.
- The report address is taken from a first failing way per bank and then a choice of bank, instead of a way search behind the bank choice.

ABC trades depth for area on every path shorter than the deepest one in the netlist, so the gather logic kept growing by a level or two in our first versions. The parity tree is therefore cut at kept nets (`parity_low`, `groups_bad`, `way_bad`), and the bitmap, hit and instrument registers are written in set and clear form, so that the failing flag reaches them on LSR instead of through another LUT.

LUT levels were counted in the synthesized netlists by walking LUT4 cells back from each register. The OOC critical path reports do not show these paths, since they are not the worst.

| path | release 1.2, OOC | 0ce9406, OOC | 0ce9406, whole device | now, OOC | now, whole device |
|---|---|---|---|---|---|
| stage 5 to `rsp_selected` | 4 | 6 | 7 | 4 | 4 |
| stage 5 to `rsp_bitmap`, `rsp_table_error` | 4, - | 6, 6 | 6, 6 | 4, 4 | 4, 4 |
| stage 5 to `rsp_hit`, `rsp_instr` | 3, 4 | 6, 6 | 5, 5 | 4, 4 | 4, 4 |
| stage 5 to `report_symbol` | - | 5 | 6 | 4 | 4 |
| gather, stage 4 to stage 5 | 1 | 4 | 4 | 4 | 4 |

We ran `make ooc-mdf_lookup` on seed 4 and the same netlist on seeds 1 to 3 at 0ce9406 and at the new RTL.

| item | 0ce9406 | now |
|---|---|---|
| Fmax, seeds 1 to 4 | 148.37, 146.65, 159.01, 149.66 MHz | 140.39, 141.76, 134.86, 140.69 MHz |
| latest arrival at a response register, seeds 1 to 4 | 6.74, 6.82, 6.06, 6.44 ns | 5.80, 6.61, 6.08, 5.88 ns |
| latest arrival at a gather register, seeds 1 to 4 | 6.14, 6.27, 5.67, 5.71 ns | 6.42, 6.68, 6.76, 6.64 ns |
| LUT4 (CCU2C counted as two) | 2,529 | 3,026 |
| flip-flops | 3,071 | 3,235 |
| DP16KD | 51 | 51 |

The response registers are reached sooner on three seeds and the gather registers later, which is the intended trade, because the gather logic of a way is local and the select tree gathers from across the die. The lower Fmax comes from the block RAM read into its fabric register, which is again the worst path on seeds 1 to 3, while seed 4 ends in a slice compare. The 497 added LUT4 are the per-way type copies and the wider fields in the select tree. They crowd the fabric beside the EBR row:

```
Info:   clk-to-q  4.85  4.85 Source g_bank[1].g_way[2].g_slice[4].ram.0.0.DOA7
Info:    routing  2.56  7.41 Net g_bank[1].g_way[2].g_slice[4].ram_data[7] (87,46) -> (46,47)
Info: Max frequency for clock 'clk': 134.86 MHz (PASS at 133.01 MHz)
```

In the whole-device synthesis the design grows by 492 LUT4 and 164 flip-flops.

The response is unchanged in every cycle, including the cycles without `rsp_valid`. We compared the new lookup with the one at 0ce9406 in lockstep in Verilator, with every output checked in every cycle, in a testbench kept outside the repository. It ran 18,000 cycles of commits (a fifth of them injected), type writes and lookups, 20,000 mostly idle cycles for the scrub, and 200,000 cycles in which the compare, parity, payload and type registers of stage 4 were overwritten at random in both copies. That gave 83,484 hits and 24,430 table errors with no mismatch. Copies with bank 1 given priority, or with the merge dropping the fields of a group without a hit, failed with 119,881 and 9,960 mismatches. The lookup testbench gives the same log as before the change.

Not checked or open:

- Whole-device place and route was not run for this change.
- `sim/unit/lookup` reports FAIL both before and after. `tb_lookup` has no errors but ends below its own coverage limits (4,561 scrub reads where more than 8,000 are required, 4 sweeps where 6 are required). `tb_stats` gives 6 errors "no host_done for the write among hits", and the statistics unit is not touched here.
- No gate-level simulation of the set and clear registers was run.
- An earlier run of the same netlist on seed 4 gave 137.89 MHz, so a run can differ from the table by a few MHz.
- The scrub count from `stage5_bad` into `scrub_found` is still six LUT levels out of context and seven in the whole-device netlist, and is now the deepest path after the stage 5 registers.
