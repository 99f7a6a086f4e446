`timescale 1ns / 1ps

// Unit testbench of the feed parser against a byte-level model of the feed format.
module tb_parser;
  import mdf_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam logic [31:0] GROUP = 32'hEF01_0203;
  localparam logic [15:0] PORT  = 16'd30001;

  // names of the counter indices
  localparam int RX_FRAMES = 0, RX_FCS_ERRORS = 1, RX_ERRORS = 2, FILTERED = 3, IP_ERRORS = 4,
                 PKT_CRC_ERRORS = 5, MSG_CRC_ERRORS = 6, MALFORMED = 7, MESSAGES = 8,
                 BUFFER_DROPS = 9, DISCARDED = 10;

  // CLOCK AND DEVICE
  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              line_reset = 1'b0;
  logic              fifo_valid = 1'b0;
  rx_word_t          fifo_word = '0;
  logic              fifo_ready;
  logic [31:0]       group = GROUP;
  logic [15:0]       udp_port = PORT;
  logic              desc_valid;
  msg_desc_t         desc;
  logic              desc_pop = 1'b0;
  logic [8:0]        buf_rd_addr = '0;
  logic [31:0]       buf_rd_data;
  logic [9:0]        buf_free_ptr = '0;
  logic              space_low;
  logic [10:0][31:0] counters;
  integ_report_t     desc_report;
  logic [31:0]       desc_errors;

  always #5 clk = !clk;

  mdf_parser dut (.*);

  int unsigned cycle = 0;
  int          errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // COVERAGE
  int unsigned second_writes = 0;
  int unsigned direct_loads = 0;
  int unsigned queued_loads = 0;
  int unsigned drops_no_entry = 0;
  int unsigned drops_no_space = 0;
  int          most_descriptors = 0;
  int          least_free = 512;

  always @(posedge clk)
    if (!rst) begin
      if (dut.extra_pending) second_writes++;
      if (dut.push && dut.bypass) direct_loads++;
      if (dut.fetching && dut.fetch_row == 3'd4) queued_loads++;
      if (dut.ev.buffer_drop && dut.desc_used >= 7'd64) drops_no_entry++;
      else if (dut.ev.buffer_drop) drops_no_space++;
      if (int'(dut.desc_used) > most_descriptors) most_descriptors = int'(dut.desc_used);
      if (int'(dut.free_words) < least_free) least_free = int'(dut.free_words);
    end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("%0d ERROR %s", cycle, text);
  endfunction

  // The bypass uses the queue state of the cycle before, which must match the present one.
  always @(posedge clk)
    if (!rst && dut.end_q && dut.end_accepted && dut.bypass
        && !(dut.queue_empty && !dut.pending_valid && !dut.fetching))
      fail("descriptor bypassed a busy queue");

  // EXPECTED RESULTS
  class message_t;
    logic [31:0] session;
    logic [63:0] seq;
    bytes_t      data;
    int          last_word;                     // number of the FIFO word with the last byte
    int          lane;                          // FIFO lane of byte 0
    bit          discarded;                     // a row of its queued descriptor was flipped
    int          skip_words;                    // buffer words of discarded messages just before it
  endclass

  message_t    expected[$];
  longint      expected_count[11];
  longint      expected_desc_errors = 0;
  int          discarded_total = 0;
  int          skip_pending = 0;              // buffer words of discarded messages not yet passed
  bit          drops_allowed = 1'b0;
  bit          latency_check = 1'b0;
  int          latency_worst = 0;
  int          delivered = 0;
  int          dropped_seen = 0;
  bit          sum_seen[MSG_MAX_BYTES + 1][4];  // length and lane of every checked sum

  // FORMAT HELPERS
  function automatic logic [15:0] crc16(bytes_t data, int first, int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = first; i < first + count; i++) crc = crc16_byte(crc, data[i]);
    return crc;
  endfunction

  // ones'-complement sum of big-endian 16-bit words, an odd last byte padded with zero
  function automatic logic [15:0] ones_sum(bytes_t data);
    int unsigned sum = 0;
    for (int i = 0; i < data.size(); i += 2)
      sum += {data[i], (i + 1 < data.size()) ? data[i + 1] : 8'h00};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  function automatic void put16(ref bytes_t data, input int value);
    data.push_back(byte'(value >> 8));
    data.push_back(byte'(value));
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    for (int i = 3; i >= 0; i--) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic bytes_t make_message(int length);
    bytes_t      data;
    logic [15:0] crc;
    string       letters = "ABCDEFGHIJKLMNOPQRSTUVWXYZ. ";
    put16(data, length);
    data.push_back(byte'($urandom_range(0, 255)));
    data.push_back(byte'($urandom_range(0, 255)));
    for (int i = 0; i < 8; i++) data.push_back(letters[$urandom_range(0, 27)]);
    while (data.size() < length - 2) data.push_back(byte'($urandom));
    crc = crc16(data, 0, length - 2);
    put16(data, crc);
    return data;
  endfunction

  // frame options, 0 keeps a field correct
  typedef struct {
    int ethertype;
    int verihl;
    int frag;
    int proto;
    int dst_xor;
    int port_xor;
    int csum_xor;
    int total_delta;
    int udp_delta;
    int count_delta;
    int bad_header_crc;
    int bad_message;                            // 1 + index of a message with a bad CRC
    int bad_length;                             // 1 + index of a message with a bad length
    int bad_length_value;
    int trailing;                               // bytes after the UDP payload
    int truncate;                               // frame cut to this many bytes, 0 for none
  } options_t;

  function automatic bytes_t make_frame(logic [31:0] session, logic [63:0] seq, int lengths[$],
                                        options_t opt);
    bytes_t      frame;
    bytes_t      payload;
    bytes_t      message;
    logic [15:0] crc;
    logic [31:0] sum = 0;
    int          udp_len;
    int          flip;

    // packet header and messages
    put32(payload, session);
    put32(payload, seq[63:32]);
    put32(payload, seq[31:0]);
    put16(payload, lengths.size() + opt.count_delta);
    crc = crc16(payload, 0, 14);
    if (opt.bad_header_crc != 0) crc ^= 16'h0400;
    put16(payload, crc);
    foreach (lengths[i]) begin
      message = make_message(lengths[i]);
      if (opt.bad_message == i + 1) begin
        flip = $urandom_range(2, lengths[i] - 1);
        message[flip] ^= 8'h10;
      end
      if (opt.bad_length == i + 1) begin
        message[0] = byte'(opt.bad_length_value >> 8);
        message[1] = byte'(opt.bad_length_value);
      end
      foreach (message[j]) payload.push_back(message[j]);
    end
    udp_len = payload.size() + 8 + opt.udp_delta;

    // Ethernet
    put32(frame, 32'h0100_5E01);
    put16(frame, 16'h0203);
    put32(frame, 32'h0200_0000);
    put16(frame, 16'h0001);
    put16(frame, opt.ethertype != 0 ? opt.ethertype : 16'h0800);

    // IPv4, checksum filled in below
    frame.push_back(opt.verihl != 0 ? byte'(opt.verihl) : 8'h45);
    frame.push_back(8'h00);
    put16(frame, payload.size() + 28 + opt.total_delta);
    put16(frame, 16'h1234);
    put16(frame, opt.frag != 0 ? opt.frag : 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(opt.proto != 0 ? byte'(opt.proto) : 8'd17);
    put16(frame, 0);
    put32(frame, 32'h0A00_0001);
    put32(frame, GROUP ^ opt.dst_xor);
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[24] = ~sum[15:8] ^ byte'(opt.csum_xor >> 8);
    frame[25] = ~sum[7:0] ^ byte'(opt.csum_xor);

    // UDP
    put16(frame, 16'd40000);
    put16(frame, PORT ^ opt.port_xor);
    put16(frame, udp_len);
    put16(frame, 0);

    foreach (payload[i]) frame.push_back(payload[i]);
    repeat (opt.trailing) frame.push_back(byte'($urandom));
    if (opt.truncate != 0)
      while (frame.size() > opt.truncate) void'(frame.pop_back());
    return frame;
  endfunction

  // MODEL
  // Parses a frame as sent and adds its results to the expectations. A frame stopped by
  // line_reset has words words, no end and no status.
  function automatic void model_frame(bytes_t f, int word_base, bit line_cut, int words);
    int          n = f.size();
    int          processed = line_cut ? words : (n + 3) / 4;
    int          udp_len;
    int          pos;
    int          pay_end;
    int          after;
    int          remaining;
    int          length;
    int          first_word;
    logic [31:0] sum = 0;
    message_t    message;

    if (line_cut && n > 4 * words) n = 4 * words;

    // frame checks at word 10
    if (processed <= 10) begin
      if (line_cut) return;
      if (n > 12 && {f[12], f[13]} != 16'h0800) expected_count[FILTERED]++;
      else                                     expected_count[IP_ERRORS]++;
      return;
    end
    for (int i = 14; i < 34; i += 2) sum += {f[i], f[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    udp_len = {f[38], f[39]};
    if ({f[12], f[13]} != 16'h0800) begin
      expected_count[FILTERED]++;
      return;
    end
    if (f[14] != 8'h45 || ({f[20], f[21]} & 16'h3FFF) != 0 || sum[15:0] != 16'hFFFF) begin
      expected_count[IP_ERRORS]++;
      return;
    end
    if (f[23] != 8'd17 || {f[30], f[31], f[32], f[33]} != GROUP || {f[36], f[37]} != PORT) begin
      expected_count[FILTERED]++;
      return;
    end
    if ({f[16], f[17]} != udp_len + 20 || udp_len < 24) begin
      expected_count[IP_ERRORS]++;
      return;
    end

    // packet header
    if (n < 58) begin
      if (!line_cut) expected_count[IP_ERRORS]++;
      return;
    end
    if (crc16(f, 42, 16) != 0) begin
      expected_count[PKT_CRC_ERRORS]++;
      return;
    end

    // messages
    remaining = {f[54], f[55]};
    pos       = 58;
    pay_end   = 34 + udp_len;
    forever begin
      after = pay_end - pos;
      if (after == 0) begin
        if (remaining != 0) begin
          expected_count[MALFORMED]++;
          expected_count[DISCARDED] += remaining;
        end
        return;
      end
      if (remaining == 0 || after < 24) begin
        expected_count[MALFORMED]++;
        expected_count[DISCARDED] += remaining;
        return;
      end
      remaining--;

      // the length is checked on the word after the one that completes it
      first_word = (pos + 3) / 4;
      if (first_word + 1 >= processed) begin
        if (!line_cut) begin
          expected_count[MALFORMED]++;
          expected_count[DISCARDED] += remaining + 1;
        end
        return;
      end
      length = {f[pos], f[pos+1]};
      if (length < 24 || length > 128 || length > after) begin
        expected_count[MALFORMED]++;
        expected_count[DISCARDED] += remaining + 1;
        return;
      end
      if (pos + length > n) begin
        if (!line_cut) begin
          expected_count[MALFORMED]++;
          expected_count[DISCARDED] += remaining + 1;
        end
        return;
      end
      if (crc16(f, pos, length) != 0) begin
        expected_count[MSG_CRC_ERRORS]++;
        expected_count[DISCARDED] += remaining;
        return;
      end

      message           = new();
      message.session   = {f[42], f[43], f[44], f[45]};
      message.seq       = {f[46], f[47], f[48], f[49], f[50], f[51], f[52], f[53]}
                          + 64'({f[54], f[55]} - remaining - 1);
      message.last_word = word_base + (pos + length - 1) / 4;
      message.lane      = pos % 4;
      for (int i = 0; i < length; i++) message.data.push_back(f[pos + i]);
      expected.push_back(message);
      expected_count[MESSAGES]++;
      pos += length;
    end
  endfunction

  // FIFO DRIVER
  rx_word_t    fifo_q[$];
  int          word_count = 0;                  // words queued since the start
  int          word_popped = 0;
  int unsigned pop_cycle[int];
  int          gap_percent = 0;
  bit          feed_hold = 1'b0;

  task automatic send_frame(bytes_t f, bit fcs_ok = 1, bit rx_error = 0, bit overflow = 0,
                            int line_cut_words = 0);
    int       n = f.size();
    int       words = (n + 3) / 4;
    rx_word_t w;

    if (line_cut_words != 0) words = line_cut_words;
    model_frame(f, word_count, line_cut_words != 0, words);
    for (int k = 0; k < words; k++) begin
      w.sof  = k == 0;
      w.eof  = line_cut_words == 0 && k == words - 1;
      w.tail = w.eof ? 2'(n % 4) : 2'd0;
      for (int b = 0; b < 4; b++) w.data[31 - 8*b -: 8] = (4*k + b < n) ? f[4*k + b] : 8'h00;
      fifo_q.push_back(w);
      word_count++;
    end
    if (line_cut_words != 0) return;

    w.sof  = 1'b1;
    w.eof  = 1'b1;
    w.tail = 2'd0;
    w.data = {16'(n), 13'd0, overflow, rx_error, fcs_ok};
    fifo_q.push_back(w);
    word_count++;
    expected_count[RX_FRAMES]++;
    if (rx_error || overflow || n < 60) expected_count[RX_ERRORS]++;
    else if (!fcs_ok)                   expected_count[RX_FCS_ERRORS]++;
  endtask

  // A runt or a frame with no SFD reaches the parser as a status word alone.
  task automatic send_lone_status(int length);
    rx_word_t w;
    w.sof  = 1'b1;
    w.eof  = 1'b1;
    w.tail = 2'd0;
    w.data = {16'(length), 13'd0, 1'b0, 1'b1, 1'b0};
    fifo_q.push_back(w);
    word_count++;
    expected_count[RX_FRAMES]++;
    expected_count[RX_ERRORS]++;
  endtask

  always @(negedge clk) begin
    fifo_valid <= fifo_q.size() != 0 && !feed_hold && $urandom_range(0, 99) >= gap_percent;
    if (fifo_q.size() != 0) fifo_word <= fifo_q[0];
  end

  always @(posedge clk)
    if (rst && fifo_ready) fail("FIFO read during core reset");

  always @(posedge clk)
    if (fifo_valid && fifo_ready) begin
      void'(fifo_q.pop_front());
      pop_cycle[word_popped] = cycle;
      word_popped++;
    end

  // ARBITER MODEL
  // Descriptors are popped at once or after a random wait. Each message is read back from
  // the buffer and compared with the model, and its space is then returned.
  int        pop_percent = 100;
  int        read_percent = 100;
  bit        arbiter_hold = 1'b0;
  msg_desc_t taken[$];
  logic [9:0] read_ptr = '0;
  bit        head_new = 1'b1;

  always @(negedge clk)
    desc_pop <= desc_valid && !arbiter_hold && $urandom_range(1, 100) <= pop_percent;

  always @(posedge clk) begin
    if (desc_valid && head_new) begin
      head_new <= 1'b0;
      check_head(desc);
    end
    if (desc_valid && desc_pop) begin
      taken.push_back(desc);
      head_new <= 1'b1;
    end
  end

  message_t reading[$];

  function automatic void check_head(msg_desc_t head);
    message_t message;
    int       latency;
    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected descriptor seq %0d", head.seq));
        return;
      end
      message = expected.pop_front();
      if (message.discarded) begin
        if (message.seq == head.seq && message.session == head.session) begin
          fail($sformatf("descriptor seq %0d presented after a row of it was flipped", head.seq));
          break;
        end
        skip_pending += (message.data.size() + 3) / 4;
        continue;
      end
      message.skip_words = skip_pending;
      skip_pending       = 0;
      if (message.seq == head.seq && message.session == head.session) break;
      if (!drops_allowed) begin
        fail($sformatf("descriptor seq %0d session %0d, expected seq %0d session %0d",
                       head.seq, head.session, message.seq, message.session));
        break;
      end
      dropped_seen++;
    end
    reading.push_back(message);
    if (head.length != 8'(message.data.size()) || head.msg_type != message.data[2]
        || head.symbol != {message.data[4], message.data[5], message.data[6], message.data[7],
                           message.data[8], message.data[9], message.data[10], message.data[11]})
      fail($sformatf("descriptor fields of seq %0d", head.seq));
    if (head.csum != ones_sum(message.data))
      fail($sformatf("seq %0d length %0d lane %0d sum %h, expected %h", head.seq, head.length,
                     message.lane, head.csum, ones_sum(message.data)));
    sum_seen[message.data.size()][message.lane] = 1'b1;
    if (latency_check) begin
      latency = int'(cycle - pop_cycle[message.last_word]);
      if (latency > latency_worst) latency_worst = latency;
      if (latency > 3)
        fail($sformatf("seq %0d descriptor %0d cycles after its last word", head.seq, latency));
    end
    delivered++;
  endfunction

  msg_desc_t  read_head;
  message_t   read_message;
  int         read_word = -1;                   // next word of the message being read
  int         read_words;
  int         sample_word = -1;
  message_t   sample_message;
  logic [9:0] sample_free;

  always @(negedge clk) begin
    if (read_word < 0 && taken.size() != 0 && reading.size() != 0 && !arbiter_hold) begin
      read_head    = taken.pop_front();
      read_message = reading.pop_front();
      read_word    = 0;
      read_words   = (int'(read_head.length) + 3) / 4;
      if (read_message.skip_words != 0 && read_head.addr == 9'(read_ptr + 10'(read_message.skip_words)))
        read_ptr = read_ptr + 10'(read_message.skip_words);
      if (read_head.addr != read_ptr[8:0])
        fail($sformatf("seq %0d at %0d, expected %0d", read_head.seq, read_head.addr, read_ptr[8:0]));
      read_ptr = read_ptr + 10'(read_words);
    end
    sample_word = -1;
    if (read_word >= 0 && $urandom_range(1, 100) <= read_percent) begin
      buf_rd_addr    <= read_head.addr + 9'(read_word);
      sample_word    = read_word;
      sample_message = read_message;
      sample_free    = read_word == read_words - 1 ? read_ptr : 10'h3FF;
      read_word++;
      if (read_word == read_words) read_word = -1;
    end
  end

  always @(posedge clk)
    if (sample_word >= 0) begin
      #1;
      for (int b = 0; b < 4; b++)
        if (4*sample_word + b < sample_message.data.size()
            && buf_rd_data[31 - 8*b -: 8] != sample_message.data[4*sample_word + b])
          fail($sformatf("seq %0d byte %0d", sample_message.seq, 4*sample_word + b));
      if (sample_free != 10'h3FF) buf_free_ptr <= sample_free;
    end

  // TEST SEQUENCES
  logic [31:0] session = 32'd7;
  logic [63:0] seq = 64'h0000_0001_FFFF_FF00;   // crosses a 32-bit boundary

  function automatic void pick_lengths(ref int lengths[$], input int count, int low, int high);
    int total = 0;
    int length;
    lengths = {};
    repeat (count) begin
      length = $urandom_range(low, high);
      if (total + length > MAX_PAYLOAD) break;
      lengths.push_back(length);
      total += length;
    end
  endfunction

  task automatic frame_with(int lengths[$], options_t opt, bit fcs_ok = 1, bit rx_error = 0,
                            bit overflow = 0, int line_cut_words = 0);
    send_frame(make_frame(session, seq, lengths, opt), fcs_ok, rx_error, overflow, line_cut_words);
    seq += 64'(lengths.size());
  endtask

  task automatic good_frames(int frames, int low, int high, int max_count, bit pace = 1);
    int       lengths[$];
    options_t clean = '{default: 0};
    repeat (frames) begin
      if ($urandom_range(0, 49) == 0) begin
        session += 32'($urandom_range(1, 3));
        seq      = 64'($urandom);
      end
      pick_lengths(lengths, $urandom_range(1, max_count), low, high);
      frame_with(lengths, clean);
      while (pace && fifo_q.size() > 64) @(posedge clk);
    end
  endtask

  task automatic drain();
    while (fifo_q.size() != 0) @(posedge clk);
    repeat (400) @(posedge clk);
  endtask

  longint previous[11];

  task automatic check_counters(string phase);
    int            missing;
    if (drops_allowed) begin
      missing = dropped_seen + expected.size();
      expected_count[MESSAGES]     -= missing;
      expected_count[BUFFER_DROPS] += missing;
      expected      = {};
      dropped_seen  = 0;
    end
    if (expected.size() != 0) fail($sformatf("%s: %0d messages not delivered", phase, expected.size()));
    if (desc_errors != 32'(expected_desc_errors))
      fail($sformatf("%s: desc_errors is %0d, expected %0d", phase, desc_errors, expected_desc_errors));
    if (reports_seen.size() != 0)
      fail($sformatf("%s: %0d descriptor reports with no flipped row, first row %0d", phase, reports_seen.size(),
                     reports_seen[0].address[7:0]));
    reports_seen = {};
    for (int i = 0; i < 11; i++)
      if (counters[i] != 32'(expected_count[i]))
        fail($sformatf("%s: counter %0d is %0d, expected %0d", phase, i, counters[i], expected_count[i]));
    $display("%-10s frames %0d, messages %0d, drops %0d, crc errors %0d, malformed %0d, discarded %0d",
             phase, counters[RX_FRAMES] - previous[RX_FRAMES], counters[MESSAGES] - previous[MESSAGES],
             counters[BUFFER_DROPS] - previous[BUFFER_DROPS],
             counters[MSG_CRC_ERRORS] - previous[MSG_CRC_ERRORS],
             counters[MALFORMED] - previous[MALFORMED], counters[DISCARDED] - previous[DISCARDED]);
    for (int i = 0; i < 11; i++) previous[i] = counters[i];
  endtask


  task automatic error_frame();
    int       lengths[$];
    int       kind = $urandom_range(0, 23);
    int       end_of_bad;
    options_t opt = '{default: 0};
    bit       fcs_ok = 1;
    bit       rx_error = 0;
    bit       overflow = 0;
    bytes_t   f;

    pick_lengths(lengths, $urandom_range(1, 8), 24, 128);
    case (kind)
      1:  opt.ethertype = 16'h86DD;
      2:  opt.verihl = 8'h46;
      3:  opt.frag = $urandom_range(0, 1) ? 16'h2000 : 16'h4010;
      4:  opt.proto = 6;
      5:  opt.dst_xor = 32'h0000_0100;
      6:  opt.port_xor = 16'h0001;
      7:  opt.csum_xor = 16'h0100;
      8:  opt.total_delta = $urandom_range(0, 1) ? 4 : -4;
      9:  begin
        opt.udp_delta   = $urandom_range(0, 1) ? -$urandom_range(1, 30) : $urandom_range(1, 30);
        opt.total_delta = opt.udp_delta;
      end
      10: opt.count_delta = $urandom_range(1, 3);
      11: opt.count_delta = -1;
      12: opt.bad_header_crc = 1;
      13: opt.bad_message = $urandom_range(1, lengths.size());
      14: begin
        opt.bad_length = $urandom_range(1, lengths.size());
        case ($urandom_range(0, 4))
          0: opt.bad_length_value = 0;
          1: opt.bad_length_value = 23;
          2: opt.bad_length_value = 129;
          3: opt.bad_length_value = 16'hFFFF;
          4: opt.bad_length_value = lengths[opt.bad_length - 1] + 4;
        endcase
      end
      15: opt.trailing = $urandom_range(1, 9);
      16: opt.truncate = $urandom_range(20, 58 + 24 * lengths.size());
      17: begin
        opt.udp_delta   = 16 - (8 + 16 + lengths.sum());
        opt.total_delta = opt.udp_delta;
      end
      18: fcs_ok = 0;
      22: begin
        // CRC error on the last message, whose end also shows a count error
        opt.bad_message = lengths.size();
        opt.count_delta = $urandom_range(1, 2);
      end
      23: begin
        // CRC error with the frame ending in the same word or the next
        opt.bad_message = $urandom_range(1, lengths.size());
        end_of_bad = 58;
        for (int i = 0; i < opt.bad_message; i++) end_of_bad += lengths[i];
        opt.truncate = end_of_bad + $urandom_range(0, 7);
      end
      19: if ($urandom_range(0, 1)) rx_error = 1; else overflow = 1;
      default: ;
    endcase

    if (kind == 20) begin
      // ARP-sized frame of another type
      f = {};
      repeat (12) f.push_back(8'hFF);
      f.push_back(8'h08);
      f.push_back(8'h06);
      repeat (46) f.push_back(byte'($urandom));
      send_frame(f);
    end else if (kind == 21) begin
      f = make_frame(session, seq, lengths, opt);
      while (f.size() > 40) void'(f.pop_back());
      send_frame(f);
    end else begin
      frame_with(lengths, opt, fcs_ok, rx_error, overflow);
    end
  endtask

  // DESCRIPTOR QUEUE INTEGRITY
  // Rows of queue_mem that change are logged in order, so that a case finds the three rows of
  // each queued descriptor without depending on the row layout.
  logic [71:0]   queue_shadow [256];
  int            row_log [$];
  bit            row_tracking = 1'b0;
  integ_report_t reports_seen [$];

  always @(negedge clk)
    if (row_tracking)
      for (int r = 0; r < 256; r++)
        if (dut.queue_mem[r] !== queue_shadow[r]) begin
          row_log.push_back(r);
          queue_shadow[r] = dut.queue_mem[r];
        end

  always @(posedge clk)
    if (!rst && desc_report.valid) reports_seen.push_back(desc_report);

  // Every row is set to all ones first, because a descriptor can leave a row as the one 64
  // entries earlier left it. Eighteen ones have even parity, so the rows stay good.
  task automatic start_row_log;
    @(negedge clk);
    #1;
    for (int r = 0; r < 256; r++) begin
      dut.queue_mem[r] = '1;
      queue_shadow[r]  = '1;
    end
    row_log      = {};
    row_tracking = 1'b1;
  endtask

  // between edges, so that neither the RAM nor the row log sees half of it
  task automatic flip_row(input int row, input int position);
    @(negedge clk);
    #1;
    dut.queue_mem[row][position] = !dut.queue_mem[row][position];
    queue_shadow[row] = dut.queue_mem[row];
  endtask

  typedef struct {
    int message;                                // index in the batch, 0 is in the output register
    int row;                                    // row of the descriptor, 0 to 2
    int position;                               // bit of the 72-bit row
  } row_flip_t;

  int discard_cases = 0;

  // The arbiter is held while a frame of `lengths` is parsed, so that the first message waits
  // in the output register and the others in the queue. The chosen rows are flipped, the
  // arbiter is let go, and every message but the flipped ones must be presented in order.
  task automatic discard_batch(input string name, input int lengths[$], input row_flip_t flips[$]);
    options_t    clean = '{default: 0};
    message_t    batch[$];
    int          first;
    int          base;
    int          owner[256];                    // batch message of each flipped row
    bit          named[int];
    int          discards = 0;

    settle(name);
    arbiter_hold = 1'b1;
    start_row_log();
    first = expected.size();
    frame_with(lengths, clean);
    for (int m = 0; m < lengths.size(); m++) batch.push_back(expected[first + m]);
    while (fifo_q.size() != 0) @(posedge clk);
    repeat (30) @(posedge clk);
    row_tracking = 1'b0;

    if (row_log.size() != 3 * (lengths.size() - 1) && row_log.size() != 3 * lengths.size()) begin
      fail($sformatf("%s: %0d queue rows written for %0d queued descriptors, the flips cannot be placed", name,
                     row_log.size(), lengths.size() - 1));
      arbiter_hold = 1'b0;
      return;
    end
    base = row_log.size() - 3 * (lengths.size() - 1);
    foreach (owner[r]) owner[r] = -1;
    foreach (flips[k]) begin
      int row;
      row = row_log[base + 3 * (flips[k].message - 1) + flips[k].row];
      flip_row(row, flips[k].position);
      owner[row] = flips[k].message;
      if (!batch[flips[k].message].discarded) discards++;
      batch[flips[k].message].discarded = 1'b1;
    end

    // MESSAGES counted each discarded descriptor when it was queued and is not corrected.
    expected_desc_errors += discards;
    arbiter_hold = 1'b0;
    for (int waited = 0; waited < 2000 && undelivered() != 0; waited++) @(posedge clk);
    repeat (60) @(posedge clk);
    while (expected.size() != 0 && expected[0].discarded) begin
      skip_pending += (expected[0].data.size() + 3) / 4;
      void'(expected.pop_front());
    end

    foreach (reports_seen[k]) begin
      integ_report_t r;
      r = reports_seen[k];
      if (r.memory !== INTEG_DESC || r.scrub !== 1'b0 || r.address[13:8] !== '0 || owner[r.address[7:0]] < 0)
        fail($sformatf("%s: report memory %0d scrub %b address %h does not name a flipped row", name, r.memory,
                       r.scrub, r.address));
      else named[owner[r.address[7:0]]] = 1'b1;
    end
    foreach (batch[m])
      if (batch[m].discarded && !named.exists(m))
        fail($sformatf("%s: no report for the flipped descriptor seq %0d", name, batch[m].seq));
    reports_seen = {};
    discard_cases++;
    discarded_total += discards;
  endtask

  // Waits for the feed and the arbiter model to run dry, the last message read and its words
  // freed. Messages still expected after that are failures and are removed, so that the next
  // case starts clean.
  task automatic settle(input string name);
    int waited = 0;
    while ((fifo_q.size() != 0 || expected.size() != 0 || taken.size() != 0 || read_word >= 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d messages never delivered", name, expected.size()));
      expected = {};
    end
    repeat (20) @(posedge clk);
  endtask

  function automatic int undelivered;
    int count = 0;
    foreach (expected[m]) if (!expected[m].discarded) count++;
    return count;
  endfunction

  function automatic row_flip_t flip_of(input int message, input int row, input int position);
    row_flip_t f;
    f.message  = message;
    f.row      = row;
    f.position = position;
    return f;
  endfunction

  function automatic void short_lengths_of(ref int lengths[$], input int count);
    lengths = {};
    repeat (count) lengths.push_back($urandom_range(24, 36));
  endfunction

  // The arbiter is held while `count` messages of 24 bytes are parsed. The queue holds 64
  // descriptors with the one in the output register, so every message after the 64th is
  // dropped for want of an entry.
  task automatic fill_queue(input string name, input int count);
    options_t clean = '{default: 0};
    int       lengths[$];
    int       left = count;

    settle(name);
    arbiter_hold = 1'b1;
    while (left > 0) begin
      lengths = {};
      repeat (left < 40 ? left : 40) lengths.push_back(24);
      left -= lengths.size();
      frame_with(lengths, clean);
    end
    for (int n = 64; n < count; n++) begin
      void'(expected.pop_back());
      expected_count[MESSAGES]--;
      expected_count[BUFFER_DROPS]++;
    end
    while (fifo_q.size() != 0) @(posedge clk);
    repeat (30) @(posedge clk);
    arbiter_hold = 1'b0;
    drain();
    check_counters(name);
  endtask

  // The arbiter is held while `count` messages of 128 bytes are parsed, 32 buffer words each.
  // The first 16 fill the 512 words and every later one is dropped for want of space.
  task automatic fill_buffer(input string name, input int count);
    options_t clean = '{default: 0};
    int       lengths[$];
    int       left = count;

    settle(name);
    arbiter_hold = 1'b1;
    while (left > 0) begin
      lengths = {};
      repeat (left < 11 ? left : 11) lengths.push_back(128);
      left -= lengths.size();
      frame_with(lengths, clean);
    end
    for (int n = 16; n < count; n++) begin
      void'(expected.pop_back());
      expected_count[MESSAGES]--;
      expected_count[BUFFER_DROPS]++;
    end
    while (fifo_q.size() != 0) @(posedge clk);
    repeat (30) @(posedge clk);
    arbiter_hold = 1'b0;
    drain();
    check_counters(name);
  endtask

  initial begin
    int          lengths[$];
    int unsigned start;
    int          words;
    options_t    clean = '{default: 0};
    int          messages = 0;
    int          short_lengths[4] = '{24, 25, 26, 27};

    if (ones_sum({8'h00, 8'h18, 8'h01, 8'h00}) != 16'h0118 || ones_sum({8'h12, 8'h34, 8'h56}) != 16'h6834
        || ones_sum({8'hFF, 8'hFF, 8'h00, 8'h01}) != 16'h0001)
      fail("reference sum");

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // every alignment and length, arbiter always ready
    latency_check = 1'b1;
    good_frames(300, 24, 128, 12);
    drain();
    check_counters("aligned");

    // full frames of short messages back to back, one stall at most per message
    foreach (short_lengths[k]) begin
      start = cycle;
      words = word_count;
      repeat (10) begin
        pick_lengths(lengths, 60, short_lengths[k], short_lengths[k]);
        frame_with(lengths, clean);
        messages += lengths.size();
      end
      while (fifo_q.size() != 0) @(posedge clk);
      $display("short      %0d-byte messages, %0d words in %0d cycles", short_lengths[k],
               word_count - words, cycle - start);
      if (cycle - start > word_count - words + messages + 20)
        fail("more than one stall per message");
      messages = 0;
      drain();
    end
    check_counters("short");

    // every length at every start lane, the lane set by the first message
    for (int length = MSG_MIN_BYTES; length <= MSG_MAX_BYTES; length++)
      for (int lane = 0; lane < 4; lane++) begin
        lengths = {MSG_MIN_BYTES + lane, length};
        frame_with(lengths, clean);
        while (fifo_q.size() > 64) @(posedge clk);
      end
    drain();
    check_counters("sweep");
    latency_check = 1'b0;
    $display("latency    worst %0d cycles from last word to descriptor", latency_worst);

    // FIFO gaps and a slow arbiter
    gap_percent  = 30;
    pop_percent  = 30;
    read_percent = 70;
    good_frames(300, 24, 128, 12);
    drain();
    check_counters("random");

    // frame, packet and message errors
    repeat (2000) begin
      error_frame();
      while (fifo_q.size() > 64) @(posedge clk);
    end
    drain();
    check_counters("errors");

    // lone status words between frames, counted in RX_FRAMES and RX_ERRORS alone
    gap_percent = 20;
    repeat (100) begin
      repeat ($urandom_range(1, 3)) send_lone_status($urandom_range(0, 4));
      good_frames($urandom_range(0, 2), 24, 128, 8);
    end
    drain();
    check_counters("lone");

    // buffer and descriptor queue full
    drops_allowed = 1'b1;
    gap_percent   = 0;
    pop_percent   = 100;
    read_percent  = 100;
    for (int round = 0; round < 6; round++) begin
      // short messages run out of descriptor entries first, long ones out of buffer space
      arbiter_hold = 1'b1;
      good_frames(6, 24, round % 2 == 0 ? 28 : 128, 40);
      while (fifo_q.size() != 0) @(posedge clk);
      repeat (20) @(posedge clk);
      arbiter_hold = 1'b0;
      good_frames(4, 24, 40, 40);
      drain();
    end
    check_counters("pressure");
    drops_allowed = 1'b0;

    // line reset in the middle of a frame, next frame waiting when it ends
    gap_percent = 10;
    repeat (40) begin
      good_frames(2, 24, 128, 8);
      pick_lengths(lengths, $urandom_range(1, 8), 24, 128);
      frame_with(lengths, clean, 1, 0, 0, $urandom_range(1, (58 + lengths.sum()) / 4));
      while (fifo_q.size() != 0) @(posedge clk);
      feed_hold = 1'b1;
      repeat (4) @(posedge clk);
      line_reset <= 1'b1;
      good_frames(1, 24, 128, 8, 0);
      repeat ($urandom_range(1, 20)) @(posedge clk);
      line_reset <= 1'b0;
      feed_hold = 1'b0;
    end
    good_frames(2, 24, 128, 8);
    drain();
    check_counters("line");

    // DESCRIPTOR QUEUE INTEGRITY
    // the queue fills to 64 descriptors before any flip, as a reference for the one after
    gap_percent  = 0;
    pop_percent  = 100;
    read_percent = 100;
    fill_queue("full", 66);
    fill_buffer("buffer first", 17);

    // each of the 72 bits of a row, three descriptors of a batch at a time, every row of a descriptor
    for (int b = 0; b < 24; b++) begin
      row_flip_t flips[$];
      short_lengths_of(lengths, 8);
      flips = {flip_of(2, b % 3, b), flip_of(4, (b + 1) % 3, b + 24), flip_of(6, (b + 2) % 3, b + 48)};
      discard_batch("bits", lengths, flips);
    end
    check_counters("bits");

    // the first queued descriptor, neighbours, two rows of one descriptor, the last one
    begin
      row_flip_t flips[$];
      short_lengths_of(lengths, 6);
      flips = {flip_of(1, $urandom_range(2), $urandom_range(71))};
      discard_batch("first", lengths, flips);
      short_lengths_of(lengths, 9);
      flips = {flip_of(3, 0, $urandom_range(71)), flip_of(4, 2, $urandom_range(71)), flip_of(8, 1, $urandom_range(71))};
      discard_batch("adjacent", lengths, flips);
      short_lengths_of(lengths, 6);
      flips = {flip_of(3, 0, $urandom_range(17)), flip_of(3, 2, 54 + $urandom_range(17))};
      discard_batch("two rows", lengths, flips);
      short_lengths_of(lengths, 40);
      flips = {flip_of(39, $urandom_range(2), $urandom_range(71))};
      discard_batch("deep", lengths, flips);
    end
    check_counters("discards");

    // The last message in the buffer is discarded with nothing behind it. Its 32 words must
    // be free once the arbiter has decided the next message of the line.
    begin
      row_flip_t flips[$];
      lengths = '{128, 128, 128, 128, 128, 128};
      flips = {flip_of(5, $urandom_range(2), $urandom_range(71))};
      discard_batch("last", lengths, flips);
      settle("last");
      lengths = '{24};
      frame_with(lengths, clean);
      settle("last");
      fill_buffer("buffer", 17);
    end

    // Nothing is decided after the discarded last message this time. Its words may be free or
    // not until a later message is decided, so 15 or 16 of the next messages fit, never 17.
    begin
      row_flip_t flips[$];
      int        delivered_before;
      lengths = '{128, 128, 128, 128, 128, 128};
      flips = {flip_of(5, $urandom_range(2), $urandom_range(71))};
      discard_batch("trailing", lengths, flips);
      settle("trailing");
      drops_allowed = 1'b1;
      delivered_before = delivered;
      fill_buffer("trailing", 17);
      drops_allowed = 1'b0;
      if (delivered - delivered_before < 15 || delivered - delivered_before > 16)
        fail($sformatf("trailing: %0d messages of 32 words fit behind a discarded one, expected 15 or 16",
                       delivered - delivered_before));
    end

    // the queue still fills to 64 descriptors after the discards
    fill_queue("full again", 65);

    // Stale rows are flipped, all 256 of them, while descriptors bypass the queue or go
    // through it. The bypassed ones must come within the usual three cycles and none counts.
    for (int r = 0; r < 256; r++) flip_row(r, $urandom_range(71));
    latency_check = 1'b1;
    good_frames(100, 24, 128, 12);
    drain();
    latency_check = 1'b0;
    check_counters("bypass");
    for (int r = 0; r < 256; r++) flip_row(r, $urandom_range(71));
    pop_percent = 30;
    good_frames(100, 24, 128, 12);
    drain();
    pop_percent = 100;
    check_counters("stale");
    $display("integrity  %0d batches, %0d descriptors discarded, desc_errors %0d", discard_cases, discarded_total,
             desc_errors);
    if (discarded_total != 80) fail($sformatf("%0d descriptors discarded, the cases flip 80", discarded_total));

    // core reset in the middle of traffic, next frame waiting when it ends
    repeat (10) begin
      good_frames(3, 24, 128, 8);
      repeat ($urandom_range(0, 300)) @(posedge clk);
      rst <= 1'b1;
      @(posedge clk);
      feed_hold = 1'b1;
      fifo_q    = {};
      expected  = {};
      taken     = {};
      reading   = {};
      read_word = -1;
      sample_word = -1;
      read_ptr  = '0;
      buf_free_ptr <= '0;
      head_new  <= 1'b1;
      foreach (expected_count[i]) expected_count[i] = 0;
      expected_desc_errors = 0;
      skip_pending = 0;
      discarded_total = 0;
      foreach (previous[i]) previous[i] = 0;
      good_frames(2, 24, 128, 8, 0);
      repeat ($urandom_range(1, 10)) @(posedge clk);
      rst <= 1'b0;
      feed_hold = 1'b0;
      drain();
      check_counters("core");
    end

    $display("coverage   %0d second writes, %0d direct and %0d queued descriptors, at most %0d descriptors, %0d words free at least",
             second_writes, direct_loads, queued_loads, most_descriptors, least_free);
    $display("coverage   %0d drops without a descriptor entry, %0d without buffer space",
             drops_no_entry, drops_no_space);
    if (second_writes == 0 || queued_loads == 0 || drops_no_entry == 0 || drops_no_space == 0)
      fail("a corner was not reached");
    for (int length = MSG_MIN_BYTES; length <= MSG_MAX_BYTES; length++)
      for (int lane = 0; lane < 4; lane++)
        if (!sum_seen[length][lane]) fail($sformatf("no sum checked for length %0d at lane %0d", length, lane));
    $display("%0d messages delivered and checked", delivered);
    if (errors == 0) $display("1 passed, 0 failed");
    else             $display("0 passed, 1 failed, %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("0 passed, 1 failed, time-out");
    $finish;
  end

endmodule
