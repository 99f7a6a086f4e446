Interface
=========

Top-level ports
---------------

Index 0 of a feed vector is line A and index 1 is line B. Subscriber port n uses bit n of each 1-bit vector and bits [4n+3:4n] of each data vector. Sites, banks and I/O standards are in constraints/mdf.lpf and the pin and bank plan.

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

QSPI transfers
--------------

The BMC is the master, in SPI mode 0, with command, address and data all four bits wide and SCLK up to 25 MHz. A transfer is an 8-bit command, a 24-bit byte address, 8 dummy cycles on reads, and then 32-bit data words, most significant nibble first. The address advances by 4 after every word. Raising CS_N ends the transfer.

=======  =======  ==============================
command  value    data
=======  =======  ==============================
write    0x02     words from the BMC
read     0x0B     words to the BMC after 8 dummy cycles
=======  =======  ==============================

A read that is not ready when its first nibble is due returns 0xDEADBEEF and sets HOST_ERROR bit 0.

Register map
------------

Addresses are byte addresses. Unmapped reads return 0 and unmapped writes are ignored. Shadow registers take effect through APPLY, the others at once.

Global registers
~~~~~~~~~~~~~~~~

=======  ================  ======  ==========  ======================================================
address  name              access  reset       fields
=======  ================  ======  ==========  ======================================================
0x0000   ID                RO      0x4D444631  "MDF1"
0x0004   VERSION           RO      0x00010000
0x0008   STATUS            RO                  [1:0] line up (A, B), [15:8] subscriber link up, [16] HOST_ERROR not zero
0x000C   HOST_ERROR        RW1C    0           [0] read not ready, [1] access lost to a core reset, [2] bad slot index
0x0010   IRQ_STATUS        RW1C    0           [0] gap, [1] line down, [2] line up, [3] resynchronization, [4] session change, [5] subscriber link change
0x0014   IRQ_ENABLE        RW      0           as IRQ_STATUS, host_irq is the OR of enabled bits
0x0018   APPLY             WO                  [7:0] apply port n, [15:8] restart port n's sequence at 1, [16] apply global shadows
0x001C   PHY_RESET         RW      0           [0] feed A, [1] feed B, [2] ports 0 to 3, [3] ports 4 to 7; 1 holds the PHY in reset
0x0020   UNIT_MAC_HI       shadow  0           [15:0] MAC bytes 0 and 1, byte 0 in [15:8]
0x0024   UNIT_MAC_LO       shadow  0           [31:0] MAC bytes 2 to 5
0x0028   UNIT_IP           shadow  0           source IPv4 address
0x002C   UNIT_UDP          shadow  0x00400000  [15:0] source UDP port, [23:16] TTL
0x0030   FEED_GROUP_A      shadow  0           line A group address
0x0034   FEED_GROUP_B      shadow  0           line B group address
0x0038   FEED_PORT         shadow  0           [15:0] line A UDP port, [31:16] line B UDP port
0x0040   GAP_TIMEOUT       RW      30          [15:0] core cycles, values above 30 act as 30
0x0044   RESYNC_TIMEOUT    RW      100000      [23:0] core cycles
0x0048   REJOIN_TIMEOUT    RW      1000        [23:0] core cycles
=======  ================  ======  ==========  ======================================================

Line counters
~~~~~~~~~~~~~

Line A's counters start at 0x0100 and line B's at 0x0140. Every counter is 32 bits, read-only, wraps and is cleared by a core reset.

======  ======================  ======================================================
offset  name                    counts
======  ======================  ======================================================
0x00    RX_FRAMES               frames received
0x04    RX_FCS_ERRORS           frames with a bad FCS
0x08    RX_ERRORS               frames with RX_ER, FIFO overflow or under 64 bytes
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
0x34    LINE_DOWN               line-down events
0x38    DISCARDED               messages discarded after an earlier CRC or length error in their packet
======  ======================  ======================================================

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
0x01A4   LINE_STATE          RO      [1:0] line A, [3:2] line B: 0 down, 1 rejoining, 2 live
=======  ==================  ======  ======================================================

The gap log holds the last 128 gaps at 0x020000 + 16 x (n mod 128), where n counts from 0. Each entry is session, first missing sequence [63:32], first missing sequence [31:0], and the number missing.

Symbol table
~~~~~~~~~~~~

=======  ================  ======  ======================================================
address  name              access  fields
=======  ================  ======  ======================================================
0x0800   TABLE_KEY_HI      RW      symbol bytes 0 to 3, byte 0 in [31:24]
0x0804   TABLE_KEY_LO      RW      symbol bytes 4 to 7
0x0808   TABLE_ENTRY       RW      [31] valid, [28:16] instrument, [11:8] spare, [7:0] port bitmap
0x080C   TABLE_COMMIT      WO      [13:0] slot index: [13] bank, [12:3] bucket, [2:0] way; writes the staged slot
0x0810   TABLE_READ        WO      [13:0] slot index, loads the three TABLE_RD registers
0x0814   TABLE_RD_KEY_HI   RO      as TABLE_KEY_HI
0x0818   TABLE_RD_KEY_LO   RO      as TABLE_KEY_LO
0x081C   TABLE_RD_ENTRY    RO      as TABLE_ENTRY
=======  ================  ======  ======================================================

A slot index with way 5 to 7 is ignored and sets HOST_ERROR bit 2. One burst of four words (KEY_HI, KEY_LO, ENTRY, COMMIT) writes a slot.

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
0x00    PORT_CONTROL    shadow  0      [0] enable
0x04    DST_MAC_HI      shadow  0      [15:0] MAC bytes 0 and 1
0x08    DST_MAC_LO      shadow  0      MAC bytes 2 to 5
0x0C    DST_IP          shadow  0      destination IPv4 address
0x10    DST_PORT        shadow  0      [15:0] destination UDP port
0x14    SESSION         shadow  0      session in the packet header
0x18    MAX_PAYLOAD     shadow  1456   [10:0] message bytes per frame, 24 to 1456, clamped
0x1C    MAX_MESSAGES    shadow  0      [7:0] messages per frame, 0 for no limit
0x20    FLUSH_TIMEOUT   shadow  1000   [23:0] core cycles from the frame's first message, 0 for none
0x40    FRAMES          RO             frames sent
0x44    MESSAGES        RO             messages sent
0x48    DROPS           RO             messages dropped
0x4C    DROPS_RING      RO             drops for lack of ring space
0x50    DROPS_SLOT      RO             drops for lack of a header slot or descriptor
0x54    DROPS_DOWN      RO             drops for link down, port disabled or TX in reset
0x58    NEXT_SEQ_HI     RO             next sequence [63:32], latches [31:0]
0x5C    NEXT_SEQ_LO     RO             next sequence [31:0] as latched
0x60    PORT_STATUS     RO             [0] link up, [2:1] speed, [3] full duplex, [4] TX in reset
======  ==============  ======  =====  ======================================================

Statistics
~~~~~~~~~~

The message count of instrument i is at 0x100000 + 4 x i, for i from 0 to 8,191. It counts taken messages whose symbol was found, wraps at 32 bits, and is read-only.
