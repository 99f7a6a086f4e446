Arbitration models
==================

The A/B arbitration is checked by two Murphi models in model/, run with rumur by ``make model``. The message model follows the arbitration rules on whole messages. The pipeline model follows rtl/arb/mdf_arbiter.sv register by register, one rule firing per core clock edge. For the resynchronization rule both follow the RTL (section HOLD TIMERS and the decision terms resync_now, resync_ok and drop_ok).

The models check these rules of the arbiter.

- A rejoining line holds a head that is ahead with no timer, until the expected number reaches it. It flushes a held head only while its parser's space-low flag is set, one head per decision, and only when no take, resync or drop is due. A hold on the live line ends at once while the rejoining head is ahead, and the lower head is taken. If the live line is lost, the rejoining line becomes live and its hold ends at once.
- Each line keeps its previous decided head. A head below it sets the line's went_back flag, which the next take, hold end, resync or live hold clears a cycle late. A behind message is taken as a resynchronization only on a live line whose went_back is set, once the resync count has expired. Otherwise it is dropped.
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

- a line delivers its next message or loses it, except the last message of a run and the restarted messages, which are never lost;
- a line's link is lost once and returns, so a line can rejoin ahead of the other line or behind it;
- the arbiter takes, drops, holds, ends a hold, flushes a rejoining head or resynchronizes;
- the resync count expires.

Interleaving gives every lag and lead between the lines. The model has no clock, so a timeout is an event whose condition stands for its length.

- The gap timer may end a hold only while the other line has nothing queued, which is how a lag longer than GAP_TIMEOUT looks to the arbiter.
- The resync count may expire at any time after the last take, hold end or resync while no live line holds, so RESYNC_TIMEOUT may be shorter or longer than the lag between the lines.
- A rejoining line flushes only with both places full, standing for its space-low flag, and only while the live line has nothing queued, standing for the flush waiting behind the live line's decisions.
- In a restart run the last message waits until the count has expired, which stands for a feed that goes on past RESYNC_TIMEOUT.

A head that went back is itself decided on the flag as it was before it, because in the RTL its went_back comes a cycle after its class. Its mark moves to went_back when it is decided. A take, hold end or resync clears went_back and the mark of every undecided head, and messages queued behind a head keep their marks.

The checks are listed in the table. A head that matches no row of the decision table stops the run with an error, and any state other than the finished one that no rule can leave is a deadlock.

===============================================================  ==========================================================================
check                                                            statement
===============================================================  ==========================================================================
message forwarded twice                                          no number is forwarded twice, whatever RESYNC_TIMEOUT, except in a jump or restart run where the count expired while a line still had a forwarded number to send
resynchronization on a line whose numbers did not go back        the resynchronized line has delivered a message below its previous one since the last take, hold end or resync
a message delivered by a live line is lost                       a message that a live line delivers at or above the expected number is forwarded before the expected number passes it, in a plain run and in the other runs until the jump or restart
hold ends past a message that a parser holds complete            no hold skips a number that either parser holds
hold ends past numbers that a live line is still to send         only the gap timer of a live line skips a number that the other live line is still to send, so a rejoining head never does
a rejoining line flushes without space_low                       a flush happens only with the rejoining line's buffer full
sequence number forwarded out of order                           numbers go out in increasing (session, sequence) order, except across a resynchronization
nothing of the session is ahead after its top number             after a take of 3, no head of that session is ahead
a line with messages to decide is not down                       a lost line keeps its state until its queued messages are decided
a rejoining line has a live partner                              a line is rejoining only while the other line is live
a held message on a live line leaves (liveness)                  from every state a state without a live hold can be reached
a restarted feed is followed (liveness)                          from every state of a restart run a state can be reached in which a restarted number has been forwarded, unless a line was lost after the restart
===============================================================  ==========================================================================

Cover statements show that the checker reaches a resync after a jump and after a restart, a flush, a rejoining head taken as expected, a live hold ended on a lower rejoining head, the loss of the live line while the rejoining line leads, and a forward of the top number. A cover that is never reached fails the run.

Pipeline model
--------------

model/arb_pipeline.m has the registers of the arbiter: the head register and class of each line, the expected (session, sequence) with its top bit, the line states, the gap timers, the registered space flag, the room in the copy engine, the gap log busy flag and the resync registers (resync_clear_late, resync_held, update_late, the count reaching its timeout, and per line the previous decided head, the compare result below_previous and went_back). The rule "clock" computes one edge from the current values, as the RTL does.

- The decision takes, then resynchronizes, then drops, and ends a hold or flushes only when both heads are ahead or empty and nothing waits to load.
- The compare forwards a take made in the same cycle. A hold end or a resync leaves the other class empty for one cycle.
- A head is compared with the previous decided head of its line in its first cycle in the head register. below_previous holds the result in the next cycle, in which the head's class is first valid, and went_back follows a cycle later. went_back is cleared by resync_clear_late unless below_previous is set in the same cycle. resync_held needs no live hold and no clear in the cycle before, and the expiry also needs no update in the cycle before.
- The expected number after 3 is 0 with the top bit set, and the compares give the top bit the weight of the RTL's 33-bit high half.
- The space flag of a line is set when its parser output and its head are both full, and it reaches the flush a cycle later, so the model flushes on a stale flag as the RTL can.

Feed events, line_up changes, copy releases, gap log writes and the count reaching RESYNC_TIMEOUT are separate rules between edges, so any of them may land in any cycle. Session 0 sends 1 to 3 and session 1 sends 0, with one jumped message in session 0 that carries 3. There is one link loss in all, the gap timer limit is 1 cycle and the copy engine holds one message. These are the smallest sizes at which a take, a hold end on the lower head and an arriving expected message meet in one cycle, and at which a line can go back.

The pipeline model has the checks of the message model at cycle level, with the forwarded-twice check applied only to runs without a jump, and these of its own:

- every registered class equals the class of its head against the current expected number, which is the forwarding check;
- an expected head is taken in the cycle after it is classified whenever the copy engine has room;
- at every resync the line has loaded a head below its previous decided head since the last update, or in the cycle of that update, which checks the late clear and the order of set and clear;
- a flush happens only with the registered space flag set;
- no hold ends in the cycle after a gap, while the gap log starts.

It has no liveness property. A held message that can never leave shows as a state that no rule changes, which rumur reports as a deadlock, and only the clock toggles a flag once every message is decided.

Results
-------

The figures are from ``make model`` on commit e98bab7, with rumur v2025.02.02 and the verifiers compiled with ``cc -O2 -mcx16``, on the shared 15-thread host. The run record is runs/model.md. On one thread the two models of 13dd205, which differ only in comments, took 54.0 s and 36.1 s.

==================  ==========  ===========  =========  ======================================
model               states      rules fired  wall time  result
==================  ==========  ===========  =========  ======================================
arb_messages.m      5,554,511   23,210,210   49.9 s     no error, every cover reached, liveness
arb_pipeline.m      18,378,104  76,332,536   27.5 s     no error, every cover reached
==================  ==========  ===========  =========  ======================================

Each new check was seen to fail on a copy of a model with one fault planted. The table in runs/model.md gives the faults and the errors they gave.

What the models leave out
-------------------------

- The data path: buffer release, the copy onto the broadcast bus, the lookup, counters, the gap log contents and the path-clear vector. The unit testbench in sim/unit/arbiter checks them, path_clear around a rejoin included.
- Real timer values and thresholds. The gap timer is 1 cycle instead of 20, the resync count is an event, and the space flag is a full buffer of two places, so the models check orderings, not durations, and not the flush thresholds derived under Buffers in the specification.
- More than two sessions, more than one jumped message, and a feed that restarts more than once. The pipeline model has no restart run, and its jump runs have no check against duplicates, which the message model makes.
- Liveness in the pipeline model, and liveness of a restart run in which a line is lost after the restart. Such a line can come back as rejoining and drop its last messages, and a finite run then ends short of the message that a feed that goes on would resynchronize.
- Registers that the RTL keeps only for timing. The down flag, hold_free, hold_room, the input stage, the inverted head_empty, the compare halves and the copy engine's ready flags each hold a function of other registers, which the model computes in its clock rule. The per-line pops of the RTL equal the model's single decision only because at most one class bit is set on a line and none on an empty head. The model captures the previous head when it is decided, a cycle before the RTL, which is the same because no head is compared in that cycle.

Findings
--------

Both models pass. Two weaknesses of the went-back rule remain, and the arbiter RTL shows both in its unit testbench (runs/model.md).

- A line that lags by more than RESYNC_TIMEOUT across a restart or a jump sends numbers twice. Both lines restarted session 1 from 0 after 3, with B 200 cycles behind A and RESYNC_TIMEOUT 30. A resynchronized on its 1, and B resynchronized on its own restarted 1 when it reached it, so 1, 2 and 3 of the restarted feed went out twice (two resyncs). The message model finds the same with the forwarded-twice exception removed. With a plain feed no lag sends a number twice.
- A line that has decided no head since the core reset has no previous head, so it cannot arm went_back. A delivered 1, 2 and 3, restarted at 0 and was lost before the count expired. B, silent until then, delivered 2 to 7 of the restarted feed. 2 and 3 were dropped as duplicates with no gap and no resync, and the output went on from 4, the old expected number. With a restart from a large number the output stops until the restarted numbers reach it.

Decisions
---------

The specification leaves these points open, and the models and the RTL follow them.

- Takes, resynchronizations and drops go before hold ends and flushes. A hold ends, and a rejoining head is flushed, only when each head is ahead or empty and no descriptor is waiting to load. An expected message that arrives as the timer runs out is therefore taken, not skipped.
- When both heads are ahead, the lower one in (session, sequence) order is taken, whether the hold ended on the timer, on the other head, because the other head is a rejoining head, or because the other line went down.
- A flush waits while a hold on the live line is due to end. Otherwise a blocked hold end could let the flush drop the lower head.
- The gap timer runs from the first cycle a head is classified ahead on a live line and is not restarted when the other line fills numbers below it. A held message therefore waits at most GAP_TIMEOUT, as the latency budget assumes.
- A line that is down and receives a message from its parser (the parser may finish one after line_up falls) leaves the down state at once, as rejoining if the other line is live and as live otherwise.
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

The two weaknesses under Findings are not yet cases of the unit testbench or of the top-level testbench.
