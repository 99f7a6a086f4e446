Arbitration models
==================

The A/B arbitration is checked by two Murphi models in model/, run with rumur by ``make model``. The message model follows the rules of the specification ("Line arbitration") on whole messages. The pipeline model follows the arbiter RTL register by register, one rule firing per core clock edge. Both were written and run before the arbiter RTL. We revised them when the rules changed, before changing the RTL.

Message model
-------------

model/arb_messages.m has two lines. Each line sends session 0 with sequence numbers 0 to 3 and then session 1 with numbers 0 and 1. A parser holds up to two complete messages. Any step may be one of these events:

- a line delivers its next message, or loses it (a lost packet, or the rest of a packet after a CRC failure);
- a line delivers one jumped sequence number that passed the header CRC (once per run);
- a line's link is lost or returns (once per line), so a line can rejoin ahead of the other line or behind it;
- the arbiter takes, drops or holds a head, ends a hold, flushes a rejoining hold or resynchronizes.

Interleaving gives every lag and lead between the lines, session rollover with skew, duplicates and stale messages. The model has no clock, so each timeout is an event with a condition that stands for its length:

- the gap timer may expire only while the other line has nothing queued, which is how a lag longer than GAP_TIMEOUT looks to the arbiter;
- RESYNC_TIMEOUT may expire only once the lines have passed every number already forwarded, since it is far longer than any lag between the lines.

A head that matches no row of the decision table stops the run with an error. The checks are:

- every sequence number is forwarded at most once, in increasing (session, sequence) order, except across a resynchronization;
- a hold never ends past a message that a parser holds complete, and without the timer never past a number that a live line is still to send;
- a line with messages to decide is never down, and a rejoining line always has a live partner;
- a held message on a live line can always leave (rumur liveness), and no state other than the finished one is a deadlock.

Pipeline model
--------------

model/arb_pipeline.m has the registers of rtl/arb/mdf_arbiter.sv: the head register and class of each line, the expected (session, sequence), the line states, the gap timers, the resync flag, the room in the copy engine and the gap log busy flag. The rule "clock" computes one edge from the current values, as the RTL does:

- the decision takes, then resynchronizes, then drops, and ends a hold or flushes only when both heads are ahead or empty and nothing is in flight;
- the compare forwards a take made in the same cycle, so the other head is classified against the new expected number without a bubble;
- a hold end or a resynchronization leaves the other class empty for one cycle instead;
- a head loads only into an empty register, and the line state follows line_up and the queue contents.

Feed events, line_up changes, copy releases, gap log writes and the expiry of the resync counter are separate rules between edges, so any of them may land in any cycle. The parser may deliver after line_up falls. Session 1 has one number, the gap timer limit is 1 cycle and the copy engine holds one message. These are the smallest sizes at which a take, a hold end on the lower head and an arriving expected message meet in one cycle.

The checks are those of the message model at cycle level, plus two that belong to the pipeline:

- every registered class equals the class of its head against the current expected number, which is the forwarding check;
- an expected head is taken in the cycle after it is classified whenever the copy engine has room.

A held message that can never leave shows as a state that no rule changes, which rumur reports as a deadlock. Only the clock rule toggles a flag once every message is decided, so a finished run is not a deadlock.

What the models leave out
-------------------------

- The data path: buffer release, the copy onto the broadcast bus, the lookup, counters and the gap log contents. The unit testbench in sim/unit/arbiter checks them.
- Real timer values. The gap timer is 1 cycle instead of 30, and the resync counter is an event, so the models check orderings, not durations.
- More than two sessions, more than one jumped number and more than one link loss per line. The pipeline model allows one link loss in total. With one loss per line, two copy places and a 2-cycle timer it explored 287 million states without error and did not finish within 11 minutes.
- Liveness in the pipeline model. Its liveness pass took longer than the run limit, so it relies on the deadlock check.
- Registers that the RTL keeps only for timing. The down flag, hold_free, hold_room, the inverted head_empty, the compare halves and the copy engine's ready flags each hold a function of other registers, which the model computes in its clock rule instead. The per-line pops of the RTL equal the model's single decision only because at most one class bit is set on a line and none on an empty head.

Findings
--------

We first ran both models on the rules as they were committed, with a hold on a live line ending at once when the other line was not live. Two counterexamples came out of the message model.

- A live line lost 1 and held 2. The other line had just come up, so it was rejoining, and it held 1 complete. The hold ended at once because the other line was not live, and 1 was skipped although a parser held it.
- Line A delivered 2 and then lost its link, so it was down with 2 still queued. Line B lost 1 and 2 and held 3. The hold ended at once and skipped A's 2.

A check added for one run showed a third fault. A message of a newer session was taken at once, so when the leading line lost the tail of the old session, the lagging line's copies of that tail were dropped as stale and no gap was counted.

The revised rules in the specification remove all three. A line is down only once it has nothing left to decide, a hold ends at once only when the other line is down, and a newer session is ahead and held like a higher number. We also noted that resynchronization on duplicates alone could never recover from a jumped session number, and the revised rules resynchronize on any message behind the expected number. Both models pass on the revised rules.

Decisions
---------

The specification leaves these points open, and the models and the RTL follow them.

- Takes, resynchronizations and drops go before hold ends and flushes. A hold ends, and a rejoining hold is flushed, only when each head is ahead or empty and no descriptor is waiting to load. An expected message that arrives as the timer runs out is therefore taken, not skipped.
- When both heads are ahead, the lower one in (session, sequence) order is taken, whether the hold ended on the timer, on the other head or because the other line went down.
- A flush waits while a hold on the live line is due to end. Otherwise a blocked hold end could let the flush drop the lower head.
- The gap timer runs from the first cycle a head is classified ahead and is not restarted when the other line fills numbers below it. A held message therefore waits at most GAP_TIMEOUT, as the latency budget assumes. GAP_TIMEOUT values 0 and 1 both end a hold in its second cycle.
- A line that is down and receives a message from its parser (the parser may finish one after line_up falls) leaves the down state at once, as rejoining if the other line is live and as live otherwise.
- The resync counter restarts on every take and on every live hold.

Replay cases
------------

Each counterexample and each planted fault that the models caught is a case for the top-level testbench. Times are core cycles from the first message shown, at the arbiter's descriptor inputs. GAP_TIMEOUT is 20.

====  =========================================================  =================================================
case  line A and line B                                          expected result
====  =========================================================  =================================================
M1    B's link returns while A is live, so B is rejoining. A     1 is taken from B, no gap, B becomes live
      sends 0 at 0 and 2 at 2, losing 1. B sends 1 at 18 and 2
      at 22.
M2    B sends 0 to 11, 40 cycles behind A. A sends 0 to 5 every  all 12 forwarded once, no gap, A down once its
      20 cycles and its link is lost at 95 with 4 and 5 queued.  queue is empty
M3    Session 1 ends at 107. A loses 106 and 107 and then sends  106 and 107 taken from B, one session change, no
      session 2 from 0. B sends the same, 12 cycles behind.      gap, no stale drop
M4    B down. A sends 0 to 39 every 20 cycles with message 5 in  one session change, stale drops, then one
      session 6 instead of 1 (valid CRC). RESYNC_TIMEOUT 400.    resynchronization back to session 1
M5    A and B send 0 to 29 with both copies reaching the         each number forwarded once, 30 duplicates
      arbiter in the same cycle.
M6    A sends even and B odd numbers, one new number every       each number forwarded once, in order, no gap
      cycle.
M7    A sends 8, 9, 12, 13 every 20 cycles (10 and 11 lost). B   11 is taken within 14 cycles of its arrival with
      sends 8, 9, 11, 12, 13, 25 cycles behind (10 lost).        a gap of 1, not after the timer
M8    A holds 12 after losing 11. B's 11 reaches the arbiter in  11 is taken from B, no gap
      the cycle that A's gap timer expires.
M9    B down. A sends 0 to 39 every 20 cycles with 5 replaced    gap to the jumped number with the count saturated
      by 2^40 + 5 (valid CRC). RESYNC_TIMEOUT 400.               at 0xFFFFFFFF, one resynchronization, then the
                                                                 stream resumes
====  =========================================================  =================================================

All cases except M8 are in the unit testbench (sim/unit/arbiter/run.sh), which prints one line per case and a closing count. All nine are also top-level cases at the pins (tests/cases/m1_rejoining_fill.case to m9_jump_saturated.case), with cycles turned into pin timing. M8 there is a sweep of B's lag in 1 ns steps across the timer expiry. The delay from the pins to the arbiter is known only to within about 30 ns, so the sweep cannot show that a fill in the exact expiry cycle is taken, and only the pipeline model covers that cycle.
