Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was shown with a concrete failing case, and the fix is part of the specification. A test is named once the testbench covers the case, and "open" means that it does not yet.

The unit now moves messages store-and-forward at message granularity, where the plan moved them cut-through. The fix column gives each finding's state after that change.

First review
------------

====  ====================================================  ========  ====================================================  ====
id    failing case                                          severity  fix or reason for none                                test
====  ====================================================  ========  ====================================================  ====
R1    The BMC writes one word and raises CS_N half an       serious   CS_N clears only the bit counter and shift            open
      SCLK period after the last edge. A slave reset on                register. The toggles and held words are reset by
      CS_N clears the held word before the core reads it,              sys_rst alone, and the core loads its last-seen
      and the request toggle returning to 0 reads as a                 request from the synchronized toggle when it leaves
      second request. A core reset alone does the same                 reset.
      from the other side.
R2    The SCLK domain is released synchronously, so the     serious   The SCLK domain leaves reset asynchronously.          open
      first two edges of the first transfer after a reset
      are spent leaving reset and the command is lost.
R3    Port 3's open frame holds numbers 100 and 101, 102    serious   A drop closes the open frame, and the next message    open
      is dropped for ring space and 103 joins the frame.               taken opens a new frame with its own number.
      The header says first 100, count 3, so the
      subscriber takes 103 for 102.
R4    A bit error in a message on line A is forwarded       serious   Every message carries a CRC-16. A copy is handed to   open
      before the frame's FCS fails, and B's good copy is               the arbiter only after its CRC has passed, so a
      dropped as a duplicate.                                          failing copy never reaches it and the other line's
                                                                       copy is taken. A bad FCS is counted only.
R5    With line B down, a bit error sets bit 40 of a        serious   The packet header carries a CRC-16 that is checked    open
      packet's first sequence number. The arbiter jumps                before its number is used. When every live line has
      ahead by 2^40 and drops every real message as a                  delivered only duplicates for RESYNC_TIMEOUT, the
      duplicate for about 62 hours.                                    arbiter resynchronizes and counts it.
R6    Both lines roll from session 7 at sequence            serious   The expected value is (session, sequence). A higher   open
      48,000,001 to session 8 at 1, and every new message              verified session reloads it, and a lower one is
      is below the expected number.                                    stale.
R7    Line A loses a packet while B lags by 5 us. A's       serious   The gap timeout is capped at 20 core cycles           open
      next messages are held until B's copies arrive,                  (200 ns), derived from the 1 us limit in the
      about 4.4 us, and a frame they complete misses the               specification, section Latency. A lagging line
      1 us limit.                                                      fills a gap only within the cap.
R8    Lines aligned, A carries a 256-byte message that      serious   There is no stall switchover any more. A copy is      open
      completes a frame and A's RXC stops just before its              taken only when it is complete, so a stalled copy
      last byte. B's copy is replayed only after A is                  never reaches the arbiter and B's copy is taken as
      declared down, 1,110 ns after B's last byte.                     soon as it is complete. Messages stay limited to
                                                                       128 bytes because the copy of a held 128-byte
                                                                       message takes 320 ns of the budget.
R9    A port with a message limit of 1 takes every          serious   A missing header slot or descriptor entry is a drop   open
      symbol at full rate. All 32 header slots are in use              condition, checked at the message's first word.
      after about 42 messages while the ring is nearly
      empty, and frame 33 has nowhere to go.
R10   A released 4 KB hold meets a 5.8 KB ring peak, and    minor     Moot after R7. A released hold is now at most 25      open
      with arrivals during the release the peak is about               bytes (200 ns of line rate), and the specification
      7.0 KB.                                                          derives the ring margin in section Buffers.
R11   A RX FIFO word of 32 data bits, 4 byte valids,        minor     36-bit words with a 2-bit byte count, and the frame   open
      start and end is 38 bits, wider than a 512 x 36                  status in a word after the last.
      block RAM.
R12   ecppll picks a 625 MHz VCO and gives 104.2 MHz for    minor     PLL parameters set by hand, VCO 500 MHz.              open
      the core.
====  ====================================================  ========  ====================================================  ====

The review checked these and found them sound: the rate arithmetic, the bank pin counts and clock pins against the package database, 15 of 16 global clocks, the PLL division, the one-cycle slot write and the make-before-break move, the block RAM count, and the QSPI read time against the dummy cycles.

Second review
-------------

A second reading of the plan against the requirements gave three more cases.

====  ====================================================  ========  ====================================================  ========================
id    failing case                                          severity  fix or reason for none                                test
====  ====================================================  ========  ====================================================  ========================
P1    B lags A by 400 ns. A bit error turns message 10's    serious   After a message CRC or length error the parser        open
      length from 24 into 56. A's parser reads 10 and 11              discards the rest of that packet on that line, so
      as one message, fails its CRC, and then numbers                 the other line's copies are taken. No message is
      message 12 as 11. B's real 11 becomes a duplicate               renumbered.
      and the packet's last message is sent twice.
P2    Both feeds at line rate, B 3 us behind A. A's clock   serious   A line that comes up while the other is live is       open
      fails and returns at a frame boundary. A's messages             rejoining. Its messages ahead of the expected number
      are ahead of the expected number, the gap timeout               wait at most the gap timeout and are then flushed,
      expires and about nine of B's messages are dropped              never declared a gap, so B's messages are all taken
      as duplicates.                                                  at their normal latency.
P3    The PLL loses lock with a BMC write pending. The      serious   On leaving core reset the acknowledge toggle is set   open
      acknowledge toggle is reset by sys_rst only, the                equal to the synchronized request. A pending read
      core loads last-seen from the request and never                 returns 0xDEADBEEF, a pending write is not carried
      acknowledges, so the slave stays busy until a system            out, and HOST_ERROR bit 1 is set so the BMC repeats
      reset.                                                          the access.
====  ====================================================  ========  ====================================================  ========================

Store-and-forward change
------------------------

The change from cut-through to store-and-forward was reviewed in the same way, from the requirements, the plan and a note of the change. The budgets were recomputed and these faults were found.

====  ====================================================  ========  ====================================================  ========================
id    failing case                                          severity  fix or reason for none                                test
====  ====================================================  ========  ====================================================  ========================
S1    A loses message N, the last of a packet, and B lags   serious   The repack decides at a message's first beat whether  open
      by about 2 us. A's held N+1 (128 bytes, completing a            it completes its frame, and the frame starts there,
      frame) waits for B's N, then for N's lookup and                 with the UDP checksum finished from a message sum
      copy, then for its own copy. Its frame starts 1,278             that the parser computes. A completing message's own
      ns after its last byte.                                         copy no longer counts.
S2    B rejoins 2 us ahead of A. B's first message is held  serious   A rejoining line's held message waits at most the     open
      with no timer until A delivers the message before               gap timeout and is then flushed, so A's copies are
      it, so it leaves 2.3 us late, and up to 10.7 us with            taken at their normal latency. The rejoin timeout is
      the rejoin timeout.                                             removed.
S3    A's clock stops after its last 128-byte message has   serious   The message buffer and descriptor queue are not       open
      been decided. The line reset would cut the copy in              cleared by a line reset. A line counts as down only
      progress, and the bus has no abort any more.                    after its remaining messages are decided.
S4    B rejoins 2 us ahead of A on the first packet of a    serious   A higher session is ahead like a higher sequence      open
      new session. The higher session reloads the expected            number and is held by the same rules.
      number and A's last ten messages of the old session
      are dropped as stale.
S5    The latency table left out the buffer read and the    minor     The latency budget is restated with every stage.      open
      bus stages, so a held 128-byte message had no
      margin.
S6    A rejoining line counts as not live, so a hold on     minor     A hold ends at once only when the other line is       open
      the live line ends at once, and a rejoining head is             down, and a rejoining head counts in the lower-head
      left out of the lower-head rule.                                rule.
S7    One packet with a bad message 3 on A and a bad        minor     None. Two errors in one packet on both lines are      none
      message 7 on B loses messages 7 to 59 from both                 rare enough at gigabit bit error rates, and the gap
      lines.                                                          is counted and logged.
S8    A rejoin timeout above 15.4 us overflows the message  minor     Moot after S2, since a rejoining line holds a         open
      buffer, and the descriptor queue is not budgeted.               message for at most the gap timeout.
====  ====================================================  ========  ====================================================  ========================

The review found these sound: the engine load at full rate (80% at worst with no overlap of lookup and copy), the normal latency, a burst behind a released hold, a line rejoining behind the live one, the lower-head rule, resynchronization, a flipped length bit, and the clock crossings.
