Arbitration models
==================

The A/B arbitration is checked by two Murphi models in model/, run with rumur by ``make model``. The message model follows the arbitration rules on whole messages. The pipeline model follows rtl/arb/mdf_arbiter.sv register by register, one rule firing per core clock edge. For the resynchronization rule both follow the RTL (section HOLD TIMERS and the decision terms resync_now, resync_ok and drop_ok), and for the rejoin timer its section REJOIN TIMER and the LINE STATES update.

The models check these rules of the arbiter.

- A rejoining line holds a head that is ahead until the expected number reaches it. It flushes a held head only while its parser's space-low flag is set, one head per decision, and only when no take, resync or drop is due. A hold on the live line ends at once while the rejoining head is ahead, and the lower head is taken. If the live line is lost, the rejoining line becomes live and its hold ends at once.
- The rejoin timer makes a rejoining line live once it has had a message handed over for RESYNC_TIMEOUT cycles with no decision of the live line. A flush does not restart it. The held head is then a hold on a live line and ends by the gap timer or on the other head. A release must never skip a message that the live line still delivers when the live line had nothing left to hand over from before the held head, which is what a lag within RESYNC_TIMEOUT gives.
- Each line keeps its previous decided head and forgets it while the line is down. A head below it sets the line's went_back flag, which the next take, hold end, resync or live hold clears a cycle late. went_back is also set in every cycle in which the other line is down or rejoining. A behind message is taken as a resynchronization only on a live line whose went_back is set, once the resync count has expired. Otherwise it is dropped.
- The expected number has a 65th bit. After a take of the top number of a session, every later message of that session is behind.

Message model
-------------

model/arb_messages.m has two lines. A parser holds two complete messages, which is the whole buffer of a line. Each run sends one of three feeds, chosen at the start state.

=========  ============================================  ====================================================
run        feed on both lines                            purpose
=========  ============================================  ====================================================
plain      session 0 numbers 0 to 3, session 1 0 and 1   rejoin, flush, gaps, top number, lagging copies
jump       as plain, with one jumped message             a line whose numbers go back once
restart    session 0 numbers 1 to 3, then 0 to 3 again   both lines going back, and the resync that follows
=========  ============================================  ====================================================

The jumped message carries the top number 3 of session 0 in place of its own and is inserted once, on either line, ahead of that line's next message. Session 0 fills a 2-bit number space, so the top value 3 stands for 2^64 - 1 and an expected number of 4 stands for 2^64.

Any step is one of these events:

- a line delivers its next message or loses it, except the last message of a run, the restarted messages and a repeating top number, which are never lost;
- a line's link is lost once and returns, so a line can rejoin ahead of the other line or behind it;
- the arbiter takes, drops, holds, ends a hold, flushes a rejoining head or resynchronizes;
- the resync count expires;
- the rejoin timer expires and makes a rejoining line live.

Interleaving gives every lag and lead between the lines. The model has no clock, so a timeout is an event whose condition stands for its length.

- The gap timer may end a hold only while the other line has nothing queued, which is how a lag longer than GAP_TIMEOUT looks to the arbiter.
- The resync count may expire at any time after the last take, hold end or resync while no live line holds, so RESYNC_TIMEOUT may be shorter or longer than the lag between the lines.
- A rejoining line flushes only with both places full, standing for its space-low flag, and only while the live line has nothing queued, standing for the flush waiting behind the live line's decisions.
- The rejoin timer may expire at any time while a rejoining line holds a head that is ahead. A decision of the live line only restarts it, so RESYNC_TIMEOUT may again be shorter or longer than the lag. The release is early when the live line can still hand over a message from a position before the held head (in its queue or not yet sent), and within the lag otherwise. The model marks the released line until it decides a head, and the mark says which of the two it was. A head that is expected or behind is decided at once here, so the timer does not race it in this model.
- A feed goes on after a restart with more numbers behind the expected one. The model stands for this by sending the last restarted position again and again, into an empty queue, until a restarted number has been forwarded. After a jump whose line was lost (below) it sends the top number 3 the same way, and no line sends the next session until that session has been resynchronized. A rule under which a line can never resynchronize then shows as a stall rather than as the end of a short run.
- In a jump or restart run the count expires only once a line has jumped or restarted. A lone line's resync on lagging copies before that point is checked in the plain runs.

A head that went back is itself decided on the flag as it was before it, because in the RTL its went_back comes a cycle after its class. Its mark moves to went_back when it is decided. A take, hold end or resync clears went_back and the mark of every undecided head, and messages queued behind a head keep their marks. When a line goes down it forgets what it delivered last. In every step in which a line's partner is down or rejoining, the line's went_back is set, whatever the line's own state.

The checks are listed in the table. A head that matches no row of the decision table stops the run with an error. A run is finished only when both feeds are sent and nothing is left to decide, and any other state that no rule can leave is a deadlock. A rejoining line that leads a live line with nothing left to send, after a jump, a restart or a lone line's early resync, is not finished, because the timer releases it.

==================================================================  ==========================================================================
check                                                               statement
==================================================================  ==========================================================================
message forwarded twice                                             no number is forwarded twice unless the count expired while a line still had a forwarded number to send, which is a lag longer than RESYNC_TIMEOUT. In a plain run that line's partner must also have been down or rejoining since the last take, hold end or resync
resynchronization on a line whose numbers did not go back           since the last take, hold end or resync, the resynchronized line has delivered a message below its previous one, or its partner has been down or rejoining
a line that rejoined behind after the restart sends a number twice  a line that was lost after a number from before the restart, and whose first message after it came back is restarted, never resynchronizes on a number already sent unless its partner has been down or rejoining since the last update, whatever its lag
a message delivered by a live line is lost                          a message that a live line delivers at or above the expected number is forwarded before the expected number passes it, in a plain run and in the other runs until the jump or restart
hold ends past a message that a parser holds complete               no hold skips a number that either parser holds
hold ends past numbers that a live line is still to send            only the gap timer of a live line skips a number that the other live line is still to send, so a rejoining head never does. A head released by the rejoin timer within the lag is checked even when the gap timer ends its hold, and only an early release may skip such a number
a rejoining line flushes without space_low                          a flush happens only with the rejoining line's buffer full
sequence number forwarded out of order                              numbers go out in increasing (session, sequence) order, except across a resynchronization
nothing of the session is ahead after its top number                after a take of 3, no head of that session is ahead
a line with messages to decide is not down                          a lost line keeps its state until its queued messages are decided
a rejoining line has a live partner                                 a line is rejoining only while the other line is live
a held message on a live line leaves (liveness)                     from every state a state without a live hold can be reached
a restarted feed is followed (liveness)                             from every state of a restart run a state can be reached in which a restarted number has been forwarded
a jump that only a lost line carried is followed (liveness)         a jumped message ended a hold and its line was lost, with the other line up and before either line sent TOP, and from every later state a resync in that session can be reached
==================================================================  ==========================================================================

Cover statements show that the checker reaches a resync on a line that went back after a jump and after a restart, a resync of the line left after a jump and of a lone line after a restart, a line that rejoins after the restart, a lagging copy of a line left alone sent twice in a plain run, a flush, a rejoining head taken as expected, a live hold ended on a lower rejoining head, the loss of the live line while the rejoining line leads, and a forward of the top number. For the rejoin timer they show a release, a release after a flush, a release beside a live line that has sent everything, an early release and a hold that ends on a released head. A cover that is never reached fails the run.

Pipeline model
--------------

model/arb_pipeline.m has the registers of the arbiter: the head register and class of each line, the expected (session, sequence) with its top bit, the line states, the gap timers, the registered space flag, the room in the copy engine, the gap log busy flag and the resync registers (resync_clear_late, resync_held, update_late, the count reaching its timeout, and per line the previous decided head, the compare result below_previous and went_back). The rejoin timer is kept as rejoin_due and the registered decision of a live line, which restarts the count at the next edge. The model keeps that decision only while a line is rejoining, because the count restarts anyway while no rejoining line has a message. The rule "clock" computes one edge from the current values, as the RTL does.

- The decision takes, then resynchronizes, then drops, and ends a hold or flushes only when both heads are ahead or empty and nothing waits to load.
- The compare forwards a take made in the same cycle. A hold end or a resync leaves the other class empty for one cycle.
- A head is compared with the previous decided head of its line in its first cycle in the head register. below_previous holds the result in the next cycle, in which the head's class is first valid, and went_back follows a cycle later. went_back is also set in the cycle after any cycle in which the other line's state is not live. It is cleared by resync_clear_late unless below_previous is set or the other line is not live in the same cycle. resync_held needs no live hold and no clear in the cycle before, and the expiry also needs no update in the cycle before.
- The previous head of a line is invalid in the cycle after any cycle in which the line is down, so a head loaded after a rejoin is compared with nothing until the line decides one.
- The expected number after 3 is 0 with the top bit set, and the compares give the top bit the weight of the RTL's 33-bit high half.
- The space flag of a line is set when its parser output and its head are both full, and it reaches the flush a cycle later, so the model flushes on a stale flag as the RTL can.
- A second clock rule computes the same edge with the rejoin count reaching RESYNC_TIMEOUT at it. rejoin_due is then set for the next cycle unless the edge restarts the count, and it stays set until a restart. This takes the place of a flag set between edges and is exact for a count of any length, with one cut. The count may reach the timeout only while the rejoining head is classified ahead, or is not yet classified after a flush. A head is classified two cycles after its hand-over, so only a flush lets the count run from an earlier hand-over. A rejoin_due that is already set can still land in a cycle in which the head is classified expected or behind.
- A rejoining line is made live at an edge with rejoin_due set. It counts as released by the timer when it was not also made live by its own take or drop or by the loss of the other line. The release is early when the live line still has a position before the first undecided message of the released line in its head, its parser output or its feed.

Feed events, line_up changes, copy releases, gap log writes and the resync count reaching RESYNC_TIMEOUT are separate rules between edges, so any of them may land in any cycle. Session 0 sends 1 to 3 and session 1 sends 0, with one jumped message in session 0 that carries 3. There is one link loss in all, the gap timer limit is 1 cycle and the copy engine holds one message. These are the smallest sizes at which a take, a hold end on the lower head and an arriving expected message meet in one cycle, and at which a line can go back.

The pipeline model has the checks of the message model at cycle level, with these differences and checks of its own:

- the forwarded-twice check applies only to runs without a jump, and a number may go out twice there only after a resync of a line whose partner was down or rejoining since the last update;
- every registered class equals the class of its head against the current expected number, which is the forwarding check;
- an expected head is taken in the cycle after it is classified whenever the copy engine has room;
- at every resync, since the last update or in its cycle, the line has loaded a head below a head it decided since it was last down, or the other line has been down or rejoining in a cycle after the update. This checks the late clear, the order of set and clear and the forgotten previous head. The check keeps its own record of a decided head since the line was down, so it does not rest on the register it checks;
- a flush happens only with the registered space flag set;
- a head released by the rejoin timer within the lag skips no number that the live line is still to send, whichever rule ends its hold;
- no hold ends in the cycle after a gap, while the gap log starts.

It has no liveness property. A held message that can never leave shows as a state that no rule changes, which rumur reports as a deadlock, and only the clock toggles a flag once every message is decided. A run is finished only when both feeds are sent and nothing is left to decide, as in the message model. Covers show a resync of a lone line in a run without a jump, a resync after a jump on a line whose numbers did not go back while its partner is not live, a lagging copy of a line left alone sent twice, and the five timer covers of the message model.

Results
-------

The figures are from ``make model`` with rumur v2025.02.02 and the verifiers compiled with ``cc -O2 -mcx16``, on the shared 15-thread host at a load average of 15 to 21. The rows before the timer are the models of 93aa7b7, run again in the same way at the start of this change. The earlier run record is runs/model.md.

==================  ==============  ==========  ===========  =========  =======================================
model               version         states      rules fired  wall time  result
==================  ==============  ==========  ===========  =========  =======================================
arb_messages.m      before timer    10,341,550  41,126,211   127.3 s    no error, every cover reached, liveness
arb_messages.m      with timer      12,692,367  50,670,284   160.1 s    no error, every cover reached, liveness
arb_pipeline.m      before timer    49,598,875  200,303,362  99.5 s     no error, every cover reached
arb_pipeline.m      with timer      62,107,667  250,586,588  161.0 s    no error, every cover reached
==================  ==============  ==========  ===========  =========  =======================================

The timer adds 23% to the states of the message model and 25% to those of the pipeline model. About 115 s of the message model's time is its liveness pass, and its open liveness constraints grew from 3.2 to 4.9 million because every release starts a live hold. The pipeline time above is inflated by the load, which rose during the run. The same model without its last two covers, which add no state, took 101.5 s at a load average of 14.

We kept the growth down in two places.

- A first version of the message model's timer could expire on any message of a rejoining line and had 18,392,878 states (241.4 s). A head that is expected or behind is decided at once there, so the timer now needs a head that is ahead, which leaves 12.7 million.
- A first version of the pipeline model let the count reach the timeout in any cycle with a rejoining message. It had 86,516,747 states and took 260.5 s at a load average of 30. The class cut described above brings it to 62.1 million. Also requiring the live line to have nothing in its head or parser output would give 56,396,651 states, but it would lose the races between a release and a live message in flight, so we did not add it.

The 300 s limit of ``make model`` holds only with the verifiers' threads. Built with ``rumur --threads 1``, the message model took 545.3 s and the pipeline model 1,365.9 s, with no error, against 448.5 s and 1,095.5 s before the timer. The liveness pass took about as long on one thread as on fifteen (127 s against 115 s).

Each new check was seen to fail on a copy of a model with one fault planted. The table in runs/model.md gives the faults of the earlier checks and the errors they gave. The faults for the timer are these.

=========================================  =========  ===============================================================================
planted fault                              model      result
=========================================  =========  ===============================================================================
timer rule removed                         messages   deadlock, 533,685 states
timer rule removed                         pipeline   deadlock, 8,294,864 states
every release counted as within the lag    messages   ``hold ends past numbers that a live line is still to send``, 16,539 states
every release counted as within the lag    pipeline   ``hold ends past numbers that a live line is still to send``, 486,225 states
=========================================  =========  ===============================================================================

Without the timer, both models stop on a rejoining line that leads a live line with nothing left to send. In the message model, in a plain run, A was left alone lagging by more than RESYNC_TIMEOUT and resynchronized on (0, 3) after B had sent (1, 1). A was then lost, B became live and sent everything it had, and A came back rejoining with its own (1, 1), which is ahead of the expected 4 and which nothing reaches. The pipeline model stopped in the same way, with A rejoining on (1, 0) after its resync on (0, 3). With every release counted as within the lag, A took 0, B rejoined with 2 and was released while A had still to send 1, and B's 2 ended its hold on the gap timer past A's 1.

What the models leave out
-------------------------

- The data path: buffer release, the copy onto the broadcast bus, the lookup, counters, the gap log contents and the path-clear vector. The unit testbench in sim/unit/arbiter checks them, path_clear around a rejoin included.
- Real timer values and thresholds. The gap timer is 1 cycle instead of 20, the resync count and the rejoin count are events, and the space flag is a full buffer of two places, so the models check orderings, not durations, and not the flush thresholds derived under Buffers in the specification. The 24-bit rejoin count, its saturation and the bound of RESYNC_TIMEOUT + GAP_TIMEOUT + 3 cycles on a released head are not modelled.
- The argument that makes a release one within the lag. Both models judge each release by the state in which it happens, and check that a release within the lag skips nothing that the live line still delivers. They do not check the specification's claim that a RESYNC_TIMEOUT above the largest lag, with no held head flushed, gives only such releases, because that rests on durations. A release after a flush is explored and judged by the same state test.
- The link between the two counts. The RTL compares both with one RESYNC_TIMEOUT, so a lag that makes one of them early makes both early. The models let each expire on its own, which allows more than the RTL.
- In the message model, a release that races a head classified expected or behind. The pipeline model has these races once rejoin_due is set, but its count reaches the timeout before a head is classified only after a flush, so a RESYNC_TIMEOUT of one or two cycles is not modelled.
- More than two sessions, more than one jumped message, and a feed that restarts more than once. The pipeline model has no restart run, and its jump runs have no check against duplicates, which the message model makes.
- Liveness in the pipeline model. A jump whose line is lost is shown there by a cover, not by a property that fails on a stall.
- In the message model, a jump or restart run together with a lone line's resync before the jump or restart, because the count cannot expire before it. Lone resyncs are checked in the plain runs.
- The cycle in which the mark follows a line state. The message model sets went_back in the step in which the partner goes down or rejoins, and the RTL sets it a cycle later, so a behind head decided in that cycle is dropped in the RTL and may be resynchronized in the message model. The pipeline model has the exact cycle.
- Registers that the RTL keeps only for timing. The down flag, hold_free, hold_room, the input stage (which rejoin_waiting also reads), the inverted head_empty, the compare halves and the copy engine's ready flags each hold a function of other registers, which the model computes in its clock rule. The per-line pops of the RTL equal the model's single decision only because at most one class bit is set on a line and none on an empty head. The model captures the previous head when it is decided, a cycle before the RTL, which is the same because no head is compared in that cycle.

Findings
--------

Both models pass on the rules of the RTL of ca53cdf. No release within the lag skipped a message that the live line still delivered, in any run of either model, and no other check failed with the timer. Before the timer, a rejoining line that leads a live line with nothing left to send was a state that the models had to accept as finished (see the planted faults above). The rules of 288e159 mend the two weaknesses that the models of e98bab7 left.

- A jump or restart that only a lost line carried is resynchronized on the other line. With the lone-line mark removed, the message model stalls in both runs. After a restart, a line that had decided no head before it, and a line that came back after it, deliver restarted numbers behind the old expected number and neither is marked. After a jump that ended a hold, the line that carried it is lost and the true numbers of the other line stay behind the jumped number.
- A line that rejoins behind after a restart does not count as going back. With the previous head kept while the line is down, the message model resynchronizes the rejoined line on a restarted number that the other line had sent, while the other line stays live.

The models also show three properties of these rules that the RTL shares. None of them is a case of the unit or top-level testbench on this commit.

- A line is marked whenever its partner is down or rejoining, whatever its own state, so a line that was down beside a lost partner keeps its mark into its rejoin. B took 0 and 1 and was lost, B came back live while A was still down, and A rejoined behind B with 0 and 1. A dropped 0 and became live, the count expired, and A resynchronized on 1, which went out a second time while B was live. The specification names a line left alone when the leading line is lost, and both lines after a restart, as the cases that need RESYNC_TIMEOUT above the lag. This is a third case, a line that rejoins behind after both lines were down, and the same requirement covers it because the count expires only after a lag longer than RESYNC_TIMEOUT. Only the previous head is forgotten while a line is down, so a mark that a line set on its own numbers before it was lost also stands after it comes back, until the next clear.
- A lone line that lags by more than RESYNC_TIMEOUT can resynchronize into an older session or onto a skipped number. In the message model, A resynchronized on (0, 3) after (1, 1) had gone out. In the pipeline model, B resynchronized on a number that a gap had skipped and then sent the number that ended the hold a second time.
- No rule that needs the count to expire can send a copy twice when the lag is within the count, because a resync on a copy needs the count to expire after the copy's number went out. The kept previous head therefore shows its fault only with a lag above RESYNC_TIMEOUT, and the rejoin check is written for any lag, with the partner live since the last update.

Decisions
---------

The specification leaves these points open, and the models and the RTL follow them.

- Takes, resynchronizations and drops go before hold ends and flushes. A hold ends, and a rejoining head is flushed, only when each head is ahead or empty and no descriptor is waiting to load. An expected message that arrives as the timer runs out is therefore taken, not skipped.
- When both heads are ahead, the lower one in (session, sequence) order is taken, whether the hold ended on the timer, on the other head, because the other head is a rejoining head, or because the other line went down.
- A flush waits while a hold on the live line is due to end. Otherwise a blocked hold end could let the flush drop the lower head.
- The gap timer runs from the first cycle a head is classified ahead on a live line and is not restarted when the other line fills numbers below it. A held message therefore waits at most GAP_TIMEOUT, as the latency budget assumes.
- A line that is down and receives a message from its parser (the parser may finish one after line_up falls) leaves the down state at once, as rejoining if the other line is live and as live otherwise.
- A line is marked in every cycle in which the other line is down or rejoining, whatever its own state, and the mark stands until the next clear after the other line is live again. A drop that ends a rejoin does not clear it.
- The resync count restarts on every take, hold end and resync and on every cycle of a live hold, and went_back is cleared with it a cycle late. A head that went back is compared in the cycle after its load, so it is itself dropped, and the resync falls on the next behind message of its line. A head loaded in the cycle of a take keeps its mark, because it came after that take was decided.

Replay cases
------------

Each counterexample and each planted fault that the first models caught is a case for the top-level testbench. Times are core cycles from the first message shown, at the arbiter's descriptor inputs. GAP_TIMEOUT is 20.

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

The mended weaknesses and the findings above are not yet cases of the unit testbench or of the top-level testbench. Neither is the rejoin timer: a release beside a live line that is up but silent, the deadlock that the models show without the timer, and an early release are cases still to be written.
