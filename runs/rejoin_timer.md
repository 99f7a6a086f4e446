# Rejoin timer

## Cause and fix

A rejoining line whose head was ahead of the expected number was held with no timer. Its gap timer needs a live line, its flush needs a full buffer, and it became live only when one of its own heads was taken or dropped as behind, or when the other line went down. A live line that stays up with its clock running and delivers nothing does none of these, so the output stopped for as long as that line stayed silent. On the RTL of 09fa942, arb_rejoin_silent_live (line B silent, line A back after a 5 us clock stop with 20 messages lost, then one 24-byte message every 8 us for 1.6 ms) sends none of A's 200 messages, and ends with A.TAKEN 12, A.FLUSHED 140 and LINE_STATE 0x9.

The arbiter now has a rejoin timer (specification, Line arbitration). It counts core cycles while a rejoining line has a message handed over, restarts on every decision of the live line and in every cycle in which the rejoining line has nothing handed over, and is not restarted by flushes. At RESYNC_TIMEOUT the rejoining line turns live, and its held head ends as a live hold after GAP_TIMEOUT, with the skipped numbers as a gap. The head is taken within RESYNC_TIMEOUT + GAP_TIMEOUT + 3 core cycles of the later of the live line's last decision and the last cycle with nothing handed over, or + 5 when a flush reloads the head just before.

## Arbiter unit bench

Five cases were added (sim/unit/arbiter, rejoin timer). They found two faults in the first version of the change (commit ca53cdf):

- With GAP_TIMEOUT 1 a head released by the timer had the path-clear vector low for only 9 cycles before its first beat, against the 10 that the heartbeat rule needs (`10 released after 9 cycles of path_clear low`). The vector counted the line only once it was live, and the take followed a cycle later. Commit b36e9cd counts the line from the timer's expiry flag, a cycle earlier, and the least figure is now 10 cycles.
- A flush just before the line turns live reloads the head, and the new head is classified 2 cycles later, so the take came at R + G + 5 (`held head taken 306 cycles after the reference, bound 304` at RESYNC_TIMEOUT 300, GAP_TIMEOUT 1). The specification now gives + 5 for a line that flushes. Without a flush + 3 holds and is reached exactly.

Measured take of the released head, in core cycles (R is RESYNC_TIMEOUT, G is GAP_TIMEOUT):

| case | from the rejoining line's hand-over | from the live line's last decision | bound |
|---|---|---|---|
| silent live line, R 40 and 300, G 1 and 20 | R + G + 1 to R + G + 3 | R + G + 3 | R + G + 3 |
| silent live line, R 0 and 1 | G + 3 | G to G + 2 | G + 4 |
| line that flushes, R 300 to 309 | R + G + 1 to R + G + 3 | R + G + 3 to R + G + 5 | R + G + 5 |

A live line that decides every R - 1 or R cycles never lets the timer fire, and one that decides every R + 1 cycles does (a copy of the bench run outside the repository). Each new check failed on the RTL of 09fa942 (`B never turned live`, `gaps is 0, expected 1`) and on broken copies of the new RTL made outside the repository: without the restart on live decisions (`messages sent is 13, expected 36`), with the count started only when no line rejoins (`held head taken 4020 cycles after the reference, bound 323`), with flushes restarting the count (`B never turned live`) and with the expiry a cycle late (`held head taken 307 cycles after the reference, bound 306`).

Two later cases check the live line's side. In the first, A stalls while B rejoins, the timer releases B's head with a gap of 2, the resync count then runs out, and A delivers its backlog of 8: every copy is dropped, RESYNCS is 0 and nothing is sent twice. A copy of the RTL that keeps A's mark after the release fails it (`(1, 10) sent twice`, `resyncs is 1, expected 0`). In the second, A only drops duplicates while B holds its head, and B turns live RESYNC_TIMEOUT + 3 cycles after A's last drop and takes its head RESYNC_TIMEOUT + GAP_TIMEOUT + 3 after it. A copy in which only takes restart the count fails it (`B live 43 cycles after the count started, RESYNC_TIMEOUT 300`). The bench then passed 32 of 32 cases.

## Rules tried and removed

Two further rules were tried against findings J1 and J4 of the review (doc/design_review.rst) and failed existing cases of the arbiter unit bench, so neither is in the RTL.

| rule | unit bench | failing cases |
|---|---|---|
| rejoining line made live at its flush point when the live line has decided nothing since its first hand-over (J1) | 24 passed, 1 failed | B leads beyond its space and flushes: `gaps is 1, expected 0`, `B flushed only 0`, the message that A still delivered after its quiet stretch was skipped |
| with it, a line marked as gone back while its partner has decided nothing for RESYNC_TIMEOUT (J4) | 20 passed, 5 failed | lagging copies after a silence longer than the resync timeout (`(1, 0) sent after (1, 0)`, 6 resyncs), take and went-back duplicate together after the resync timeout, live alone beside a rejoining line, rejoin behind after a restart (`(1, 1000) sent twice`) |

The first skips messages that a live line lagging beyond the buffer still delivers, which the flush keeps today. The second sends lagging copies twice whenever the lag exceeds RESYNC_TIMEOUT while both lines are live, which the went-back rule rules out whatever RESYNC_TIMEOUT holds.

## Top-level cases

| case | this RTL (970e11e) | 09fa942 |
|---|---|---|
| arb_rejoin_silent_live | passes, A live about 1 ms after its first hand-over, A.FLUSHED 66, one gap of 86 from 1,012 (the 20 lost and the 66 flushed), the 60 held and the 74 later messages sent, LINE_STATE 0xA | fails, `port 0: 134 required messages not delivered, first is message 98 (session 1 seq 1098)` |
| arb_rejoin_timer_lagging_live | passes, A lags 5 us with RESYNC_TIMEOUT 5.5 us and has decided nothing for 16 us when B's held head is handed over, no gap | passes (no timer), fails on a copy that counts only from the live line's last decision |
| arb_rejoin_timer_lost_both | passes, one gap of 3 from 1,024 | fails, `port 0: 33 required messages not delivered, first is message 27 (session 1 seq 1027)` |
| arb_jump_then_line_rejoins_held | passes | passes, fails on a copy whose timer live decisions do not restart |
| arb_jump_then_line_rejoins | known failure | fails, `line 23: GAPS is 1, expected = 2` |

The old form of arb_jump_then_line_rejoins held A's jumped copies with no timer while B was silent for 2 us. Under the timer it gave GAPS 2, RESYNCS 0, A.TAKEN 22, B.TAKEN 0, B.DUPLICATES 16 and LINE_STATE 0xA, against its expected 1, 1, 6, 10, 6 and 0x9. The reworked case keeps B's resynchronization beside the rejoining line with RESYNC_TIMEOUT 100 us, and every expectation holds. Once B's traffic ends, the timer releases A's 16 jumped copies, so messages 40 to 49 go to every port a second time under the jumped numbers (`port 0: number 7 in frame 6: message 40 expected with number 12..14`). That is the weakness of a jump that passes its header CRC (README, known issues 37 and 41), and the case is listed as a known failure.

The short suite on the branch passed 145 of 146 cases, the one failure being arb_jump_then_line_rejoins before it was listed, in 282 s with 4 jobs.

## Whole-device pre-check

`make pnr-seeds` on b36e9cd, whose RTL is that of 970e11e, met every clock on seeds 4 and 1 and missed core_clk on seeds 2 and 3:

```
  core_clk        100.00          105.24        +0.498    PASS     seed 4
  core_clk        100.00          102.36        +0.231    PASS     seed 1
  core_clk        100.00           85.46        -1.701    FAIL     seed 2
  core_clk        100.00           95.31        -0.492    FAIL     seed 3
```

The worst core path of seeds 4 and 2 runs in port 4's repack unit from flush_one through the frame's open decision into the flush timeout count (9.50 and 11.70 ns, 8.00 and 10.20 ns of routing), with cells on both sides of the die, from (38,35) to (106,28) and back to (35,39) on seed 2. Synthesis renamed the registers, so these names come from the netlist's connections (doc/floorplan.rst). Seed 3's is the host's integrity report priority (10.49 ns, 8.78 of routing) and seed 1's the feed B parser's CRC step (9.77 ns, 7.64 of routing). None of them runs through the arbiter. The release run of 9a551e2, whose RTL is the same, gave the same figures on every seed (runs/release.md).

## Not checked

- The testbench's heartbeat number check counts a held message from its own arrival, not its release, so arb_rejoin_timer_lost_both with HEARTBEAT set fails that check on a heartbeat that the path-clear rule allows (sim/tb/README.md, Rejoin timer). Heartbeats around a release are held only by the unit bench's path-clear check.
- No case makes the final hold wait for copy room or the gap log, or releases a head in a newer session. The reset value of RESYNC_TIMEOUT is simulated only at the top level, in arb_rejoin_silent_live.
- The restart is tested with takes and with drops as the live line's decisions. Resynchronizations and hold ends are not tested alone, nor the mirror case with line A rejoining in the unit bench. The backlog case cannot tell a mark that ends at the release from one that ends at the release's take.
