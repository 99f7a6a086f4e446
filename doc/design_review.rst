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
R7    Line A loses a packet while B lags by 5 us. A's       serious   The gap timeout is capped at 30 core cycles           open
      next messages are held until B's copies arrive,                  (300 ns), derived from the 1 us limit in the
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
R10   A released 4 KB hold meets a 5.8 KB ring peak, and    minor     Moot after R7. A released hold is now at most 38      open
      with arrivals during the release the peak is about               bytes (300 ns of line rate), and the specification
      7.0 KB.                                                          derives the ring margin in section Buffers.
R11   A RX FIFO word of 32 data bits, 4 byte valids,        minor     36-bit words with a 2-bit byte count, and the frame   open
      start and end is 38 bits, wider than a 512 x 36                  status in a word after the last.
      block RAM.
R12   ecppll picks a 625 MHz VCO and gives 104.2 MHz for    minor     PLL parameters set by hand, VCO 500 MHz.              open
      the core.
====  ====================================================  ========  ====================================================  ====

The reviewers checked these and found them sound: the rate arithmetic, the bank pin counts and clock pins against the package database, 15 of 16 global clocks, the PLL division, the one-cycle slot write and the make-before-break move, the block RAM count, and the QSPI read time against the dummy cycles.

Second review
-------------

Findings of the second review of the plan are added here in the same form.

Store-and-forward change
------------------------

The change from cut-through to store-and-forward alters the architecture, so it gets the same review. Its findings are added here in the same form.
