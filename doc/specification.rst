Market-data fanout unit specification
=====================================

The unit receives two redundant gigabit feeds, lines A and B, of IPv4/UDP multicast in our normalized message format. It keeps the first good copy of every message, looks its symbol up in an 8,192-instrument table and repacks it into UDP frames for every subscriber port whose bit is set in that symbol's bitmap. The device is an LFE5U-85F, speed grade 7, CABGA554.

All multi-byte fields on the wire are big-endian. Inside the core a 32-bit word carries its first byte in bits [31:24].

Feed format
-----------

A feed frame is Ethernet II without a VLAN tag, carrying IPv4 with a 20-byte header and UDP. The parser accepts a frame only when all of the following hold:

- EtherType 0x0800, IPv4 version 4, IHL 5, protocol 17;
- the IPv4 header checksum is correct, the MF flag is clear and the fragment offset is 0;
- the destination address equals the line's group (FEED_GROUP_A or FEED_GROUP_B) and the UDP destination port equals the line's port (FEED_PORT);
- the IPv4 total length and the UDP length agree with each other and do not exceed the frame.

The destination MAC address and the UDP checksum are not checked. Frames that fail a check are counted and discarded whole.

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

Every port keeps its own 64-bit sequence number, which starts at 1 after a core reset or a restart from the host. Every message whose bitmap selects the port takes the next number, whether the port sends it or drops it.

Symbol table
------------

The table has two banks of 1,024 buckets of 5 ways. A slot holds a valid bit, the 64-bit symbol, the 8-bit port bitmap (bit n selects port n), a 13-bit instrument number and 4 spare bits.

A symbol may sit in bucket h0 of bank 0 or bucket h1 of bank 1.

- h0 is bits [9:0] of CRC-32/ISO-HDLC (the Ethernet CRC, as zlib's crc32) of the eight symbol bytes.
- h1 is bits [9:0] of CRC-32C (Castagnoli, reflected, initial value and final XOR 0xFFFFFFFF) of the eight symbol bytes.

=============  ======  ======
symbol         h0      h1
=============  ======  ======
``AAPL    ``   0x3DC   0x134
``MSFT    ``   0x2B1   0x17D
``ESZ6    ``   0x3C9   0x250
``BRK.B   ``   0x391   0x214
``ZZZZZZZZ``   0x3F1   0x224
8 spaces       0x325   0x137
=============  ======  ======

A lookup compares the symbol with all ten slots. If both banks hit, bank 0 is used, and if two ways of one bank hit, the lowest way is used. A message whose symbol is not found is counted as unmatched and sent nowhere.

Placement is the BMC software's job (two-choice bucketed cuckoo insertion). A move is made by committing the new slot first and clearing the old one after, so the symbol stays visible throughout.

A host commit writes a whole slot in one core cycle on the lookup's own memory port, in a cycle without a lookup read. A lookup therefore sees every slot entirely before or entirely after any commit.

Line arbitration
----------------

Each parser hands the arbiter complete messages whose CRC has passed, in line order. A copy is never forwarded before its last byte and CRC have been checked, so no partial or corrupted message ever reaches a port.

The arbiter keeps the expected (session, sequence number), which is unset after a core reset. For the message at the head of a line it decides as follows.

==========================================  ========================================
head message (s, q) against expected (E, Q)  action
==========================================  ========================================
expected unset                              take, expected becomes (s, q + 1)
s < E                                       drop as stale
s > E                                       take, expected becomes (s, q + 1), count a session change
s = E, q = Q                                take, Q becomes q + 1
s = E, q < Q                                drop as duplicate
s = E, q > Q                                hold, see below
==========================================  ========================================

Each line is down, rejoining or live. A line that comes up while the other line is live enters rejoining, otherwise it becomes live. A rejoining line becomes live when one of its messages is taken or dropped as a duplicate, when the other line goes down, or when it has held messages for REJOIN_TIMEOUT.

A hold on a live line ends in a gap when any of these holds:

- the other line is not live;
- the other line's head is also held, and the gap then runs to the lower of the two heads;
- GAP_TIMEOUT has passed since the hold began.

A gap sets Q to the held message's number, takes that message, counts the gap and the missing numbers, and writes (session, first missing number, count) to the gap log. GAP_TIMEOUT is clamped to the cap of 30 core cycles (300 ns), derived under Latency. A lagging line can therefore fill a gap on the leading line only when it lags by less than the gap timeout.

A hold on a rejoining line does not start the gap timer while the other line is live. Its messages wait in its buffer until the expected number reaches them, so a line that rejoins ahead of the live line causes no gap on it.

When every live line has delivered only duplicates for RESYNC_TIMEOUT since the last take, the next duplicate is taken, Q becomes its number plus 1, and a resynchronization is counted.

Frames and drops
----------------

Each port keeps one open frame and closes it in these cases.

- A message is added and fewer than 24 bytes of MAX_PAYLOAD remain, or the frame reaches MAX_MESSAGES. The frame is sent at once.
- The next message does not fit in MAX_PAYLOAD. The frame is closed before that message.
- FLUSH_TIMEOUT core cycles have passed since the frame's first message.

A port drops a message whole when it cannot take all of it: no ring space, no free header slot or descriptor entry, link down, port disabled or TX in reset. The drop is decided at the message's first word, the message still consumes a sequence number, and the drop is counted. A drop also closes the open frame, so the next message taken opens a new frame with its true number and the subscriber sees the gap. Nothing in a port ever stalls the broadcast bus.

Settings of a port (the shadow registers) take effect through APPLY, and a port latches them when it opens a frame.
