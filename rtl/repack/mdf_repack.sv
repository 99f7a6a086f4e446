// Subscriber repack, frame header and sequence builder, with its transmit MAC.
module mdf_repack
  import mdf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bcast_t           bcast,                 // type and bitmap are not used, bitmap_bit selects
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             bitmap_bit,            // this port's bitmap bit, registered beside the port
  /* verilator lint_off UNUSEDSIGNAL */
  input  global_cfg_t      global_cfg,            // the feed groups and ports are not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  port_cfg_t        cfg,
  input  logic             seq_restart,
  input  logic             link_up,

  input  logic             tx_clk,
  input  logic             tx_rst,
  output logic [7:0]       tx_data,
  output logic             tx_en,
  output logic             tx_er,

  // FRAMES, MESSAGES, DROPS, DROPS_RING, DROPS_SLOT, DROPS_DOWN
  output logic [5:0][31:0] counters,
  output logic [63:0]      next_seq,
  output logic             tx_in_reset
);

  localparam int RING_BYTES      = 8192;
  localparam int SLOTS           = 32;
  localparam int MIN_ROOM        = MSG_MIN_BYTES;
  localparam int IP_OVERHEAD     = 20 + 8 + PKT_HDR_BYTES;     // IPv4 total length less the messages
  localparam int UDP_OVERHEAD    = 8 + PKT_HDR_BYTES;
  localparam int TEMPLATE_WORDS  = 15;

  function automatic logic [5:0] slot_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] slot_binary(input logic [5:0] gray);
    logic [5:0] value;
    for (int i = 5; i >= 0; i--)
      value[i] = (i == 5) ? gray[i] : value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [13:0] ring_binary(input logic [13:0] gray);
    logic [13:0] value;
    for (int i = 13; i >= 0; i--)
      value[i] = (i == 13) ? gray[i] : value[i+1] ^ gray[i];
    return value;
  endfunction

  // CROSSINGS FROM THE TRANSMIT SIDE
  logic        flush_request;
  logic [5:0]  slot_read_gray;
  logic [13:0] ring_read_gray;
  logic        flush_seen;
  logic [5:0]  slot_read_seen;
  logic [13:0] ring_read_seen;

  mdf_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) flush_sync (
    .clk, .rst, .d(flush_request), .q(flush_seen)
  );

  mdf_sync #(.WIDTH(6)) slot_read_sync (
    .clk, .rst, .d(slot_read_gray), .q(slot_read_seen)
  );

  mdf_sync #(.WIDTH(14)) ring_read_sync (
    .clk, .rst, .d(ring_read_gray), .q(ring_read_seen)
  );

  // QUEUE FLUSH
  // While the transmit side asks for a flush, every queue pointer is held at zero and
  // every message is dropped. The acknowledge is held low during a core reset.
  logic core_reset;
  logic core_ack;
  logic flush;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      core_reset <= 1'b1;
      core_ack   <= 1'b0;
    end else begin
      core_reset <= 1'b0;
      core_ack   <= flush_seen;
    end

  assign flush       = flush_seen;
  assign tx_in_reset = flush_seen;

  // INPUT REGISTER
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [1:0]  tail;
    logic [31:0] data;
    logic [7:0]  length;
  } beat_t;

  logic  beat_valid;
  beat_t beat;
  logic  beat_selected;

  always_ff @(posedge clk or posedge rst)
    if (rst) beat_valid <= 1'b0;
    else     beat_valid <= bcast.valid;

  always_ff @(posedge clk) begin
    beat          <= '{sop: bcast.sop, eop: bcast.eop, tail: bcast.tail, data: bcast.data,
                       length: bcast.length};
    beat_selected <= bitmap_bit;
  end

  // QUEUE SPACE
  logic [13:0] ring_reserved;                   // bytes of every message taken
  logic [13:0] ring_read;
  logic [13:0] ring_free;
  logic [5:0]  slot_alloc;                      // frames opened
  logic [5:0]  slot_read;
  logic        slots_full;

  always_ff @(posedge clk) begin
    ring_read  <= ring_binary(ring_read_seen);
    slot_read  <= slot_binary(slot_read_seen);
    ring_free  <= 14'(RING_BYTES) - (ring_reserved - ring_read);
    slots_full <= (slot_alloc - slot_read) == 6'(SLOTS);
  end

  // SETTINGS FOR THE HEADER TEMPLATE
  typedef struct packed {
    logic [47:0] dst_mac;
    logic [47:0] unit_mac;
    logic [7:0]  ttl;
    logic [31:0] unit_ip;
    logic [31:0] dst_ip;
    logic [15:0] unit_port;
    logic [15:0] dst_port;
    logic [31:0] session;
  } header_settings_t;

  header_settings_t settings;
  header_settings_t snapshot;                   // settings of the template being built or last built
  logic             settings_changed;

  assign settings = '{
    dst_mac:   cfg.dst_mac,
    unit_mac:  global_cfg.unit_mac,
    ttl:       global_cfg.ttl,
    unit_ip:   global_cfg.unit_ip,
    dst_ip:    cfg.dst_ip,
    unit_port: global_cfg.unit_udp_port,
    dst_port:  cfg.dst_port,
    session:   cfg.session
  };

  always_ff @(posedge clk)
    settings_changed <= settings != snapshot;

  // TEMPLATE BUILDER
  // Two template areas in the header RAM hold the fixed header bytes. A new template is
  // written to the spare area when the settings change, in cycles the frame closes leave
  // free, and takes over once complete. The spare area is rewritten only after the last
  // frame that refers to it has been read by the transmit side.
  logic                build_active;
  logic [3:0]          build_step;
  logic                build_write;
  logic [31:0]         build_word;
  logic [479:0]        image;
  logic [19:0]         build_ip_sum;
  logic [19:0]         build_udp_sum;
  logic [15:0]         build_crc;
  logic                template_ready;
  logic                template_area;            // area used by frames opened now
  logic [19:0]         template_ip_sum;
  logic [19:0]         template_udp_sum;
  logic [15:0]         template_crc;
  logic                spare_free;
  logic [5:0]          switch_point;             // first frame with the current template
  logic                switch_pending;
  logic                header_port_busy;
  logic [5:0]          slot_alloc_next;

  assign image = {
    snapshot.dst_mac, snapshot.unit_mac, 16'h0800, 8'h45, 8'h00,
    16'h0000, 16'h0000, 16'h4000, snapshot.ttl, 8'h11, 16'h0000,
    snapshot.unit_ip, snapshot.dst_ip, snapshot.unit_port, snapshot.dst_port,
    16'h0000, 16'h0000, snapshot.session, 96'h0, 16'h0
  };

  // Each template word is fetched into a register in one cycle and written in a later one.
  logic build_fetched;

  assign build_write = build_active && build_fetched && !header_port_busy;

  always_ff @(posedge clk)
    build_word <= image[479 - 32*build_step -: 32];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      build_active     <= 1'b0;
      build_fetched    <= 1'b0;
      build_step       <= '0;
      snapshot         <= '0;
      build_ip_sum     <= '0;
      build_udp_sum    <= '0;
      build_crc        <= '0;
      template_ready   <= 1'b0;
      template_area    <= 1'b1;
      template_ip_sum  <= '0;
      template_udp_sum <= '0;
      template_crc     <= '0;
      spare_free       <= 1'b1;
      switch_pending   <= 1'b0;
      switch_point     <= '0;
    end else begin
      build_fetched <= build_active && !build_write && build_step < 4'(TEMPLATE_WORDS);

      if (!build_active && (!template_ready || settings_changed) && spare_free) begin
        build_active  <= 1'b1;
        build_step    <= '0;
        snapshot      <= settings;
        build_ip_sum  <= '0;
        build_udp_sum <= 20'h00011;
        build_crc     <= '1;
      end

      // IPv4 header words are at byte offsets 14 to 32, the UDP sum covers 26 to 45
      if (build_write) begin
        build_step <= build_step + 4'd1;
        build_ip_sum <= build_ip_sum
                      + ((build_step >= 4'd4 && build_step <= 4'd8) ? 20'(build_word[31:16]) : 20'd0)
                      + ((build_step >= 4'd3 && build_step <= 4'd7) ? 20'(build_word[15:0])  : 20'd0);
        build_udp_sum <= build_udp_sum
                      + ((build_step >= 4'd7 && build_step <= 4'd11) ? 20'(build_word[31:16]) : 20'd0)
                      + ((build_step >= 4'd6 && build_step <= 4'd10) ? 20'(build_word[15:0])  : 20'd0);
        if (build_step == 4'd10) build_crc <= crc16_word(build_crc, {build_word[15:0], 16'h0}, 3'd2);
        if (build_step == 4'd11) build_crc <= crc16_word(build_crc, {build_word[31:16], 16'h0}, 3'd2);
      end

      if (build_active && build_step == 4'(TEMPLATE_WORDS)) begin
        build_active     <= 1'b0;
        template_ready   <= 1'b1;
        template_area    <= !template_area;
        template_ip_sum  <= build_ip_sum;
        template_udp_sum <= build_udp_sum;
        template_crc     <= build_crc;
        spare_free       <= 1'b0;
      end else if (!switch_pending && (flush || slot_read == switch_point)) begin
        spare_free <= 1'b1;
      end

      // A frame opened in the cycle of the switch still takes the old template, so the
      // switch point is taken a cycle later.
      switch_pending <= build_active && build_step == 4'(TEMPLATE_WORDS);
      if (switch_pending) switch_point <= slot_alloc;
      if (flush)          switch_point <= '0;
    end

  // FRAME STATE
  logic        message_active;                  // beats of a taken message follow
  logic        frame_open;
  logic [63:0] frame_seq;
  logic [7:0]  frame_count;
  logic [10:0] frame_length;
  logic [11:0] frame_room;                      // MAX_PAYLOAD less frame_length
  logic [7:0]  frame_max_messages;
  logic [23:0] flush_left;
  logic        close_at_eop;
  logic        message_odd;                     // message starts at an odd payload offset
  logic [4:0]  frame_slot;
  logic        frame_area;
  logic [19:0] frame_ip_sum;
  logic [20:0] frame_udp_sum;                   // template sum and the first sequence number
  logic [25:0] frame_payload_sum;
  logic [15:0] frame_crc;
  logic [2:0]  crc_steps;
  logic        restart_pending;
  logic [63:0] next_seq_after;                  // next_seq plus one
  logic        numbered;                        // a message took next_seq in the last cycle
  logic        numbered_from;                   // and restarted the count at 1

  // MESSAGE DECISION AT SOP
  // The length comparisons are made as the first beat enters the input register. The
  // frame state they use changes only at a first beat, and two first beats are at least
  // six cycles apart. The settings a new frame latches are registered in the same cycle.
  logic [7:0]  open_max_messages;
  logic [23:0] open_flush_timeout;
  logic        fits;
  logic        ring_short;
  logic        full_if_joined;
  logic        full_if_opened;
  logic        count_if_joined;
  logic [11:0] room_if_joined;
  logic [11:0] room_if_opened;
  logic        flush_one;                       // flush_left is 1

  always_ff @(posedge clk) begin
    automatic logic [10:0] max_payload =
      (cfg.max_payload < 11'(MSG_MIN_BYTES)) ? 11'(MSG_MIN_BYTES) :
      (cfg.max_payload > 11'(MAX_PAYLOAD))   ? 11'(MAX_PAYLOAD)   : cfg.max_payload;

    open_max_messages  <= cfg.max_messages;
    open_flush_timeout <= cfg.flush_timeout;

    fits            <= 12'(bcast.length) <= frame_room;
    ring_short      <= 14'(bcast.length) > ring_free;
    full_if_joined  <= 12'(bcast.length) + 12'(MIN_ROOM) > frame_room;
    full_if_opened  <= 12'(bcast.length) + 12'(MIN_ROOM) > 12'(max_payload);
    count_if_joined <= frame_max_messages != 8'd0 && frame_count + 8'd1 == frame_max_messages;
    room_if_joined  <= frame_room - 12'(bcast.length);
    room_if_opened  <= 12'(max_payload) - 12'(bcast.length);
  end

  logic        sop;
  logic        timeout;
  logic        frame_ends;
  logic        opens;
  logic        down;
  logic        slot_short;
  logic        drop;
  logic        take;
  logic        restart_now;
  logic        will_close;
  logic [63:0] message_seq;

  assign sop     = beat_valid && beat.sop && beat_selected;
  assign timeout = frame_open && flush_one;

  assign frame_ends = frame_open && (!fits || timeout);
  assign opens      = !frame_open || frame_ends;

  assign down       = flush || !link_up || !cfg.enable;
  assign slot_short = opens && (slots_full || !template_ready);
  assign drop       = sop && (down || ring_short || slot_short);
  assign take       = sop && !drop;

  // A message longer than MAX_PAYLOAD still goes out alone in its own frame.
  assign will_close  = opens ? full_if_opened || open_max_messages == 8'd1
                             : full_if_joined || count_if_joined;
  assign restart_now = take && opens && restart_pending;
  assign message_seq = restart_pending ? 64'd1 : next_seq;  // used only by a message that opens a frame

  // BEAT
  logic        beat_taken;
  logic        last_beat;
  logic [2:0]  beat_bytes;
  logic [31:0] beat_data;
  logic        odd_offset;

  assign beat_taken = beat_valid && (take || (message_active && !beat.sop));
  assign last_beat  = beat_taken && beat.eop;
  assign beat_bytes = (beat.eop && beat.tail != 2'd0) ? {1'b0, beat.tail} : 3'd4;

  always_comb begin
    beat_data = beat.data;
    for (int i = 0; i < 4; i++)
      if (3'(i) >= beat_bytes) beat_data[31 - 8*i -: 8] = 8'h00;
  end

  assign odd_offset = take ? (!opens && frame_length[0]) : message_odd;

  // CLOSE EVENTS
  logic close_now;

  always_comb begin
    close_now = 1'b0;
    if (!flush && frame_open) begin
      if (sop)
        close_now = drop || frame_ends;
      else if (last_beat)
        close_now = close_at_eop || timeout;
      else if (!message_active)
        close_now = timeout;
    end
  end

  // FRAME UPDATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      message_active     <= 1'b0;
      message_odd        <= 1'b0;
      frame_open         <= 1'b0;
      frame_seq          <= '0;
      frame_count        <= '0;
      frame_length       <= '0;
      frame_room         <= '0;
      frame_max_messages <= '0;
      frame_slot         <= '0;
      frame_area         <= 1'b0;
      frame_ip_sum       <= '0;
      frame_udp_sum      <= '0;
      frame_crc          <= '0;
      close_at_eop       <= 1'b0;
      restart_pending    <= 1'b0;
      next_seq           <= 64'd1;
      next_seq_after     <= 64'd2;
      numbered           <= 1'b0;
      numbered_from      <= 1'b0;
      crc_steps          <= '0;
      flush_left         <= '0;
      flush_one          <= 1'b0;
    end else begin
      if (seq_restart)      restart_pending <= 1'b1;
      else if (restart_now) restart_pending <= 1'b0;

      // the count moves on a cycle after the first beat, well before the next one
      numbered      <= sop;
      numbered_from <= restart_now;
      if (numbered && numbered_from) begin
        next_seq       <= 64'd2;
        next_seq_after <= 64'd3;
      end else if (numbered) begin
        next_seq       <= next_seq_after;
        next_seq_after <= next_seq_after + 64'd1;
      end

      if (flush_left != 24'd0) flush_left <= flush_left - 24'd1;
      flush_one <= flush_left == 24'd2;

      // packet header CRC and checksum over the first sequence number, two bytes a cycle
      if (crc_steps != 3'd0) begin
        crc_steps     <= crc_steps - 3'd1;
        frame_crc     <= crc16_word(frame_crc, {frame_seq[16*crc_steps - 1 -: 16], 16'h0}, 3'd2);
        frame_udp_sum <= frame_udp_sum + 21'(frame_seq[16*crc_steps - 1 -: 16]);
      end

      if (last_beat)  message_active <= 1'b0;

      if (close_now) begin
        frame_open   <= 1'b0;
        close_at_eop <= 1'b0;
      end else if (timeout && message_active) begin
        close_at_eop <= 1'b1;
      end

      if (take) begin
        message_active <= 1'b1;
        message_odd    <= !opens && frame_length[0];
        frame_open     <= 1'b1;
        frame_room     <= opens ? room_if_opened : room_if_joined;
        close_at_eop   <= will_close;
        if (opens) begin
          frame_seq          <= message_seq;
          frame_count        <= 8'd1;
          frame_length       <= 11'(beat.length);
          frame_max_messages <= open_max_messages;
          flush_left         <= open_flush_timeout;
          flush_one          <= open_flush_timeout == 24'd1;
          frame_slot         <= slot_alloc[4:0];
          frame_area         <= template_area;
          frame_ip_sum       <= template_ip_sum;
          frame_udp_sum      <= 21'(template_udp_sum);
          frame_crc          <= template_crc;
          crc_steps          <= 3'd4;
        end else begin
          frame_count  <= frame_count + 8'd1;
          frame_length <= frame_length + 11'(beat.length);
        end
      end

      if (flush) begin
        message_active <= 1'b0;
        frame_open     <= 1'b0;
        close_at_eop   <= 1'b0;
      end
    end

  // RING WRITE
  // A message is appended at any byte offset. Byte lane n of the ring holds the bytes whose
  // address is n modulo 4, and each lane has its own row address, so a beat lands in one cycle.
  logic [13:0]      ring_write;
  logic [3:0]       lane_enable;
  logic [3:0][10:0] lane_row;
  logic [3:0][7:0]  lane_data;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++) begin
      automatic logic [1:0] index = 2'(lane) - ring_write[1:0];
      lane_enable[lane] <= beat_taken && !flush && (3'(index) < beat_bytes);
      lane_row[lane]    <= ring_write[12:2] + ((2'(lane) < ring_write[1:0]) ? 11'd1 : 11'd0);
      lane_data[lane]   <= beat.data[31 - 8*index -: 8];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_write    <= '0;
      ring_reserved <= '0;
    end else if (flush) begin
      ring_write    <= '0;
      ring_reserved <= '0;
    end else begin
      if (beat_taken) ring_write    <= ring_write + 14'(beat_bytes);
      if (take)       ring_reserved <= ring_reserved + 14'(beat.length);
    end

  // SLOT ALLOCATION
  assign slot_alloc_next = slot_alloc + ((take && opens) ? 6'd1 : 6'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst)        slot_alloc <= '0;
    else if (flush) slot_alloc <= '0;
    else            slot_alloc <= slot_alloc_next;

  // PAYLOAD CHECKSUM
  // The sum runs a cycle behind the beats. The sum of a closing frame is handed to the
  // close pipeline from here, a cycle after its other fields.
  logic        sum_taken;
  logic        sum_first;                       // first beat of a new frame
  logic        sum_close;
  logic        sum_odd;
  logic [16:0] sum_even_word;
  logic [16:0] sum_odd_word;
  logic [16:0] beat_sum;
  logic [25:0] close_payload_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sum_taken <= 1'b0;
      sum_first <= 1'b0;
      sum_close <= 1'b0;
    end else begin
      sum_taken <= beat_taken && !flush;
      sum_first <= take && opens;
      sum_close <= close_now;
    end

  // A message at an odd payload offset adds its bytes to the other half of each checksum word.
  always_ff @(posedge clk) begin
    sum_odd       <= odd_offset;
    sum_even_word <= 17'(beat_data[31:16]) + 17'(beat_data[15:0]);
    sum_odd_word  <= 17'({beat_data[23:16], beat_data[31:24]}) + 17'({beat_data[7:0], beat_data[15:8]});
  end

  assign beat_sum = sum_odd ? sum_odd_word : sum_even_word;

  always_ff @(posedge clk) begin
    if (sum_taken) frame_payload_sum <= (sum_first ? 26'd0 : frame_payload_sum) + 26'(beat_sum);
    if (sum_close) close_payload_sum <= frame_payload_sum + ((sum_taken && !sum_first) ? 26'(beat_sum) : 26'd0);
  end

  // FRAME CLOSE PIPELINE
  // A closed frame leaves its fields in four 36-bit words of its header slot and is queued
  // after the last. The captured fields stay put until the next close, which comes at least
  // five cycles later because every message has six beats or more, so the later stages
  // work from them without shifting them along.
  logic [5:1]  close_valid;
  logic [4:0]  close_slot;
  logic        close_area;
  logic [63:0] close_seq;
  logic [7:0]  close_count;
  logic [10:0] close_length;
  logic [20:0] close_udp_sum;
  logic [19:0] close_ip_sum;
  logic [15:0] close_crc;

  always_ff @(posedge clk or posedge rst)
    if (rst)        close_valid <= '0;
    else if (flush) close_valid <= '0;
    else            close_valid <= {close_valid[4:1], close_now};

  always_ff @(posedge clk)
    if (close_now) begin
      close_slot    <= frame_slot;
      close_area    <= frame_area;
      close_seq     <= frame_seq;
      close_count   <= frame_count;
      close_length  <= frame_length;
      close_udp_sum <= frame_udp_sum;
      close_ip_sum  <= frame_ip_sum;
      close_crc     <= frame_crc;
    end

  // stage 1: CRC over the count, lengths
  logic [15:0] crc_full;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] header_crc;
  logic [15:0] total_length;
  logic [20:0] ip_total;
  logic [17:0] udp_fields;

  assign crc_full   = crc16_word(close_crc, {8'h00, close_count, 16'h0}, 3'd2);
  assign ip_length  = 16'(close_length) + 16'(IP_OVERHEAD);
  assign udp_length = 16'(close_length) + 16'(UDP_OVERHEAD);

  always_ff @(posedge clk) begin
    header_crc   <= crc_full;
    total_length <= ip_length;
    ip_total     <= 21'(close_ip_sum) + 21'(ip_length);
    udp_fields   <= {1'b0, udp_length, 1'b0} + 18'(close_count) + 18'(crc_full);
  end

  // stages 2 to 4: sums and folds
  logic [16:0] ip_fold;
  logic [15:0] ip_check;
  logic [26:0] udp_partial;
  logic [27:0] udp_total;
  logic [16:0] udp_fold;
  logic [15:0] udp_fold_carry;                  // udp_fold plus one, used when it carries

  assign ip_fold = 17'(ip_total[15:0]) + 17'(ip_total[20:16]);

  always_ff @(posedge clk) begin
    ip_check    <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
    udp_partial    <= 27'(close_payload_sum) + 27'(close_udp_sum);
    udp_total      <= 28'(udp_partial) + 28'(udp_fields);
    udp_fold       <= 17'(udp_total[15:0]) + 17'(udp_total[27:16]);
    udp_fold_carry <= udp_total[15:0] + 16'(udp_total[27:16]) + 16'd1;
  end

  // stage 5: the UDP checksum is sent as 0xFFFF where it comes to 0
  logic [15:0] udp_sum;
  logic [15:0] udp_check;

  assign udp_sum   = udp_fold[16] ? udp_fold_carry : udp_fold[15:0];
  assign udp_check = (udp_sum == 16'hFFFF) ? 16'hFFFF : ~udp_sum;

  // The last word reaches the RAM a cycle after stage 5, and the frame is queued with it.
  logic [5:0] slot_write;
  logic [5:0] slot_write_gray;
  logic       queue_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_write      <= '0;
      slot_write_gray <= '0;
      queue_now       <= 1'b0;
    end else if (flush) begin
      slot_write      <= '0;
      slot_write_gray <= '0;
      queue_now       <= 1'b0;
    end else begin
      queue_now <= close_valid[5];
      if (queue_now) begin
        slot_write      <= slot_write + 6'd1;
        slot_write_gray <= slot_gray(slot_write + 6'd1);
      end
    end

  // HEADER RAM WRITE PORT
  logic        header_write;
  logic [8:0]  header_write_addr;
  logic [35:0] header_write_data;
  logic        header_ram_write;
  logic [8:0]  header_ram_addr;
  logic [35:0] header_ram_data;

  always_ff @(posedge clk) begin
    header_ram_write <= header_write;
    header_ram_addr  <= header_write_addr;
    header_ram_data  <= header_write_data;
  end

  assign header_port_busy = |close_valid;

  always_comb begin
    header_write      = 1'b1;
    header_write_addr = {1'b1, 3'b000, !template_area, build_step};
    header_write_data = {4'h0, build_word};
    if (close_valid[1]) begin
      header_write_addr = {2'b00, close_slot, 2'd0};
      header_write_data = close_seq[63:28];
    end else if (close_valid[2]) begin
      header_write_addr = {2'b00, close_slot, 2'd1};
      header_write_data = {close_seq[27:0], close_count};
    end else if (close_valid[3]) begin
      header_write_addr = {2'b00, close_slot, 2'd2};
      header_write_data = {header_crc, total_length, close_area, 3'b000};
    end else if (close_valid[5]) begin
      header_write_addr = {2'b00, close_slot, 2'd3};
      header_write_data = {ip_check, udp_check, 4'h0};
    end else begin
      header_write = build_write;
    end
  end

  // COUNTERS
  logic [31:0] frames;
  logic [31:0] messages;
  logic [31:0] drops;
  logic [31:0] drops_ring;
  logic [31:0] drops_slot;
  logic [31:0] drops_down;

  // Events are registered before they are counted, to keep the decision off the adders.
  // A flush discards the open frame, whose messages count as drops for TX in reset.
  logic       count_frame;
  logic [7:0] count_messages;
  logic       count_drop;
  logic       count_ring;
  logic       count_slot;
  logic [7:0] count_discarded;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_frame     <= 1'b0;
      count_messages  <= '0;
      count_drop      <= 1'b0;
      count_ring      <= 1'b0;
      count_slot      <= 1'b0;
      count_discarded <= '0;
    end else begin
      count_frame     <= close_now;
      count_messages  <= frame_count;
      count_drop      <= drop;
      count_ring      <= drop && !down && ring_short;
      count_slot      <= drop && !down && !ring_short;
      count_discarded <= (flush && frame_open) ? frame_count : 8'd0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames     <= '0;
      messages   <= '0;
      drops      <= '0;
      drops_ring <= '0;
      drops_slot <= '0;
      drops_down <= '0;
    end else begin
      if (count_frame) begin
        frames   <= frames + 32'd1;
        messages <= messages + 32'(count_messages);
      end
      drops      <= drops + 32'(count_drop) + 32'(count_discarded);
      drops_down <= drops_down + 32'(count_drop && !count_ring && !count_slot) + 32'(count_discarded);
      drops_ring <= drops_ring + 32'(count_ring);
      drops_slot <= drops_slot + 32'(count_slot);
    end

  assign counters = {drops_down, drops_slot, drops_ring, drops, messages, frames};

  // MEMORIES
  logic [8:0]  header_read_addr;
  logic [35:0] header_read_data;
  logic [10:0] ring_read_row;
  logic [31:0] ring_read_data;

  mdf_dual_clock_ram #(.WIDTH(36), .ADDR_BITS(9)) header_ram (
    .wr_clk(clk), .wr_en(header_ram_write), .wr_addr(header_ram_addr), .wr_data(header_ram_data),
    .rd_clk(tx_clk), .rd_addr(header_read_addr), .rd_data(header_read_data)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : ring_lane
    mdf_dual_clock_ram #(.WIDTH(8), .ADDR_BITS(11)) ram (
      .wr_clk(clk), .wr_en(lane_enable[lane]), .wr_addr(lane_row[lane]), .wr_data(lane_data[lane]),
      .rd_clk(tx_clk), .rd_addr(ring_read_row), .rd_data(ring_read_data[31 - 8*lane -: 8])
    );
  end

  // TRANSMIT MAC
  mdf_tx_mac tx_mac (
    .tx_clk,
    .tx_rst,
    .core_reset,
    .core_ack,
    .slot_write_gray,
    .flush_request,
    .slot_read_gray,
    .ring_read_gray,
    .header_addr (header_read_addr),
    .header_data (header_read_data),
    .ring_addr   (ring_read_row),
    .ring_data   (ring_read_data),
    .tx_data,
    .tx_en,
    .tx_er
  );

endmodule
