# Out-of-context timing of the host registers

Release 1.3 adds the integrity registers to `mdf_host_regs`: INTEGRITY_STATUS, FIRST_BAD with its report stage and priority select, INTEGRITY_INJECT, the six integrity counters, TABLE_DROPS of each port, IRQ bit 6, HOST_ERROR bit 4, statistics writes and the statistics read report. We placed and routed the register file alone at 133 MHz on seed 4, before and after, with the same tools.

```
make ooc-mdf_host_regs
```

The before column is main at aaf49b8, the after column r13-host at de09bb8. The unit meets 133 MHz with 1.67 ns to spare.

```
build/ooc/mdf_host_regs
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          171.09        +1.673    PASS
  hold   -               -             -         PASS
```

| item | before (aaf49b8) | after (de09bb8) |
|---|---|---|
| Fmax, seed 4 | 186.01 MHz | 171.09 MHz |
| slack at 133 MHz | +2.142 ns | +1.673 ns |
| hold | PASS | PASS |
| LUT4 after synthesis | 5,262 | 5,911 |
| TRELLIS_FF | 5,320 | 5,599 |
| readable words in the read OR | 331 | 348 |
| worst path | `word_select` to `read_partial`, 5.38 ns | `word_select` to `read_partial`, 5.84 ns |
| its routing and LUT levels | 4.08 ns, 4 levels | 4.34 ns, 5 levels |

## Cause

The worst path is still the first stage of the read OR tree, from a word select flop through a group of 32 words into `read_partial`. Its LUTs are named after `inject_slot_arm` and `line_state`, so it lies in the last group, which holds the arbiter words from 0x180 on, the table and MDIO words and the nine integrity words. That group now ORs 26 words that are not constant, where it ORed 9 before, and its route takes one more LUT level than the worst group did. Most of the other groups hold more than 20 such words, before and after. We left the grouping as it is, because the unit keeps 1.67 ns at 133 MHz.

The report stage registers all fourteen report sources before the priority select, so FIRST_BAD, INTEGRITY_STATUS and IRQ bit 6 are one LUT level or two behind a flop and do not appear among the worst paths. The extra flip-flops are mostly that stage (fourteen reports of 19 bits, of which synthesis removes the memory fields) and the statistics report state.

## Not run

- Seeds 1 to 3 were not placed out of context.
- The full device was not synthesized or placed, because the lookup, statistics, parser, arbiter and repack ports of release 1.3 are not on this branch yet. The wiring of `mdf_top` was linted and the top-level testbench built and ran its short cases on a scratch merge whose other units carry the new ports tied to 0.
