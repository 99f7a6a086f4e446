# Out-of-context timing of the host registers

Release 1.3 adds the integrity registers to `mdf_host_regs`: INTEGRITY_STATUS, FIRST_BAD with its report stage and priority select over 22 report sources, INTEGRITY_INJECT, the six integrity counters, TABLE_DROPS of each port, IRQ bit 6, HOST_ERROR bit 4, statistics writes and the statistics read report. We placed and routed the register file alone at 133 MHz on seed 4 with the same tools before the change and at each step of it.

```
make ooc-mdf_host_regs
```

```
build/ooc/mdf_host_regs
  clock  constraint MHz  achieved MHz  slack ns  result
  clk    133.01          190.73        +2.275    PASS
  hold   -               -             -         PASS
```

| item | before (aaf49b8) | 14 sources (de09bb8) | 22 sources, one chain (d0f3ae8) | 22 sources, grouped (b0b2a36) | merged with main (395c001) |
|---|---|---|---|---|---|
| Fmax, seed 4 | 186.01 MHz | 171.09 MHz | 148.37 MHz | 187.06 MHz | 190.73 MHz |
| slack at 133 MHz | +2.142 ns | +1.673 ns | +0.778 ns | +2.172 ns | +2.275 ns |
| hold | PASS | PASS | PASS | PASS | PASS |
| LUT4 after synthesis | 5,262 | 5,911 | | 6,013 | 6,026 |
| TRELLIS_FF | 5,320 | 5,599 | | 5,779 | 5,779 |
| worst path | read OR tree, 5.38 ns | read OR tree, 5.84 ns | report stage to FIRST_BAD, 6.74 ns | read OR tree, 5.35 ns | read OR tree, 5.24 ns |

## Cause and fix

With the header slot reports of the eight ports, FIRST_BAD chose among 22 registered sources. Yosys kept the loop of the first version as a priority chain, and the path from the report stage into FIRST_BAD took seven LUT levels. A one-hot form (`valid & ~(valid - 1)`) mapped to a 22-bit carry chain and four LUTs and reached 150.53 MHz, and a prefix OR per source reached 146.58 MHz, so neither was kept.

Main had meanwhile split the fourteen sources into two registered groups, because the chain had set core_clk at 95.75 MHz on seed 1 of the whole device. With sixteen port reports the second group would be a chain of sixteen, so the merge keeps the choice in three groups.

The choice is now made in three groups (lookup, statistics and descriptors, then templates, then header slots), each registered, and then across the three. FIRST_BAD therefore latches one cycle after the INTEGRITY_STATUS and IRQ bits are set. No host word waits for it, and no figure of the interface changes. The report stage and the group registers are about 480 of the new flip-flops.

The worst path is the first stage of the read OR tree again, from a word select flop through a group of 32 words into `read_partial`, with four LUT levels and 4.05 ns of routing. At de09bb8 the same path had one level more. That was the group that holds the arbiter words from 0x180 on, the table and MDIO words and the integrity words, which ORs 26 words that are not constant where it ORed 9 before. The grouped version no longer shows it at the top.

## Not run

- Seeds 1 to 3 were not placed out of context.
- The full device was not placed on this commit. The wiring of `mdf_top` was synthesized once on an early scratch merge (48,069 LUT4 with carry cells, 39,683 flip-flops and 125 DP16KD, before the lookup and the header slot check were in), and linted and simulated on a scratch merge of this commit with the lookup, parser and arbiter, repack and testbench branches as they stood: 92 cases passed, integrity_type_copy failed as its known issue says, and hb_drop_gap passed although it is listed as a known failure.

## Integrity events registered

Seed 1 of the second whole-device run of release 1.3 failed core_clk on a path from the staged report of port 0
through the OR of the integrity events into the enable of the IRQ status, 9.05 ns of it routing across the die
(runs/closure_1_3.md). The events are now registered, so INTEGRITY_STATUS and IRQ_STATUS bit 6 are set in the
cycle that FIRST_BAD latches. On seed 4 out of context the unit stays at 192.46 MHz (690d35f), and the path left
the whole-device worst paths.
