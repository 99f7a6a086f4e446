Market-data fanout unit specification
=====================================

The unit receives two redundant gigabit feeds, lines A and B, of IPv4/UDP multicast in our normalized message format. It keeps the first good copy of every message, looks its symbol up in an 8,192-instrument table and repacks it into UDP frames for every subscriber port whose bit is set in that symbol's bitmap and whose message-type mask passes the message's type. The device is an LFE5U-85F, speed grade 7, CABGA554.

All multi-byte fields on the wire are big-endian. Inside the core a 32-bit word carries its first byte in bits [31:24].

Feed format
-----------

A feed frame is Ethernet II without a VLAN tag, carrying IPv4 with a 20-byte header and UDP. The parser accepts a frame only when all of the following hold:

- EtherType 0x0800, IPv4 version 4, IHL 5, protocol 17;
- the IPv4 header checksum is correct, the MF flag is clear and the fragment offset is 0;
- the destination address equals the line's group (FEED_GROUP_A or FEED_GROUP_B) and the UDP destination port equals the line's port (FEED_PORT);
- the IPv4 total length and the UDP length agree with each other and do not exceed the frame.

The destination MAC address and the UDP checksum are not checked. Frames that fail a check are counted and discarded whole. The MAC takes a frame after any number of 0x55 preamble bytes, none included, and an interframe gap of 8 bytes or more.

Packet header
~~~~~~~~~~~~~

The UDP payload opens with a 16-byte packet header.

======  =====  ========================================================
offset  bytes  field
======  =====  ========================================================
0       4      session
4       8      sequence number of the first message
12      2      message count
14      2      CRC-16 of bytes 0 to 13
======  =====  ========================================================

Message i of the packet (from 0) has sequence number first + i. Sessions only increase, and within a session sequence numbers only increase. A packet whose header CRC fails is discarded whole and counted.

Messages
~~~~~~~~

===========  =====  ===================================================
offset       bytes  field
===========  =====  ===================================================
0            2      length of the whole message, 24 to 128
2            1      type
3            1      flags
4            8      symbol
12           n      body, length - 14 bytes
length - 2   2      CRC-16 of bytes 0 to length - 3
===========  =====  ===================================================

A symbol is up to eight ASCII characters, left-justified and padded with spaces (0x20). The table compares all 64 bits.

The messages of a packet follow the header back to back, and must fill the UDP payload exactly with the header's message count. A length outside 24 to 128, a message that runs past the payload, or a count that does not match the payload makes the rest of the packet malformed: every message from that point on is discarded and counted.

A message whose CRC fails is discarded, and so is the rest of its packet on that line, because its boundaries and numbering can no longer be trusted. The other line's copies are taken instead. Messages before the failing one are unaffected.

The CRC-16 is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR. The ASCII string ``123456789`` gives 0x29B1.

Subscriber format
-----------------

A subscriber frame has the same layout, with headers rebuilt from the port's settings.

========================  ==============================================
field                     value
========================  ==============================================
destination MAC           DST_MAC of the port
source MAC                UNIT_MAC
EtherType                 0x0800
IPv4                      version 4, IHL 5, DSCP and ECN 0, identification 0, DF set, TTL from UNIT_UDP, protocol 17
source, destination IP    UNIT_IP, DST_IP of the port
UDP ports                 UNIT_UDP source port, DST_PORT of the port
UDP checksum              computed over the pseudo-header and datagram, 0xFFFF where the sum is 0
packet header             SESSION of the port, the port's sequence number of the first message, message count, CRC-16
messages                  copied unchanged, CRC included
========================  ==============================================

The header is 58 bytes, and the frame is at most 1,518 bytes with its FCS, so a frame carries at most 1,456 bytes of messages.

A frame with message count 0 and an empty payload is a heartbeat (see Heartbeat). Its IPv4 total length is 44 and its UDP length 24, and two zero bytes pad it to the 60-byte Ethernet minimum, so it is 64 bytes with the FCS, which covers the pad. The UDP and IPv4 checksums cover the 24-byte datagram and not the pad. A feed packet with count 0 and an empty payload is accepted as well and counts in no parse counter, while count 0 with a payload is malformed, and the rule that a payload with room for under 24 bytes is malformed applies only to a count above 0.

Every port keeps its own 64-bit sequence number, which starts at 1 after a core reset or a restart from the host. Every message whose bitmap selects the port and whose type the port's mask passes takes the next number, whether the port sends it or drops it. A message that the mask removes takes no number (see Message-type mask).

Symbol table
------------

The table has two banks of 1,024 buckets of 5 ways. A slot holds a valid bit, the 64-bit symbol, the 8-bit port bitmap (bit n selects port n), a 13-bit instrument number and 4 spare bits.

A symbol may sit in bucket h0 of bank 0 or bucket h1 of bank 1.

- h0 is bits [9:0] of CRC-32/ISO-HDLC (the Ethernet CRC, as zlib's crc32) of the eight symbol bytes.
- h1 is bits [9:0] of CRC-32C (Castagnoli, reflected, initial value and final XOR 0xFFFFFFFF) of the eight symbol bytes.

================  ======  ======
symbol            h0      h1
================  ======  ======
``"AAPL    "``    0x3DC   0x134
``"MSFT    "``    0x2B1   0x17D
``"ESZ6    "``    0x3C9   0x250
``"BRK.B   "``    0x391   0x214
``"ZZZZZZZZ"``    0x3F1   0x224
8 spaces          0x325   0x137
================  ======  ======

A lookup compares the symbol with all ten slots. If both banks hit, bank 0 is used, and if two ways of one bank hit, the lowest way is used. A message whose symbol is not found is counted as unmatched and sent nowhere.

Placement is the BMC software's job (two-choice bucketed cuckoo insertion). A move is made by committing the new slot first and clearing the old one after, so the symbol stays visible throughout.

A host commit writes a whole slot in one core cycle on the lookup's own memory port, in a cycle without a lookup read. A lookup therefore sees every slot entirely before or entirely after any commit.

Message-type mask
-----------------

Each port passes or removes each of the 256 message types, the type byte at offset 2 of a message. A message goes to port n only when bit n of its symbol's bitmap is set and port n's mask passes its type. A message that the mask removes from a port takes no sequence number there, sends nothing there and counts in the port's TYPE_FILTERED. It is not a drop. Arbitration, gap detection, UNMATCHED and the per-symbol statistics do not depend on the masks.

The masks are kept in a type table of 256 entries, one per type, in one EBR of the lookup unit. An entry holds two copies of an 8-bit port vector, and bit n of copy c is port n's pass bit in copy c. Each port has a mask-copy bit, PORT_CONTROL bit 1, a shadow setting that APPLY makes current like the port's other settings. The copy a port uses is its active copy, the other its inactive copy.

The host edits only inactive copies. A TYPE_PORTS[t] write carries a port select and pass bits. The core reads entry t and writes it back with the pass bits of the selected ports placed in each selected port's inactive copy and every other bit unchanged, on the lookup's own memory port in cycles without a lookup read, as a slot commit does. A lookup therefore sees an entry entirely before or entirely after a write, and the bits it uses, the active copies, do not change. A TYPE_PORTS write takes 15 core cycles from the QSPI side, and a read, or a write carried out as a read (see below), takes 13, since it has no write step. Each takes one more cycle for each lookup that its read or its write waits for. The copy engine's queue holds at most four messages, so a run of lookups with no message released in it is at most four long. Each step then waits at most 4 cycles and the word is done within 23 cycles, inside the 24 (6 SCLK periods at 25 MHz) before the next word can complete. A port whose APPLY has not reached its boundary may be about to change copies, so it has no inactive copy. Its bits are not written, the others are, and HOST_ERROR bit 3 is set. A write that leaves every bit as it is, because each port it selects is refused or it selects none, is carried out as a read, so it writes nothing back and does not raise the settle flag below. Counting the cycle of the APPLY write as 0, the host registers take a port as waiting in cycles 2 to 8, a hold of 7 cycles that starts with the APPLY pulse they send to the ports, and after that for as long as the port's busy flag is high. The flag reaches them in cycle 4, so the hold covers the APPLY's way to the port and the flag's way back, and it drops after the boundary. The host registers take one access at a time, so a TYPE_PORTS write is decoded in cycle 3 at the earliest. A read of TYPE_PORTS[t] returns both copies, the copy each port uses now and the ports still waiting.

A core reset and host_reset_n keep the table, as they keep the symbol table. The configuration sets every bit of both copies, so every mask passes every type until the BMC writes the table, and a unit whose masks are never written behaves as release 1.0. sys_rst returns every mask-copy bit to 0, so after host_reset_n copy 0 is active with whatever it held, and the BMC's start-up writes the table.

The mask of a port, its sequence restart and its other settings of one APPLY take effect at the same message boundary of the port (APPLY boundary). The boundary is in the port, later than the lookup, so the lookup does not choose the copy. It reads the message's entry beside the symbol probe and returns the symbol's bitmap together with two selected vectors, the bitmap AND copy 0 and the bitmap AND copy 1. The copy engine copies a message onto the broadcast bus when the symbol is found with a bitmap that is not zero, as in release 1.0, so a message that every mask removes still reaches the ports and is counted. Its queue and the broadcast bus carry the bitmap and both selected vectors (16 bits more than release 1.0), and each port's landing register keeps its own three bits. At the first beat a port takes the selected bit of the copy that its limits hold, where release 1.0 took the bitmap bit, and a message whose bitmap bit is set without that selected bit counts in TYPE_FILTERED. The mask-copy bit switches with the limits, so the first message decided with new limits, template and numbering is also the first one under the new mask. No core cycle is added to any message path.

A message looked up before a TYPE_PORTS write must not reach a port's first-beat decision after a later APPLY boundary of that port, because it carries the entry as it was before the write. The QSPI timing alone does not keep them apart by a safe margin, so the ports hold their switch instead.

- From the read of its type entry, the cycle after its lookup request, to its first-beat decision in a port a message takes at most 102 core cycles. The copy engine's queue holds at most four messages that are not yet copied, because its room flag leaves a place for the push of the current cycle and is taken again in the next one. A message therefore waits for at most the three ahead of it, 3 x 32 beats, and then for the read pipeline, the output register, the bus slice and the landing register (6 cycles).
- The lookup raises types_recent for 112 cycles after each write of the type table. A port whose APPLY flips its mask copy holds its switch for 112 cycles after the last write whose flag it saw before the APPLY reached it, so the switch is held for at least 114 cycles after that write, 12 more than the 102 above, since the flag reaches the ports 3 cycles after the write. Writes that complete after the APPLY has reached the port do not hold it, because the host registers refuse every write of the port's bits from cycle 2 after the APPLY write until the boundary, and a write of other ports' bits does not change the bit the port takes. A switch that keeps the port's mask copy is not held at all, since the active copy it reads is the same before and after any write. The hold is therefore over within 114 cycles of the APPLY's arrival whatever TYPE_PORTS words follow. Release 1.2 held every switch while the flag was high, so a stream of TYPE_PORTS words for other ports, one every 32 cycles, held an APPLY past its 200-cycle bound.
- The first template build after a core reset does not wait for the flag. The port takes no message before that build ends, the lookup pipeline is empty after the reset, and a TYPE_PORTS write is refused for every port that is still building, so no message looked up before a write can meet the new template.
- The APPLY that follows a TYPE_PORTS word is a transfer of its own, since 0x0018 does not follow the TYPE_PORTS region, and it completes at least 68 core cycles after that word (CS_N high, CS_N setup and 16 SCLK periods). The wait therefore ends at most 64 cycles after such an APPLY, before the APPLY bound below comes into play, and an APPLY with no recent table write is not delayed.

The top-level testbench measures both sides in every case and fails a case in which a message's lookup-to-decision time is not below the shortest time from a type table write to the next boundary.

The lookup gains the EBR and about 60 LUTs and 130 flip-flops, and each repack unit about 30 LUTs, 16 carry cells and 40 flip-flops, within the tenth of each unit's size that the change may add (runs/type_mask.md). Outside these two units the copy engine's queue and output register, the two bus slices and the host registers widen by the 16 bits of the selected vectors and the new registers.

Integrity of the routing memories
---------------------------------

The bytes a subscriber receives are covered end to end where the unit copies them once. Each message keeps its own CRC, the packet header its CRC-16, and a frame's IPv4 and UDP checksums are summed before its header slot and its ring, so an upset in a ring, a header slot, a message buffer or an RX FIFO reaches the subscriber as a frame or message that its NIC or software rejects, and the next sequence number shows the gap. The block RAM words that the unit acts on, rather than copies once, are checked: the symbol table, the type table, each parser's descriptor queue, each port's template areas and the statistics counters. The unit detects every single-bit error in each of them, never acts on a word that fails its check, makes every loss that such a word causes visible as a sequence gap on every port that could have lost a message, and reports the word to the BMC, which keeps the master copy and writes the word again.

Check formats
~~~~~~~~~~~~~

Bit p of a 90-bit symbol slot is numbered as it is stored: valid in bit 89, symbol bit j in bit 25 + j, the four check bits in bits 24 to 21, instrument in bits 20 to 8 and bitmap in bits 7 to 0. The five 18-bit slice words of a way hold slot bits [18s+17:18s] for s from 0 to 4. The slot's bits fall into four groups by p mod 4, and the slot is good when each group, check bit included, has even parity. The check bit of group g is the one of bits 21 to 24 that lies in it: bit 24 for group 0, bit 21 for group 1, bit 22 for group 2 and bit 23 for group 3. In TABLE_ENTRY terms check bit k is TABLE_ENTRY bit 8 + k, slot bit 21 + k, and it is the even parity of the slot's other bits p with p mod 4 = (1 + k) mod 4. Any four adjacent bits of the slot fall in four different groups, so every single-bit error and every error in up to four adjacent bits of one slice word (or across two) is detected, and an all-zero slot, as the configuration leaves every slot, is good. A slot commit computes the check bits from the staged key and entry, and TABLE_ENTRY [11:8] is read-only.

Each type table entry is stored as an 18-bit word: copy 0 in bits [7:0], copy 1 in bits [15:8], the even parity of copy 0 in bit 16 and that of copy 1 in bit 17. The configured entry, all 16 pass bits set, has parity bits 0 and is good.

Each row of a parser's descriptor queue holds 67 or 68 bits of a descriptor and one even parity bit for each of its four 18-bit block RAM words, so a descriptor of three rows carries twelve parity bits in its 15 spare bits and every single-bit error in it is detected.

Each word of a port's header RAM that belongs to a template area holds 32 bits of the template and one even parity bit for each byte in bits 35 to 32 (bit 32 + k over byte k, byte 0 in [7:0]). The header slots of frames in the same RAM carry fields that the transmit MAC copies into the frame, which the frame's checksums and CRCs cover end to end, and two that it acts on: the IPv4 total length, from which it takes the payload length and its ring read pointer, and the frame's template area. Slot word 3 bits [3:2] hold the even parity of the total length field and of the area field. The other slot fields are not checked.

Each statistics counter is stored with four check bits, each the even parity of the count bits c with c mod 4 = k, for k from 0 to 3, so the stored word is 36 bits wide. The run record names the block RAM mapping that synthesis chose for it and what the check bits added.

Lookup and table errors
~~~~~~~~~~~~~~~~~~~~~~~

A lookup checks all ten probed slots and the message's type entry in the stage of the symbol compares, so no core cycle is added to the message path. A slot hits when its valid bit is set and its symbol matches, whether or not it is good, and the chosen slot is the first hit in the order of Symbol table (bank 0 before bank 1, the lowest way first).

- If the chosen slot is good, the message is a hit with that slot's bitmap and instrument, as before. A failing slot elsewhere in the probe does not change it, but it is reported as below.
- If the chosen slot fails its check, or no slot hits while any probed slot fails, the message is a table error.
- If no slot hits and every probed slot is good, the message is unmatched, as before.

A table error counts in TABLE_ERRORS and not in UNMATCHED, and it updates no instrument's statistics. Its bitmap is not known, so it is copied onto the broadcast bus like a hit with every bitmap bit set and both selected vectors equal to the two copies of its type entry. A port then numbers and drops it, closes its open frame as for any drop and counts it in DROPS and in its TABLE_DROPS, when its active copy passes the message's type or that copy fails its check. The other ports see nothing of it. Every port that could have traded the instrument therefore sees a gap, and a port that could not sees a gap it did not need, which is the safe side.

Each copy of the type entry is checked on its own, and the broadcast bus carries one bad bit for each copy and a table error flag beside the selected vectors, on the first beat. A port whose active copy fails numbers and drops a message that its bitmap bit selects, where it would otherwise send it or count it in TYPE_FILTERED, and counts it in DROPS and TABLE_DROPS. A taken message whose type entry has a failing copy counts once in TYPE_ERRORS, whether or not a port uses that copy. A port that uses the good copy treats the message as before.

A port counts each message that it drops in DROPS and in exactly one cause. A table drop (a table error, or a failing active copy) comes first, because such a message is never sent, and the causes of Frames and drops follow (DROPS_DOWN, DROPS_RING, DROPS_SLOT). DROPS is therefore the sum of DROPS_DOWN, DROPS_RING, DROPS_SLOT and TABLE_DROPS. A table drop takes its sequence number and closes the open frame as every drop does, and after a restart the first message for the port is number 1 whether it is a table drop or not.

For the arbiter, the gap detector and the path-clear condition of Heartbeat a table error is a decided message like any other: it is taken or a duplicate by the arbitration rules, its sequence number advances the expected sequence, and it holds the heartbeat of every port until it has left the port's input register, since its bitmap has every bit set.

Every failing word that a lookup reads is reported, whether or not the message is a table error: the first failing slot of the probe in bank and way order, and each failing type copy.

Descriptors and templates
~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor that fails its check when it leaves a parser's queue is not passed to the arbiter, and no field of it is used. Its queue rows are freed, and its message buffer space is freed with the next message of the line that the arbiter decides, as the buffer is freed up to the latest decided message. It counts in the line's DESC_ERRORS, and MESSAGES, which counted it when it was queued, is not corrected, so the arbiter takes the other line's copy of the message, and a gap appears only if that line has lost it too, as for a message whose CRC failed. A descriptor that goes straight to the parser's output register without passing through the queue is not stored and is not checked.

The transmit MAC reads a frame's slot words and then its template words while it sends the preamble, in tx_clk, and checks both. The report crosses into core_clk through a synchronized handshake that holds the address (clock plan, Clock crossings).

A template word that fails is reported, and if its area is the port's current template the port rebuilds that template, once for each failing area. The rebuild is a build from the port's applied settings with the same switch as an APPLY, which closes the open frame. If an APPLY of the port has reached it and not yet switched, the rebuild is that APPLY's build, with its restart if it has one, so an APPLY is never split. A failing word of an older area, which only frames queued before the last switch use, is reported and needs no rebuild. A rebuild that carries no APPLY does not change the port's mask copy and does not wait for the type table's settle flag (Message-type mask). A failing word seen again is reported again. The frames and heartbeats built from the failing template before the switch carry the corrupted header word. The transmit MAC sends each frame whose header met a failing word with its FCS not inverted, so the subscriber's NIC drops it even where the corrupted byte is one that no other check covers (the source MAC address), and the next good frame shows its messages as a gap.

A slot whose length or area field fails is reported, is not sent, and the port empties its queues as after a TX reset, because the ring read pointer can no longer be trusted. The frame being sent when the slot is read has already been sent in full, the frames queued behind it are lost and stay counted in FRAMES and MESSAGES, the messages for the port that arrive until the queues are empty are dropped and counted in DROPS_DOWN, and the subscriber sees the gap at the next frame. PORT_STATUS bit 4 reads 1 while the queues are emptied.

Statistics
~~~~~~~~~~

A counter word is checked when it is incremented and when a host read of it is sent to the BMC. A read whose word is fetched but not sent, such as the prefetch at the end of a burst, reports nothing. An increment of a failing word writes the incremented count with check bits that still fail, and the check state travels with the count through the forwarding registers of the statistics pipeline, so however closely increments of one counter follow each other a failing counter stays failing until it is written. A host write sets a counter to the written value with fresh check bits and is itself a forwarding source, so an increment that follows it counts from the written value and stays good. The BMC clears a counter by writing 0 to it.

Scrub
~~~~~

A scrubber reads the symbol table and the type table in every core cycle in which the lookup's memory port has no lookup read and no host access (a slot commit or read, or a read or write step of a TYPE_PORTS access), so it delays neither. Each scrub read takes the same bucket of all ten ways and, in the first 256 reads of a sweep, the type entry of the same number. A sweep reads buckets 0 to 1,023 in order and then starts again at bucket 0, counting one in SCRUB_SWEEPS. Each failing slot and each failing type copy that a scrub read finds counts one in SCRUB_ERRORS and is reported, so a word that stays bad counts once in each sweep.

The longest sweep follows from the share of the port that lookups and host accesses can take.

- A lookup read takes one cycle for each taken message. Taken messages arrive at most at the rate of one line, one 24-byte message per 19.2 core cycles inside a feed frame (Rates), and at most the messages that wait in the two message buffers can be taken faster than that. Each buffer holds 512 words, at most 85 messages of 24 bytes, so such a burst adds at most 170 lookup reads.
- A host word completes at most once in 24 core cycles at 25 MHz SCLK, and each takes at most two cycles of the port (the read and write steps of a TYPE_PORTS write), so host accesses take at most 2/24 of the cycles plus two.
- A sweep of 1,024 scrub reads that lasts T core cycles therefore has T <= 1,024 + 170 + 2 + 1 + T/19.2 + T/12, where 19.2 cycles is the spacing of 24-byte messages inside a feed frame and the 1 counts a lookup already under way at the start. This gives T <= 1,385 core cycles, 13.85 us.

A word that fails is therefore found within one sweep, 1,385 core cycles (13.85 us), of the upset under any traffic and host load, and within 1,024 core cycles (10.24 us) on an idle unit, together with the word's first use by a lookup if that comes first.

Reports
~~~~~~~

Reports come from lookups and the scrub (symbol and type table), from increments and sent host reads (statistics), from descriptor fetches and from the transmit MACs (template words and header slots). TABLE_READ, TYPE_PORTS reads and TYPE_PORTS writes return or merge the words as stored and report nothing, although a TYPE_PORTS write that meets a failing copy can set HOST_ERROR bit 4 (below). Each report of a failing word sets the sticky bit of its memory in INTEGRITY_STATUS and IRQ_STATUS bit 6, and, if FIRST_BAD holds no valid address, latches the word's memory and address there with the valid bit. Reports of one cycle are taken in the order of their memory number (interface, Integrity), lowest first, then line A before line B and the lowest port first, and one read that finds several failing slots reports the first in bank and way order. FIRST_BAD keeps its address until the BMC clears it. A core reset clears FIRST_BAD with its valid bit and the integrity counters, and keeps INTEGRITY_STATUS and IRQ_STATUS, as it keeps the other IRQ state, so the BMC can tell that an address was lost. The scrub finds a lasting symbol or type table error again within one sweep, but a failing statistics word is found again only when its counter is incremented or read.

Repair and injection
~~~~~~~~~~~~~~~~~~~~

A slot commit writes fresh check bits, so the BMC repairs a slot by committing it again, while traffic runs. A lookup sees the slot entirely before or entirely after the commit, as for any commit.

A TYPE_PORTS write reads its entry before it writes it back, and the read checks both copies. Each copy is then decided on its own. The write changes copy c when it places a pass bit there for some port, and it rewrites copy c whole when it places all eight (every port selected, with c inactive for each).

- If the write would change a copy that fails while some port uses it as its active copy, the whole write is refused: nothing is written back, HOST_ERROR bit 4 is set, and the write is carried out as a read.
- Otherwise each copy is written back with its merged bits. A copy that read good, or that the write rewrites whole, gets a fresh parity bit. A failing copy that the write does not rewrite whole keeps a failing parity bit, whether or not the write changed some of its bits.

A write for one port's inactive copy therefore never washes out an upset in another port's bit of an entry, and a failing copy never becomes good except by a whole rewrite, which happens only when no port uses the copy. Writes that change only a good copy go ahead while the other copy fails, so the repair below can move ports off a failing copy. The interface gives the procedure that repairs a copy.

INTEGRITY_INJECT arms one slot commit or one TYPE_PORTS write, or one of each, to store one chosen check bit inverted, so that the way from an upset to the counters, the drops and the IRQ can be tested from the pins and in the field. The armed write is the next one that stores its word, and its arm bit clears when it does.

Memory table
~~~~~~~~~~~~

The table lists every RAM of the design, as Yosys maps it (runs/closure_1_3.md, first run), and what detects an upset in it.

=========================  ============================  ===========================  ==================================================
memory                     unit, size                    block RAMs or LUT RAM        upset detected by
=========================  ============================  ===========================  ==================================================
symbol table               lookup, 2 x 5 ways x 1,024    50 DP16KD                    check bits of each slot, at every lookup and scrub
type table                 lookup, 256 x 18              1 DP16KD                     parity of each copy, at every lookup and scrub
statistics counters        statistics, 8,192 x 36        18 DP16KD (8K x 2)           check bits, at each increment and sent read
RX FIFO                    each RX MAC, 512 x 36         1 DP16KD each                IPv4 checksum, packet header CRC and message CRC,
                                                                                      all checked by the parser
message buffer             each parser, 512 x 32         1 DP16KD each                message CRC and UDP checksum at the subscriber
descriptor queue           each parser, 256 x 72         2 DP16KD each                parity of each 18-bit word, at each fetch
payload ring               each port, 8 KB               4 DP16KD each                message CRC and UDP checksum at the subscriber
template areas             header RAM, 35 x 16 x 36      2 DP16KD each port           parity of each byte, when the transmit MAC reads it
header slots               header RAM, 32 x 4 x 36       with the template areas      IPv4 and UDP checksums, packet header CRC; the
                                                                                      length and area fields have parity (slot word 3)
gap log                    arbiter, 128 x 16 bytes       2 DP16KD                     nothing
area queue                 each port, 35 entries         12 TRELLIS_DPR16X4 each      nothing
=========================  ============================  ===========================  ==================================================


Not checked: flip-flops, the LUT RAM of the design and the configuration memory. An upset there is not detected by this release, except where the end-to-end checks above catch its effect on a frame. The ECP5's configuration error detection is not used, because no part of this flow has been shown to set it up on a board.

Line arbitration
----------------

Each parser hands the arbiter complete messages whose CRC has passed, in line order. A copy is never forwarded before its last byte and CRC have been checked, so no partial or corrupted message ever reaches a port.

The arbiter keeps the expected (session, sequence number), which is unset after a core reset. A message (s, q) at the head of a line is behind, expected or ahead of the expected (E, Q).

The expected sequence number Q has 65 bits. A take of (s, q) makes it q + 1 without wrapping, so after (s, 2^64 - 1) it is 2^64. Every later message of session s is then behind, and a message of a higher session is ahead, as any session change.

===============================  ===========  ==========================================
head message (s, q)              class        action
===============================  ===========  ==========================================
expected unset                   expected     take, expected becomes (s, q + 1)
s = E, q = Q                     expected     take, Q becomes q + 1
s < E                            behind       drop as stale
s = E, q < Q                     behind       drop as duplicate
s > E, or s = E and q > Q        ahead        hold, see below
===============================  ===========  ==========================================

Each line is down, rejoining or live. A line is down while the link monitor reports it down and the arbiter has no message of it left to decide, so the messages that a line handed over before it was lost are still decided normally. A line that comes up while the other line is live is rejoining, otherwise it is live. A rejoining line becomes live when one of its messages is taken or dropped as behind, when the other line goes down, and when the rejoin timer expires.

A hold on a live line ends when any of these holds:

- the other line is down;
- the other line's head, live or rejoining, is also ahead, and the lower of the two heads in (session, sequence) order is then taken;
- GAP_TIMEOUT has passed since the hold began.

The held message is then taken and the expected number becomes (s, q + 1). Within one session this is a gap: it is counted with the number of skipped messages, and (session, first missing number, count) is written to the gap log. A higher session counts as a session change. GAP_TIMEOUT is clamped to the cap of 20 core cycles (200 ns), derived under Latency. A lagging line can therefore fill a gap on the leading line only when it lags by less than the gap timeout.

A rejoining line's head that is ahead is held. It stays in the line's message buffer until the expected number reaches it, and it is then taken as expected, which makes the line live. It can also be taken as the lower head when the live line's hold ends, be flushed, or be released when the live line is lost or the rejoin timer expires. From that take on, the line's copies are taken as they arrive. A rejoining line's head that is behind is dropped as a duplicate or stale message, which also makes the line live. A line that rejoins ahead of the live line therefore never moves the expected number past messages that the live line is still delivering within the largest lag, and adds no latency to them. While the rejoining head is held, a hold on the live line ends at once by the second rule above, since the rejoining line's head is the lowest copy that line can still offer.

A rejoining line flushes its held head, counted in FLUSHED, only to make room, when its parser reports that the next message might not fit (Buffers). The flush takes one head per decision. Takes, resynchronizations and drops come first, and a flush waits while a hold on the live line is due to end. A flushed copy is one that the live line still delivers, unless the live line has lost it. If the live line is lost while the rejoining line is still ahead, the rejoining line becomes live, its held head ends its hold at once, and the messages that only the lost line had yet to deliver are declared a gap.

The rejoin timer ends a hold that the live line would never reach because it delivers nothing. It counts core cycles while the rejoining line has a message handed over, and it restarts on every message of the live line that is decided (taken, dropped, resynchronized or ending a hold) and in every cycle in which the rejoining line has no message handed over (in its parser's descriptor queue and output register, the arbiter's input stage or head). Flushes do not restart it. After RESYNC_TIMEOUT cycles the rejoining line becomes live, and from then on it never flushes. Its held head is then a hold on a live line, whose GAP_TIMEOUT counts from the cycle the line became live, and it ends by the rules above, so the messages before it are declared a gap and the line's later copies are taken as they arrive. The held head is taken within RESYNC_TIMEOUT + GAP_TIMEOUT + 3 core cycles of the later of the live line's last decision and the last cycle in which the rejoining line had nothing handed over, unless it waits for copy room or the gap log as any hold end does. The 3 cycles are the registered decision flag that restarts the count, the registered expiry and the line-state register. A head flushed just before the line turns live adds the 2 cycles in which the next head is loaded and classified, so the bound is RESYNC_TIMEOUT + GAP_TIMEOUT + 5 cycles when the line flushes. At the reset values of 100,000 and 20 cycles that is 1,000.23 us. Every message that the live line still owes before the held head is no newer on the feed than that head, so it reaches the arbiter within the lag after the head's own copy reached it, and the live line decides it before the timer expires. While RESYNC_TIMEOUT exceeds the largest lag between the lines and the lead is within the largest lead (Buffers), so that no held head has been flushed, the timer therefore never skips a message that the live line still delivers. The unit cannot measure the lag, so RESYNC_TIMEOUT is set for the installation's feeds. A head that is ahead because the messages before it were lost on both lines waits for the live line's next message, which ends the hold at once by the second rule above when it is ahead, or for the timer, whichever comes first. When the two heads are equal, line A's copy is taken and the other is then dropped as behind. The live line counts as gone back while the other line rejoins (below), and that mark ends with the live hold that the rejoining line's head starts when the timer expires, as it ends with a take when a rejoin completes, so a live line that stalls and later delivers its backlog has those copies dropped.

The resync count restarts on every take and every live hold, and it expires after RESYNC_TIMEOUT core cycles. Each line keeps the last head it decided, and the line's numbers went back when a new head of that line is below that head in (session, sequence) order. A message behind the expected number on a live line is taken as a resynchronization, which makes the expected number its (s, q + 1) and counts one in RESYNCS, only when the count has expired and that line's numbers went back since the last take or live hold. Until then behind messages are dropped as duplicates or stale. Numbers only increase on a line, so while both lines are live a lagging line's copies are duplicates whatever RESYNC_TIMEOUT holds and however quiet the feed is. A feed that restarts with lower numbers, or a jump whose header passed its CRC followed by the true numbers, goes back on the line that carries it, and that line resynchronizes without the other line. A line that jumps ahead and goes on from the jumped number never goes back and is never resynchronized while the other line is live. A line that is live alone, because the other line is down or rejoining, counts as gone back throughout, so it resynchronizes on its own behind messages once the count has expired. This covers a jump or restart that only the lost line carried, after which the remaining line's numbers are behind and never go back. A line forgets its last head while it is down, so its first head after a rejoin is never counted as gone back. RESYNC_TIMEOUT must exceed the largest lag between the lines, because a line left alone when the leading line is lost, a line that comes back behind the other while it still carries a mark from a time alone, or both lines after a restart, can otherwise take a lagging copy as a resynchronization and send it a second time. A line's mark is not cleared while it is down. The mark is set two cycles after the head that went back reaches the arbiter, a cycle after the head is first classified. A head decided in that first cycle is dropped, and the line's next behind message is the first that can resynchronize. A head that waits longer, as when both lines' heads arrive together and the other line's is decided first, resynchronizes itself once the count has expired. A mark set in the cycle of a take or live hold stands.

Frames and drops
----------------

Each port keeps one open frame and closes it in these cases.

- A message is added and fewer than 24 bytes of MAX_PAYLOAD remain, or the frame reaches MAX_MESSAGES. The frame is sent at once.
- The next message does not fit in MAX_PAYLOAD. The frame is closed before that message.
- FLUSH_TIMEOUT core cycles have passed since the first beat of the frame's first message at the port. A message still being written then ends the frame at its last byte, so FLUSH_TIMEOUT 1 and 2 close the frame after its first message.

A message for a port is one whose bitmap selects the port and whose type the port's mask passes. A port drops a message whole when it cannot take all of it: no ring space, no free header slot or descriptor entry, link down, port disabled or TX in reset. A port also drops a table error whose type its mask passes, and a message for which its active type copy fails (Integrity of the routing memories). The drop is decided at the message's first word, the message still consumes a sequence number, and the drop is counted. A drop also closes the open frame, so the next message taken opens a new frame with its true number and the subscriber sees the gap. Nothing in a port ever stalls the broadcast bus.

A message longer than MAX_PAYLOAD is sent alone in a frame of its own.

APPLY boundary
~~~~~~~~~~~~~~

The settings of a port take effect through APPLY, all of them at one message boundary. The header fields that come from settings (DST_MAC, DST_IP, DST_PORT, SESSION and the global UNIT_MAC, UNIT_IP, UNIT_UDP_PORT and TTL) are kept as a header template in the port's header RAM, and a frame refers to the template it opened with. Every APPLY that reaches a port (bit n, bit 8 + n or bit 16) is taken by the port's next template build, which starts at once unless a build is running. A build copies the settings as applied and also takes MAX_PAYLOAD, MAX_MESSAGES, FLUSH_TIMEOUT, the enable bit and the restart request. The build writes the 15 template words in the cycles that frame closes leave free on the RAM's write port. When it is complete the port switches in one cycle. Frames opened from the next cycle use the new template, limits and numbering, the open frame is closed as by its flush timeout, and after a restart the next message for the port gets number 1, whether it is sent or dropped. Each port registers the settings where they enter it, because the host registers sit on the far side of the die.

The limits switch a cycle ahead of the template, because the first-beat decision reads them from a register filled a cycle earlier, so a frame opened in the first cycle after the boundary uses new limits, new template and new numbering together. A per-port setting that decides whether a message goes to the port at all, the message-type mask, must switch at the same boundary. It cannot act where the message is decided, since the port switches up to 162 cycles after the APPLY write, so the mask travels with each message for both of its copies and the port chooses between them with its limits.

A frame keeps its template until the transmit side has read its header, so a build never writes an area that a queued frame uses. The header RAM holds 35 template areas of 16 rows above the 32 header slots (128 rows), in the 1,024 rows of its two EBRs. At most 32 frames are queued, so frames and the current template hold at most 33 areas. One more is the build's, and the last covers the few cycles in which an area whose last frame has just been read is not yet marked free. An area that no frame opened with is free as soon as the port switches away from it.

An area that frames opened with joins a queue of areas when the port switches away from it, together with the slot count after its last frame. Frames are read in the order they opened, so only the head of the queue is compared with the transmit side's slot count, and the head's area is marked free two cycles after that count reaches its end. A flush of the transmit side frees every area queued until then, one every other cycle, so 32 areas are free within 64 cycles. Builds start at least 17 cycles apart and each takes one area, so a build never waits for an area.

The bound of 200 core cycles in the interface comes from the steps below, counted from the cycle in which the APPLY register is written.

- The APPLY reaches the port's input register 2 cycles later, and a build can start in the next cycle.
- A build takes a cycle to start and one to fetch its first word, then writes a word in every free cycle of the write port, and ends a cycle after its last word.
- A frame close holds the write port for 4 cycles. Frames open at first beats, which are at least 6 cycles apart, and each closes once. In any window of W cycles the closes that hold the port are those of frames opened in the window, one frame open or completed at its start, and one close just before it, so at least W - 4 x (ceil(W/6) + 2) cycles are free. 15 free cycles therefore come within 75 cycles, and a build takes at most 78.
- A heartbeat holds the write port for 4 cycles as a close does. It starts only after at least 100 cycles with no open frame, no close and no switch, so a window of under 100 cycles that holds a heartbeat had no frame open at its start and no close just before it, and the count of closes above still holds. A build that follows a switch meets no heartbeat, because the switch restarts the count. The heartbeat therefore leaves the bound as it is.
- An APPLY that arrives during a build waits for it and for the switch cycle, 79 cycles at most, and its own build is then followed by the switch and the boundary, 2 cycles.
- A switch held after a type table write (Message-type mask) ends at most 64 cycles after an APPLY written after the table write. A build running when that APPLY arrives is then over within 66 cycles, inside the 3 + 79 above, so the chain is not lengthened.
- Until its first template after a core reset a port's limits follow the applied registers, except while a build runs. An APPLY that arrives during the first build therefore changes nothing until its own boundary, as at any other build.

The worst case is 3 + 79 + 78 + 2 = 162 cycles, or 159 when the build starts in the cycle the APPLY reaches the port. The repack bench pairs every APPLY with the first build that starts after it and measured 66 cycles at worst over 164 APPLYs, 9 of which arrived while a build ran. The top-level cases measured 21 cycles with an idle write port and 25 with every port closing a frame every 20 cycles.

Heartbeat
~~~~~~~~~

A port that takes a quiet instrument can go minutes without a frame, and its subscriber cannot tell a quiet port from a dead unit or link, nor see a drop until the next message arrives. Each port therefore sends a heartbeat when it has been silent for its HEARTBEAT interval. HEARTBEAT is a shadow setting in microseconds, from 1 to 16,777,215, taken by APPLY at the port's boundary with its other settings. 0 turns the heartbeat off, and it resets to 0, so a unit whose BMC never writes it behaves as release 1.1.

Each port counts core cycles from its last reference event, which is any of these:

- the last cycle in which the port sees its transmit side busy (below);
- the switch cycle of the port's APPLY boundary, including the switch to the first template after a core reset;
- the cycle in which the port stops being blocked.

The transmit side is busy from a frame close, whatever its cause (the frame is full, the next message does not fit, the flush timeout, a drop, an APPLY boundary), or from the start of a heartbeat, until the transmit MAC has sent the last byte of every frame and heartbeat closed so far. A closed frame is first held in the close stages, then in the queue until the transmit MAC has read its header, and then by the MAC's sending level, which rises with the first preamble byte and falls with TX_EN after the last FCS byte. The level rises 62 tx_clk cycles before the MAC's slot read pointer moves past the frame, so a frame is never out of both the queue and the level. The level reaches the port through two core_clk flops and one register, which also collects the close stages and the queue.

A port is blocked while its link is down, it is disabled (PORT_CONTROL bit 0 as applied) or its TX is in reset, the conditions in which it drops messages and counts them in DROPS_DOWN.

A subscriber port's link is down while its PHY's in-band status reads link down or its receive clock has stopped. The link monitor takes the status from the second of two equal idle cycles, which have RX_DV and RX_ER low, so false carrier leaves the status as it was (the feed lines take their in-band status the same way), brings it into core_clk through two flops and a filter that waits for 16 steady cycles, and declares the clock stopped after 1,023 core cycles without an activity toggle, which changes every second receive cycle. The monitor's output flop, the stage in front of each repack unit and the port's own link register follow. We add one core cycle for a synchronizer flop that resolves late, which also covers status bits that cross in different cycles. A change at the pins therefore blocks or unblocks the port within these bounds:

- An in-band status change takes at most 5 receive clock periods (the first capture edge, the capture cell's output, the input register, the register of the previous nibble and the status register) and 2 + 18 + 3 + 1 = 24 core cycles (the synchronizer, the filter's last value, 16 steady cycles and its output, the three registers to the port and the late flop). That is 5 x 8 + 240 = 280 ns at 1,000 Mb/s, 440 ns at 100 Mb/s and 2,240 ns at 10 Mb/s.
- A stopped receive clock is seen at most 2 + 1 + 1,023 + 3 + 1 = 1,030 core cycles (10.30 us) after its last edge (the synchronizer, the cycle that clears the idle count, the timeout, the three registers and the late flop) at any speed, since the last toggle comes at the last edge at the latest. The 800 ns between toggles of a 2.5 MHz clock stay far below the timeout.
- A receive clock that returns with link up unblocks the port at most 6 receive clock periods and 29 core cycles after its first edge. The stop has reset the port's in-band status and filter (Resets), so the new status must pass the whole chain. The first activity toggle comes by the second edge (1 period) and clears the stop 2 + 1 + 1 + 1 = 5 core cycles later (the synchronizer, the cycle that clears the idle count, the flop that holds the stop and the late flop). The receive reset is released on the second receive edge after that, or the third when its first flop resolves late (3 periods), and the status register takes the status on the second edge after the release (2 periods). The 24 core cycles of a status change follow. The filter leaves its own reset two core cycles after the stop clears, before the new status reaches it. That is 6 x 8 + 290 = 338 ns at 1,000 Mb/s, 6 x 40 + 290 = 530 ns at 100 Mb/s and 6 x 400 + 290 = 2,690 ns at 10 Mb/s.
- A receive clock that returns with link down leaves the port blocked, with no link change, and the port then follows the PHY's status within the bound of a status change. No status from before the stop reaches the port, whenever the clock returns.
- After a core reset the port stays blocked, and PORT_STATUS bits [3:0] read 0, until the monitor has seen an activity toggle of its receive clock. A core reset leaves the in-band status in the port's clock as it was, and a clock that stopped shortly before or during the reset is declared stopped 1,030 core cycles after the end of the reset, so without the toggle the port would come up on its old status for up to 10.30 us. A running clock toggles within 2 receive clock periods, and the port sees it 2 + 1 + 3 + 1 = 7 core cycles later (the synchronizer, the toggle flag, the three registers and the late flop). The detector takes a toggle only from the fourth core edge after the reset, because its synchronizer leaves reset at 0 whatever it carries, which the status filter's 16 cycles cover. That is 2 x 400 + 70 = 870 ns at 10 Mb/s, and the port comes up at the later of that and the bound of a status change.

The count is held at 0 while the port is blocked, has an open frame or its transmit side is busy, so it restarts when the transmitter goes idle. With an applied HEARTBEAT of H, the port starts a heartbeat in the first cycle in which the count has reached 100 x H core cycles and all of the following hold:

- the port has no open frame and is not blocked;
- a header slot and a descriptor entry are free;
- the path is clear, meaning that no message handed to the arbiter is undecided or held (in either parser's descriptor queue, the arbiter's input stage and heads, its decision or the lookup), except on a rejoining line whose head is held ahead, which is left out with every descriptor behind that head until the rejoin timer expires, and no message whose bitmap selects the port is in the copy engine's queue, being copied, in the broadcast slices or in the port's landing and input registers, or left the input register in the last 3 cycles. The last condition gives a message dropped just before the start the time to advance the number that the heartbeat carries.

The start makes the transmit side busy, so the count stays at 0 until the heartbeat has been sent. A heartbeat is a frame close with no message. It goes through the close pipeline and takes a header slot and descriptor entry by the same allocation. The transmitter is idle at its start, so no frame is queued ahead of it and every slot is free. It marks the port's current template as used, so that template's area is kept until the heartbeat's header has been read by the transmit side. It takes no ring space, no sequence number and no message, and it is counted in HEARTBEATS, not in FRAMES or MESSAGES. Its fields are those of a frame that opened in the cycle of its start:

- Ethernet, IPv4 and UDP headers from the port's current template, with IPv4 total length 44, UDP length 24, and both checksums computed for them;
- the packet header with the template's SESSION, as sequence number the number that the port's next message will take, message count 0, and the CRC-16 of bytes 0 to 13.

While a sequence restart is pending (from the boundary until the first message for the port), the number is 1. After drops the number is past the dropped ones, so the subscriber sees the gap at once. A heartbeat started in the switch cycle of an APPLY still uses the old template, HEARTBEAT and numbering, as a frame opened in that cycle does.

The transmit side sends a heartbeat as preamble, the 58 header bytes, two zero bytes and the FCS, 72 bytes or 576 ns on TX_EN, and frees no ring space. From its start to its first preamble byte a heartbeat takes the same path and time as a frame from its close on an idle transmitter. At the transmit MAC's output that takes 108 to 116 ns, of which the close stages and the queue write take 6 core cycles, the pointer's two flops in tx_clk one to two tx_clk cycles, and the sequencer and its four output stages five. The RGMII output register adds the same delay to every byte, so the figures below hold at the pins as well.

The times from the end of a frame to the next heartbeat follow from the crossing of the sending level. TX_EN falls after the last byte at a tx_clk edge, the first core_clk edge after it (0 to 10 ns later) takes the level into the first flop, and the last cycle in which the port sees its transmit side busy starts one core cycle later. The heartbeat starts 100 x H core cycles after the start of that cycle. For a quiet port with HEARTBEAT H these figures follow:

- A heartbeat starts 100 x H core cycles plus 10 to 20 ns after the end of the last frame or heartbeat on the wire, and its first preamble byte leaves 100 x H core cycles plus 118 to 136 ns after that end.
- Consecutive heartbeats start 100 x H + 70 or 71 core cycles apart, and their first bytes leave the pins 100 x H core cycles plus 694 to 712 ns apart (576 ns of the heartbeat on the wire, the 10 to 20 ns of the crossing and the 108 to 116 ns from start to pins).
- A synchronizer flop that resolves late adds one period of its clock, 10 ns for the sending level and 8 ns for the slot pointer, so the figures above can grow to 154 ns, 73 core cycles and 730 ns.

A start deferred by the conditions above is later by the time they took to hold. The interval is as accurate as the 25 MHz reference. The repack unit bench (``make unit-repack`` on commit 0241746) measured 108.1 to 115.8 ns from a close to the first byte on an idle port, 119.5 to 135.7 ns beyond 100 x H cycles from the end of a frame or heartbeat to the next heartbeat's first byte over 426 heartbeats, and 695.3 to 711.6 ns and 70 to 71 start cycles beyond 100 x H cycles between consecutive heartbeats. Its core and transmit clocks drift against each other, but no synchronizer flop resolves late in simulation.

A core reset clears the counts and HEARTBEATS and loses queued heartbeats with the frames, and a TX reset loses them too, leaving them counted. A heartbeat can delay a frame completed by a message on the same port, and the limit that this keeps is derived under Latency.

Rates
-----

Both feeds can run at line rate with back-to-back frames of 24-byte messages. A full feed frame then carries 60 messages in 1,502 bytes (Ethernet 14, IPv4 20, UDP 8, packet header 16, messages 1,440, FCS 4), or 1,522 byte times with preamble and interframe gap. That is 12.18 us per frame and 4.93 million messages per second on each line. A frame of k messages takes 82 + 24k byte times, so shorter frames carry fewer messages per second and the full frame is the worst case.

Both lines together deliver 9.86 million copies per second, one every 10.1 core cycles. Every message arrives twice, so the arbiter has 20.3 core cycles for a taken 24-byte message and its duplicate. A taken 24-byte message needs its decision, its lookup (6 cycles) and a copy of 6 words on the broadcast bus. The arbiter must handle the pair in 20 cycles on average, or a backlog never drains.

The RX FIFO, the parser and the broadcast bus move one 32-bit word per core cycle, 400 MB/s against 125 MB/s on a line. The broadcast bus carries taken messages only, at most 118.3 MB/s of messages, so it is busy for less than a third of its cycles.

Subscriber ports
~~~~~~~~~~~~~~~~

A subscriber frame has the same 82 bytes of overhead and the same 1,456-byte payload limit as a feed frame. With MAX_PAYLOAD at 1,456 and no MAX_MESSAGES limit, a port that takes every message packs the same messages in the same order as the feed and closes a frame only when the next message does not fit. That is the fewest frames the order allows, so the port never sends more frames than the feed that carried the messages. A frame can close up to 127 bytes short, but then the feed's frames lose at least as much.

Only the clock offset remains. The feed clocks and the unit's reference are each within 100 ppm, so a port can be 200 ppm slower than the line it repeats, 23.7 KB/s at the full message rate of 118.34 MB/s. A port that takes part of the messages carries less. The ring absorbs the offset for the time given under Buffers, after which the port drops whole messages by the rule above. Case full_worst_mix_past_margin sends the mix that leaves most room in every frame (ten 128-byte messages and one of 49 bytes, 1,329 bytes a frame) with the feeds 100 ppm fast for 11.3 ms, and measured the ports 0.0104 % behind with no drops. The testbench cannot run the reference slow, so it shows at most 100 ppm of the offset.

FLUSH_TIMEOUT counts from a frame's first message, and its reset value must not close a frame that full load would fill. A timeout shorter than the fill time sends smaller frames with the same 82 bytes of overhead each, so a port that takes every message falls behind the input and drops once its ring margin is used.

- With 24-byte messages a full frame holds 60 messages, and its last message ends 59 message intervals after its first. Inside a feed frame an interval is 24 byte times (192 ns). Where the frame spans a feed frame boundary, one interval also carries the FCS, the interframe gap, the preamble and the 58 header bytes of the next feed frame, 106 byte times in all (848 ns). The longest fill is therefore 58 x 192 + 848 = 11,984 ns, or 1,198.4 core cycles.
- Feed clocks 100 ppm slow against a reference 100 ppm fast stretch this by 200 ppm to 1,198.6 cycles. Feeds that run fast, as in case full_24_every_port, shorten it.
- The last message of a frame can reach the port later than the first by a gap hold and the filler ahead of it, at most GAP_TIMEOUT (200 ns), the filler's decision and lookup (120 ns) and its copy (320 ns), 64 cycles in all. The fill time seen by the timer is then at most 1,262.6 cycles.
- A frame of mixed lengths holds at most 1,456 bytes of messages, so its last message ends at most 1,432 byte times after its first, plus 82 byte times for each feed frame boundary in between. With feed frames of at least 717 message bytes there are at most two, which gives 1,596 byte times (12.77 us, 1,276.8 cycles), or 1,341.1 cycles with the clock offset and the hold above.

FLUSH_TIMEOUT resets to 1,400 cycles (14.0 us). At full load of 24-byte messages on both feeds, with every port taking every symbol, every frame then closes full, 137 cycles before the timer, and only the clock offset remains for the ring to absorb (see Buffers). Mixed lengths keep 59 cycles. The cost is that a frame which does not fill waits up to 14.0 us after its first message. Nothing else in this specification depends on the value. A frame closed by a message does not wait for the timer, and MAX_PAYLOAD bounds a frame however long the timeout, so the ring and header slot sizes under Buffers hold for any setting.

Latency
-------

A message that completes a frame must put the frame's first preamble byte on an idle port within 1 us of the message's last byte reaching the feed pins. A frame closed because the next message does not fit is completed by that message, and its 1 us counts from that message's last byte. The frame starts at the first beat of that message on the broadcast bus, because the repack knows at that beat whether the message completes the frame and finishes the header from the message checksum carried there. The rest of the message is copied while the preamble and header are sent, so its own length does not count.

========================================================================  ======
stage                                                                     budget
========================================================================  ======
RGMII capture, four-byte FCS hold-back in the MAC, word packing           56 ns
RX FIFO write and pointer synchronization into core_clk                   48 ns
parser end of message and CRC check, descriptor to the arbiter            30 ns
arbiter input stage, decision, lookup, response register, first bus beat  120 ns
broadcast slices, the per-port landing and input registers                30 ns
frame close at the first beat, descriptor FIFO into tx_clk, TX start      126 ns
output register to the pins                                               8 ns
total                                                                     418 ns
========================================================================  ======

A held message adds its hold, at most GAP_TIMEOUT. The worst case is a held message whose gap is filled by a 128-byte copy from the other line that reaches the arbiter just before the timer expires. The held message then waits for the filler's decision and lookup (120 ns) and for its copy of 32 words (320 ns) before its own first beat, so it leaves 134 + 20 + GAP_TIMEOUT + 120 + 320 + 10 + 30 + 126 + 8 = 768 ns + GAP_TIMEOUT after its last byte. The cap is 20 core cycles (200 ns), which gives 968 ns. The frame start also waits for the next tx_clk edge, up to 8 ns beyond the budget, so the worst case is 976 ns, 24 ns inside the limit.

Messages queued behind a released hold do not exceed the limit. The copy runs at 2.5 ns per byte against 8 ns per byte on the line, so a message that arrived during the hold waits only for the copies ahead of it, and each of those took longer to arrive than to copy.

The copy of the filler is why messages are limited to 128 bytes. Every 4 bytes of the longest message add 10 ns to the worst case.

The testbench measures these figures at the pins. Case s1_filler_copy sweeps the filler's arrival across the hold. It measured 1,045 ns with a cap of 30 cycles, which is why the cap is 20, and 968 ns with the cap of 20 and the landing register in each port (commit 8658174, 960 ns at commit e1149e0 without the register). The release 1.0 run (commit 5ae60a8) and the release 1.1 runs (commits a73a14b, 4447a4f and de27204) measured 968 ns again, so neither the APPLY boundary, the reset changes nor the message-type mask moved a cycle on the message path. Release 1.2 (``make sim-full`` on commit d2a718d) measured 968 ns again, so the heartbeat, the queue of template areas, the UDP fold finished in close stage 3 and the parser's changes add no cycle either. The 418 ns of the table hold for a bus that is idle when the message's first beat is due. A 24-byte message whose decision comes just after a 128-byte copy has started waits for up to 320 - 192 = 128 ns of that copy, and its frame starts up to 546 ns after its last byte. Without a hold the worst figure measured in the full-length runs is 558 ns (full_table_line_rate, in the release 1.0 and 1.1 runs, runs/release_1_0.md and runs/release.md, and in the earlier candidate's). That is the 546 ns above, up to 8 ns for the next tx_clk edge, and 4 ns that this arithmetic does not account for.

A heartbeat can take the port just before a message that completes a frame reaches it. The path-clear condition (Heartbeat) means that such a message was handed to the arbiter no earlier than 2 cycles before the heartbeat started, because the port samples the path-clear vector a cycle before the start and the vector covers what was handed to the arbiter two cycles before it reaches the port. The hand-over is at most 134 ns after the message's last byte reached the pins (the first three lines of the table). A heartbeat starts only when the port's transmit side has been idle for at least 100 core cycles since its last byte, longer than the 96 ns interframe gap, so the transmit MAC is idle and takes the heartbeat at once. The heartbeat then leaves the pins 126 ns after its start, as a frame does after its close, and holds the port for 84 byte times (672 ns) of preamble, frame and interframe gap, so the frame starts within 134 + 20 + 126 + 672 + 8 = 960 ns, the last 8 ns for the next tx_clk edge. A message held on a live line cannot meet a heartbeat this way, because no heartbeat starts while such a message is held. The worst frame behind a heartbeat measured 947 ns (full_24_every_port_hb on commit d2a718d), and hb_latency_sweep, which sweeps a frame-completing message across the heartbeat start, 943 ns.

Messages released when a rejoin completes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message held on a rejoining line is sent once the live line has delivered every message before it, so it leaves more than 1 us after its own copy reached the pins, by about the lead. Its limit is counted instead from the last byte at the pins of the live line's copy of the message just before the first held one, the release message. The release message is taken like any other message of the live line, and if it is ahead it ends its hold at once, since the rejoining head is ahead too, waiting at most 5 cycles (50 ns) for the gap log. The first held message is compared with the release message's number in the cycle that takes it and is taken in the next cycle. The later held messages follow one every 6 cycles as the parser presents them, which is no slower than the copy of the shortest message, so each held message's first beat follows the release message's first beat by the copy of every message between them, 10 ns a word (sim/unit/arbiter, case held messages released back to back, 6 cycles from each first beat to the next with 24-byte messages).

A frame that a held message completes on an idle port therefore starts within 554 + 10w ns of the release message's last byte at the pins, where w counts the words of the release message and of the held messages released ahead of it, and 50 ns later when the release message ends a hold. The 554 ns are the 546 ns of a message that waits for part of a 128-byte copy, above, and the next tx_clk edge. The first held message has w of at most 32 and starts within 874 ns. A heartbeat can only have started before the release message was handed over, because the path-clear vector counts the release message from its hand-over and the rejoining line again from the cycle its head is classified as expected, which follows the release message's take, so the 960 ns of a frame behind a heartbeat hold as well, and the bound is the larger of 960 ns and 554 + 10w ns. The arbiter unit bench checks that the vector of every port that a message selects has been low for at least 10 cycles before the message's first beat, held messages included, which is the 13 cycles to the slice output less the 2 cycles of the slices and the cycle of the register. The held messages beyond the first 40 words of the release are later than 1 us even counted from the release message, by 10 ns a word. From the first take on the rejoining line, its copies are taken as they arrive. A copy that arrives while the held run is still being copied is taken behind that run, so its frame is bounded as a held message's is, within 554 + 10w ns of the release message's last byte and 50 ns more after a hold, with w counting every word copied ahead of it since the release message. Once the run is copied, the figures of the table hold again.

When the live line is lost instead, the held messages are released from the decision that finds it down (Line loss and rejoin), and when the rejoin timer expires, from the hold end that follows it (Line arbitration). They follow each other by their copies as above, and a heartbeat that started while they were held can take the port first, for 84 byte times (672 ns).

Buffers
-------

========================  =======================  =====================================================
buffer                    size                     sizing case
========================  =======================  =====================================================
RX FIFO, per line         512 x 36, 1 EBR          drains at 400 MB/s, fills only while the parser waits
message buffer, per line  512 words, 1 EBR         messages waiting for the arbiter, held messages
payload ring, per port    8 KB, 4 EBRs             one frame sending, one filling, and the rate margin
header RAM, per port      1,024 x 36, 2 EBRs       32 slots of 4 rows for frames closed and not yet sent, 35 template areas of 16 rows
gap log                   128 x 16 bytes, 2 EBRs   the last 128 gaps
type table                256 x 16, 1 EBR          two copies of an 8-bit port vector for each message type
========================  =======================  =====================================================

A ring holds one frame being sent and one being filled, 2,912 bytes, and keeps 5,280 bytes for the clock offset above. At 200 ppm of full load this lasts 223 ms, whatever the mix of lengths.

A header slot is held from frame close until the frame has been sent. Frames of at least 1,329 bytes use at most six slots of an 8 KB ring, so the slots bind only for frames below 256 bytes on average. With MAX_MESSAGES of 1 at full load, frames of one 24-byte message take 848 ns to send and arrive every 203 ns, so all 32 slots are in use after 42 messages and the port drops by the rule above. The descriptor FIFO to the TX MAC holds at least 32 entries, so the slots are always the limit that is checked. The header RAM is built from two EBRs of 18 bits rather than one of 36, so that every bit is read through the port B output register in the read clock. We did not establish which clock the 36-bit mode uses for the output register of its low half. The gap log is built the same way, because Yosys maps an inferred RAM without the output register, and the host takes its data two core cycles after the address.

On a live line a message buffer holds at most the held message, the messages that arrive during the 200 ns cap, the messages waiting behind a copy and the message being written, a few hundred bytes. A line whose buffer or descriptor queue is full when a message starts counts it in BUFFER_DROPS.

A rejoining line that leads keeps every message it receives until the live line reaches it, so its buffer and its descriptor queue of 64 entries fill with its lead. Its parser registers a space-low flag, set when fewer than 64 words of the message buffer are free or at least 60 descriptors are in use, and the arbiter registers it once more before the decision. While the flag is set and a rejoining line's head is held, the head is flushed. A live line never flushes.

Flush thresholds
~~~~~~~~~~~~~~~~

The thresholds are set so that a rejoining line that flushes from its head never counts an arriving message in BUFFER_DROPS. A message's words and descriptor are reserved at its second word, which is also where it is checked for space. The timing in core cycles, from the parser and arbiter registers, is:

- A reservation reaches the parser's free-word figure 3 cycles after its check, the flag 4 cycles after it and the flush decision 5 cycles after it. It reaches the descriptor count 2 cycles after its check and the decision 4 cycles after it.
- A flush decided in cycle d moves the arbiter's free pointer in d + 3, the parser's free-word figure in d + 6, the space check of the next message in d + 7 and the decision in d + 8. Its descriptor is freed when the arbiter takes the next one from the parser, which the descriptor count shows in d + 3 and the decision in d + 5.
- The arbiter's input stage and the parser's output register hold the next two descriptors, so a line can flush in d, d + 3 and d + 6 before the flag shows the first flush. After those it flushes one head every 6 cycles, the rate at which its parser reads descriptors from the queue. The worst over-flush is therefore two messages beyond the one that brought the space back.
- A decision of the live line, or a hold of it that waits for the gap log, can delay a flush. A live message keeps its head busy for 3 cycles and a hold end waits at most 5 cycles for the log, and live messages are at least 19.2 cycles apart, so a flush waits at most 8 cycles and the flush period is at most 14 cycles.

Words. A message of w words (w from 6 to 32) takes at least 4w - 3 bytes on the line, at least 2.8w core cycles, and the next message is checked no sooner than that after it. The flag rises only on a reservation that takes the free words from 64 or more to below 64, so the messages checked in the Δ cycles from that reservation take at most 32 + Δ/2.8 words including it, and each check has room for its own message of up to 32 words as long as 64 - Δ/2.8 words plus the freed words are free. Without any flush this holds for 89 cycles. The first flush is decided within 5 + 8 cycles of the rising reservation and seen by the space check 7 cycles later, 20 cycles in all. From then on at least 6 words are freed every 14 cycles, 0.43 words per cycle, against at most 1/2.8 = 0.36 words per cycle arriving. Fewer than 64 words would leave less than one longest message of room when the flag rises.

Descriptors. The flag rises on the reservation that brings the count to 60, and a message is accepted while the count is below 64, so three more messages fit with no flush. They take at least 3 x 19.2 = 57.6 cycles on the line. The first flush reaches the count within 4 + 8 + 3 = 15 cycles of the rising reservation, and after it one descriptor is freed every 14 cycles against one arriving every 19.2 cycles at the most.

Largest lead. A rejoin completes when the flag has not risen by the time the live line reaches the rejoining line's first held message, which is then taken. The messages held by then, with the message that the rejoining line is receiving, must therefore take at most 512 - 64 = 448 words and at most 59 descriptors in the parser, plus the two that the arbiter holds in its input stage and head, 61 messages in all. In bytes of messages that is 1,792 bytes for lengths that are multiples of four, fourteen 128-byte messages, and in messages it is 61, where the descriptors bind before the words for messages of up to 28 bytes (61 x 7 = 427 words). 61 messages of 24 bytes are 1,464 bytes in 366 words. At full rate these leads are about 12.4 us for 24-byte messages in 1,456-byte payloads and 15.4 us for 128-byte messages. An over-flush of two messages does not move the bound, because the lead is a time and the live line reaches the new head later by the same amount, so a line that has flushed completes as soon as its lead falls within the bound again.

Line loss and rejoin
--------------------

The link monitor declares a line down when its receive clock has not toggled for 32 core cycles or its PHY reports link down in the RGMII in-band status. Either cause holds the line's receive domain and RX FIFO in reset, and the parser discards the frame and message it was reading. The reset ends only after the receive clock has again been within tolerance for 100 us, and the line then comes up when the in-band status shows link up. A line whose link goes down and up while the clock runs is therefore back 100 to 200 us after the unit sees the link go down, or when its status shows link up, if that is later. The status is read in idle cycles only, and the release clears it, so a line that still receives frames sees the change at the next interframe gap and takes its status again at the first gap after the release, up to one frame of 1,526 bytes (12.21 us) later. The core is never reset for line loss. A core reset also resets each line's receive side with its in-band status, which stays in reset until the receive clock runs, so a line whose clock stopped shortly before or during the reset never comes up on the status from before it.

The parser's message buffer and descriptor queue are not cleared by a line reset. Messages that the line completed before it was lost are decided by the normal rules, a copy in progress runs to its last word, and the line counts as down only once the arbiter has no message of it left. A copy that the lost line had not finished never reaches the arbiter, and the other line's copy is taken when it is complete. Holds on the other line then end at once. Output therefore continues without a gap, provided the other line delivers every message.

The line stays in reset until its clock has been within tolerance of 125 MHz for 100 us, measured against ref_clk. A window of 2,500 ref_clk cycles must count 12,500 receive cycles within 5, so every clock within 320 ppm of ref_clk passes and every clock 560 ppm or more away fails. This also keeps a PHY that links at 10 or 100 Mb/s out. The MAC then starts at the next frame, after a gap in RX_CTL. The line is rejoining while the other line is live. If it lags, its messages are duplicates until it catches up, and its first drop makes it live. If it leads, its messages are held until the live line has delivered every message before the first of them, which is then taken from the rejoining line, and the line is live from that take, or until the rejoin timer expires (Line arbitration). A message that the live line loses meanwhile is taken from the rejoining line when that line holds it, and is declared a gap otherwise. The rejoin adds no latency to the live line's messages.

A rejoin completes when the rejoining line's lead fits in its buffer, up to the largest lead derived under Buffers. Beyond it the line flushes its oldest held message as each new one arrives, takes nothing and stays rejoining until its lead shrinks within the bound, the live line is lost or the rejoin timer expires. No message that the live line delivers is lost, and the rejoining line counts nothing in BUFFER_DROPS. A message that only the rejoining line carries is lost when it has been flushed (FLUSHED) and the live line has lost it, and the gap is declared when the live line's hold ends.

A live line that stays up but delivers nothing is never declared down, because that needs a lost receive clock or an in-band link down. The rejoin timer (Line arbitration) then ends the rejoin, and output resumes from the rejoining line within RESYNC_TIMEOUT + GAP_TIMEOUT + 3 core cycles after its first hand-over, or after the silent line's last decision if that is later, and 2 cycles more when it flushes. The messages before its held head are declared a gap, and so are any that it flushed meanwhile. Every message that it receives after that bound is delivered. Seen from a subscriber, the stop lasts from the silent line's last message to that bound, so RESYNC_TIMEOUT is best set a little above the largest lag between the lines. At full rate the rejoining line's buffer fills in about 12.4 us, and it flushes from then until the bound, so nearly every message of that time is lost.

Resets
------

Every reset is asserted asynchronously and released synchronously in its own clock, except in the QSPI clock domain, which is released asynchronously because SCLK runs only during transfers. A reset of one domain holds every port into that domain, so no port accepts a transfer while the logic behind it is in reset.

===================  =======================================  ============================================================
domain               reset sources                            during and after its own reset
===================  =======================================  ============================================================
ref_clk              power-on counter                         generates sys_rst, the clock checks of the link monitor
                                                              restart, and the PHYs are held (see PHY resets)
core_clk             sys_rst, PLL lock loss                   see below
tx_clk and tx_clk90  sys_rst, PLL lock loss                   TX MACs idle with TX_CTL low, every port reports TX in reset
                                                              and the core drops its messages (DROPS_DOWN). Rings, header
                                                              slots and descriptor FIFOs are emptied on both sides, a
                                                              frame being sent stops at once with TX_CTL low, so the
                                                              subscriber receives it short with a bad FCS, and every
                                                              queued frame is lost. TX_ER is never driven.
tx_clk alone         none from the pins, because every TX     Every port sets PORT_STATUS bit 4 within two core cycles of
                     reset source also resets the core        the reset and clears it within 60 ns after the reset ends. A
                                                              message that reaches a port while the bit is set is dropped
                                                              and counted in DROPS_DOWN, and so are the messages of the
                                                              open frame. Each of them uses its sequence number, so the
                                                              subscriber sees the gap. Frames already closed are lost with
                                                              the frame being sent, which stops at once with TX_CTL low,
                                                              and they stay counted in FRAMES and MESSAGES. A message that
                                                              reaches the port in the cycle the bit clears is taken and
                                                              sent.
feed rx_clk          sys_rst, clock lost or out of            MAC, RX FIFO and the parser's frame state cleared and the
                     tolerance, in-band link down             line is down, as above. The message buffer, descriptor
                                                              queue and line counters are kept.
subscriber rx clock  sys_rst, clock lost                      in-band status and its filter in core_clk cleared, so
                                                              PORT_STATUS bits [3:0] read 0 and the port drops its
                                                              messages (DROPS_DOWN). After a stop the port stays blocked,
                                                              with no link change, until the returning clock's status
                                                              shows link up and has passed the filter (Heartbeat). The
                                                              clock activity detector is reset by sys_rst alone, so that
                                                              it sees the clock return.
qspi_sclk            sys_rst                                  request and acknowledge toggles and held words cleared.
                                                              CS_N high clears only the bit counter and shift register.
===================  =======================================  ============================================================

sys_rst is the power-on reset or host_reset_n low, and it resets every domain. While sys_rst is asserted the QSPI slave drives no data.

A core reset clears the arbiter's expected number (unset), the line states, the parsers, the open frames, the port sequence numbers (the next message for a port gets number 1), and every counter. The RX FIFOs, rings and descriptor FIFOs are emptied on both sides, so a frame being sent is cut as in a TX reset. The symbol table, the type table, the statistics RAM and the gap log are memories without reset and keep their contents. A reset from PLL lock loss keeps the host registers (settings, shadow copies, IRQ_ENABLE, IRQ_STATUS, HOST_ERROR and PHY_RESET), which only sys_rst resets, so the unit resumes its configured operation when the lock returns. After configuration the memories hold zeros, which is an empty symbol table, except the type table, whose bits are all set, so every mask passes every type.

The host registers and the core side of the host handshake take sys_rst through a synchronizer of their own in core_clk (core_sys_rst). It is asserted with sys_rst and released on the second core_clk edge after sys_rst ends, and a lock loss does not reach it.

PHY resets
~~~~~~~~~~

feed_phy_reset_n and sub_phy_reset_n are low from configuration until 2^18 ref_clk cycles (10.49 ms) after sys_rst ends, and low again from the start of every later sys_rst until the same hold after it has passed. Outside the hold each output follows its PHY_RESET bit, within three ref_clk cycles of the register write. The outputs come from ref_clk flops whose configuration value holds the PHYs, so the PHYs are held before the PLL runs, and neither a PLL lock loss nor a core reset reaches them. A lock loss therefore keeps every PHY in operation with its MDIO settings.

The hold is set by a typical gigabit RGMII PHY, the KSZ9031RNX (KSZ9031RNX Gigabit Ethernet Transceiver with RGMII Support, section Power-Up/Power-Down/Reset Timing). Its reset must stay asserted for at least 10 ms after its supplies are stable, and it takes no MDIO frame until 100 us after the reset ends. These two figures were taken from public sources that quote that section, and the data sheet itself was not read. We hold for 2^18 cycles because 10 ms at 25 MHz +100 ppm is 250,025 cycles, and the next power of two leaves 4.8% of margin. The 10 ms are covered only when the PHY supplies are stable by the end of configuration. A board whose PHY supplies rise later must hold the PHYs itself.

The BMC must not start an MDIO transfer to a PHY within 100 us after its reset ends, which is 10.59 ms after sys_rst ends for a PHY that PHY_RESET does not hold. A PHY_RESET bit holds its group for as long as it is set, so the BMC must keep it set for at least 10 ms.

A host access whose request reaches the core while it is in reset, or is pending when the reset ends, is not carried out. The core sets HOST_ERROR bit 1 when the reset ends, and a read returns 0xDEADBEEF. The core loads its last-seen request toggle from the synchronized toggle as it leaves reset, so no access appears in its first cycle, and the first access that arrives after the reset ends is carried out normally.
