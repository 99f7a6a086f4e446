# Arbitration model runs

Both Murphi models in model/ were run with rumur v2025.02.02 through `make -C model`. The verifiers were compiled with `cc -O2 -mcx16` and run with rumur's default thread count on a 15-thread host. The Makefile kills a verifier after 300 s and fails on any error, deadlock, uncovered cover statement or time-out. The models and their scope are described in doc/arbitration_models.rst.

## Runs on the rejoin timer

Both models gained the rejoin timer of the arbiter (specification, Line arbitration). In the message model a rule may release a rejoining line that holds a head ahead at any step. In the pipeline model a second clock rule is the same edge with the rejoin count reaching RESYNC_TIMEOUT, which sets `rejoin_due` unless that edge restarts the count, and the line state leaves rejoining on `rejoin_due` as the RTL does. Each release is judged by what the live line can still hand over before the held head: within the lag, or early. The check that a hold never ends past numbers that a live line is still to send now holds for a head released within the lag, and only an early release is excused, as an early expiry of the resync count excuses the duplicate checks. The end state no longer accepts a rejoining line that leads a live line with nothing left to send.

| model | commit | states | rules fired | wall time | result |
|---|---|---|---|---|---|
| arb_messages.m | 09fa942 | 10,341,550 | 41,126,211 | 127.3 s | no error, every cover reached, liveness proved |
| arb_messages.m | 8c74bc5 | 12,692,367 | 50,670,284 | 160.1 s | no error, every cover reached, liveness proved |
| arb_pipeline.m | 09fa942 | 49,598,875 | 200,303,362 | 99.5 s | no error, every cover reached, no deadlock |
| arb_pipeline.m | 8c74bc5 | 62,107,667 | 250,586,588 | 161.0 s | no error, every cover reached, no deadlock |

The runs on 8c74bc5 were made at a load average of 15 to 21. With one thread the two models took 545.3 s and 1,365.9 s with no error. New covers show a release by the timer, a release after a flush, a release beside a live line that has sent everything (the state that stalled before), an early release and a hold ended on a released head, and each is reached.

Without the timer rule both models stop on a deadlock, the message model after 533,685 states and the pipeline model after 8,294,864. In the message model's trace line A is alone and lags by more than RESYNC_TIMEOUT, resynchronizes on (0, 3) after B sent (1, 1), is lost and comes back rejoining with (1, 1) beside a live B that has sent everything. With every release counted as within the lag, both models fail `hold ends past numbers that a live line is still to send`, at 16,539 and 486,225 states. These fault runs were made on copies outside the repository.

A first message model that let the timer fire on any rejoining message had 18.4 million states (241 s), and a pipeline model in which the count could reach the timeout on any head had 86.5 million (260 s at a load average of 30). The timer now needs a head classified ahead, or one not yet classified after a flush.

The models judge each release by the state in which it happens. They do not check the specification's timing argument that a RESYNC_TIMEOUT above the largest lag, with no flush, gives only releases within the lag, and they let the rejoin and resync counts expire independently, where the RTL compares both with one RESYNC_TIMEOUT. A RESYNC_TIMEOUT of one or two cycles, the 24-bit count and the bound of RESYNC_TIMEOUT + GAP_TIMEOUT + 3 cycles are not modelled.

## Runs on the lone-line mark and the forgotten previous head

The models were brought to the arbiter of 288e159. A line's went_back is set in every cycle in which the other line is down or rejoining, and a line forgets its previous head while it is down. Both models gained checks that a jump or restart carried only by a lost line is followed, that a line which rejoins behind after a restart sends nothing twice, and that in a plain run a number goes out twice only from a line whose partner was down or rejoining and which lagged by more than the count.

```
make -C model clean
make model
```

| model | commit | states | rules fired | wall time | result |
|---|---|---|---|---|---|
| arb_messages.m | e98bab7 | 5,554,511 | 23,210,210 | 49.9 s | no error, every cover reached, liveness proved |
| arb_messages.m | 93aa7b7 | 10,341,550 | 41,126,211 | 124.3 s | no error, every cover reached, liveness proved |
| arb_pipeline.m | e98bab7 | 18,378,104 | 76,332,536 | 27.5 s | no error, every cover reached, no deadlock |
| arb_pipeline.m | 93aa7b7 | 49,598,875 | 200,303,362 | 96.1 s | no error, every cover reached, no deadlock |

The make run on 93aa7b7 took 4 min 0 s of wall time and 28 min 5 s of CPU time, with a load average of 1 when it started and 14 when it ended. Built with `rumur --threads 1`, the same models took 448.5 s and 1,095.5 s with no error, so on a single-threaded host both now run past the 300 s limit. An earlier make run, at a load average of 71, was killed at 300 s after 7.9 million states of the message model.

### Failures and cuts on the way

The first message run failed `message forwarded twice` in a plain run, with an exception that allowed only a line live alone while the count expired. B took 0 and 1 and was lost, came back live while A was still down, and A rejoined behind it with 0 and 1. A had been marked while both lines were down and kept the mark, so after the count expired it resynchronized on 1 beside a live B. The RTL sets went_back the same way, whatever the line's own state. The exception now covers a line whose partner was down or rejoining since the last update, and the models note records the case as a finding.

The next run stopped on a deadlock. A lone line resynchronized on (0, 3) after (1, 1) had gone out, and the other line's (1, 1) then waited as a rejoining head with nothing left to reach it. The finished state of a plain run now allows that, as it did for jump and restart runs.

The jump liveness property needed three changes to its premise before it held. It must start only while the jumped message is still the last forward (a session change or a resync first had ended the case), only while the other line is up (both lines had been lost), and only for a jumped message that ended a hold (a jumped 3 taken as expected is not a jump). The restart property first failed because its last message waited only for the count, and a take cleared the count after the message was delivered. The last restarted position, and TOP after a jump whose line was lost, now repeat until the feed is followed.

At one stage the message model had 16,405,374 states and took 411 s on 15 threads under a load average of about 40. It was cut by tracking the plain-run duplicate history only in plain runs, by sending a repeating message only into an empty queue (the restart run went from 2.33 to 1.46 million states) and by keeping the jumped line only while its message is the last forward (with the empty-queue cut, the jump run went from 8.35 to 7.72 million states).

The first pipeline run failed `message forwarded twice` in a run without a jump, with an exception for a resync on a number already sent. B resynchronized on (0, 2), which a gap on A had skipped, and then took (0, 3), which A's hold end had already sent. The exception now follows any resync of a line whose partner was down or rejoining.

### Planted faults

Each new check was seen to fail once on a copy of a model under /tmp. The old rule of 288e159 cannot make the duplicate checks fail, because it resynchronizes less, so those were shown with a mark that follows the line's own state instead of its partner's. State counts are those at the error, on 4 threads.

| model | planted fault | result |
|---|---|---|
| messages | no lone-line mark (old rule 1) | covers `resynchronization of a line alone after a restart` and `lagging copy of a line left alone sent twice` not reached, 9,094,324 states (see below for the jump cover) |
| messages | the same, those covers and the jump property removed | `a restarted feed is followed` violated, 9,094,324 states |
| messages | the same, the restart property removed instead | `a jump that only a lost line carried is followed` violated, 9,094,324 states |
| messages | previous head kept while down (old rule 2) | `a line that rejoined behind after the restart sends a number twice`, 2,113,335 states |
| messages | mark on a line that is itself not live | `resynchronization on a line whose numbers did not go back`, 41,365 states |
| messages | the same, that check removed | `message forwarded twice`, 76,443 states |
| pipeline | no lone-line mark (old rule 1) | covers of the lone resync, the lone resync after a jump and the lagging copy not reached, 32,273,812 states |
| pipeline | previous head kept while down (old rule 2) | `resynchronization on a line whose numbers did not go back`, 6,374,678 states |
| pipeline | mark on a line that is itself not live, resync check removed | `message forwarded twice`, 2,146,340 states |

The counterexamples, in short:

- Restart, no lone-line mark: A never decided a head before the restart, and B took the old 2 and 3 and was lost. B came back and delivered restarted numbers. Neither line's numbers went back, so both dropped restarted numbers behind the old expected 4 for good.
- Jump, no lone-line mark: A took 0, and a jumped 3 on A ended a hold on the gap timer. A was lost, and B's 0 to 3 stayed behind the expected 4 with nothing to resynchronize them.
- Kept previous head: A queued the old 3 and was lost. B took the restarted 0 and 1, and A's old 3 then ended a hold. A came back, its restarted 0 counted as going back from the old 3, and after the count expired A resynchronized on the restarted 1, which B had sent, while B stayed live.
- Mark on the line's own state: B took 1, and A rejoined with 0 and 1 and was marked while rejoining. A dropped 0 and became live, and after the count expired it resynchronized on 1 beside a live B.
- The cover of a resync after a jump whose line was lost was still reached without the lone-line mark. A probe copy, with that cover made an assertion, showed why: B dropped its true 1, marked as below the jumped 3, just before it was lost, came back live with that mark standing, and resynchronized on its 2. went_back is not cleared while a line is down.
- Pipeline, kept previous head: A's jumped 3 was taken first and A was lost. A came back, its true 1 loaded below the kept 3, and after the count expired A resynchronized on its 2 while B was live.
- Pipeline, mark on the line's own state: A took 2, B rejoined with 1 and 2 and was marked while rejoining, and after the count expired B resynchronized on 2.

### Not checked

The single-thread times are over the 300 s limit. The pipeline model still has no restart run and no liveness property, so a stall after a jump whose line was lost shows there only as a cover that is not reached. The cases of the findings in doc/arbitration_models.rst are not in the unit or top-level testbench, and the RTL was not changed.

## Runs on the rejoin hold, went-back and top-number rules

The models were brought to the arbiter of 2f2da17 and e81e750: a rejoining head held with no timer and flushed on the space-low flag, a resync only on a line whose went_back flag is set, and a 65-bit expected number. The resync rule that the models had before, a behind drop on every live line, was replaced by the went-back rule.

```
make -C model clean
make model
```

| model | states | rules fired | wall time | result |
|---|---|---|---|---|
| arb_messages.m | 5,554,511 | 23,210,210 | 49.9 s | no error, every cover reached, liveness proved |
| arb_pipeline.m | 18,378,104 | 76,332,536 | 27.5 s | no error, every cover reached, no deadlock |

These are the models of e98bab7, which differ from those of 13dd205 only in comments. The make run took 1 min 30 s of wall time and 10 min 20 s of CPU time while other jobs shared the host (load average 6 to 8). Runs of the 13dd205 models under a similar load took 47.2 s and 32.0 s, and 60.7 s and 33.3 s, and their verifiers run with one thread (`-t 1`) took 54.0 s and 36.1 s, so the 300 s limit holds on a single-threaded host too.

### Size

The first message model kept each line's last message, treated the two lines as distinct and let the jump fall in either session. It had 19,562,448 states and took 207 s on 4 threads. We cut it with a four-value record of what a line sent last (nothing, a number before the restart, the jumped message or another), with the lines as a scalarset of two so that rumur folds the mirror states, with the live-line message mark kept only until the jump or restart, and with the jump in session 0 only. At that stage plain, jump and restart runs had about 0.9, 3.6 and 0.3 million states.

The first pipeline model registered the space flag twice (parser and arbiter), kept a flag for a head loaded in the last cycle, and kept the history needed to exempt duplicates after an early count expiry. The pipeline cannot have symmetric lines, because line A wins every tie in the RTL.

| pipeline model | states | wall time (4 threads) | result |
|---|---|---|---|
| first | 34,750,768 | 87 s | passes |
| space flag registered once | 26,275,966 | 64 s | passes |
| compare result taken at the head load | 26,234,326 | 62 s | passes |
| no duplicate check in jump runs (final) | 18,378,104 | 36 s | passes |

### Failures on the way

The first pipeline run failed after 643,086 states with `a message delivered by a live line is lost`. The head load cleared the parser output before the line states were computed, so a line whose link had fallen was declared down for one cycle while its head loaded, came back as rejoining and held a message that it had delivered while live. The earlier pipeline model had the same order. The RTL computes down_next from head_valid, in_valid and desc_valid together and does not do this. The line states are now computed before the load.

The first restart run sent 0 to 2 and then 0 to 2 again, and its liveness property failed: a line lost after the restart came back as rejoining, dropped its last restarted message as rejoining and left the run with nothing to resynchronize. With 0 to 3 after the restart, the restarted feed reached the old expected number by itself, and a copy with went_back never set still passed (5,200,787 states). The restart run now sends 1 to 3 and then 0 to 3, and the liveness property leaves out runs with a line loss after the restart.

### Planted faults

Each check was seen to fail once on a copy of a model under /tmp with one fault planted. State counts are those at the error, on 4 threads.

| model | planted fault | result |
|---|---|---|
| messages | resync on the replaced rule (a behind drop on every live line), went-back check removed | message forwarded twice, 29,367 states |
| messages | a line resynchronizes on either line's went_back | resynchronization on a line whose numbers did not go back, 212,171 states |
| messages | a rejoining hold ends on the gap timer | hold ends past numbers that a live line is still to send, 2,139 states |
| messages | a live line's held head is flushed | a message delivered by a live line is lost, 4,289 states |
| messages | a flush without a full buffer | a rejoining line flushes without space_low, 1,451 states |
| messages | the expected number wraps to 0 after 3 | nothing of the session is ahead after its top number, 271 states |
| messages | went_back never set | covers of both resyncs not reached, and with the covers removed, a restarted feed is followed violated, 5,072,452 states each |
| messages | a take clears the marks of every queued message | a restarted feed is followed violated, 6,263,167 states |
| pipeline | resync without went_back | resynchronization on a line whose numbers did not go back, 128,448 states |
| pipeline | the same with that check removed | message forwarded twice, 180,858 states |
| pipeline | went_back never cleared | resynchronization on a line whose numbers did not go back, 1,336,031 states |
| pipeline | a rejoining hold ends on the gap timer | hold ends past numbers that a live line is still to send, 159,980 states |
| pipeline | a live line's held head is flushed | a message delivered by a live line is lost, 202,477 states |
| pipeline | a flush without the space flag | a rejoining line flushes without space_low, 7,324 states |
| pipeline | the compare ignores the top bit | nothing of the session is ahead after its top number, 1,819 states |
| pipeline | line states after the head load, as before | a message delivered by a live line is lost, 236,951 states |
| make | message model with the wrap fault | `make` exit 2 |
| make | `LIMIT=5` | `make` exit 2 |

The trace of the replaced rule: B live and A rejoining, A queues 0 and 1, B queues 1 and loses its link, B's 1 is taken, A becomes live and drops 0, the count expires, and A's 1 is taken as a resync and sent twice.

### Weaknesses of the went-back rule

With the duplicate exception removed, the message model sends a number twice in a jump run (827,380 states). A rejoins behind B and queues 0 and a jumped 3. B's 0 is taken and A drops its 0. B's real 3 and A's jumped 3 are both ahead, and B's is taken. A then drops the jumped 3 and its real 2, which went back and arms went_back, the count expires before A has passed 3, and A's real 3 is taken as a resync and sent twice. The arbiter unit testbench, on a copy with one added scenario, shows the fault in the RTL. Both lines send 1 to 3 and then the restarted 0 to 3 of session 1, B 200 cycles behind A, RESYNC_TIMEOUT 30:

```
  forwarded (1, 1) at 12
  forwarded (1, 2) at 32
  forwarded (1, 3) at 52
  forwarded (1, 1) at 92
  forwarded (1, 2) at 112
  forwarded (1, 3) at 132
  forwarded (1, 1) at 292
  forwarded (1, 2) at 312
  forwarded (1, 3) at 332
  resyncs 2, A taken 6 dup 1, B taken 3 dup 4
```

A second copy shows that a line with no decided head since the core reset cannot arm went_back. A sends 1 to 3 and the restarted 0 and is then lost, and B, silent since the reset, sends 2 to 7 of the restarted feed:

```
  forwarded (1, 1) at 12
  forwarded (1, 2) at 32
  forwarded (1, 3) at 52
  forwarded (1, 4) at 252
  forwarded (1, 5) at 272
  forwarded (1, 6) at 292
  forwarded (1, 7) at 312
  resyncs 0, A taken 3 dup 1, B taken 4 dup 2, states 0 2
```

Neither scenario is in the committed testbenches.

## Runs on the earlier rules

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
