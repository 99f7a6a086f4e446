// Feed parser: frame checks, packet header, message split and message buffer.
module mdf_parser
  import mdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              line_reset,         // receive side of this line in reset, core domain

  // RX FIFO, show-ahead
  input  logic              fifo_valid,
  input  rx_word_t          fifo_word,
  output logic              fifo_ready,

  input  logic [31:0]       group,
  input  logic [15:0]       udp_port,

  // complete messages, in line order
  output logic              desc_valid,
  output msg_desc_t         desc,
  input  logic              desc_pop,

  // message buffer read, data one cycle after the address
  input  logic [8:0]        buf_rd_addr,
  output logic [31:0]       buf_rd_data,
  input  logic [9:0]        buf_free_ptr,       // with wrap bit, words before it are free
  output logic              space_low,          // a rejoining line flushes its held head

  // RX_FRAMES, RX_FCS_ERRORS, RX_ERRORS, FILTERED, IP_ERRORS, PKT_CRC_ERRORS,
  // MSG_CRC_ERRORS, MALFORMED, MESSAGES, BUFFER_DROPS, DISCARDED
  output logic [10:0][31:0] counters,

  // descriptors that failed their check in the queue
  output integ_report_t     desc_report,        // address [7:0] is the first failing queue row
  output logic [31:0]       desc_errors
);

  localparam int DESC_DEPTH   = 64;
  localparam int FLUSH_WORDS  = 64;             // free words below which space is low
  localparam int FLUSH_DESCS  = 60;             // descriptors in use from which space is low
  localparam int RUNT_BYTES   = 60;             // 64-byte minimum frame less its FCS
  localparam int VERDICT_WORD = 10;             // first word after the UDP header fields
  localparam int ROW_BITS     = 72;             // descriptor queue row, two block RAMs wide
  localparam int WORD_BITS    = 18;             // block RAM word, 17 data bits and even parity
  localparam int ROW_WORDS    = ROW_BITS / WORD_BITS;
  localparam int DESC_BITS    = $bits(msg_desc_t);
  localparam int ROW_DATA     = DESC_BITS / 3;  // descriptor bits in each of its three rows

  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD, SKIP} phase_t;

  typedef struct packed {
    phase_t      phase;
    logic [3:0]  word_index;                    // saturates at 15

    // frame checks
    logic        eth_ok;
    logic        verihl_ok;
    logic        frag_ok;
    logic        proto_ok;
    logic        group_ok;
    logic        port_ok;
    logic        len_ok;
    logic        csum_ok;
    logic [19:0] csum;                          // IPv4 header sum before folding
    logic [15:0] udp_len_expected;              // IPv4 total length less its header
    logic [15:0] dst_hi;
    logic [15:0] udp_len;

    // packet
    logic [31:0] session;
    logic [63:0] seq;                           // number of the current message
    logic        first_msg;
    logic [15:0] remaining;                     // messages of the count not yet begun
    logic        last_counted;                  // remaining is zero
    logic [15:0] room;                          // payload bytes from the start of this message
    logic [7:0]  room_cap;                      // room, at most 255
    logic [15:0] after;                         // payload bytes after this message

    // message
    logic        in_header;                     // packet header, checked like a message
    logic        first_word;                    // this word completes the length field
    logic        check;                         // length checks and buffer decision
    logic        ends_here;                     // last byte of the message is in this word
    logic        accepted;                      // message is being kept in the buffer
    logic [1:0]  shift;                         // lane of the first byte
    logic [7:0]  left;                          // bytes left from the start of this word
    logic [3:0]  trailing;                      // lanes after the last byte in the last word
    logic [1:0]  word_count;
    logic        length_ok;                     // format checks of the length field
    logic        fits;                          // buffer space for the whole message
    logic [7:0]  length;
    logic [7:0]  msg_type;
    logic [63:0] symbol;
    logic [9:0]  base;                          // buffer pointer of the first word, with wrap bit
    logic [8:0]  wr_addr;
  } parse_t;

  typedef struct packed {
    logic        frame;
    logic        fcs_error;
    logic        rx_error;
    logic        filtered;
    logic        ip_error;
    logic        buffer_drop;
  } events_t;

  // INPUT REGISTER
  // The FIFO data comes straight from its block RAM, so it is registered before any decode.
  logic        cur_valid;
  rx_word_t    cur;
  logic [23:0] prev;                            // previous word of the frame, lanes 1 to 3
  logic        extra_pending;                   // last word of a message waits for the write port
  logic        go;

  assign go         = cur_valid && !extra_pending && !line_reset;
  assign fifo_ready = !rst && (line_reset || !cur_valid || !extra_pending);

  always_ff @(posedge clk or posedge rst)
    if (rst)                           cur_valid <= 1'b0;
    else if (line_reset)               cur_valid <= 1'b0;
    else if (fifo_valid && fifo_ready) cur_valid <= 1'b1;
    else if (go)                       cur_valid <= 1'b0;

  // The CRC trees take their own copy of the word, so that it can be placed beside them. The
  // copy loads on fifo_ready alone, which keeps synthesis from merging it with cur. It differs
  // from cur only while cur_valid is low, and nothing reads it then.
  logic [31:0] crc_source;

  always_ff @(posedge clk) begin
    if (fifo_valid && fifo_ready) cur <= fifo_word;
    if (fifo_ready) crc_source <= fifo_word.data;
    if (go) prev <= cur.data[23:0];
  end

  function automatic logic [3:0] trailing_lanes(input logic [1:0] left_low);
    case (left_low)
      2'd1:    return 4'b1110;
      2'd2:    return 4'b1100;
      2'd3:    return 4'b1000;
      default: return 4'b0000;
    endcase
  endfunction

  // WORD DECODE
  parse_t      p;
  parse_t      pn;
  phase_t      phase;                           // parse phase of this word
  logic [31:0] word;
  logic        status;
  logic [2:0]  tail_bytes;
  logic [31:0] aligned;                         // message bytes moved to the buffer word
  logic [31:0] spill;                           // bytes from lane shift on, last word of a message
  logic [7:0]  length_low;                      // low byte of the length field
  logic [7:0]  carry_bytes;

  assign word         = cur.data;
  assign status       = cur.sof && cur.eof;
  assign length_low   = aligned[23:16];
  assign tail_bytes   = (!cur.eof || cur.tail == 2'd0) ? 3'd4 : {1'b0, cur.tail};
  assign carry_bytes  = (p.shift == 2'd0) ? 8'd0 : 8'd4 - {6'd0, p.shift};

  always_comb
    case (p.shift)
      2'd0: aligned = word;
      2'd1: aligned = {prev[23:0], word[31:24]};
      2'd2: aligned = {prev[15:0], word[31:16]};
      2'd3: aligned = {prev[7:0],  word[31:8]};
    endcase

  always_comb
    case (p.shift)
      2'd1:    spill = {word[23:0], 8'd0};
      2'd2:    spill = {word[15:0], 16'd0};
      2'd3:    spill = {word[7:0],  24'd0};
      default: spill = word;
    endcase

  // RUNNING CRC
  // The CRC runs on every word. Where a message or the packet header ends or begins, it is
  // reseeded from the bytes after that lane, or to 0xFFFF when the next message starts with
  // the following word. The running CRC is crc_state ^ crc_data, so that the word passes only
  // its own tree before a register and the state tree reads registers alone. A reseed loads
  // crc_state with 0xFFFF run over as many zero bytes as the word has from the start lane on,
  // and crc_data with the word's own bytes from that lane.
  logic        verdict_word;                    // word_index is VERDICT_WORD
  logic        crc_reseed;
  logic [1:0]  start_lane;
  logic [3:0]  crc_lanes;
  logic [15:0] crc_seed;
  logic [15:0] crc_state;
  logic [15:0] crc_data;
  logic [15:0] crc_state_next;
  logic [15:0] crc_data_next;
  logic [15:0] crc_residue;                     // zero when the message ends in this word with a good CRC

  assign crc_reseed = (p.phase == HEADER && verdict_word) || p.ends_here;
  assign start_lane = (p.phase == HEADER) ? 2'd2 : p.left[1:0];
  assign crc_lanes  = crc_reseed ? trailing_lanes(start_lane) : 4'b1111;

  always_comb
    case (start_lane)
      2'd0:    crc_seed = 16'hFFFF;
      2'd1:    crc_seed = crc16_word(16'hFFFF, 32'd0, 3'd3);
      2'd2:    crc_seed = crc16_word(16'hFFFF, 32'd0, 3'd2);
      default: crc_seed = crc16_word(16'hFFFF, 32'd0, 3'd1);
    endcase

  // The verdict runs the whole word with the lanes after the message cleared. Zero bytes after a
  // CRC of zero leave it zero and never make a nonzero CRC zero, so the residue is zero exactly
  // when the message CRC is good.
  mdf_crc16_step crc_step (
    .state(crc_state), .data_part(crc_data), .data(crc_source), .lanes(crc_lanes),
    .check_lanes(~p.trailing), .next_state(crc_state_next), .next_data(crc_data_next),
    .residue(crc_residue)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict_word <= 1'b0;
      crc_state    <= '0;
      crc_data     <= '0;
    end else begin
      verdict_word <= pn.word_index == 4'(VERDICT_WORD);
      if (go) begin
        crc_state <= crc_reseed ? crc_seed : crc_state_next;
        crc_data  <= crc_data_next;
      end
    end

  // LENGTH CHECKS
  // The lane mux in front of the length compares was the longest path, so the checks run on the
  // three places the field can come from, and the shift picks a result. A message that starts on
  // lane 1 or 2 has its length field in the word before, and one on lane 3 its high byte, so those
  // bytes are taken from that word as it is parsed.
  logic [7:0] length_high_before;
  logic [7:0] length_low_before;
  logic [7:0] free_bytes;                       // saturated at 255
  logic [2:0] low_ok;                           // lane 0 start, lane 3 start, lane 1 or 2 start
  logic [2:0] low_fits;
  logic       first_length_ok;
  logic       first_fits;

  always_ff @(posedge clk)
    if (go)
      case (p.left[1:0])
        2'd1:    {length_high_before, length_low_before} <= word[23:8];
        2'd2:    {length_high_before, length_low_before} <= word[15:0];
        default: {length_high_before, length_low_before} <= {word[7:0], 8'd0};
      endcase

  function automatic logic length_in_range(input logic [7:0] length, input logic [7:0] cap);
    return length >= 8'(MSG_MIN_BYTES) && length <= 8'(MSG_MAX_BYTES) && length <= cap;
  endfunction

  assign low_ok    = {length_in_range(length_low_before, p.room_cap),
                      length_in_range(word[31:24], p.room_cap),
                      length_in_range(word[23:16], p.room_cap)};
  assign low_fits  = {length_low_before <= free_bytes, word[31:24] <= free_bytes,
                      word[23:16] <= free_bytes};

  always_comb
    case (p.shift)
      2'd0:    {first_length_ok, first_fits} = {word[31:24] == 8'd0 && low_ok[0], low_fits[0]};
      2'd3:    {first_length_ok, first_fits} = {length_high_before == 8'd0 && low_ok[1], low_fits[1]};
      default: {first_length_ok, first_fits} = {length_high_before == 8'd0 && low_ok[2], low_fits[2]};
    endcase

  // IPV4 HEADER SUM
  // Words 4 to 7 add both halves. A carry-save step folds the three terms into two, so the sum
  // takes one adder per word instead of two in a chain. The halves taken come from the word index
  // a cycle ahead.
  logic        csum_take_high;                  // words 4 to 8
  logic        csum_take_low;                   // words 3 to 7
  logic [19:0] csum_high;
  logic [19:0] csum_low;
  logic [19:0] csum_carry;
  logic [19:0] csum_next;

  assign csum_high  = csum_take_high ? {4'd0, word[31:16]} : 20'd0;
  assign csum_low   = csum_take_low ? {4'd0, word[15:0]} : 20'd0;
  assign csum_carry = {(p.csum[18:0] & csum_high[18:0]) | (p.csum[18:0] & csum_low[18:0])
                       | (csum_high[18:0] & csum_low[18:0]), 1'b0};
  assign csum_next  = (p.csum ^ csum_high ^ csum_low) + csum_carry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      csum_take_high <= 1'b0;
      csum_take_low  <= 1'b0;
    end else begin
      csum_take_high <= pn.word_index >= 4'd4 && pn.word_index <= 4'd8;
      csum_take_low  <= pn.word_index >= 4'd3 && pn.word_index <= 4'd7;
    end

  // PARSE STEP
  events_t     ev;
  logic        cut;
  logic        cut_header;                      // a cut in the header phase
  logic        cut_verdict;                     // a frame ended with its accepted header
  logic        cut_payload;                     // a cut in a message or packet header
  logic        cut_begun;                       // a message began in this word
  logic        cut_next;                        // a message began in the word that ended the frame
  logic        message_skip;                    // the message step ends the packet
  logic        header_good;
  logic [3:0]  cut_word_index;
  logic        cut_eth_ok;
  logic        reserve;
  logic        release_msg;
  logic        wr_en;
  logic        extra_set;
  logic        end_set;
  logic        crc_fail;
  logic        crc_fail_q;
  logic        after_zero;
  logic        after_short;
  logic [9:0]  alloc_ptr;                       // end of the kept messages, with wrap bit
  logic        space_two;                       // two free words for the unchecked start
  logic [6:0]  desc_used;                       // reserved, queued and presented descriptors

  // A message whose CRC failed ends its packet. The next word has already been parsed by then,
  // but it can only be the first word of the next message, which changes nothing that lasts,
  // and its packet events are dropped in the counter stage. The phase register takes SKIP in
  // place of PAYLOAD on the verdict, which keeps the verdict off the parse step.
  assign phase = p.phase;

  always_comb begin
    pn          = p;
    pn.phase    = phase;
    ev          = '0;
    reserve     = 1'b0;
    wr_en       = 1'b0;
    extra_set   = 1'b0;
    end_set     = 1'b0;

    // A frame that lost its end is cut before the next start or status word is parsed.
    cut            = 1'b0;
    cut_header     = 1'b0;
    cut_verdict    = 1'b0;
    cut_payload    = 1'b0;
    cut_begun      = 1'b0;
    cut_next       = 1'b0;
    message_skip   = 1'b0;
    header_good    = p.eth_ok && p.verihl_ok && p.frag_ok && p.csum_ok &&
                     p.proto_ok && p.group_ok && p.port_ok && p.len_ok;
    cut_word_index = p.word_index;
    cut_eth_ok     = p.eth_ok;

    if (go) begin
      if (status) begin
        // frame status from the MAC
        ev.frame = 1'b1;
        if (word[RX_STATUS_RX_ERROR] || word[RX_STATUS_OVERFLOW] || word[31:16] < 16'(RUNT_BYTES))
          ev.rx_error = 1'b1;
        else if (!word[RX_STATUS_FCS_OK])
          ev.fcs_error = 1'b1;
        cut         = phase != IDLE;
        cut_header  = phase == HEADER;
        cut_payload = phase == PAYLOAD;
        pn.phase    = IDLE;

      end else if (cur.sof) begin
        cut           = phase != IDLE;
        cut_header    = phase == HEADER;
        cut_payload   = phase == PAYLOAD;
        pn.phase      = HEADER;
        pn.word_index = 4'd1;
        pn.csum       = '0;
        pn.in_header  = 1'b0;
        pn.first_word = 1'b0;
        pn.check      = 1'b0;
        pn.ends_here  = 1'b0;
        pn.accepted   = 1'b0;

      end else if (phase != IDLE) begin
        pn.word_index = p.word_index + {3'd0, p.word_index != 4'd15};

        // header fields
        if (phase != SKIP)
          case (p.word_index)
            4'd3: begin
              pn.eth_ok    = word[31:16] == 16'h0800;
              pn.verihl_ok = word[15:8] == 8'h45;
              pn.csum      = csum_next;
            end
            4'd4: begin
              pn.udp_len_expected = word[31:16] - 16'd20;
              pn.csum             = csum_next;
            end
            4'd5: begin
              pn.frag_ok  = word[29:16] == 14'd0;
              pn.proto_ok = word[7:0] == 8'd17;
              pn.csum     = csum_next;
            end
            4'd6: pn.csum = csum_next;
            4'd7: begin
              pn.dst_hi = word[15:0];
              pn.csum   = csum_next;
            end
            4'd8: begin
              pn.group_ok = {p.dst_hi, word[31:16]} == group;
              pn.csum     = csum_next;
            end
            4'd9: begin
              pn.port_ok = word[31:16] == udp_port;
              pn.udp_len = word[15:0];
              pn.len_ok  = word[15:0] == p.udp_len_expected && word[15:0] >= 16'(8 + PKT_HDR_BYTES);
              // The folded sum is 0xFFFF exactly when the two parts of the 20-bit sum add up to
              // 0xFFFF, which needs no adder because the high part is at most 15.
              pn.csum_ok = p.csum[15:4] == 12'hFFF && p.csum[3:0] == ~p.csum[19:16];
            end
            4'd10: pn.session[31:16] = word[15:0];
            4'd11: begin
              pn.session[15:0] = word[31:16];
              pn.seq[63:48]    = word[15:0];
            end
            4'd12: pn.seq[47:16] = word;
            4'd13: begin
              pn.seq[15:0]    = word[31:16];
              pn.remaining    = word[15:0];
              pn.last_counted = word[15:0] == 16'd0;
            end
            default: ;
          endcase

        // frame verdict, counted once under the first failing group
        if (phase == HEADER && verdict_word) begin
          pn.phase = SKIP;
          if (!p.eth_ok)
            ev.filtered = 1'b1;
          else if (!(p.verihl_ok && p.frag_ok && p.csum_ok))
            ev.ip_error = 1'b1;
          else if (!(p.proto_ok && p.group_ok && p.port_ok))
            ev.filtered = 1'b1;
          else if (!p.len_ok)
            ev.ip_error = 1'b1;
          else begin
            pn.phase      = PAYLOAD;
            pn.in_header  = 1'b1;
            pn.first_word = 1'b0;
            pn.check      = 1'b0;
            pn.ends_here  = 1'b0;
            pn.accepted   = 1'b0;
            pn.shift      = 2'd2;
            pn.left       = 8'(PKT_HDR_BYTES - 2);
            pn.trailing   = trailing_lanes(2'(PKT_HDR_BYTES - 2));
            pn.after      = p.udp_len - 16'(8 + PKT_HDR_BYTES);
            pn.first_msg  = 1'b1;
          end
        end

        // messages
        if (phase == PAYLOAD && !(cur.eof && !p.ends_here)) begin
          if (p.first_word) begin
            // The first word is written before the length is checked. It lands in free space,
            // so a message that is then refused leaves nothing behind.
            pn.first_word     = 1'b0;
            pn.check          = 1'b1;
            pn.length_ok      = first_length_ok;
            pn.fits           = first_fits;
            pn.length         = length_low;
            pn.msg_type       = aligned[15:8];
            pn.seq            = p.first_msg ? p.seq : p.seq + 64'd1;
            pn.first_msg      = 1'b0;
            pn.word_count     = 2'd1;
            pn.base           = alloc_ptr;
            wr_en             = space_two;
            pn.wr_addr        = alloc_ptr[8:0] + 9'd1;

          end else if (p.check && !p.length_ok) begin
            pn.phase     = SKIP;
            message_skip = 1'b1;

          end else if (!p.ends_here) begin
            pn.left       = p.left - 8'd4;
            pn.ends_here  = p.left <= 8'd8;
            if (p.check) begin
              pn.left      = p.length - 8'd8 - carry_bytes;
              pn.trailing  = trailing_lanes(p.length[1:0] + p.shift);
              pn.ends_here = 1'b0;
            end
            pn.word_count = p.word_count + {1'b0, p.word_count != 2'd3};
            if (p.word_count == 2'd1) pn.symbol[63:32] = aligned;
            if (p.word_count == 2'd2) pn.symbol[31:0]  = aligned;
            wr_en      = p.check ? space_two : p.accepted;
            pn.wr_addr = p.wr_addr + 9'd1;
            if (p.check) begin
              pn.check = 1'b0;
              pn.after = p.room - {8'd0, p.length};
              if (p.fits && desc_used < 7'(DESC_DEPTH)) begin
                reserve     = 1'b1;
                pn.accepted = 1'b1;
              end else begin
                ev.buffer_drop = 1'b1;
              end
            end

          end else if (p.left[2:0] <= tail_bytes || !cur.eof) begin
            // last byte of the message is in this word, its CRC is judged in the next cycle
            end_set     = 1'b1;
            wr_en       = p.accepted;
            extra_set   = p.accepted && p.shift != 2'd0 && p.left[2:0] > {1'b0, p.shift};
            pn.accepted  = 1'b0;
            pn.in_header = 1'b0;

            // next message boundary
            if (after_zero || p.last_counted || after_short) begin
              pn.phase     = SKIP;
              message_skip = 1'b1;
            end else begin
              pn.remaining    = p.remaining - 16'd1;
              pn.last_counted = p.remaining == 16'd1;
              pn.room         = p.after;
              pn.room_cap     = p.after[15:8] != 8'd0 ? 8'd255 : p.after[7:0];
              pn.first_word   = 1'b1;
              pn.shift        = p.left[1:0];
              pn.ends_here    = 1'b0;
              cut_begun       = 1'b1;
            end
          end
        end

        // end of frame, cut after its last word is parsed
        // The kind of cut is found from the registered phase and the branch flags of the
        // message step, because the next phase waits for the whole step. A message step that
        // neither ends the packet nor begins a message leaves in_header and accepted as they are.
        if (cur.eof) begin
          cut_header     = phase == HEADER && !verdict_word;
          cut_verdict    = phase == HEADER && verdict_word && header_good;
          cut_payload    = phase == PAYLOAD && !message_skip && !cut_begun;
          cut_next       = cut_begun;
          cut            = cut_header || cut_verdict || cut_payload || cut_next;
          cut_word_index = pn.word_index;
          cut_eth_ok     = pn.eth_ok;
          pn.phase       = IDLE;
        end
      end
    end

    // frame cut short, before its packet ended
    if (cut_header) begin
      if (cut_word_index > 4'd3 && !cut_eth_ok) ev.filtered = 1'b1;
      else                                      ev.ip_error = 1'b1;
    end else if (cut_verdict) begin
      ev.ip_error = 1'b1;
    end
    if (cut) pn.accepted = 1'b0;

    if (line_reset) begin
      pn.phase    = IDLE;
      pn.accepted = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) p <= '0;
    else begin
      p <= pn;
      if (crc_fail && pn.phase == PAYLOAD) p.phase <= SKIP;
    end

  // A message ends at least four words after its after field is set, so these can lag it.
  always_ff @(posedge clk) begin
    after_zero  <= p.after == 16'd0;
    after_short <= p.after < 16'(MSG_MIN_BYTES);
  end

  // LOST MESSAGES
  // A lost message is found from the registered state as a flat sum of three terms, each with
  // its own flip-flop, and the counter stage joins them. Taken from the branches of the message
  // step, the event waited for the whole step and was the longest core path of the parser. An
  // open cut in the packet header counts as an IP error instead.
  logic payload_go;
  logic left_fits;                              // last byte of the message is in this word
  logic length_bad;
  logic message_ends;
  logic open_cut;                               // a payload cut that the message step leaves open
  logic end_lost;                               // message end that ends the packet early or is cut
  logic open_cut_q;
  logic header_cut_q;                           // open cut in the packet header
  logic length_bad_q;
  logic end_lost_q;
  logic message_lost;

  assign payload_go   = go && p.phase == PAYLOAD;
  assign left_fits    = p.left[2:0] <= tail_bytes;
  assign length_bad   = payload_go && !cur.sof && !(cur.eof && !p.ends_here) && !p.first_word
                        && p.check && !p.length_ok;
  assign message_ends = payload_go && !cur.sof && p.ends_here && !p.first_word
                        && !(p.check && !p.length_ok) && (left_fits || !cur.eof);
  assign end_lost     = message_ends && (after_zero ? !p.last_counted
                                                    : p.last_counted || after_short || cur.eof);
  assign open_cut     = payload_go && (cur.sof || cur.eof && (!p.ends_here || p.first_word
                        || !(p.check && !p.length_ok) && !left_fits));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open_cut_q   <= 1'b0;
      header_cut_q <= 1'b0;
      length_bad_q <= 1'b0;
      end_lost_q   <= 1'b0;
    end else begin
      open_cut_q   <= open_cut && !p.in_header;
      header_cut_q <= open_cut && p.in_header;
      length_bad_q <= length_bad;
      end_lost_q   <= end_lost;
    end

  assign message_lost = open_cut_q || length_bad_q || end_lost_q;

  // An accepted message is released on the same open cut, taken here from the registered state
  // instead of from the branch flags of the message step, to keep the after checks off release_q.
  assign release_msg = p.accepted && (line_reset || open_cut && !p.in_header);

  // MESSAGE CRC VERDICT
  logic        end_q;
  logic        end_in_header;
  logic        end_accepted;
  logic [3:0]  end_crc_nonzero;                 // per nibble of the verdict
  logic [15:0] end_remaining;
  logic [9:0]  end_base;
  logic        push;

  always_ff @(posedge clk or posedge rst)
    if (rst) end_q <= 1'b0;
    else     end_q <= end_set;

  // These load on every cycle, because they are read only in the cycle after end_set and an
  // enable from end_set would lengthen its path.
  always_ff @(posedge clk) begin
    end_in_header <= p.in_header;
    end_accepted  <= p.accepted;
    for (int nibble = 0; nibble < 4; nibble++)
      end_crc_nonzero[nibble] <= |crc_residue[4*nibble +: 4];
    end_remaining <= p.remaining;
    end_base      <= p.base;
  end

  assign crc_fail = end_q && |end_crc_nonzero;

  assign push     = end_q && end_accepted && !crc_fail;

  always_ff @(posedge clk or posedge rst)
    if (rst) crc_fail_q <= 1'b0;
    else     crc_fail_q <= crc_fail;

  // MESSAGE SUM
  // The two halves of every FIFO word are summed as the word is parsed, so the last word of a
  // message costs one add and its total is ready for the descriptor a cycle later. The sum of a
  // message starts in the word where the packet header or the message before it ends. A message
  // that starts on an odd lane has its bytes in swapped halves, and its total is swapped back.
  logic [31:0]      trailing_bits;
  logic [31:0]      word_part;                  // bytes of the message in progress
  logic [31:0]      next_part;                  // first bytes of the next message, last word only
  logic [1:0][15:0] sum_acc;                    // message so far, as FIFO halves
  logic [1:0][15:0] sum_word;
  logic [1:0][15:0] end_sum;
  logic             end_odd;
  logic [15:0]      end_total;
  logic [15:0]      msg_csum;

  // End-around carry without a second add: a + b + 1 runs beside a + b, and the carry of a + b
  // picks between them. The +1 enters as a set low bit on both operands, because synthesis shares
  // the adder of a + b + 1 written out with a + b and chains a second one behind it.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] plus_one;                      // bit 0 only carries the +1 in
    /* verilator lint_on UNUSEDSIGNAL */
    plain    = {1'b0, a} + {1'b0, b};
    plus_one = {a, 1'b1} + {b, 1'b1};
    return plain[16] ? plus_one[16:1] : plain[15:0];
  endfunction

  always_comb
    for (int lane = 0; lane < 4; lane++) trailing_bits[31 - 8*lane -: 8] = {8{p.trailing[lane]}};

  assign word_part = p.ends_here ? word & ~trailing_bits : word;
  assign next_part = word & trailing_bits;

  for (genvar half = 0; half < 2; half++) begin : g_sum
    assign sum_word[half] = ones_add(sum_acc[half], word_part[16*half +: 16]);

    always_ff @(posedge clk)
      if (go) sum_acc[half] <= p.ends_here ? next_part[16*half +: 16] : sum_word[half];
  end

  always_ff @(posedge clk) begin
    end_sum <= sum_word;
    end_odd <= p.shift[0];
  end

  assign end_total = ones_add(end_sum[1], end_sum[0]);
  assign msg_csum  = end_odd ? {end_total[7:0], end_total[15:8]} : end_total;

  // BUFFER SPACE
  // Allocation lags the parse step by a cycle and the space figures by two more. That is safe
  // because two messages start at least six words apart, a late free pointer only understates
  // the space, and a message is released only when its frame ends.
  logic       reserve_q;
  logic       release_q;
  logic [9:0] release_base;
  logic [5:0] words;
  logic [5:0] words_q;                          // words of the message parsed a cycle ago
  logic [9:0] free_words;
  logic [9:0] free_ptr;                         // buf_free_ptr, or past descriptors that failed
  logic       discard_q;                        // a fetched descriptor failed its check

  assign words = p.length[7:2] + {5'd0, p.length[1:0] != 2'd0};

  always_ff @(posedge clk) begin
    release_base <= crc_fail ? end_base : p.base;
    words_q      <= words;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reserve_q  <= 1'b0;
      release_q  <= 1'b0;
      alloc_ptr  <= '0;
      free_words <= 10'(MSG_BUF_WORDS);
      space_two  <= 1'b1;
      free_bytes <= 8'd255;
      desc_used  <= '0;
      space_low  <= 1'b0;
    end else begin
      reserve_q <= reserve;
      release_q <= release_msg || (crc_fail && end_accepted);
      if (release_q)      alloc_ptr <= release_base;
      else if (reserve_q) alloc_ptr <= alloc_ptr + {4'd0, words_q};
      free_words <= 10'(MSG_BUF_WORDS) - (alloc_ptr - free_ptr);
      space_two  <= free_words >= 10'd2;
      free_bytes <= (free_words >= 10'd64) ? 8'd255 : {free_words[5:0], 2'd0};
      space_low  <= free_words < 10'(FLUSH_WORDS) || desc_used >= 7'(FLUSH_DESCS);
      desc_used  <= desc_used + {6'd0, reserve_q} - {6'd0, release_q}
                    - {6'd0, desc_valid && desc_pop} - {6'd0, discard_q};
    end

  // MESSAGE BUFFER
  // Writes are registered once more before the block RAM. The last word of a message is then
  // written on the edge that reads its first word at the earliest, which is safe because the
  // arbiter reads a message from its first word on and a message has at least six words.
  logic [31:0] buffer_mem [MSG_BUF_WORDS];
  logic [8:0]  extra_addr;
  logic [31:0] extra_data;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) extra_pending <= 1'b0;
    else     extra_pending <= extra_set;

  always_ff @(posedge clk) begin
    extra_addr <= p.wr_addr + 9'd1;
    extra_data <= spill;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) write_en <= 1'b0;
    else     write_en <= wr_en || extra_pending;

  // A write with first_word set is always the first word of a message, so the address needs
  // none of the branches of the parse step.
  always_ff @(posedge clk) begin
    write_addr <= extra_pending ? extra_addr : p.first_word ? alloc_ptr[8:0] : p.wr_addr;
    write_data <= extra_pending ? extra_data : aligned;
  end

  always_ff @(posedge clk)
    if (write_en) buffer_mem[write_addr] <= write_data;

  always_ff @(posedge clk)
    buf_rd_data <= buffer_mem[buf_rd_addr];

  // DESCRIPTOR QUEUE
  // Each descriptor takes three rows of a 256 x 72 block RAM. A descriptor goes straight to
  // the output register when nothing is queued ahead of it. Otherwise it is written over three
  // cycles, and read back through the RAM output register in four more after the head is popped.
  // Each 18-bit word of a row holds 17 descriptor bits under its even parity bit, so a row holds
  // 67 descriptor bits and row bit 70 is always zero.
  msg_desc_t                push_desc;
  logic [9:0]               push_end;           // first buffer word after the message
  logic [2:0][ROW_DATA-1:0] pending;            // row 0 in the top bits
  logic [9:0]               pending_end;
  logic                     pending_valid;
  logic [1:0]               pending_row;
  logic [6:0]               queue_wr;           // complete descriptors written
  logic [6:0]               queue_rd;
  logic [9:0]               queued_end;         // end of the last descriptor written
  logic                     queue_empty;
  logic                     queue_idle;         // empty, nothing pending or fetching, a cycle ago
  logic                     take;
  logic                     bypass;
  logic                     fetch_start;
  logic                     fetching;
  logic [2:0]               fetch_row;
  logic                     fetch_last;         // fetch_row is 4
  logic [5:0]               fetch_index;
  logic [1:0][ROW_DATA-1:0] fetched;
  (* no_rw_check *)
  logic [ROW_BITS-1:0]      queue_mem [256];
  logic [7:0]               queue_raddr;
  logic [7:0]               queue_waddr;
  logic [ROW_BITS-1:0]      queue_q;
  logic [ROW_BITS-1:0]      queue_r;            // block RAM output register

  function automatic logic [ROW_BITS-1:0] row_word(input logic [ROW_DATA-1:0] bits);
    logic [ROW_WORDS*(WORD_BITS-1)-1:0] data;
    logic [ROW_BITS-1:0]                row;
    data = (ROW_WORDS*(WORD_BITS-1))'(bits);
    for (int w = 0; w < ROW_WORDS; w++)
      row[WORD_BITS*w +: WORD_BITS] = {^data[(WORD_BITS-1)*w +: WORD_BITS-1],
                                       data[(WORD_BITS-1)*w +: WORD_BITS-1]};
    return row;
  endfunction

  function automatic logic [ROW_DATA-1:0] row_bits(input logic [ROW_BITS-1:0] row);
    logic [ROW_DATA-1:0] bits;
    for (int b = 0; b < ROW_DATA; b++)
      bits[b] = row[WORD_BITS*(b / (WORD_BITS-1)) + b % (WORD_BITS-1)];
    return bits;
  endfunction

  assign push_desc   = '{session: p.session, seq: p.seq, symbol: p.symbol, msg_type: p.msg_type,
                         length: p.length, csum: msg_csum, addr: end_base[8:0]};
  assign push_end    = end_base + {4'd0, words_q};
  assign queue_empty = queue_wr == queue_rd;
  assign take        = !desc_valid || desc_pop;
  assign bypass      = take && queue_idle;
  assign fetch_start = take && !queue_empty && !fetching;
  assign queue_raddr = fetching ? {fetch_index, fetch_row[1:0]} : {queue_rd[5:0], 2'd0};
  assign queue_waddr = {queue_wr[5:0], pending_row};

  // A row is never fetched while it is written, since desc_used counts the descriptor being
  // written and the one being fetched and stays within the 64 slots. The array is therefore
  // marked no_rw_check, which keeps Yosys from placing a bypass mux behind the block RAM
  // outputs, on the path that limits the parity check. The check below holds it in simulation.
  always_ff @(posedge clk)
    if (pending_valid)
      queue_mem[queue_waddr] <= row_word(pending[2'd2 - pending_row]);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if ((fetch_start || (fetching && (fetch_row == 3'd1 || fetch_row == 3'd2))) && pending_valid &&
        queue_raddr == queue_waddr)
      $error("descriptor row %0d fetched while it is written", queue_raddr);
`endif

  // The first level of each word's parity tree sits in front of the output register, so the
  // check costs the paths from queue_r only two levels. One level is all the block RAM's slow
  // output leaves room for.
  localparam int PARTS = (WORD_BITS + 3) / 4;

  logic [ROW_WORDS-1:0][PARTS-1:0] queue_parts;
  logic [ROW_WORDS-1:0]            queue_word_fails;

  always_ff @(posedge clk) begin
    queue_q <= queue_mem[queue_raddr];
    queue_r <= queue_q;
    for (int w = 0; w < ROW_WORDS; w++) begin
      logic [4*PARTS-1:0] padded;
      padded = (4*PARTS)'(queue_q[WORD_BITS*w +: WORD_BITS]);
      for (int part = 0; part < PARTS; part++)
        queue_parts[w][part] <= ^padded[4*part +: 4];
    end
  end

  always_comb
    for (int w = 0; w < ROW_WORDS; w++)
      queue_word_fails[w] = ^queue_parts[w];

  // ROW CHECK
  // The last row is checked in the cycle that loads the output register, so only desc_valid
  // waits for its parity and a queued descriptor takes no extra cycle.
  logic       row_bad;
  logic       fetch_bad;                        // an earlier row of this fetch failed
  logic [1:0] fetch_bad_row;
  logic       fetch_good;

  assign row_bad    = queue_word_fails != '0;
  assign fetch_good = !fetch_bad && !row_bad;

  always_ff @(posedge clk)
    if (fetching && fetch_row == 3'd2) begin
      fetch_bad     <= row_bad;
      fetch_bad_row <= 2'd0;
    end else if (fetching && fetch_row == 3'd3 && !fetch_bad) begin
      fetch_bad     <= row_bad;
      fetch_bad_row <= 2'd1;
    end

  // The registers load before the CRC verdict to keep it off their enables. They are free at
  // that point, and desc_valid or pending_valid is set only when the CRC has passed.
  always_ff @(posedge clk) begin
    if (end_q && end_accepted) begin
      pending     <= push_desc;
      pending_end <= push_end;
    end
    if (fetching && fetch_row == 3'd2) fetched[1] <= row_bits(queue_r);
    if (fetching && fetch_row == 3'd3) fetched[0] <= row_bits(queue_r);
    if (end_q && end_accepted && bypass)
      desc <= push_desc;
    else if (fetch_last)
      desc <= {fetched, row_bits(queue_r)};
  end

  // The bypass decision uses the queue state of the cycle before, to keep the pointer compare
  // off the descriptor enables. Nothing can make the queue busy in the cycle before a push, and
  // a queue that has just become idle only sends the descriptor the longer way.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending_valid <= 1'b0;
      pending_row   <= '0;
      queue_wr      <= '0;
      queue_rd      <= '0;
      queued_end    <= '0;
      queue_idle    <= 1'b1;
      fetching      <= 1'b0;
      fetch_row     <= '0;
      fetch_index   <= '0;
      fetch_last    <= 1'b0;
      desc_valid    <= 1'b0;
    end else begin
      queue_idle <= queue_empty && !pending_valid && !fetching;
      fetch_last <= fetching && fetch_row == 3'd3;

      // A descriptor whose CRC failed is dropped before its last row commits it.
      if (end_q && end_accepted && !bypass) begin
        pending_valid <= 1'b1;
        pending_row   <= '0;
      end else if (crc_fail_q) begin
        pending_valid <= 1'b0;
      end else if (pending_valid) begin
        pending_row <= pending_row + 2'd1;
        if (pending_row == 2'd2) begin
          pending_valid <= 1'b0;
          queue_wr      <= queue_wr + 7'd1;
          queued_end    <= pending_end;
        end
      end

      if (fetch_start) begin
        fetching    <= 1'b1;
        fetch_row   <= 3'd1;
        fetch_index <= queue_rd[5:0];
        queue_rd    <= queue_rd + 7'd1;
      end else if (fetching) begin
        fetch_row <= fetch_row + 3'd1;
        if (fetch_last) fetching <= 1'b0;
      end

      if (push && bypass)                desc_valid <= 1'b1;
      else if (fetch_last && fetch_good) desc_valid <= 1'b1;
      else if (take)                     desc_valid <= 1'b0;
    end

  // FAILED DESCRIPTORS
  logic fetched_q;                              // a fetched descriptor passed and is presented

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      discard_q   <= 1'b0;
      fetched_q   <= 1'b0;
      desc_report <= '{valid: 1'b0, memory: INTEG_DESC, scrub: 1'b0, address: '0};
      desc_errors <= '0;
    end else begin
      discard_q         <= fetch_last && !fetch_good;
      fetched_q         <= fetch_last && fetch_good;
      desc_report.valid <= fetch_last && !fetch_good;
      if (fetch_last && !fetch_good)
        desc_report.address <= {6'd0, fetch_index, fetch_bad ? fetch_bad_row : 2'd2};
      desc_errors <= desc_errors + {31'd0, discard_q};
    end

  // FREE POINTER
  // The arbiter frees words up to the end of the last message it decided, and it never sees a
  // descriptor that failed its check. Failed descriptors behind the last presented one form a
  // trailing run, and the parser frees the run itself once every word before it is free. The
  // run starts at the end of the last presented descriptor and is closed at the end of the last
  // queued one when the queue has emptied, so no field of a failed descriptor is used. A run
  // that a good descriptor follows is left to the arbiter, which frees it with that descriptor.
  //
  // The arbiter's pointer only moves to the end of a decided message, and no message after a
  // closed run has been presented, so a move of buf_free_ptr is always a move forward.
  logic       trail_open;                       // failed descriptors behind the last presented
  logic [9:0] exit_end;                         // end of the last presented descriptor or run
  logic       closed_valid;                     // a trailing run closed
  logic [9:0] closed_start, closed_end;
  logic       fetched_q2;
  logic [9:0] fetched_start;                    // start of the presented descriptor, with wrap bit
  logic [5:0] fetched_words;
  logic       trail_close;

  assign trail_close = trail_open && queue_empty && !fetching && !fetched_q;

  always_ff @(posedge clk) begin
    fetched_start <= {exit_end[9] ^ (desc.addr < exit_end[8:0]), desc.addr};
    fetched_words <= desc.length[7:2] + {5'd0, desc.length[1:0] != 2'd0};
    closed_start  <= exit_end;
    closed_end    <= queued_end;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trail_open   <= 1'b0;
      exit_end     <= '0;
      closed_valid <= 1'b0;
      fetched_q2   <= 1'b0;
    end else begin
      fetched_q2   <= fetched_q;
      closed_valid <= trail_close || (discard_q && queue_empty && !fetching);

      if (push && bypass)          exit_end <= push_end;
      else if (fetched_q2)         exit_end <= fetched_start + {4'd0, fetched_words};
      else if (trail_close)        exit_end <= queued_end;
      else if (discard_q && queue_empty && !fetching)
                                   exit_end <= queued_end;

      if (fetched_q || discard_q && queue_empty && !fetching) trail_open <= 1'b0;
      else if (discard_q)                                     trail_open <= 1'b1;
      else if (trail_close)                                   trail_open <= 1'b0;
    end

  // The free pointer follows buf_free_ptr a cycle later, and jumps over a closed run whose
  // start it has reached. A descriptor presented after the run drops it.
  logic       arbiter_moved;
  logic [9:0] arbiter_ptr;
  logic       run_valid;
  logic [9:0] run_start, run_end;
  logic       run_reached;
  logic [9:0] free_base;

  assign free_base   = arbiter_moved ? arbiter_ptr : free_ptr;
  assign run_reached = run_valid && (arbiter_moved ? arbiter_ptr == run_start : free_ptr == run_start);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arbiter_ptr   <= '0;
      arbiter_moved <= 1'b0;
      free_ptr      <= '0;
      run_valid     <= 1'b0;
      run_start     <= '0;
      run_end       <= '0;
    end else begin
      arbiter_ptr   <= buf_free_ptr;
      arbiter_moved <= buf_free_ptr != arbiter_ptr;
      free_ptr      <= run_reached ? run_end : free_base;

      if (push && bypass || fetched_q) begin
        run_valid <= 1'b0;
      end else if (closed_valid) begin
        run_valid <= 1'b1;
        run_end   <= closed_end;
        if (!run_valid || run_reached) run_start <= closed_start;
      end else if (run_reached) begin
        run_valid <= 1'b0;
      end
    end

  // COUNTERS
  // Packet events are held until the CRC verdict of a message that ended just before them, so
  // that a failed CRC can replace them.
  events_t     ev_q;
  logic [15:0] discard_base_q;
  logic [9:0]  inc;
  logic [15:0] discard_amount;

  always_ff @(posedge clk or posedge rst)
    if (rst) ev_q <= '0;
    else     ev_q <= ev;

  always_ff @(posedge clk)
    discard_base_q <= p.remaining;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inc            <= '0;
      discard_amount <= '0;
    end else begin
      inc[0]  <= ev_q.frame;
      inc[1]  <= ev_q.fcs_error;
      inc[2]  <= ev_q.rx_error;
      inc[3]  <= ev_q.filtered;
      inc[4]  <= ev_q.ip_error || header_cut_q;
      inc[5]  <= crc_fail && end_in_header;
      inc[6]  <= crc_fail && !end_in_header;
      inc[7]  <= message_lost && !crc_fail && !crc_fail_q;
      inc[8]  <= push;
      inc[9]  <= ev_q.buffer_drop && !crc_fail_q;
      if (crc_fail)
        discard_amount <= end_in_header ? 16'd0 : end_remaining;
      else if (message_lost && !crc_fail_q)
        discard_amount <= discard_base_q + {15'd0, open_cut_q || length_bad_q};
      else
        discard_amount <= '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) counters <= '0;
    else begin
      for (int i = 0; i < 10; i++)
        counters[i] <= counters[i] + {31'd0, inc[i]};
      counters[10] <= counters[10] + {16'd0, discard_amount};
    end

endmodule
