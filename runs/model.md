# Arbitration model runs

Both Murphi models in model/ were run with rumur v2025.02.02 through `make -C model`. The verifiers were compiled with `cc -O2 -mcx16` and run with rumur's default thread count on a 15-thread host. The Makefile kills a verifier after 300 s and fails on any error, deadlock or time-out. The models and their scope are described in doc/arbitration_models.rst.

## Final runs

```
make -C model
```

| model | states | rules fired | wall time | result |
|---|---|---|---|---|
| arb_messages.m | 3,762,258 | 16,232,342 | 28.2 s | no error, liveness proved |
| arb_pipeline.m | 23,071,038 | 106,404,518 | 43.5 s | no error, no deadlock |

These runs are of the models at commit ca19ec7, on the arbitration rules in the specification and on the RTL pipeline as built, where the gap log starts a cycle after the hold end. The make run took 85 s of wall time and 9 min 39 s of CPU time on 15 threads, so a single-threaded host would come close to the 300 s limit on the pipeline model.

## Runs on the rules as first committed

The first message model had the rule that a hold on a live line ends at once when the other line is not live. It failed after 594 states:

```
Assertion failed: arb_messages.m:136.9-137.60: gap skips a message that a parser holds complete
...
line up l: 0        ls[0]=LIVE
deliver l: 0        queue[0]: (0,0)
lose l: 0           (0,1) lost on A
deliver l: 0        queue[0]: (0,0) (0,2)
line up l: 1        ls[1]=REJOINING
deliver l: 1        queue[1]: (0,1)
take l: 0           Q=1
gap, other line not live l: 0
```

We then let takes and drops go before any gap. The model failed again after 56,394 states, once sessions had four numbers, with A down and 2 still queued while B's hold on 3 ended at once. Letting a gap run to the lowest head of either line made it pass (2,830,098 states, 8 s). A stale-drop check, added for one run, then showed the lost session tail described in the models note. The specification's arbitration rules were revised after these runs, and both models were rewritten to the revised rules before the RTL was changed.

## Size of the pipeline model

The first pipeline model allowed one link loss per line, two messages in the copy engine and a gap timer of 2 cycles. It had explored 287 million states without error after 684 s, with its liveness pass still running, and was stopped. A second version applied every input at the clock edge as rule parameters. It had 150 rules per state and reached 13.5 million states in 600 s. We returned to one rule per input event and cut the sizes to one link loss in total, one copy place and a 1-cycle gap timer. With session 0 at three numbers it passed in 31 s, but a planted fault in the choice of the lower head then went unseen, because no two real heads could both be ahead. Session 0 needs four numbers. The liveness pass on 24 million states took 107 s of the 150 s total, so the pipeline model now relies on rumur's deadlock check instead, and the message model keeps the liveness property.

| pipeline model | states | wall time | result |
|---|---|---|---|
| 4 numbers, 2 link losses per line, 2 copies, timer 2 | over 287 M | stopped at 684 s | no error seen |
| all inputs as rule parameters | over 13.5 M | stopped at 600 s | no error seen |
| 3 numbers, 1 link loss, 1 copy, timer 1 | 5,687,064 | 31 s | passes, misses the lower-head fault |
| 4 numbers, with liveness | 23,758,124 | 150 s | passes |
| 4 numbers, deadlock check only (final) | 23,343,062 | 28 s | passes |

## Planted faults

Each check was seen to fail once on a copy of a model with one fault planted.

| model | planted fault | result |
|---|---|---|
| messages | a message one below the expected number counts as expected | stopped: message outside every row of the decision table |
| messages | both heads ahead, the first line's head taken instead of the lower | hold ends past a message that a parser holds complete, 3,039 states |
| messages | gap timer may expire while the other line has messages queued | hold ends past a message that a parser holds complete, 2,854 states |
| pipeline | compare not forwarded after a take | class is stale after an update, 515 states |
| pipeline | settled ignores a descriptor waiting to load | hold ends past a message that the arbiter can see, 7,134 states |
| pipeline | both heads ahead, line A's head always taken | hold ends past a message that the arbiter can see, 235,018 states |
| pipeline | gap timer never ends a hold | deadlock, 8,263,275 states |
| make | message model with the first fault above | `make` exit 2 |
| make | time limit of 5 s | `make` exit 2 |

## Not checked

The models leave out the data path, the real timer lengths and more than two sessions. The pipeline model has no liveness property. These are described in doc/arbitration_models.rst.
