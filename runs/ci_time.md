# CI time after release 1.2

CI from a fresh clone took 28 min 15 s for release 1.2 beside the release run. Its nine steps ran one after the other, and the planted-bug check ran `make sim-quick unit` in each copy to its end. Most of the time went to that check, which builds the top-level testbench once per RTL mutant and ran all six unit benches for every mutant that the quick cases missed.

We changed the scheduling only. No case, bench, mutant or step was dropped.

- `make ci` starts all nine steps at once. Each step writes its own log in build/ci, which is printed whole when the step ends, and a closing line per step follows in a fixed order. Any failing step fails the run.
- The planted-bug check runs every make target as its own process on one pool of as many processes as there are usable cores. The unchanged trees start first with all their targets at once. A mutant runs its stages in order (the RTL build, the quick cases, then each unit bench as `unit-NAME`), and stops at its first failing target or case. Mutants run at nice 10, so the unchanged trees and the other steps, which have to run to their end, keep their cores.
- The case runner starts the longest cases first, by the times of its last run into the same log folder.

## Runs

Both runs are `.ci/run` from a fresh clone with an empty HOME, held to 6 of the 15 cores with taskset while other builds ran on the machine. The load figures are the 1-minute load average, which counts the runnable threads of the whole machine. Times are wall and CPU (user + system) of each step's make.

| step | before (aaf49b8), wall | CPU | after (c689e24), wall | CPU |
|---|---|---|---|---|
| flow self-tests | 19 s | 20 s | 157 s | 19 s |
| four-state self-test, lint, pins, flow check | 13 s | 12 s | 45 s | 11 s |
| short cases (76) | 76 s | 360 s | 831 s | 296 s |
| unit benches (6) | 242 s | 462 s | 841 s | 490 s |
| synthesis and pack | 280 s | 280 s | 940 s | 198 s |
| planted bugs (21 active) | 1,230 s | 6,423 s | 838 s | 3,865 s |
| whole run | 1,860 s (31 min 0 s) | 7,558 s | 940 s (15 min 40 s) | 4,879 s |
| load at the start, during the run | 4.8, up to 39 | | 2.0, 21 to 31 | |

In the second run every step shares the six cores, so each step's wall time is long and the run ends with the slowest of them. The planted-bug check needs 40% less CPU, because a mutant caught by one case no longer runs the other seven to their end and a mutant caught by one bench stops the others. M001, on which every case hangs, still spends one 180 s timeout on each worker. The same 21 rows are caught by the same checks as before, 13 by the quick cases, 6 by a unit bench and one each by the pin and flow checks.

Alone on all 15 cores the run is bound by its CPU, 4,879 s or 5.4 minutes, and by its longest chains, each about 5 minutes: synthesis (about 280 s on one core), the repack unit bench (about 250 s, of which about 200 s is the single-threaded C++ build of its testbench) and a mutant that only that bench catches (the RTL build, the quick cases and the bench). We therefore expect 7 to 9 minutes, which leaves room for the cases and bench checks of release 1.3. It was not measured, because the machine was shared.

## Failure

A fresh clone of c689e24 with `expect GAPS = 12345` added to gaps.case ran the same way. The sim step failed with its log shown, every other step ran to its end, and `.ci/run` exited with the status of `make ci`:

```
== sim FAILED with status 2 after 714 s
FAIL gaps                     1 errors, first: line 9: GAPS is 2, expected = 12345  [18 s]
75 passed, 1 failed

ci: closing lines
ci: mutation-check passed after 810 s, 21 passed, 0 failed, 2 skipped
ci: pack passed after 855 s
ci: unit passed after 734 s, unit: 6 passed, 0 failed
ci: sim FAILED with status 2 after 714 s, 75 passed, 1 failed
...
ci: make ci failed with status 2
```

Both runs also ended with `make[1]: INTERNAL: Exiting with 3 jobserver tokens available; should be 9!` (2 in the failing run). The mutants' make processes had inherited the jobserver of `make ci` and were stopped while holding tokens. The check now starts them without it (a050e1f), and a two-row check under `make -j4` no longer prints the message. The whole run was not repeated after that change.

## Not checked

- The run alone on 15 cores, as above.
- A run leaves about 12 GB of mutant copies and their builds in build/mutants, as before.
- The repack bench's build could be split, or built with fewer optimizations, but the bench is not changed here.

## Release 1.3

The CI steps of release 1.3 run 107 short cases, 28 active planted bugs and the header slot and template cases
in the planted-bug check's short set, against 76 cases and 21 rows before.

| run | commit | machine | result | wall |
|---|---|---|---|---|
| `.ci/run` from a fresh clone, empty HOME | 1ba148f | nothing else running | stopped: the disk filled after about 8 minutes, and the planted-bug, unit, sim and pack steps failed on writes (`OSError: [Errno 28] No space left on device`); lint, pins, flow check and self-tests passed | not timed |
| `.ci/run` from a fresh clone, empty HOME | f86d429 | beside two whole-device runs (8 nextpnr processes) | passed: 107 short cases, 6 unit benches, 58 flow self-tests, 22 pin cases, pack, 28 of 28 active planted bugs | 966 s (16 min 6 s) |

The second run's steps ended after 897 s (planted bugs), 797 s (unit benches), 761 s (short cases) and 966 s
(pack, with synthesis). The space was freed by removing old build folders before the second run. The time alone
is still not measured.

## Testbench builds through ccache, and synthesis first

Every CI step starts at once, and on 15 cores the single-threaded synthesis got a fraction of a core: in the quiet run of 5f8a235 Yosys used 374 s of CPU in 1,267 s, and pack ended last at 1,292 s. A testbench build of the whole design takes about 155 s of CPU, and the planted-bug check builds one for every mutant, although a mutant changes one line of one file.

Two changes followed. Verilator's C++ now goes through ccache where it is installed (.ci/run installs it), with the cache in build/ccache and paths taken relative to the folder that holds both the tree and build/, so every mutant tree finds the objects of the files that its change does not reach. The planted-bug check builds the unchanged testbench before any mutant starts, so the mutants do not all compile the same files at once. Every CI step but pack also runs at nice 10, so synthesis keeps a core.

| run | commit | machine | result | wall |
|---|---|---|---|---|
| six mutants (M001, M004, M007, M009, M011, M013), 8 jobs, without ccache | 497745d with the planted-bug check of b8dc19d | quiet | 6 passed, 0 failed | 592 s, 4,348 s user |
| the same six with ccache, cold cache | same | quiet | 6 passed, 0 failed, 187 of 456 compiles from the cache | 586 s, 3,587 s user |
| `.ci/run` from a fresh clone, empty HOME | d2aeaad | beside the release run of dfc1b3f (seeds 1 and 2 routing, four-state run) | passed: 142 short cases, 6 unit benches, 58 flow self-tests, 22 pin cases, pack, 28 of 28 active planted bugs | 885 s (14 min 45 s) |

A whole testbench build whose one file changed took 16 s of CPU from the cache against 165 s without it. The steps of the CI run ended after 884 s (planted bugs), 878 s (pack, with synthesis), 884 s (unit benches) and 864 s (short cases). The CI time on a quiet machine was not measured, and the split of the gain between the cache and the priorities was not measured either.

## Rejoin timer

`.ci/run` from a fresh clone of 87652bb with an empty HOME passed in 992 s, beside the release run of 9a551e2 while it ran its full-length cases, routing and netlist steps, at a load average of 48 to 57. The steps ended after 948 s (planted bugs, 28 passed, 3 skipped), 835 s (pack), 992 s (unit benches), 972 s (145 short cases and arb_jump_then_line_rejoins as a known failure) and 133 s (58 flow self-tests). The time on a quiet machine was not measured.

## Release 1.6

`.ci/run` from a fresh clone of fa74481 with an empty HOME passed in 1,010 s, beside the release run of the same commit while it routed its four seeds and ran the four-state run. The steps ended after 1,009 s (planted bugs, 28 passed, 3 skipped), 916 s (pack), 1,000 s (unit benches), 982 s (145 short cases and arb_jump_then_line_rejoins as a known failure) and 95 s (58 flow self-tests). The time on a quiet machine was not measured.
