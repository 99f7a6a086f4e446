Interface
=========

Top-level ports
---------------

Index 0 of a feed vector is line A and index 1 is line B. Subscriber port n uses bit n of each 1-bit vector and bits [4n+3:4n] of each data vector. Sites, banks and I/O standards are given below and in constraints/mdf.lpf, and the pin and bank plan gives their reasons.

=================  ====  =====  ======================================================
port               dir   width  function
=================  ====  =====  ======================================================
ref_clk            in    1      25 MHz board reference
host_reset_n       in    1      host reset, resets every domain
qspi_sclk          in    1      QSPI clock from the BMC
qspi_cs_n          in    1      QSPI chip select
qspi_io            io    4      QSPI data
host_irq           out   1      interrupt to the BMC, active high
feed_rxc           in    2      feed PHY receive clock
feed_rx_ctl        in    2      RGMII RX_CTL
feed_rxd           in    8      RGMII RXD
feed_txc           out   2      RGMII TXC, driven at 125 MHz
feed_tx_ctl        out   2      RGMII TX_CTL, held low
feed_txd           out   8      RGMII TXD, held low
feed_phy_reset_n   out   2      feed PHY resets
sub_rxc            in    8      subscriber PHY receive clock, link status only
sub_rx_ctl         in    8      RGMII RX_CTL
sub_rxd            in    32     RGMII RXD
sub_txc            out   8      RGMII TXC from the 90-degree transmit clock
sub_tx_ctl         out   8      RGMII TX_CTL
sub_txd            out   32     RGMII TXD
sub_phy_reset_n    out   2      subscriber PHY resets, 0 for ports 0 to 3, 1 for 4 to 7
mdc                out   2      management clock, 0 left side, 1 right side
mdio               io    2      management data
=================  ====  =====  ======================================================

Pins
~~~~

The RGMII ports use LVCMOS25 in banks at 2.5 V, with SLEWRATE=FAST on every output. The data columns list bits 0 to 3 of the port's nibble.

=============  ====  ====  ======  ===============  ====  ======  ===============
RGMII port     bank  RXC   RX_CTL  RXD              TXC   TX_CTL  TXD
=============  ====  ====  ======  ===============  ====  ======  ===============
feed line A    7     N6    N5      M6 M4 K5 J4      F5    F4      H5 H6 E4 F3
feed line B    7     K4    L4      J6 K6 H4 L5      F2    F1      D2 E1 E3 D1
subscriber 0   6     H2    H1      L2 M1 K1 L1      V4    U5      U6 U4 W4 V6
subscriber 1   6     H3    J3      N1 N2 N3 M3      W5    W6      T3 U3 R3 P3
subscriber 2   6     K2    J1      P4 P5 P6 N4      P2    P1      T2 R1 V1 U2
subscriber 3   6     K3    L3      R4 T5 R6 T4      U1    T1      V3 W1 W2 W3
subscriber 4   2     N21   N22     M21 M23 K22 J23  F22   F23     H22 H21 E23 F24
subscriber 5   2     K23   L23     J21 K21 H23 L22  F25   F26     D25 E26 E24 D26
subscriber 6   3     H25   H26     K25 J26 K24 L24  N26   N25     N24 M24 P23 P22
subscriber 7   3     H24   J24     L25 M26 K26 L26  P21   N23     R23 T22 R21 T23
=============  ====  ====  ======  ===============  ====  ======  ===============

Balls of a vector are listed from bit 0.

==================  ====  ===============  ========  ===========
port                bank  balls            standard  pull
==================  ====  ===============  ========  ===========
ref_clk             0     A2               LVCMOS33
host_reset_n        1     E16              LVCMOS33  up
qspi_sclk           1     D13              LVCMOS33
qspi_cs_n           1     D14              LVCMOS33  up
qspi_io             1     B13 B14 A14 A15  LVCMOS33
host_irq            1     D16              LVCMOS33
feed_phy_reset_n    7     D4 D3            LVCMOS25
sub_phy_reset_n     7, 2  C4 B26           LVCMOS25
mdc                 7, 2  B1 D23           LVCMOS25
mdio                7, 2  B3 D24           LVCMOS25  up
==================  ====  ===============  ========  ===========

The receive timing assumes feed PHYs with their receive clock delay off, so RXC and RXD leave the PHY edge-aligned, and subscriber PHYs with their transmit clock delay off, because the unit launches TXC 90 degrees after the data. The PHYs must be strapped or set over MDIO to these modes. The I/O timing budgets give the windows.


QSPI transfers
--------------

The BMC is the master, in SPI mode 0, with command, address and data all four bits wide and SCLK up to 25 MHz. A transfer is an 8-bit command, a 24-bit byte address, 8 dummy cycles on reads, and then 32-bit data words, most significant nibble first. The address advances by 4 after every word and wraps from 0xFFFFFC to 0x000000. Raising CS_N ends the transfer.

=======  =======  ==============================
command  value    data
=======  =======  ==============================
write    0x02     words from the BMC
read     0x0B     words to the BMC after 8 dummy cycles
=======  =======  ==============================

A read that is not ready when its first nibble is due returns 0xDEADBEEF and sets HOST_ERROR bit 0. The 8 dummy cycles (320 ns at 25 MHz) cover every read in the register map. In a read burst the next word is fetched while the current one is shifted out, so it has the same 8 cycles.

The unit samples qspi_cs_n and qspi_io on the rising edge of SCLK and changes qspi_io on the falling edge. All figures are at the unit's pins.

==========================================  ======  ======
parameter                                   min     max
==========================================  ======  ======
SCLK period                                 40 ns
SCLK high and low time                      18 ns
CS_N low to first rising SCLK edge          20 ns
last rising SCLK edge to CS_N high          20 ns
CS_N high time between transfers            40 ns
qspi_io and CS_N setup to rising SCLK       5 ns
qspi_io and CS_N hold after rising SCLK     5 ns
falling SCLK to read data valid                     12 ns
falling SCLK to read data change            2 ns
CS_N high to qspi_io released                       12 ns
==========================================  ======  ======

The BMC must sample read data with at most 5 ns of setup at 25 MHz, with up to 0.5 ns of board delay on SCLK and on the data. A slower SCLK adds half of the extra period to that margin. The I/O timing budget derives these figures.

MDIO follows IEEE 802.3 clause 22. MDC runs at 2.38 MHz (core clock / 42), the unit changes MDIO 210 ns after a rising MDC edge, and it samples read data at the next rising edge, 420 ns after the one that released the bus to the PHY.

Register map
------------

Addresses are byte addresses. Unmapped reads return 0 and unmapped writes are ignored. Bits outside a register's fields are ignored on write and read 0, and a read of a WO register returns 0. Shadow registers take effect through APPLY, the others at once.

Global registers
~~~~~~~~~~~~~~~~

=======  ================  ======  ==========  ======================================================
address  name              access  reset       fields
=======  ================  ======  ==========  ======================================================
0x0000   ID                RO      0x4D444631  "MDF1"
0x0004   VERSION           RO      0x00010003  [31:16] major 1, [15:0] minor 3 (release 1.2 reads 0x00010002, release 1.1 0x00010001, release 1.0 0x00010000)
0x0008   STATUS            RO                  [1:0] line up (A, B), [15:8] subscriber link up, [16] HOST_ERROR not zero
0x000C   HOST_ERROR        RW1C    0           [0] read not ready, [1] access lost to a core reset, [2] bad slot index, [3] TYPE_PORTS bits refused for a port whose APPLY had not reached its boundary, [4] TYPE_PORTS write refused because its entry has a failing copy that a port uses
0x0010   IRQ_STATUS        RW1C    0           [0] gap, [1] line down, [2] line up, [3] resynchronization, [4] session change, [5] subscriber link change, [6] integrity: a memory word failed its check
0x0014   IRQ_ENABLE        RW      0           as IRQ_STATUS, host_irq is the OR of enabled bits
0x0018   APPLY             WO                  [7:0] apply port n, [15:8] restart port n's sequence at 1, [16] apply global shadows
0x001C   PHY_RESET         RW      0           [0] feed A, [1] feed B, [2] ports 0 to 3, [3] ports 4 to 7, 1 holds the group in reset. Every group is also held during sys_rst and the hold after it (specification, section PHY resets)
0x0020   UNIT_MAC_HI       shadow  0           [15:0] MAC bytes 0 and 1, byte 0 in [15:8]
0x0024   UNIT_MAC_LO       shadow  0           [31:0] MAC bytes 2 to 5
0x0028   UNIT_IP           shadow  0           source IPv4 address
0x002C   UNIT_UDP          shadow  0x00400000  [15:0] source UDP port, [23:16] TTL
0x0030   FEED_GROUP_A      shadow  0           line A group address
0x0034   FEED_GROUP_B      shadow  0           line B group address
0x0038   FEED_PORT         shadow  0           [15:0] line A UDP port, [31:16] line B UDP port
0x0040   GAP_TIMEOUT       RW      20          [15:0] core cycles, values above 20 act as 20, 0 acts as 1
0x0044   RESYNC_TIMEOUT    RW      100000      [23:0] core cycles, the quiet time before a line whose numbers went back, or a line live alone, resynchronizes, and before a rejoining line is made live beside a live line that decides nothing, 0 acts as 1. Must exceed the largest lag between the lines (specification, Line arbitration)
0x0048   FEED_RX_DELAY     RW      0x00002D2D  [6:0] line A taps, [7] line A moving (RO), [14:8] line B taps, [15] line B moving (RO)
=======  ================  ======  ==========  ======================================================

Feed receive delay
~~~~~~~~~~~~~~~~~~

FEED_RX_DELAY sets the input delay of each feed line's RXD and RX_CTL pins in DELAYF taps, from 0 to 127. It resets to 45 taps on each line, the count that the I/O timing budget derives. Bits [7], [15] and [31:16] are ignored on write, and [31:16] read 0.

A write takes effect at once, without APPLY. Each line's taps then move one at a time toward the new count, one tap every 8 core cycles. The first tap moves at most 14 core cycles after the write reaches the register, and a change of n taps is complete at most 8n + 6 core cycles after it. The line's moving bit reads 1 from the cycle after the write until its last tap has moved, and 0 otherwise. A write to a line that is still moving turns it toward the new count, and a write of the current count moves nothing.

Traffic on the line goes on while its taps move, but each step shifts the point at which RXD and RX_CTL are sampled, and a frame that meets a step or a count outside the working window can arrive corrupted. Such a frame is counted in RX_FCS_ERRORS, or in RX_ERRORS when RX_ER or the frame length is affected. A damaged packet header or message fails its CRC and is counted in PKT_CRC_ERRORS or MSG_CRC_ERRORS, with DISCARDED for the rest of its packet, and the arbiter takes those messages from the other line, so the output sees no gap while the other line is live. A write to one line does not affect the other line's taps or traffic.

The register and both lines' taps keep their values through a core reset, and the delay control that moves the taps is reset by sys_rst alone, so a core reset moves no tap and a board whose counts are far from 45 loses nothing to it. A system reset returns the register and the taps to 45, and the taps then move as after a write.

A board is centred from the BMC one line at a time, with the other line live. For each count the BMC writes the count, waits until the moving bit reads 0, reads RX_FRAMES, RX_FCS_ERRORS and RX_ERRORS, lets traffic run for a fixed time and reads all three again. The line is then set to the middle of the range of counts that showed neither FCS errors nor RX errors. A count far outside the window shifts the sampled nibbles so that no SFD is found, and the MAC then counts the frame in RX_ERRORS with a status word of its own, unless its FIFO is nearly full.

Line counters
~~~~~~~~~~~~~

Line A's counters start at 0x0100 and line B's at 0x0140. Every counter is 32 bits, read-only, wraps and is cleared by a core reset.

======  ======================  ======================================================
offset  name                    counts
======  ======================  ======================================================
0x00    RX_FRAMES               frames received
0x04    RX_FCS_ERRORS           frames with a bad FCS
0x08    RX_ERRORS               frames with RX_ER after the SFD, FIFO overflow, no SFD or under 60 bytes before the FCS
0x0C    FILTERED                frames not for this line's group and port
0x10    IP_ERRORS               IPv4 header checksum or format errors
0x14    PKT_CRC_ERRORS          packet headers with a bad CRC
0x18    MSG_CRC_ERRORS          messages with a bad CRC
0x1C    MALFORMED               packets cut short by a length or count error
0x20    MESSAGES                messages passed to the arbiter
0x24    BUFFER_DROPS            messages lost for lack of message buffer space
0x28    TAKEN                   messages taken by the arbiter
0x2C    DUPLICATES              duplicates dropped
0x30    STALE                   stale-session messages dropped
0x34    LINE_DOWN               changes of the line from up to down, none before it first comes up
0x38    DISCARDED               messages discarded after an earlier CRC or length error in their packet
0x3C    FLUSHED                 a rejoining line's held messages dropped to make room in its buffer
======  ======================  ======================================================

Every frame is counted in RX_FRAMES from its status word. The other line counters follow the first rule below that applies. RX_ER on a preamble byte that reads 0x55 is ignored, and such a frame counts by its FCS. Any other byte before the SFD makes a frame without SFD, and a burst of 0x55 bytes that ends without an SFD is not a frame and is not counted. A packet with count 0 and an empty payload passes every check and counts in RX_FRAMES alone. The status counters are independent of the others, since messages are passed on before the status word arrives.

========================================================================  ==============================================================
case                                                                      counted
========================================================================  ==============================================================
status shows RX_ER after SFD, FIFO overflow, no SFD or under 60 bytes     RX_ERRORS
status shows a bad FCS, none of the above                                 RX_FCS_ERRORS
EtherType not 0x0800                                                      FILTERED
version and IHL not 0x45, checksum wrong, MF set or offset not 0          IP_ERRORS
protocol not 17, group or UDP port not this line's                        FILTERED
total length not UDP length + 20, or UDP length under 24                  IP_ERRORS
frame ends before the packet header does                                  IP_ERRORS, or FILTERED if its EtherType was not 0x0800
packet header CRC wrong                                                   PKT_CRC_ERRORS
message length outside 24 to 128 or past the payload                      MALFORMED, and DISCARDED for it and every later message
payload and count disagree, or count above 0 and room for under 24 bytes  MALFORMED, and DISCARDED for the messages not begun
message CRC wrong                                                         MSG_CRC_ERRORS, and DISCARDED for every later message
frame ends inside a message                                               MALFORMED, and DISCARDED for it and every later message
no buffer space or descriptor entry when the message starts               BUFFER_DROPS, and the rest of the packet goes on
message passed to the arbiter                                             MESSAGES
========================================================================  ==============================================================

A message dropped for space still has its CRC checked, and if that fails it also counts in MSG_CRC_ERRORS and the rest of its packet is discarded.

Arbiter registers
~~~~~~~~~~~~~~~~~

=======  ==================  ======  ======================================================
address  name                access  fields
=======  ==================  ======  ======================================================
0x0180   GAPS                RO      gaps declared
0x0184   GAP_MESSAGES        RO      sequence numbers skipped by gaps
0x0188   RESYNCS             RO      resynchronizations
0x018C   SESSION_CHANGES     RO      session changes
0x0190   UNMATCHED           RO      taken messages whose symbol was not found
0x0194   EXPECTED_SESSION    RO      expected session
0x0198   EXPECTED_SEQ_HI     RO      expected sequence [63:32], reading it latches [31:0] for EXPECTED_SEQ_LO
0x019C   EXPECTED_SEQ_LO     RO      expected sequence [31:0] as latched
0x01A0   GAP_LOG_COUNT       RO      gap log entries written since reset
0x01A4   LINE_STATE          RO      [1:0] line A, [3:2] line B: 0 down, 1 rejoining, 2 live, [4] bit 64 of the expected sequence
=======  ==================  ======  ======================================================

The expected sequence number has 65 bits. EXPECTED_SEQ_HI and EXPECTED_SEQ_LO read its bits [63:0] and LINE_STATE bit 4 reads bit 64, so after number 2^64 - 1 of the expected session has been taken they read 0 and bit 4 reads 1, and every later message of that session is a duplicate. Bit 4 clears when a session change or a resynchronization sets a number below 2^64, and at a core reset.

The gap log holds the last 128 gaps at 0x020000 + 16 x (n mod 128), where n counts from 0. Each entry is session, first missing sequence [63:32], first missing sequence [31:0], and the number missing, which saturates at 0xFFFFFFFF. GAP_MESSAGES adds the saturated count.

Symbol table
~~~~~~~~~~~~

=======  ================  ======  ======================================================
address  name              access  fields
=======  ================  ======  ======================================================
0x0800   TABLE_KEY_HI      RW      symbol bytes 0 to 3, byte 0 in [31:24]
0x0804   TABLE_KEY_LO      RW      symbol bytes 4 to 7
0x0808   TABLE_ENTRY       RW      [31] valid, [28:16] instrument, [11:8] check bits, read-only, read 0 here, [7:0] port bitmap
0x080C   TABLE_COMMIT      WO      [13:0] slot index: [13] bank, [12:3] bucket, [2:0] way; writes the staged slot
0x0810   TABLE_READ        WO      [13:0] slot index, loads the three TABLE_RD registers
0x0814   TABLE_RD_KEY_HI   RO      as TABLE_KEY_HI
0x0818   TABLE_RD_KEY_LO   RO      as TABLE_KEY_LO
0x081C   TABLE_RD_ENTRY    RO      as TABLE_ENTRY, with [11:8] the check bits as stored
=======  ================  ======  ======================================================

A slot index with way 5 to 7 is ignored and sets HOST_ERROR bit 2. One burst of four words (KEY_HI, KEY_LO, ENTRY, COMMIT) writes a slot. A commit computes the slot's four check bits (specification, Integrity of the routing memories) and ignores TABLE_ENTRY [11:8], so committing a slot again repairs it.

Management
~~~~~~~~~~

=======  ================  ======  ======================================================
address  name              access  fields
=======  ================  ======  ======================================================
0x0900   MDIO_COMMAND      WO      [31] read, [28] bus (0 left, 1 right), [25:21] PHY address, [20:16] register, [15:0] write data
0x0904   MDIO_STATUS       RO      [31] busy, [15:0] read data
=======  ================  ======  ======================================================

Subscriber ports
~~~~~~~~~~~~~~~~

Port n's registers start at 0x1000 + 0x100 x n.

======  ==============  ======  =====  ======================================================
offset  name            access  reset  fields
======  ==============  ======  =====  ======================================================
0x00    PORT_CONTROL    shadow  0      [0] enable, [1] mask copy: the copy of the type table that is the port's active mask
0x04    DST_MAC_HI      shadow  0      [15:0] MAC bytes 0 and 1
0x08    DST_MAC_LO      shadow  0      MAC bytes 2 to 5
0x0C    DST_IP          shadow  0      destination IPv4 address
0x10    DST_PORT        shadow  0      [15:0] destination UDP port
0x14    SESSION         shadow  0      session in the packet header
0x18    MAX_PAYLOAD     shadow  1456   [10:0] message bytes per frame, 24 to 1456. A field outside that range is stored clamped and reads back so, and [31:11] are ignored on write and read 0
0x1C    MAX_MESSAGES    shadow  0      [7:0] messages per frame, 0 for no limit
0x20    FLUSH_TIMEOUT   shadow  1400   [23:0] core cycles from the frame's first message, 0 for none
0x24    HEARTBEAT       shadow  0      [23:0] heartbeat interval in microseconds, 0 for none
0x40    FRAMES          RO             frames sent
0x44    MESSAGES        RO             messages sent
0x48    DROPS           RO             messages dropped
0x4C    DROPS_RING      RO             drops for lack of ring space
0x50    DROPS_SLOT      RO             drops for lack of a header slot or descriptor
0x54    DROPS_DOWN      RO             drops for link down, port disabled or TX in reset
0x58    NEXT_SEQ_HI     RO             next sequence [63:32], latches [31:0]
0x5C    NEXT_SEQ_LO     RO             next sequence [31:0] as latched
0x60    PORT_STATUS     RO             [0] link up, [2:1] speed as the RGMII in-band status gives it (0 10 Mb/s, 1 100 Mb/s, 2 1,000 Mb/s), [3] full duplex, [4] TX in reset
0x64    TYPE_FILTERED   RO             messages whose bitmap selects the port and whose type its mask removes
0x68    HEARTBEATS      RO             heartbeats sent
0x6C    TABLE_DROPS     RO             drops of table errors and of messages whose active type copy failed, also counted in DROPS
======  ==============  ======  =====  ======================================================

The settings of one APPLY take effect on a port together, at one message boundary of that port. They are the port's shadow registers when bit n is set, the global shadows when bit 16 is set, and the sequence restart when bit 8 + n is set. The boundary comes at most 200 core cycles after the core cycle in which the APPLY register is written, whatever the port's queue holds. At the boundary the port closes its open frame as its flush timeout would. Every frame opened before the boundary carries the old header settings, limits and numbering, and every frame opened after it carries the new ones. After a restart the first message for the port after the boundary is number 1, and a message for the port that arrives before the boundary takes its number in the old count, whether the port sends it or drops it. An APPLY that reaches a port while an earlier one still waits for its boundary may share that boundary or take the next one, within the same 200 cycles. After a restart NEXT_SEQ keeps the old count until the first message for the port after the boundary, and reads 2 or more from then on.

PORT_STATUS bits [3:0] and STATUS bit 8 + n follow the PHY's in-band status within the bounds of the specification (Heartbeat). When the port's receive clock stops they read 0 within the specification's bound for a stopped clock, and IRQ_STATUS bit 5 is set if the link was up. After a core reset they read 0 until the port's receive clock has toggled, so a clock that stopped shortly before or during the reset shows no status. They stay 0 until the returning clock's in-band status has passed the filter, so no status from before the stop is ever reported. A clock that returns with link down therefore changes no bit and sets no IRQ_STATUS bit, and the port counts every message in DROPS_DOWN until the PHY reports link up. A clock that returns with link up sets the link bit and IRQ_STATUS bit 5 within the specification's bound for a returning clock.

Heartbeat
~~~~~~~~~

A port with a HEARTBEAT interval H other than 0 sends a heartbeat when it has had no open frame and an idle transmitter for 100 x H core cycles, with the conditions and timing given in the specification (Heartbeat). Its transmitter is idle from the end of the last byte of its last frame or heartbeat on the pins, so a heartbeat never waits behind a frame of its own port. A heartbeat is a 64-byte frame: the header of the port's current template with IPv4 total length 44 and UDP length 24, the packet header with the port's SESSION, message count 0 and as sequence number the number that the port's next message will take (1 while a restart is pending), two zero pad bytes and the FCS. It is counted in HEARTBEATS and in no other port counter, and it takes no sequence number.

=======================================  ===========================================================================
event                                    effect on the heartbeat
=======================================  ===========================================================================
frame close of any cause, heartbeat      the interval is held at 0 until the last byte of that frame or heartbeat,
start                                    and of every one queued before it, has left the pins, and then starts
                                         again
APPLY boundary of the port               the interval starts again, with the new HEARTBEAT. A heartbeat started in
                                         the switch cycle uses the old settings and numbering
sequence restart at the boundary         heartbeats carry number 1 until the first message for the port
message dropped with no open frame       no effect, so the next heartbeat carries the number after the drop
link down, port disabled, TX in reset    no heartbeat is sent, the interval is held at 0 and starts when the
                                         condition ends. Queued heartbeats are lost with the frames in a TX reset
core reset                               the interval and HEARTBEATS are cleared and queued heartbeats are lost.
                                         The interval starts at the boundary of the first template
message on its way to the port           no heartbeat starts while a message is undecided or held in the arbiter,
                                         or one for the port is between the lookup and the port's input register.
                                         The ports see the arbiter two core cycles late, so a message handed to it
                                         in those cycles does not stop a heartbeat. It reaches the port's landing
                                         register at least 13 cycles after the port saw the path clear
no header slot or descriptor entry free  the heartbeat waits for one. Every slot is free once the transmitter is
                                         idle, so this does not occur at a heartbeat's due time
=======================================  ===========================================================================

Message-type mask
~~~~~~~~~~~~~~~~~

=====================  ===============  ======  ===============================================================
address                name             access  fields
=====================  ===============  ======  ===============================================================
0x0C00 + 4 x t         TYPE_PORTS[t]    RW      write: [7:0] pass bits, [15:8] port select.
                                                read: [7:0] copy 0, [15:8] copy 1, [23:16] the copy each port
                                                uses now, [31:24] ports whose APPLY has not reached its boundary
=====================  ===============  ======  ===============================================================

Entry t, for t from 0 to 255, holds the masks' bits for message type t. A write places pass bit n in port n's inactive copy for each port n whose select bit is set, and changes nothing else. Bit n of a copy set means that port n passes type t while that copy is its active copy. Bit n of [23:16] is the copy port n uses now, which changes at the port's APPLY boundary. Both copies of every entry read 1 after configuration, and the table keeps its content over a core reset and host_reset_n.

After host_reset_n every port uses copy 0 with the content it last held, and PORT_CONTROL bit 1 reads 0. The BMC's start-up therefore polls ID until it reads 0x4D444631 (accesses are lost for about 52 us after host_reset_n is released, see the reset table below), clears HOST_ERROR, reads VERSION, writes every type of copy 1 for every port, sets PORT_CONTROL bits 0 and 1 of each port and APPLYs them, and then writes copy 0 for the next change. A unit that has only been configured holds all ones in both copies.

To change port n's mask, the BMC writes every type of the port's inactive copy, once per type and with every port selected whose inactive copy it is (Integrity), checks that HOST_ERROR bit 4 is clear, sets PORT_CONTROL bit 1 of the port to that copy, and then writes APPLY bit n, with bit 8 + n if the subscriber should see numbers from 1. Every message decided after the port's boundary uses the new mask, with the port's other settings of the same APPLY. After a flip the inactive copy still holds the mask from before the previous APPLY, so every type is written again for the next change. A write that selects port n while an APPLY of the port has not reached its boundary leaves port n's bits unchanged and sets HOST_ERROR bit 3, whether or not that APPLY flips the copy. The boundary has passed 200 core cycles after the APPLY write, or when bit n of [31:24] reads 0.


Integrity
~~~~~~~~~

=======  ================  ======  =====  ===============================================================
address  name              access  reset  fields
=======  ================  ======  =====  ===============================================================
0x0A00   INTEGRITY_STATUS  RW1C    0      a word of the memory failed its check since the bit was cleared: [0] symbol
                                          table, [1] type table, [2] statistics, [3] line A descriptor queue, [4] line B
                                          descriptor queue, [5] template areas of any port, [6] header slots of any port
0x0A04   FIRST_BAD         RW1C    0      [31] valid, [30:28] memory, [24] found by the scrub, [13:0] address, as below.
                                          Writing 1 to bit 31 clears the whole word, and the next report latches again
0x0A08   INTEGRITY_INJECT  RW      0      [0] arm the next slot commit, [1] arm the next TYPE_PORTS write that writes
                                          its entry, [5:4] the check bit k (TABLE_ENTRY bit 8 + k) that the commit stores
                                          inverted, [8] the copy whose parity bit the TYPE_PORTS write stores inverted.
                                          [0] and [1] read 1 while armed and clear when the armed write stores its word
0x0A0C   SCRUB_SWEEPS      RO             complete sweeps of the symbol and type tables
0x0A10   SCRUB_ERRORS      RO             failing slots and type copies found by the scrub, each once per sweep
0x0A14   TABLE_ERRORS      RO             taken messages that were table errors
0x0A18   TYPE_ERRORS       RO             taken messages whose type entry had a failing copy
0x0A1C   DESC_ERRORS_A     RO             line A descriptors that failed their check and were discarded
0x0A20   DESC_ERRORS_B     RO             line B descriptors that failed their check and were discarded
=======  ================  ======  =====  ===============================================================

===========  =====================  ============================================================================
memory       FIRST_BAD [30:28]      FIRST_BAD [13:0]
===========  =====================  ============================================================================
symbol       0                      slot index as TABLE_COMMIT: [13] bank, [12:3] bucket, [2:0] way
type table   1                      [8] copy, [7:0] type
statistics   2                      [12:0] instrument
descriptor   3                      [8] line, [7:0] queue row
template     4                      [12:10] port, [9:0] header RAM row
header slot  5                      [12:10] port, [9:0] header RAM row of the slot's word 3
===========  =====================  ============================================================================

The counters are 32 bits, wrap, and are cleared by a core reset, as the other counters are. A core reset also clears FIRST_BAD with its valid bit and INTEGRITY_INJECT, and keeps INTEGRITY_STATUS and IRQ_STATUS bit 6, so after a core reset IRQ_STATUS bit 6 can be set while FIRST_BAD reads not valid. sys_rst clears every one of them. The specification (Integrity of the routing memories) gives the check formats, what a failing word does to the messages and the ports, the scrub and its longest sweep of 1,385 core cycles (13.85 us).

To repair a symbol slot the BMC reads FIRST_BAD, commits the slot again from its master copy (one burst of KEY_HI, KEY_LO, ENTRY and COMMIT), writes 1 to FIRST_BAD bit 31 and clears INTEGRITY_STATUS bit 0 and IRQ_STATUS bit 6. Traffic may run meanwhile. Each message of the slot's symbol until the commit is a table error.

A failing type copy becomes good again only when a TYPE_PORTS write rewrites it whole, with every port selected, which is possible only while no port uses it. A write that rewrites part of a failing copy keeps it failing, and one that would change a failing copy in use is refused with HOST_ERROR bit 4 (specification, Repair and injection). The BMC's mask-change procedure (Message-type mask) therefore writes each type of the inactive copy once, with every port selected whose inactive copy it is and the pass bits of each from its master table, and reads HOST_ERROR before its APPLY. Bit 4 set means that a write was refused, and the BMC makes the repair below before any port moves to the copy it was writing.

To repair copy c of type t while some ports use it, with the table and each port's mask held in the BMC:

1. For every port n that uses copy c (TYPE_PORTS [23:16] bit n equal to c), write every type of copy 1 - c for port n with its mask, set PORT_CONTROL bit 1 of port n to 1 - c and APPLY the ports, without a restart. Each such port numbers and drops the messages of type t that its bitmap selects until its boundary, and after it the port uses the good copy.
2. Poll TYPE_PORTS[t] until [31:24] reads 0. No port now uses copy c.
3. Write TYPE_PORTS[t] once with select 0xFF and the pass bits of copy c from the master table. Every port's bit of copy c is rewritten, so the copy gets a fresh parity bit, and HOST_ERROR bit 4 stays clear.
4. Copy c is now free and good. It becomes a port's active copy again only through the mask-change procedure, which writes every type of it for that port first.

Step 1 writes only copy 1 - c, which is good, so it is not refused while copy c fails, and copy c is written back as it was read, still failing. A write refused for bit 4 writes nothing, so the ports that use the failing copy keep dropping messages of type t that their bitmap selects until the repair moves them. The injection register arms the repair path: with INTEGRITY_INJECT bit 1 set and bit 8 = c, the next TYPE_PORTS write that writes an entry stores copy c's parity inverted.


Statistics
~~~~~~~~~~

The message count of instrument i is at 0x100000 + 4 x i, for i from 0 to 8,191. It counts taken messages whose symbol was found, except table errors, and wraps at 32 bits. A write sets the count to the written value with fresh check bits, so the BMC clears a counter by writing 0. A read whose word fails its check returns the count as stored and, once the word has been sent in full, reports the failing word (Integrity).

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as below. Where the order is free, a testbench must accept either order and nothing else.

==============================================  ==============================================================================
requests                                        outcome
==============================================  ==============================================================================
host slot commit and a lookup of that slot      Both use the lookup's memory port, and the commit takes a cycle without a
                                                lookup read. A lookup issued before that cycle sees the old slot and one issued
                                                after sees the new slot. Which comes first is free, and a lookup never sees
                                                fields of both.
TABLE_READ after a commit of the same slot      The read returns the new slot. Host table accesses are carried out in the
                                                order the BMC sends them.
table move and a lookup                         The new slot is committed first and the old one cleared after, so a lookup
                                                between the two sees both copies and takes one by the bank and way priority.
                                                The symbol is never missing.
statistics read and an update of that counter   The read returns the count just before or just after the update, and which
                                                is free. The update is never lost and the value is never torn.
counter register read and a counter update      As for statistics. A read of a _HI register latches the _LO half, so the pair
                                                comes from one instant.
APPLY and a frame opening on a port             The frame uses either every old or every new setting of the port, with the
                                                numbering that goes with them, and which is free until the port's boundary.
                                                Every frame opened 200 core cycles or more after the APPLY register is written
                                                uses the new ones. A feed frame is checked against one set of the global
                                                settings.
sequence restart and a message for the port     The restart falls between two messages, at the port's APPLY boundary. A message
                                                before it is numbered in the old count and one after it opens a frame from
                                                number 1.
TYPE_PORTS[t] write and a lookup of type t      The write takes a cycle without a lookup read on the lookup's memory port, and it
                                                changes only inactive copies. A lookup sees the entry before or after the write,
                                                and the active copies it uses are the same in both.
APPLY that flips a port's mask copy and a       The message uses the old mask with the old settings and numbering or the new mask
message for the port                            with the new ones, by the side of the port's boundary it falls on. A message
                                                decided after the boundary is checked against the new copy as it was after
                                                every TYPE_PORTS write that completed before the APPLY write.
TYPE_PORTS write for a port before its APPLY    The port's bits are not written and HOST_ERROR bit 3 is set. Other selected
boundary                                        ports are written. The port counts as waiting from the core cycle after the
                                                APPLY write until its boundary.
APPLY of several ports in one write             Each port has its own boundary. Their order is free.
both lines' copies of one message               The first copy to complete is taken and the other is a duplicate. When both
                                                complete in one cycle, which line is taken is free, but exactly one is taken,
                                                so TAKEN rises on one line and DUPLICATES on the other.
gap log read and a gap written to that entry    The four words read may come from two gaps. The BMC reads GAP_LOG_COUNT
                                                before and after and discards entries that may have been overwritten.
RW1C write and a new event on the same bit      The event wins and the bit stays set (IRQ_STATUS, HOST_ERROR).
FEED_RX_DELAY write and frames on that line     The taps move while frames arrive. Which frames meet a step is free, and a
                                                corrupted frame is counted as given under Feed receive delay.
MDIO_COMMAND while MDIO_STATUS shows busy       The command is ignored. The BMC polls busy before each command.
two host words in flight                        Never at SCLK up to 25 MHz, because the core finishes a word (14 core cycles
                                                at most for a table read, 15 and one more for each lookup it waits for, at most
                                                8, for a TYPE_PORTS write) before the next one completes (6 SCLK periods). A
                                                write word that completes while the previous one is outstanding is dropped
                                                and sets HOST_ERROR bit 1.
read burst and a latched register               A read burst fetches the two words after the last one read before the BMC
                                                ends it. A _HI register (EXPECTED_SEQ_HI, NEXT_SEQ_HI) latches its _LO half
                                                only when the _HI word has been sent in full and the burst has then fetched
                                                the word after its _LO, so a burst that ends before or inside a _HI word
                                                leaves its _LO latch as it was, and a _HI and _LO pair read in one burst or
                                                in two transfers comes from one instant. A burst whose _LO word is not ready
                                                (HOST_ERROR bit 0) also leaves the latch as it was.
APPLY and a heartbeat on a port                 The heartbeat uses either every old or every new setting of the port, as a
                                                frame opened in the same cycle would.
scrub read and a lookup or host access          The lookup read or host access takes the cycle and the scrub waits for a free
                                                one, so neither is delayed. The scrub sees a slot or entry before or after a
                                                commit or TYPE_PORTS write of it, never parts of both.
upset and the next use of the word              The first lookup that reads the word after the upset acts on the failing
                                                check, and a lookup before it acts on the word as it was. A word that no
                                                lookup reads is reported by the scrub within one sweep.
repair commit and a lookup of that slot         As for any commit: the lookup is a table error before the commit's cycle and
                                                a hit after it.
statistics write and an update of that counter  The count is the written value or the written value plus the update, by the
                                                order in which they reach the counter, and its check bits are fresh in both.
reports of several memories in one cycle        FIRST_BAD takes the lowest memory number, and every memory's status bit is
                                                set.
FIRST_BAD clear and a report in the same cycle  The report is latched, as an RW1C event wins over its clear.
==============================================  ==============================================================================

A host access meets a reset of each domain as follows.

==================================  ==========================================================================================
reset                               outcome for a host access
==================================  ==========================================================================================
sys_rst (power-on or host_reset_n)  The access is lost and the unit drives no read data. sys_rst lasts 2^10 ref_clk
                                    cycles (41 us) after host_reset_n is released, and the core then stays in reset
                                    until the PLL lock has held for 2^8 ref_clk cycles (10 us more), so accesses are
                                    lost, or refused as in a core reset, for about 52 us. The BMC polls ID until it
                                    reads 0x4D444631, then writes HOST_ERROR to clear it, before any other access.
core reset (PLL lock loss)          An access in progress, or one that reaches the core during the reset or in its first two
                                    cycles after it, is not carried out. HOST_ERROR bit 1 is set and a read returns
                                    0xDEADBEEF. A write cut by the reset may have taken effect in part, and the BMC's repeat
                                    completes it. A TYPE_PORTS write cut by the reset has written the entry whole or
                                    not at all, and no bit other than the selected inactive bits changes. Settings,
                                    HOST_ERROR, IRQ state, PHY_RESET, table staging and the type table are kept,
                                    and the PHY reset outputs do not change. Each port counts as waiting for an
                                    APPLY (TYPE_PORTS [31:24]) while it builds its first template, about 20
                                    cycles, so a TYPE_PORTS write then is refused with HOST_ERROR bit 3 and must
                                    be repeated.
TX reset                            Accesses are carried out. PORT_STATUS bit 4 is set, and DROPS_DOWN counts the messages
                                    dropped meanwhile.
feed receive reset                  Accesses are carried out. LINE_STATE shows the line down and its counters are kept.
subscriber receive reset            Accesses are carried out. PORT_STATUS bits [3:0] read 0 until the returning clock's status
                                    has passed the filter (Subscriber ports).
CS_N high in the middle of a word   The partial word is discarded. Whole words before it are carried out.
==================================  ==========================================================================================
