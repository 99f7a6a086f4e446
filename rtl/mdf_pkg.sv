// Shared widths, formats and internal bus types of the fanout unit.
// Not every unit uses every constant.
/* verilator lint_off UNUSEDPARAM */
package mdf_pkg;

  // SIZES
  localparam int NUM_LINES       = 2;     // feed A = 0, feed B = 1
  localparam int NUM_PORTS       = 8;
  localparam int MSG_MIN_BYTES   = 24;
  localparam int MSG_MAX_BYTES   = 128;
  localparam int MSG_HDR_BYTES   = 12;    // length, type, flags, symbol
  localparam int PKT_HDR_BYTES   = 16;
  localparam int FRAME_HDR_BYTES = 58;    // Ethernet 14, IPv4 20, UDP 8, packet header 16
  localparam int MAX_PAYLOAD     = 1456;  // message bytes per frame, 1518-byte frame with FCS
  localparam int NUM_INSTRUMENTS = 8192;

  // RESETS
  localparam int PHY_RESET_LOG2  = 18;    // PHY reset hold of 2^18 ref_clk cycles, 10.49 ms

  // SYMBOL TABLE
  localparam int TABLE_BANKS     = 2;
  localparam int TABLE_BUCKETS   = 1024;
  localparam int TABLE_WAYS      = 5;
  localparam int SLOT_BITS       = 90;
  localparam int LOOKUP_LATENCY  = 6;     // request to response, core cycles
  localparam int MESSAGE_TYPES   = 256;

  // slot index as the host sees it: bank, bucket, way
  typedef struct packed {
    logic       bank;
    logic [9:0] bucket;
    logic [2:0] way;                      // 0 to 4
  } slot_index_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] symbol;
    logic [3:0]  check;                   // even parity of slot bits by position mod 4
    logic [12:0] instrument;
    logic [7:0]  bitmap;
  } slot_t;

  // INTEGRITY REPORTS
  // one failing memory word, address as FIRST_BAD [13:0]
  typedef struct packed {
    logic        valid;
    logic [2:0]  memory;
    logic        scrub;
    logic [13:0] address;
  } integ_report_t;

  localparam logic [2:0] INTEG_SYMBOL   = 3'd0;
  localparam logic [2:0] INTEG_TYPE     = 3'd1;
  localparam logic [2:0] INTEG_STATS    = 3'd2;
  localparam logic [2:0] INTEG_DESC     = 3'd3;
  localparam logic [2:0] INTEG_TEMPLATE = 3'd4;
  localparam logic [2:0] INTEG_SLOT     = 3'd5;

  // PARSER TO ARBITER
  // one complete message whose CRC has passed, held in the parser's message buffer
  typedef struct packed {
    logic [31:0] session;
    logic [63:0] seq;
    logic [63:0] symbol;
    logic [7:0]  msg_type;
    logic [7:0]  length;                  // whole message in bytes, 24 to 128
    logic [15:0] csum;                    // ones'-complement sum of the message from its byte 0
    logic [8:0]  addr;                    // first word in the 512-word buffer
  } msg_desc_t;

  localparam int MSG_BUF_WORDS = 512;

  // RX FIFO WORD
  // data words: sof on the first, eof and tail on the last, first byte in [31:24];
  // a status word with sof and eof both set follows every frame
  typedef struct packed {
    logic        sof;
    logic        eof;
    logic [1:0]  tail;                    // valid bytes in an eof word, 0 means 4
    logic [31:0] data;
  } rx_word_t;

  localparam int RX_STATUS_FCS_OK   = 0;
  localparam int RX_STATUS_RX_ERROR = 1;
  localparam int RX_STATUS_OVERFLOW = 2;
  // frame length in bytes without FCS in status bits [31:16]

  // BROADCAST BUS
  // beats of one message are contiguous from sof to eof
  typedef struct packed {
    logic        valid;
    logic        sop;
    logic        eop;
    logic [1:0]  tail;                    // valid bytes on eop, 0 means 4
    logic [31:0] data;                    // first byte in [31:24]
    logic [7:0]  length;                  // on sop
    logic [7:0]  msg_type;                // on sop
    logic [7:0]  bitmap;                  // on sop
    logic [1:0][7:0] selected;            // on sop, bitmap AND copy c of the type's mask entry
    logic        table_error;             // on sop, every bitmap bit set, the symbol's slot failed
    logic [1:0]  type_bad;                // on sop, copy c of the type's entry failed its parity
    logic [15:0] csum;                    // on sop, ones'-complement sum of the message from its byte 0
  } bcast_t;

  // SETTINGS
  typedef struct packed {
    logic [47:0] unit_mac;
    logic [31:0] unit_ip;
    logic [15:0] unit_udp_port;
    logic [7:0]  ttl;
    logic [31:0] group_a;
    logic [31:0] group_b;
    logic [15:0] feed_port_a;
    logic [15:0] feed_port_b;
  } global_cfg_t;

  typedef struct packed {
    logic        enable;
    logic        mask_copy;               // copy of the type table that is the port's mask
    logic [47:0] dst_mac;
    logic [31:0] dst_ip;
    logic [15:0] dst_port;
    logic [31:0] session;
    logic [10:0] max_payload;             // 24 to 1456 bytes of messages
    logic [7:0]  max_messages;            // 0 means no count limit
    logic [23:0] flush_timeout;           // core cycles from the frame's first message, 0 means off
    logic [23:0] heartbeat;               // microseconds of silence before a heartbeat, 0 means off
  } port_cfg_t;

  typedef struct packed {
    logic [15:0] gap_timeout;             // core cycles, clamped to GAP_TIMEOUT_CAP
    logic [23:0] resync_timeout;          // core cycles
  } arb_cfg_t;

  localparam int GAP_TIMEOUT_CAP = 20;    // core cycles, from the 1 us limit

  // HOST BUS, CORE SIDE
  typedef struct packed {
    logic        write;
    logic [23:0] addr;                    // byte address, word aligned
    logic [31:0] wdata;
  } host_req_t;

  localparam logic [31:0] HOST_READ_NOT_READY = 32'hDEAD_BEEF;
  localparam logic [7:0]  QSPI_CMD_WRITE      = 8'h02;
  localparam logic [7:0]  QSPI_CMD_READ       = 8'h0B;

  // CRC-16/CCITT-FALSE, MSB first: one byte
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] data,
                                             input logic [2:0] bytes);
    logic [15:0] c;
    c = crc;
    for (int i = 0; i < 4; i++)
      if (i < bytes) c = crc16_byte(c, data[31 - 8*i -: 8]);
    return c;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
