Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was shown with a concrete failing case, and the fix is part of the specification. The last column names the testbench cases (tests/cases) and runs that cover each finding.

The unit now moves messages store-and-forward at message granularity, where the plan moved them cut-through. The fix column gives each finding's state after that change.

First review
------------

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
R1    The BMC writes one word and raises CS_N half    serious   CS_N clears only the bit counter and shift      r1_qspi_writes,
      an SCLK period after the last edge. A slave               register. The toggles and held words are reset  c_pending_host_reset, unit
      reset on CS_N clears the held word before the             by sys_rst alone, and the core loads its        host bench
      core reads it, and the request toggle                     last-seen request from the synchronized toggle
      returning to 0 reads as a second request. A               when it leaves reset.
      core reset alone does the same from the other
      side.
R2    The SCLK domain is released synchronously, so   serious   The SCLK domain leaves reset asynchronously.    r2_first_access,
      the first two edges of the first transfer                                                                 r2_reset_boundary
      after a reset are spent leaving reset and the
      command is lost.
R3    Port 3's open frame holds numbers 100 and 101,  serious   A drop closes the open frame, and the next      r3_ring_full, r3_link_flap
      102 is dropped for ring space and 103 joins               message taken opens a new frame with its own
      the frame. The header says first 100, count 3,            number.
      so the subscriber takes 103 for 102.
R4    A bit error in a message on line A is           serious   Every message carries a CRC-16. A copy is       r4_leading_errors
      forwarded before the frame's FCS fails, and               handed to the arbiter only after its CRC has
      B's good copy is dropped as a duplicate.                  passed, so a failing copy never reaches it and
                                                                the other line's copy is taken. A bad FCS is
                                                                counted only.
R5    With line B down, a bit error sets bit 40 of a  serious   The packet header carries a CRC-16 that is      r5_header_seq,
      packet's first sequence number. The arbiter               checked before its number is used. When every   r5_jump_line_b_down,
      jumps ahead by 2^40 and drops every real                  live line has delivered only duplicates for     m9_jump_saturated
      message as a duplicate for about 62 hours.                RESYNC_TIMEOUT, the arbiter resynchronizes and
                                                                counts it.
R6    Both lines roll from session 7 at sequence      serious   The expected value is (session, sequence). A    r6_rollover_skew,
      48,000,001 to session 8 at 1, and every new               higher verified session reloads it, and a       r6_rollover_latency,
      message is below the expected number.                     lower one is stale.                             m3_rollover_tail_lost
R7    Line A loses a packet while B lags by 5 us.     serious   The gap timeout is capped at 20 core cycles     r7_gap_lag_below,
      A's next messages are held until B's copies               (200 ns), derived from the 1 us limit in the    r7_gap_lag_above,
      arrive, about 4.4 us, and a frame they                    specification, section Latency. A lagging line  s1_filler_copy
      complete misses the 1 us limit.                           fills a gap only within the cap.
R8    Lines aligned, A carries a 256-byte message     serious   There is no stall switchover any more. A copy   r8_rxc_stop
      that completes a frame and A's RXC stops just             is taken only when it is complete, so a
      before its last byte. B's copy is replayed                stalled copy never reaches the arbiter and B's
      only after A is declared down, 1,110 ns after             copy is taken as soon as it is complete.
      B's last byte.                                            Messages stay limited to 128 bytes because the
                                                                copy of a held 128-byte message takes 320 ns
                                                                of the budget.
R9    A port with a message limit of 1 takes every    serious   A missing header slot or descriptor entry is a  r9_max_messages_1
      symbol at full rate. All 32 header slots are              drop condition, checked at the message's first
      in use after about 42 messages while the ring             word.
      is nearly empty, and frame 33 has nowhere to
      go.
R10   A released 4 KB hold meets a 5.8 KB ring peak,  minor     Moot after R7. A released hold is now at most   full_mixed_every_port shows no
      and with arrivals during the release the peak             25 bytes (200 ns of line rate), and the         ring drops; ring occupancy is
      is about 7.0 KB.                                          specification derives the ring margin in        not reported
                                                                section Buffers.
R11   A RX FIFO word of 32 data bits, 4 byte valids,  minor     36-bit words with a 2-bit byte count, and the   synthesis report, one DP16KD
      start and end is 38 bits, wider than a 512 x              frame status in a word after the last.          per RX FIFO
      36 block RAM.                                                                                             (runs/ooc_rx_mac.md)
R12   ecppll picks a 625 MHz VCO and gives 104.2 MHz  minor     PLL parameters set by hand, VCO 500 MHz.        place and route clock report
      for the core.                                                                                             (runs/pnr_first_full.md), unit
                                                                                                                clock bench
====  ==============================================  ========  ==============================================  ==============================

The review checked these and found them sound: the rate arithmetic, the bank pin counts and clock pins against the package database, 15 of 16 global clocks, the PLL division, the one-cycle slot write and the make-before-break move, the block RAM count, and the QSPI read time against the dummy cycles.

Second review
-------------

A second reading of the plan against the requirements gave three more cases.

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
P1    B lags A by 400 ns. A bit error turns message   serious   After a message CRC or length error the parser  a_length_flip
      10's length from 24 into 56. A's parser reads             discards the rest of that packet on that line,
      10 and 11 as one message, fails its CRC, and              so the other line's copies are taken. No
      then numbers message 12 as 11. B's real 11                message is renumbered.
      becomes a duplicate and the packet's last
      message is sent twice.
P2    Both feeds at line rate, B 3 us behind A. A's   serious   A line that comes up while the other is live    b_clock_fail_rejoin,
      clock fails and returns at a frame boundary.              is rejoining. Its messages ahead of the         m1_rejoining_fill
      A's messages are ahead of the expected number,            expected number wait at most the gap timeout
      the gap timeout expires and about nine of B's             and are then flushed, never declared a gap, so
      messages are dropped as duplicates.                       B's messages are all taken at their normal
                                                                latency.
P3    The PLL loses lock with a BMC write pending.    serious   On leaving core reset the acknowledge toggle    c_pending_read_pll,
      The acknowledge toggle is reset by sys_rst                is set equal to the synchronized request. A     c_pending_write_pll, unit host
      only, the core loads last-seen from the                   pending read returns 0xDEADBEEF, a pending      bench
      request and never acknowledges, so the slave              write is not carried out, and HOST_ERROR bit 1
      stays busy until a system reset.                          is set so the BMC repeats the access.
====  ==============================================  ========  ==============================================  ==============================

Store-and-forward change
------------------------

The change from cut-through to store-and-forward was reviewed in the same way, from the requirements, the plan and a note of the change. The budgets were recomputed and these faults were found.

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
S1    A loses message N, the last of a packet, and B  serious   The repack decides at a message's first beat    s1_filler_copy
      lags by about 2 us. A's held N+1 (128 bytes,              whether it completes its frame, and the frame
      completing a frame) waits for B's N, then for             starts there, with the UDP checksum finished
      N's lookup and copy, then for its own copy.               from a message sum that the parser computes. A
      Its frame starts 1,278 ns after its last byte.            completing message's own copy no longer
                                                                counts.
S2    B rejoins 2 us ahead of A. B's first message    serious   A rejoining line's held message waits at most   b_clock_fail_rejoin,
      is held with no timer until A delivers the                the gap timeout and is then flushed, so A's     m1_rejoining_fill
      message before it, so it leaves 2.3 us late,              copies are taken at their normal latency. The
      and up to 10.7 us with the rejoin timeout.                rejoin timeout is removed.
S3    A's clock stops after its last 128-byte         serious   The message buffer and descriptor queue are     m2_line_lost_queued,
      message has been decided. The line reset would            not cleared by a line reset. A line counts as   r8_rxc_stop
      cut the copy in progress, and the bus has no              down only after its remaining messages are
      abort any more.                                           decided.
S4    B rejoins 2 us ahead of A on the first packet   serious   A higher session is ahead like a higher         r6_rollover_skew,
      of a new session. The higher session reloads              sequence number and is held by the same rules.  m3_rollover_tail_lost
      the expected number and A's last ten messages
      of the old session are dropped as stale.
S5    The latency table left out the buffer read and  minor     The latency budget is restated with every       s1_filler_copy
      the bus stages, so a held 128-byte message had            stage.
      no margin.
S6    A rejoining line counts as not live, so a hold  minor     A hold ends at once only when the other line    m1_rejoining_fill,
      on the live line ends at once, and a rejoining            is down, and a rejoining head counts in the     m7_lower_head
      head is left out of the lower-head rule.                  lower-head rule.
S7    One packet with a bad message 3 on A and a bad  minor     None. Two errors in one packet on both lines    none
      message 7 on B loses messages 7 to 59 from                are rare enough at gigabit bit error rates,
      both lines.                                               and the gap is counted and logged.
S8    A rejoin timeout above 15.4 us overflows the    minor     Moot after S2, since a rejoining line holds a   none, moot
      message buffer, and the descriptor queue is               message for at most the gap timeout.
      not budgeted.
====  ==============================================  ========  ==============================================  ==============================

The review found these sound: the engine load at full rate (80% at worst with no overlap of lookup and copy), the normal latency, a burst behind a released hold, a line rejoining behind the live one, the lower-head rule, resynchronization, a flipped length bit, and the clock crossings.

Timing closure changes
----------------------

The changes made to close the core clock and the I/O budgets (the landing register of each port, which adds a cycle to the message path, the registered settings of each port, the two-step host decode, the reset copies set by their own synchronizer, the link monitor outputs registered in each reading unit, FLUSH_TIMEOUT at 1,400 cycles, the host-set feed receive delay and the RX MAC's status word for a frame without SFD) were reviewed from the requirements, the plan, the documents and the RTL, by working concrete cases through them.

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
C1    A port takes every message at full rate. The    serious   Fixed. Every APPLY builds a new template in a   full_apply_session_restart,
      BMC writes SESSION 8 over 7 and APPLY with the            free one of 35 areas of the header RAM, and     apply_queue_full,
      port's restart bit. The restart and the limits            the port then switches header, limits and       apply_destination,
      take effect two cycles later, the new header              restart in one cycle and closes its open        apply_two_ports,
      only when the template has been rebuilt (35               frame, within 200 core cycles of the write      apply_restart_global,
      cycles at least, up to about 390 us with 32               whatever the queue holds (specification,        apply_slots_every_port,
      full frames queued). The subscriber sees                  APPLY boundary). Frames keep their area until   repack unit bench
      session 7 numbered from 1, then session 8.                they are read.                                  (APPLY every 40 cycles)
C2    The worst held case of 968 ns leaves out the    minor     The specification adds up to 8 ns for the next  s1_filler_copy
      wait for the next tx_clk edge, which the run              tx_clk edge, 976 ns, 24 ns inside the limit.
      records show can add 8 ns.
C3    A 24-byte message decided just after a          minor     The specification states the case, 546 ns, and  full_table_line_rate
      128-byte copy has started waits up to 128 ns              the 532 ns measured without a hold.
      for the bus, so 418 ns is not the worst case
      without a hold.
C4    PLL lock loss with core_clk still running       minor     Fixed. The PHY reset outputs                    phy_reset_lock_loss,
      drives every PHY reset low through the                    come from ref_clk flops, held from              phy_reset_groups, the
      synchronous PHY reset flop, and MDIO settings             configuration, during sys_rst and for 2^18      testbench's PHY reset rule,
      of the PHYs are lost. Before the first core               ref_clk cycles (10.49 ms) after it, and         four-state run
      edge after configuration the PHYs are not                 otherwise set by PHY_RESET. No lock loss or
      held.                                                     core reset reaches them.
C5    After a core reset both lines walk their taps   minor     None in release 1.0 or 1.1. In release 1.2 the  taps_kept_lock_loss,
      back from 45 at once, for up to 662 cycles,               delay control is reset by sys_rst alone, so a   feed_rx_delay_reset
      while both lines come up after about 20, so a             core reset moves no tap.                        (testbench assertion 6)
      message hit on both lines is a gap.
C6    Stale figures and wording: the RX_ERRORS        minor     Corrected in the documents.                     none
      length threshold, the number of release edges
      of the core reset, the order in which the
      FIFO read side and the parser leave the line
      reset, and the cap table of the testbench.
====  ==============================================  ========  ==============================================  ==============================

The review found these sound: the landing register and the one-cycle shift of every first-beat flag, a frame completed as FLUSH_TIMEOUT expires, APPLY while a frame is open (for the limits), a host read racing a counter update with the two-step decode, a PLL lock loss with the new reset copies, a FEED_RX_DELAY write during a core reset, the RX MAC's lone status word, and the link monitor outputs one cycle later against the gap timer.

APPLY boundary
--------------

The APPLY boundary of finding C1 changes the architecture of the repack unit (template areas, one switch per APPLY, the bound of 200 core cycles), so it was reviewed from the requirements, the plan and the change alone, by working concrete cases through it cycle by cycle and with a throwaway bench of the repack unit. The review read the first version of the change and rechecked each finding on the version merged for release 1.0.

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
B1    The message-type mask of the plan's later       serious   None in release 1.0, which has no mask. The     none in release 1.0
      change is applied in the lookup when a                    specification now requires a per-port setting
      message is decided, and an APPLY makes the                that acts on messages to travel with each
      new copy current at once, while the port                  message for both of its values and to be
      switches at its boundary 21 to 159 cycles                 chosen in the port with the limits, which
      later. Messages decided between the two are               switch a cycle ahead of the template at the
      filtered by the new mask but numbered in the              same boundary. The mask must be built so.
      old count under the old session.
B2    A restart while 32 frames are queued and        minor     Fixed. The restart ends at the first message    every case with a restart
      traffic goes on: messages dropped after the               for the port, sent or dropped, so a drop shows  (apply_restart,
      boundary took no number, and the first                    as a gap. NEXT_SEQ still reads the old count    apply_queue_full,
      message taken was number 1, so the                        until that message, which the interface now     full_apply_session_restart)
      subscriber saw no gap.                                    states.
B3    The repack bench timed only the first APPLY     minor     Fixed in the bench. Every APPLY is paired with  repack unit bench (APPLY
      after each boundary, so an APPLY that arrived             the first build that starts after it and must   during a build), planted
      during a build and was lost passed.                       take effect within 200 cycles. The top-level    fault seen to fail
                                                                testbench still pairs a write with the first
                                                                boundary after it, which is early for an APPLY
                                                                that waits, and is listed in the known issues.
B4    Each repack unit grows by about 400 LUTs and    minor     None in release 1.0. Areas retire in the order  runs/apply_boundary.md,
      400 flip-flops, most of it the end slot and               they were switched out, so release 1.2 keeps    runs/ooc_repack.md (area
      compare of each of the 35 areas.                          them in a queue of area and end in LUT RAM      queue), repack unit bench
                                                                with one compare at its head, 296 LUTs and
                                                                237 flip-flops less per port. The floorplan
                                                                budget was not checked again.
B5    The buffer table still gave 32 x 16 words of    note      Corrected in the specification.                 none
      header slots, and the specification said that
      every APPLY starts a build.
====  ==============================================  ========  ==============================================  ==============================

The review found these sound: an APPLY swept across 24- and 128-byte message streams and one-message frames, with every frame carrying one set of header, limits and numbering; two APPLYs 1 to 37 cycles apart; the limits switching a cycle ahead of the template; a TX reset at nine offsets and a core reset at 24 offsets around the build, the switch and the end capture; area exhaustion with the queue full, with and without traffic; the retire compare at wrap-around and under flush; the write-port busy flag against the close writes; a global APPLY reaching every port; the header RAM address map on both sides; and the bound, which it recomputed as 159 cycles.

Reset changes
-------------

Two known issues of the first release candidate (c30ce34) were fixed for release 1.0, the PHY reset outputs of finding C4 and the release of the host settings straight from sys_rst. No separate review was held for these changes. The row below records the second fix in the form of the tables above.

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
A1    sys_rst ends in the setup window of a core_clk  minor     These flops take sys_rst through a core_clk     runs/resets.md, unit clock
      edge at one of the 3,370 flops of the host                synchronizer of their own (core_sys_rst),       bench, r2_first_access,
      settings, table staging, errors and host                  which a lock loss does not reach, so a core     r2_reset_boundary,
      handshake. The release is timed against no                reset still keeps them. The ref_clk reset rows  c_pending_read_pll
      clock, so each flop keeps its reset value only            of the crossing table now end at u_clocks.
      while its input equals it, and no check showed
      that.
====  ==============================================  ========  ==============================================  ==============================

Message-type mask
-----------------

The per-port message-type mask of release 1.1 adds a table to the lookup, widens the copy engine and the broadcast bus and changes the repack's first-beat decision, so it was reviewed like the APPLY boundary. The plan review (rows T1 to T5) came first, and the mask was built to its fixes. The change was then reviewed again from the requirements and the changed specification and interface alone, by working concrete cases through them, and its findings were checked against the RTL of the change (30e74f6) by reading (rows M1 to M6). That second review ran no simulation or place and route.

The plan had the lookup return the selected vector (bitmap AND mask) and the filtered vector. Row B1 above shows that a mask applied where the message is decided cannot switch at the port's boundary, so the lookup returns the bitmap AND each of the two copies, the bus carries both, and each port takes the copy that its limits hold. The filtered bit is formed in the port from the bitmap bit and the chosen selected bit.

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
T1    "AAPL" has bitmap 0x01 and port 0 removes its   serious   The copy engine copies on the send bit (hit     mask_only_port_filters
      type. With only the masked vector returned,               and bitmap not zero) as in release 1.0, and
      the copy engine sends nothing, so the message             its queue and the bus carry the bitmap and
      never reaches the bus and TYPE_FILTERED stays             both selected vectors.
      0.
T2    Port 5 moves from quotes only to trades only.   serious   Two copies of each entry in one EBR, a          mask_flip_restart,
      With one vector per type the BMC rewrites two             mask-copy bit per port made current by APPLY,   mask_write_race,
      entries 1.6 us apart and about 8 messages see             writes merged into inactive copies only and     mask_cut_lock_loss
      a mask that was never written, and a                      refused for a port whose APPLY is on its way.
      read-modify-write cut by a core reset writes
      another port's bits back wrong.
T3    The new read words join the host read           minor     The two registers named by the closure record   runs/type_mask.md (four
      multiplexer and the write data loads the host             went in for release 1.0. The type table is      seeds)
      write word, the two ends of the thinnest core             read through its own wait state rather than
      paths of release 1.0.                                     the read multiplexer, which gains only the
                                                                eight TYPE_FILTERED words.
T4    Masks that pass all or nothing hold whatever    minor     A fixed, selective mask on every port at full   full_mask_every_port
      byte indexes the table, so a table indexed by             rate, checked message by message. A table
      the flags byte passes them.                               indexed by the flags byte was seen to fail
                                                                mask_flip_restart and mask_write_race.
T5    The specification said that memories hold       minor     The specification and interface were changed    interface and specification
      zeros after configuration and that every                  with the mask, the start-up order is given,
      selected message takes a number, masks                    VERSION reads 0x00010001.
      survive host_reset_n, and a BMC cannot tell
      1.1 from 1.0.
M1    The argument that a message looked up before    serious   The lookup raises types_recent after each       mask_write_then_apply
      a TYPE_PORTS write never meets the next                   table write (96 cycles, 112 since row N2), and  (41 cycles lookup to
      APPLY boundary took 700 ns as 87 core cycles.             a port that ends a build meanwhile waits to     landing, 117 cycles write to
      At 10 ns a cycle the margin is 74 cycles                  switch. The testbench measures both sides in    boundary), testbench
      against up to 79 from lookup to landing.                  every case and fails a case where they          assertion in every case
                                                                overlap.
M2    After a PLL lock loss each port builds its      minor     Documented in the reset table of the            mask_cut_lock_loss
      first template with its busy flag set, so a               interface. The write must be repeated, as
      TYPE_PORTS write then is refused with                     after any access lost to a core reset.
      HOST_ERROR bit 3 though no APPLY was written.
M3    After host_reset_n every port is on copy 0      minor     The interface gives the start-up order: copy    none (documented)
      with the content it last held, and the                    1 of every type, PORT_CONTROL bits 0 and 1,
      interface gave no start-up order.                         APPLY, then copy 0 for the next change.
M4    The plan gave the BMC no way to see that a      minor     TYPE_PORTS reads return the ports still         host unit bench
      boundary has passed.                                      waiting in bits [31:24].
M5    A TYPE_PORTS word takes 15 core cycles and one  minor     The interface gives the word time, and the      lookup unit bench (every word
      more for each lookup it waits for, not the 14             specification bounds the waits by the copy      to its time and one cycle per
      given for a table read.                                   engine's queue (at most 23 cycles, against 24   wait, runs of up to four
                                                                before the next word). A read, and a write      lookups), top-level word timer
                                                                carried out as a read, take 13 cycles and       in every case
                                                                their waits.
M6    The specification derived no figure for the     minor     The growth of each unit is in the               runs/type_mask.md
      growth limit, and the change also widens the              specification and the run record, with the
      copy engine, the bus slices and the host                  units outside the limit named.
      registers.
====  ==============================================  ========  ==============================================  ==============================

The second review found these sound: a flip with a restart (the mask switches in the register of the other limits), a TYPE_PORTS write racing a lookup of its type cycle by cycle, one write to ports on different copies, writes before a boundary including a second APPLY that flips back, a write cut by a core reset, the copy in use after a core reset, a symbol whose only port removes its type, a port that passes nothing, masks at their reset value, the message latency and VERSION.

The mask as built was then reviewed a third time, from the requirements, the plan and the RTL of release 1.1 (a73a14b), with simulations in copies of the testbench and a bench of the copy engine (rows N1 to N4). The fixes (754c245) were reviewed in the same way, by undoing each one in a copy of the RTL and by running the top-level cases, both unit benches and four seeds of place and route on the fixed RTL. That review found no fault in the RTL and the three gaps in tests and documents of rows F1 to F3.

====  ==============================================  ========  ==============================================  ==============================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==============================
N1    A TYPE_PORTS burst whose first word reaches     serious   A word that enables no bit is carried out as a  mask_burst_after_reset_0,
      the core while the ports build their first                read, so it writes nothing back and raises no   _110 and _220, lookup and
      template after a core reset is refused, but               flag, and the first build after a core reset    repack unit benches
      each word still raises the 96-cycle settle                does not wait for the flag. The port takes no
      flag and the first build waits on it. Every               message before that build ends and the lookup
      port drops every message until about 1 us                 pipeline is empty, so no message looked up
      after the burst (41.8 us for 128 words).                  before a write can meet its template.
N2    The copy engine holds four messages, not        minor     The settle flag lasts 112 cycles, so the        copy engine bench
      three. Pushes of 128-byte messages at t, t+1,             switch is held at least 114 cycles after a      (sim/unit/arbiter),
      t+3 and t+4 land 101 cycles after the type                write, against a derived bound of 102 cycles    mask_write_then_apply (117
      read, against a switch held for 98 cycles.                from the type read to the decision. The word    cycles write to boundary)
                                                                time and the APPLY chain were derived again.
N3    Accesses are lost for about 52 us after         minor     The interface's reset table and the start-up    none (documented)
      host_reset_n is released (41 us of sys_rst                order tell the BMC to poll ID until it reads
      and 10 us of lock count), while the interface             0x4D444631 and to clear HOST_ERROR first.
      said the first transfer is carried out.
N4    An APPLY that reaches a port during its first   minor     While a build runs the limits no longer follow  repack unit bench
      build after a core reset changes the port's               the applied registers, so such an APPLY takes
      mask copy and limits at once, back at the end             effect at its own boundary.
      of the build and again at its own boundary.
F1    With each fix undone in a copy of the RTL,      minor     Cases and bench checks were added that fail     mask_burst_after_reset_0,
      every committed case and unit bench still                 with the fix undone and pass with it.           copy engine, lookup and
      passed.                                                                                                   repack unit benches
F2    The lookup bench bounded the settle flag at     minor     The benches take the flag length from the       lookup and repack unit
      90 to 100 cycles and passed with 91 or 127,               lookup's parameter and check both ends.         benches
      and the repack bench drove it for 96.
F3    Known issues, the review table and an RTL       minor     Updated with the fixes.                         README, this table
      comment kept the old figures.
====  ==============================================  ========  ==============================================  ==============================

Release 1.2
-----------

The plan of release 1.2 adds an idle heartbeat to every port, keeps the feed taps over a core reset, removes the side effect of the read prefetch and replaces the template areas' end-slot compares by a queue. It was reviewed in the same way, from the requirements, the plan and the unit's documents and RTL of release 1.1, by working cases through them. The frame arithmetic (44-byte IPv4 length, 24-byte UDP length, 672 ns on the wire), the numbering of a heartbeat against drops and the mask, the APPLY bound with one more close in each window, the taps kept after a lock loss and a TX reset synchronizer on each die side were found sound.

====  ==============================================  ========  ==============================================  =================================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  =================================
H1    Port 2 takes one quiet symbol. Its heartbeat    serious   A heartbeat starts only while the path is       hb_latency_sweep, the six
      starts in one of the nine cycles before a                 clear: no message undecided or held in the      full-length _hb cases
      frame-completing message's first beat reaches             arbiter and none for the port between the
      the port and holds it for 672 ns, so the frame            lookup and three cycles after its input
      starts 1,002 to 1,090 ns after the message's              register. The ports see the arbiter two cycles
      last byte, and about 1,640 ns behind a held               late, so the bound is 960 ns (specification,
      message.                                                  Latency).
H2    The TX MAC takes the payload end from the IPv4  serious   A path for a frame with no payload sends the    repack unit bench (every
      length minus 46, which wraps to 2,046 for a               header, two zero pad bytes and the FCS and      heartbeat byte by byte, ring
      44-byte heartbeat. It sends 2,047 unwritten               frees no ring space. The TX MAC is timed out    accounting), hb_idle_interval,
      ring bytes and frees ring space that queued               of context at 166 MHz.                          runs/ooc_tx_mac.md
      frames hold.
H3    A heartbeat closes with area A and waits        serious   A heartbeat is a close with no message. It      hb_queued_apply_areas, repack
      behind a 12 us frame. Two APPLYs switch the               takes its slot through the close allocation     unit bench
      port away and back, A is freed because no                 and marks the current template as used, so the
      frame opened with it, and a third build                   area is kept until its header is read.
      rewrites A under the queued heartbeat.
H4    Loading the count at the switch gives a frame   minor     The count is not loaded at the switch. A        hb_apply_restart, repack unit
      opened in the next cycle number 1 with a CRC              heartbeat while a restart is pending takes      bench
      and UDP sum precomputed from the old count.               number 1 with the restart terms, as a frame
                                                                open does.
H5    A transfer reads the word before NEXT_SEQ_HI    minor     A _HI register latches its _LO half only when   prefetch_burst_before_hi,
      alone, so the _HI word is prefetched and never            the _HI word has been sent in full (interface,  prefetch_single_before_hi,
      sent. The next transfer reads NEXT_SEQ_LO and             Requests that meet).                            host unit bench
      gets a value latched at the prefetch.
H6    The feed format counts a payload with room for  minor     The subscriber format defines a frame with      specification, Subscriber
      under 24 bytes as malformed, so a heartbeat is            count 0 and an empty payload as a heartbeat.    format
      a malformed packet.
H7    The plan's saving from an area queue (600 LUTs  minor     The queue sits in LUT RAM and the saving is     runs/ooc_repack.md (area
      and 450 flip-flops per repack unit) is more               measured out of context.                        queue)
      than the areas added, and a 35-entry queue in
      registers holds more bits than it replaces.
H8    A register on the UDP fold and one on the       minor     At most two core cycles on the message path in  s1_filler_copy and the full-
      parser's CRC verdict take the worst held case             all, each restated in the latency budget and    length latency figures
      from 976 to 996 ns, and the unheld figure                 measured. The fold is finished earlier in the
      already has 4 ns that the budget does not                 close pipeline, which is not on the frame
      account for.                                              start.
H9    Eight HEARTBEAT settings with applied copies    minor     The host registers are budgeted and timed out   runs/host_path_clear_tx_reset.md
      and 16 read words join the host read                      of context again.
      multiplexer, one end of the thin core paths.
====  ==============================================  ========  ==============================================  =================================

Release 1.3
-----------

The plan of release 1.3 checks the block RAM words that the unit acts on (symbol slots, type entries, descriptor queue rows, template words and statistics counters), turns a failing table word into numbered drops, scrubs both tables and lets the BMC repair and inject. Its review (rows I1 to I7) worked cases through the plan before the specification was written. The specification and interface of the change were then reviewed again from the requirements, the plan and the unit's documents and release 1.2 RTL, by working cases through them and recomputing the figures (rows Q1 to Q13). That second review ran no simulation. Its fixes were written into the specification and interface before the RTL's second step. The slot check format and its coverage, the hit and choice rules, the spare widths, the statistics block RAM count, the counter forwarding, the table error numbering and path-clear rule, the atomicity of the scrub against commits and TYPE_PORTS writes, the descriptor discard against the other line and the core reset rules were found sound. Row T1 was found later, while the top-level cases of the template and header slot checks were written from the specification.

A case name in the last column is a top-level case (tests/cases). Cases marked as failing are listed in the README's known issues.

====  ==============================================  ========  ==============================================  ==================================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==================================
I1    A slot selects only port 3 and an upset flips   serious   A table error is copied as a drop to every      integrity_bitmap_bit,
      a bitmap bit. Sending a table error to no port            port whose active mask passes its type,         integrity_symbol_bit,
      numbers none of its messages, so port 3 sees              numbered and counted in TABLE_DROPS. A port     integrity_valid_bit,
      no gap until the slot is repaired. A failing              whose active type copy fails numbers and        integrity_check_bit,
      type copy does the same through TYPE_FILTERED.            drops a message its bitmap selects.             integrity_type_copy
I2    A flipped symbol bit in a descriptor sends a    serious   Parity in the spare width of each descriptor    integrity_desc_rejoin,
      message to another instrument's ports, and a              row and template word. A failing descriptor is  integrity_desc_alone,
      flipped sequence bit makes the arbiter take a             discarded as a message whose CRC failed, and a  integrity_template, parser unit
      gap and drop later messages as duplicates. A              failing template is rebuilt.                    bench
      flipped template DST_MAC spoils every frame
      until the next APPLY, unreported.
I3    A failing counter hit twice one or two cycles   serious   The check state travels with the count in the   integrity_stats_counter,
      apart is washed out by the forwarded second               forwarding registers, and a host write is a     statistics unit bench
      increment, and a host clear followed by a hit             forwarding source.
      keeps the stale word's failing check.
I4    Every port uses copy 1 and copy 0 of type t     serious   Refuse a write only where it would change a     integrity_type_copy,
      fails. The BMC rewrites copy 0 for port 3, the            failing copy in use, with HOST_ERROR bit 4,     integrity_type_unused, lookup
      write of t is refused silently, and after the             read before APPLY, and decided copy by copy     unit bench
      APPLY type t stops on port 3.                             as in Q1.
I5    A core reset clears the first bad word's        minor     FIRST_BAD has a valid bit, cleared with it.     integrity_core_reset
      address but not IRQ bit 6, so the BMC reads
      slot 0, a valid index.
I6    A read burst prefetches past its last word, so  minor     The statistics report is raised only when the   integrity_stats_prefetch
      a failing counter never read would be                     word has been sent in full.
      reported.
I7    Yosys may map the 8,192 x 32 counters as        minor     The width grows to 36 bits, 18 blocks of 8K x   runs/ooc_stats.md,
      sixteen 8K x 2 blocks with no spare width.                2, two more than release 1.2.                   runs/closure_1_3.md
Q1    Port 2 moves off a type copy that fails while   serious   Each copy is decided on its own. A write that   integrity_type_move_off, lookup
      it uses it. Its write of the other copy is                changes only good copies goes ahead while the   unit bench
      refused because the entry has a failing copy              other copy fails, and the failing copy is
      in use, so the other copy keeps a stale pass              written back as read.
      bit with good parity, and after the APPLY the
      port filters the type with no gap.
Q2    An upset lands in an unused copy between two    serious   A failing copy keeps a failing parity until a   integrity_type_split_write, lookup
      ports' writes of the same entry. The second               write rewrites it whole (every port selected),  unit bench
      write gives the copy fresh parity, which                  and the mask-change procedure writes each type
      hides the first port's bit after the APPLY.               once with every port it changes.
Q3    A flipped bit of a queued header slot's total   serious   Parity over the two fields the transmit MAC     not built yet (repack second
      length makes the transmit MAC read 64 bytes               acts on, in slot word 3. A failing slot is      step)
      too many and return them to the ring, which               reported, not sent, and the port empties its
      shifts every later frame, unreported.                     queues as after a TX reset.
Q4    A template rebuild meets an APPLY with a        serious   A rebuild is only for the current template,     integrity_template_apply_restart,
      restart and takes its settings without the                once per area, and one that meets a pending     repack unit bench
      restart, so the subscriber gets a new session             APPLY is that APPLY's build with its restart.
      that restarts again one build later.
Q5    A stream of TYPE_PORTS words for other ports,   serious   A switch is held only when it flips the port's  mask_apply_type_stream, repack
      one every 32 cycles, keeps the settle flag                mask copy, and only for writes whose flag the   unit bench; present since release
      high, so a port's switch waits for the whole              port saw before its APPLY reached it.           1.1
      stream and the 200-cycle APPLY bound fails.
Q6    The sweep bound used the feed-frame average of  minor     The bound is restated with 19.2 cycles and one  integrity_scrub_load
      20.3 cycles per message and missed a lookup               lookup under way: 1,385 cycles.
      under way, 1,379 against 1,385 cycles.
Q7    An upset sets the valid bit of an empty slot,   minor     Not changed. The specified rule takes a         none, README known issues
      and every unmatched symbol of that bucket                 failing probe as a table error, which is the
      becomes a table error with drops on every                 safe side. A match per parity group would
      passing port until the slot is repaired.                  avoid it.
Q8    Two adjacent flipped bits of a type copy,       minor     Not changed. Only the slot format detects       none, README known issues
      template byte or descriptor word leave its                adjacent errors. An interleaved layout would
      parity unchanged.                                         cover them at no cost.
Q9    Freeing a failed descriptor's buffer space      minor     No field of a failing descriptor is used. Its   parser unit bench,
      from its own address acts on a failing word,              buffer space is freed with the line's later     integrity_desc_alone
      and MESSAGES counts it.                                   frees, and MESSAGES is not corrected.
Q10   The memory table was missing, templates are     minor     Documents corrected. The template fault         doc/clocks_resets.rst,
      read in tx_clk with no crossing row, and                  handshake has its crossing row, repair step 3   runs/closure_1_3.md
      repair step 3 allowed a select that repairs               selects every port.
      nothing.
Q11   The drop counter of a table error on a port     minor     A table drop comes first, and DROPS is the sum  integrity_bitmap_bit
      that is down or short of ring space was not               of its four causes.
      given.
Q12   The report order within one memory and the      minor     Line A before B, the lowest port first, bank    integrity_other_way
      report sources were not given.                            and way order within a read, and the sources
                                                                are listed.
Q13   INTEGRITY_INJECT bit 4 was both a check bit     minor     The copy moves to bit 8.                        integrity_inject, lookup unit
      and the copy, so both arms at once were                                                                   bench
      forced to agree.
T1    A bit of the source MAC address flips in a      serious   The transmit MAC sends a frame whose header     integrity_template_source_mac,
      template word. The parity reports it and the              met a failing template word with its FCS not    repack unit bench
      port rebuilds, but the frames built before the            inverted, so the subscriber's NIC drops it.
      rebuild pass every check at the subscriber, so
      they show no gap.
====  ==============================================  ========  ==============================================  ==================================

Arbitration, heartbeat and link status changes
----------------------------------------------

The rejoin that holds a leading line's messages until the live line reaches them, the resynchronization rule, the 65-bit expected number, the heartbeat hold on a busy transmitter and the reset of a subscriber's in-band status at a clock stop were reviewed from the requirements, the plan and a note of the change, before the RTL was integrated. The resynchronization rule of that note (a behind drop on every live line) was replaced after L6 and L7.

====  ==============================================  ========  ==============================================  ==================================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==================================
L1    A rejoin after a 10 us lead at full rate with   serious   Not fixed. The held run is copied at the copy   arb_rejoin_lead_latency,
      24-byte messages releases about 50 held                   engine's rate before the rejoined line's next   arb_rejoin_lead_full_rate; README
      messages at once, so the next messages of the             messages, so the 1 us limit is met again only   known issues
      rejoined line start their frames about 3.2 us             once the run is copied. Capping the held run
      after their last byte, and a MAX_MESSAGES 1               would stop the rejoin of the moderate-rate
      port can drop for header slots.                           case from completing.
L2    After a rejoin with a lead above the gap        serious   Stated. The guarantee that the live line loses  none, specification Line arbitration
      timeout the rejoined line leads, and a hole               nothing holds until the rejoin completes, and
      on it is filled by the other line only within             then the rule for two live lines applies.
      the gap timeout.
L3    A rejoining line waits forever behind a live    serious   Fixed by the rejoin timer, which makes the      arb_rejoin_silent_live,
      line that is silent with its link up, so                  rejoining line live once the live line has      arb_rejoin_timer_lost_both,
      every port is silent.                                     decided nothing for RESYNC_TIMEOUT (Rejoin      arbiter unit bench, make model
                                                                timer, below).
L4    A rejoining line whose clock stops again is     minor     Not fixed. The line is down once its held       none
      reported down only once its held messages are             messages are decided.
      decided.
L5    The limit of a held message counted from the    minor     The specification counts it from the live       arb_rejoin_lead_latency
      live line's copy of the message before the                line's copy of the message before the first
      first held one grows with the held run.                   held one, plus 10 ns a word of the run.
L6    B leads A by 3.5 us with RESYNC_TIMEOUT 200.    serious   A line resynchronizes only when its own         arb_resync_lagging_line,
      B is lost, and A's copies of numbers B                    numbers went back, a head below the line's      arb_restart_both_lines, arbiter
      delivered are dropped as behind until one is              previous head, since the last take or live      unit bench
      taken as a resynchronization and sent twice.              hold.
L7    A is silent with its link up and B's header     serious   The rule of L6 needs nothing from the other     arbiter unit bench (m9, R5 rows);
      carries a jump that passed its CRC: with a                line.                                           arb_resync_jump_silent_live
      behind drop required on every live line, no
      resynchronization ever comes.
L8    LINE_STATE bit 4 is not latched with            minor     Not fixed. The host reads LINE_STATE before     none
      EXPECTED_SEQ_HI and _LO, so a read across the             and after EXPECTED_SEQ.
      take of 2^64 - 1 can be torn.
L9    A gap of 2^32 or more adds the saturated        minor     Stated in the interface.                        none
      count to GAP_MESSAGES, which wraps.
L10   A clock that returns within 16 cycles of the    minor     The status filter is reset with the in-band     periphery unit bench
      stop being declared passes the old status                 status.
      through the filter for up to 160 ns.
L11   A clock that returns just before the stall      minor     Not stated yet.                                 none
      timeout keeps its old status, so at 2.5 MHz
      the port is blocked 12.4 us after the last
      edge.
====  ==============================================  ========  ==============================================  ==================================

Went-back resynchronization rule
--------------------------------

The rule that replaced the one of L6 and L7, a resynchronization only on a line whose own numbers went back, was reviewed from the requirements, the plan and a note of the rule, with the two weaknesses that the Murphi models had found given as known (a lag longer than RESYNC_TIMEOUT across a restart sends numbers twice, and a line that has decided no head since the core reset cannot be marked). W1 and W2 were fixed in the RTL before the next whole-device run.

====  ==============================================  ========  ==============================================  ==================================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==================================
W1    A's header passes its CRC with a number 2^32    serious   A line that is live alone, the other line       arb_jump_then_line_lost, arbiter
      ahead. The jump is taken after the gap                    down or rejoining, keeps its mark, so it        unit bench, make model
      timeout, and A is then lost before its                    resynchronizes on its own behind messages
      numbers go back. B's numbers never go back,               once the count expires. This also removes
      so every B message is dropped until B                     the models' second weakness.
      reaches the jumped number, minutes at full
      rate.
W2    A is down across a feed restart and rejoins     serious   A line forgets its last head while it is        arb_rejoin_behind_after_restart,
      500 cycles behind B with RESYNC_TIMEOUT 200.              down.                                           arbiter unit bench, make model
      Its first head is below its head from before
      the loss, so A is marked, and its next copy
      is taken as a resynchronization and sent
      twice.
W3    Both lines restart in step. Every message       serious   Not fixed, as before the change. The host       none, README known issues
      until the count expires is dropped, counted               sees the loss only in DUPLICATES or STALE.
      as a duplicate or stale, and nothing reaches
      the gap log, GAPS or IRQ bit 0.
W4    A's header passes its CRC with a jumped         serious   Not fixed, as before the change, in the gap     none, README known issues
      number while B is live and 10 us ahead. The               rule.
      jump is taken after the gap timeout, and A's
      messages after it, copies of numbers B
      delivered, are sent again under the jumped
      numbers.
W5    A rejoining line holds pre-restart messages     serious   Not fixed. It needs a restart within about 60   none, README known issues
      while B resynchronizes after a restart of                 messages of the session start and a burst on
      one session. The held messages are later                  the live line.
      taken as expected in place of B's new ones.
W6    RESYNC_TIMEOUT has no stated floor, and a       minor     Stated. RESYNC_TIMEOUT must exceed the largest  none, specification Line
      value below the lag between the lines lets                lag between the lines, and 0 acts as 1.         arbitration, interface
      a restart or a line loss send lagging copies
      twice.
====  ==============================================  ========  ==============================================  ==================================

Rejoin timer
------------

The rejoin timer, which makes a rejoining line live once the live line has decided nothing for RESYNC_TIMEOUT, was reviewed from the requirements and the specification of the change alone, with no RTL, test or model read, before the change was merged. Two further rules tried against J1 and J4 failed cases of the arbiter unit bench and were left out. The unit bench found two faults that the review did not, a path-clear vector low for 9 cycles before a released message and a bound 2 cycles short after a flush, and both were mended before the whole-device run (runs/rejoin_timer.md).

====  ==============================================  ========  ==============================================  ==================================
id    failing case                                    severity  fix or reason for none                          test or run
====  ==============================================  ========  ==============================================  ==================================
J1    Line A stays up but silent and B rejoins at     serious   Not fixed, stated. Taking B at its flush point  arb_rejoin_silent_live; README
      full rate with 24-byte messages. B's buffer               instead skipped a message that a live line      known issues
      fills in about 12 us and B flushes until the              lagging beyond the buffer still delivered
      timer expires at 1,000.23 us, so about 4,870              after a quiet stretch (unit bench case B leads
      copies that only B received are declared a                beyond its space and flushes,
      gap.                                                      runs/rejoin_timer.md). RESYNC_TIMEOUT is best
                                                                set a little above the largest lag.
J2    After a switch reboot A comes up first with no  moderate  Not fixed. A line that has delivered nothing    none, README known issues
      traffic, and B rejoins behind it, waits                   cannot be told from one whose feed is quiet,
      RESYNC_TIMEOUT and loses J1's copies. Each                and making B live at once would skip the
      later flap of B beside the silent A does the              copies that A still owes after a quiet
      same.                                                     stretch.
J3    A head released by the timer leaves about 1 ms  moderate  Not fixed. The limit of the released run is     arb_rejoin_silent_live; README
      after its own last byte, and fresh copies                 counted from its hold end as for a release      known issues
      queued behind the released run miss 1 us by up            message, and the miss is listed.
      to about 5 us.
J4    The feed restarts within one session while B    moderate  Not fixed. A mark for a line whose partner has  none, README known issues
      is down and A is silent with its link up. B               decided nothing for RESYNC_TIMEOUT was tried
      comes back behind, drops its first head and               and sent lagging copies twice where the lag
      goes live unmarked, and every copy is dropped             exceeds RESYNC_TIMEOUT with both lines live,
      until the numbers climb past the expected one.            which the went-back rule rules out (four unit
      A jump that passed its CRC on A before A fell             bench cases failed, runs/rejoin_timer.md). The
      silent does the same.                                     format forbids a restart within one session.
J5    The loss of J1 is invisible. Port numbers stay  moderate  Not fixed. The gap is in GAPS, GAP_MESSAGES     none, README known issues
      contiguous, heartbeats go on through the wait,            and the gap log and the flushes in FLUSHED,
      and no counter or status shows an expiry or a             but a counter for expiries would be a new
      silent line.                                              register.
J6    Whether the live line keeps its mark from its   moderate  Stated. The mark ends with the live hold that   arbiter unit bench (backlog of a
      time alone after a timer release is not                   the released head starts, as it ends with the   stalled live line after a release
      stated. If it does, a stalled line that later             take of a completed rejoin.                     by the rejoin timer)
      delivers its backlog resynchronizes and sends
      copies twice.
J7    B leads A by 20 us at full rate, beyond the     moderate  Not fixed, as before the change. The loss is    none, README known issues
      largest lead, and flushes. A is then lost, and            stated under Line arbitration and listed.
      the 37 copies that B received and flushed are
      declared a gap.
J8    The largest lag that RESYNC_TIMEOUT must        minor     Stated. The unit cannot measure the lag, so     arbiter unit bench (rejoin timer
      exceed is never given, and the reset values               RESYNC_TIMEOUT is set for the installation.     cases)
      and the 3 cycles of the bound are only                    The reset values and the 3 cycles are given,
      implied.                                                  and 5 cycles when a flush reloads the head
                                                                just before.
J9    The start of GAP_TIMEOUT after the expiry,      minor     Stated. GAP_TIMEOUT counts from the cycle the   arbiter unit bench (rejoin timer
      what counts as a decision of the live line,               line turns live, a decision is a take, drop,    cases, restart on drops)
      the choice between equal heads, the reference             resynchronization or hold end, line A's copy
      of the bound after the rejoining line's queue             wins a tie, and the bound counts from the last
      empties and the parser's output register are              cycle with nothing handed over.
      not stated.
J10   Buffers says a held head is flushed while the   minor     Stated. A live line never flushes.              arbiter unit bench (rejoin timer
      flag is set without naming the rejoining line,                                                            runs through flushes)
      so B might flush during its final live hold.
J11   A release into a higher session logs no gap,    minor     Not fixed. The counters are as the interface    none
      and FLUSHED counts copies that the live line              defines them.
      later delivers together with copies that are
      lost.
J12   The timer paragraph says the owed messages are  minor     Corrected in the specification.                 none
      no older than the held head where it means no
      newer, lists only one way out of a hold and
      calls RESYNC_TIMEOUT the length of the outage.
====  ==============================================  ========  ==============================================  ==================================
