// Subscriber repack, frame header and sequence builder, with its transmit MAC.
module mdf_repack
  import mdf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bcast_t           bcast,                 // type, bitmap and selected are not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             bitmap_bit,            // this port's bitmap bit, registered beside the port
  input  logic [1:0]       selected_bits,         // this port's bit of each copy's selected vector
  input  logic             path_clear,            // no message on its way to this port, aligned with bcast
  /* verilator lint_off UNUSEDSIGNAL */
  input  global_cfg_t      global_cfg,            // the feed groups and ports are not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  port_cfg_t        cfg,
  input  logic             seq_restart,
  input  logic             apply,                 // an APPLY write reached this port
  input  logic             types_recent,          // the type table was written lately
  input  logic             link_up,

  input  logic             tx_clk,
  input  logic             tx_rst,
  output logic [7:0]       tx_data,
  output logic             tx_en,
  output logic             tx_er,

  // FRAMES, MESSAGES, DROPS, DROPS_RING, DROPS_SLOT, DROPS_DOWN, TYPE_FILTERED, HEARTBEATS,
  // TABLE_DROPS
  output logic [8:0][31:0] counters,
  output logic [63:0]      next_seq,
  output logic             tx_in_reset,
  output logic             mask_copy,             // the type table copy in use
  output logic             apply_busy,            // an APPLY has not reached its boundary
  output integ_report_t    template_report,       // a template word failed its check, port bits 0
  output integ_report_t    slot_report            // a header slot failed its check, port bits 0
);

  localparam int RING_BYTES      = 8192;
  localparam int SLOTS           = 32;
  localparam int MIN_ROOM        = MSG_MIN_BYTES;
  localparam int IP_OVERHEAD     = 20 + 8 + PKT_HDR_BYTES;     // IPv4 total length less the messages
  localparam int UDP_OVERHEAD    = 8 + PKT_HDR_BYTES;
  localparam int TEMPLATE_WORDS  = 15;
  localparam int AREAS           = 35;
  localparam int AREA_BASE       = 8;           // first template area, above the 128 slot words
  localparam int SETTLE_CYCLES   = 110;         // switch hold after a type table write seen by the port
  localparam logic [2:0] SLOT_MEMORY = INTEG_SLOT;  // header slot, in the FIRST_BAD memory codes

  function automatic logic [5:0] slot_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] slot_binary(input logic [5:0] gray);
    logic [5:0] value;
    for (int i = 5; i >= 0; i--)
      value[i] = (i == 5) ? gray[i] : value[i+1] ^ gray[i];
    return value;
  endfunction

  // even parity of each byte, check bit k over byte k
  function automatic logic [3:0] byte_checks(input logic [31:0] word);
    logic [3:0] checks;
    for (int k = 0; k < 4; k++) checks[k] = ^word[8*k +: 8];
    return checks;
  endfunction

  function automatic logic [13:0] ring_binary(input logic [13:0] gray);
    logic [13:0] value;
    for (int i = 13; i >= 0; i--)
      value[i] = (i == 13) ? gray[i] : value[i+1] ^ gray[i];
    return value;
  endfunction

  // The CRC terms of a sequence number are taken through XOR masks built at elaboration,
  // because the bit-serial form synthesizes into a chain of about eleven LUT levels.
  typedef logic [15:0][63:0] number_masks_t;
  typedef logic [15:0][15:0] advance_masks_t;

  function automatic number_masks_t number_crc_masks();
    number_masks_t masks;
    for (int column = 0; column < 64; column++) begin
      logic [63:0] unit = 64'd1 << column;
      logic [15:0] crc  = crc16_word(crc16_word(16'h0, unit[63:32], 3'd4), unit[31:0], 3'd4);
      for (int row = 0; row < 16; row++) masks[row][column] = crc[row];
    end
    return masks;
  endfunction

  function automatic advance_masks_t advance_crc_masks();
    advance_masks_t masks;
    for (int column = 0; column < 16; column++) begin
      logic [15:0] crc = crc16_word(crc16_word(16'd1 << column, 32'h0, 3'd4), 32'h0, 3'd4);
      for (int row = 0; row < 16; row++) masks[row][column] = crc[row];
    end
    return masks;
  endfunction

  localparam number_masks_t  NUMBER_CRC  = number_crc_masks();
  localparam advance_masks_t ADVANCE_CRC = advance_crc_masks();

  // CROSSINGS FROM THE TRANSMIT SIDE
  logic        flush_request;
  logic [5:0]  slot_read_gray;
  logic [13:0] ring_read_gray;
  logic        sending;
  logic        flush_seen;
  logic [5:0]  slot_read_seen;
  logic [13:0] ring_read_seen;
  logic        sending_seen;

  mdf_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) flush_sync (
    .clk, .rst, .d(flush_request), .q(flush_seen)
  );

  mdf_sync #(.WIDTH(6)) slot_read_sync (
    .clk, .rst, .d(slot_read_gray), .q(slot_read_seen)
  );

  mdf_sync #(.WIDTH(14)) ring_read_sync (
    .clk, .rst, .d(ring_read_gray), .q(ring_read_seen)
  );

  mdf_sync #(.WIDTH(1)) sending_sync (
    .clk, .rst, .d(sending), .q(sending_seen)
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
    logic        enable;
    logic        mask_copy;
    logic [10:0] max_payload;
    logic [7:0]  max_messages;
    logic [23:0] flush_timeout;
    logic [23:0] heartbeat;                     // microseconds, 0 for none
    logic        payload_small;                 // MAX_PAYLOAD below 24
    logic        payload_large;                 // MAX_PAYLOAD above 1456
  } limits_t;

  limits_t limits_in;                           // the applied registers, one cycle on
  limits_t limits_next;                         // taken with the template being built
  limits_t limits;                              // used by the frame decisions
  logic    link_seen;
  logic    restart_seen;
  logic    apply_seen;
  logic    types_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_seen    <= 1'b0;
      restart_seen <= 1'b0;
      apply_seen   <= 1'b0;
      types_hold   <= 1'b0;
    end else begin
      link_seen    <= link_up;
      restart_seen <= seq_restart;
      apply_seen   <= apply;
      types_hold   <= types_recent;
    end

  // The range of MAX_PAYLOAD is checked on the way in, so the clamp adds no level to the
  // decision at the first beat.
  always_ff @(posedge clk)
    limits_in <= '{
      enable:        cfg.enable,
      mask_copy:     cfg.mask_copy,
      max_payload:   cfg.max_payload,
      max_messages:  cfg.max_messages,
      flush_timeout: cfg.flush_timeout,
      heartbeat:     cfg.heartbeat,
      payload_small: cfg.max_payload < 11'(MSG_MIN_BYTES),
      payload_large: cfg.max_payload > 11'(MAX_PAYLOAD)
    };

  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [1:0]  tail;
    logic [31:0] data;
    logic [7:0]  length;
  } beat_t;

  // BUS LANDING REGISTER
  // The slice of each die side feeds four ports across half the die, so the bus lands here
  // with no logic in front, and every first-beat flag below starts from this copy. The name
  // keeps the four copies of a side apart in synthesis.
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [1:0]  tail;
    logic [31:0] data;
    logic [7:0]  length;
    logic [15:0] csum;
    logic [1:0]  first;                         // first beat numbered by the port in copy c
    logic [1:0]  usable;                        // first, selected in copy c, copy and slot good
    logic [1:0]  table_drop;                    // first, dropped for a failing slot or copy c
    logic [1:0]  filtered;                      // first beat, bitmap bit and not selected in copy c
  } landing_t;

  logic     bus_stage_valid;
  landing_t bus_stage;

  always_ff @(posedge clk or posedge rst)
    if (rst) bus_stage_valid <= 1'b0;
    else     bus_stage_valid <= bcast.valid;

  // The copy is chosen after the landing register, because the limits that hold it switch
  // between two first beats. A table error has every bitmap bit set, and the port numbers
  // and drops it when its copy passes the type or fails, and otherwise ignores it.
  logic [1:0] land_usable;
  logic [1:0] land_table_drop;
  logic [1:0] land_filtered;

  always_comb
    for (int copy = 0; copy < 2; copy++) begin
      land_usable[copy]     = bcast.sop && selected_bits[copy] && !bcast.type_bad[copy] && !bcast.table_error;
      land_table_drop[copy] = bcast.sop && (bcast.table_error ? bcast.type_bad[copy] || selected_bits[copy]
                                                              : bcast.type_bad[copy] && bitmap_bit);
      land_filtered[copy]   = bcast.sop && bitmap_bit && !selected_bits[copy] && !bcast.type_bad[copy] &&
                              !bcast.table_error;
    end

  always_ff @(posedge clk)
    bus_stage <= '{sop: bcast.sop, eop: bcast.eop, tail: bcast.tail, data: bcast.data,
                   length: bcast.length, csum: bcast.csum,
                   first: land_usable | land_table_drop,
                   usable: land_usable,
                   table_drop: land_table_drop,
                   filtered: land_filtered};

  logic  arrives;                               // first beat for this port in the landing register
  logic  usable;                                // and the port may take it
  logic  beat_valid;
  beat_t beat;
  logic  sop;                                   // first beat of a message for this port
  logic  sop_table;                             // and a table drop
  logic  beat_end;                              // beat_valid and beat.eop
  logic  sop_ends;                              // and the message ends the open frame or is refused

  assign arrives = bus_stage_valid && bus_stage.first[limits.mask_copy];
  assign usable  = bus_stage_valid && bus_stage.usable[limits.mask_copy];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_valid <= 1'b0;
      beat_end   <= 1'b0;
      sop        <= 1'b0;
      sop_table  <= 1'b0;
    end else begin
      beat_valid <= bus_stage_valid;
      beat_end   <= bus_stage_valid && bus_stage.eop;
      sop        <= arrives;
      sop_table  <= bus_stage_valid && bus_stage.table_drop[limits.mask_copy];
    end

  always_ff @(posedge clk)
    beat <= '{sop: bus_stage.sop, eop: bus_stage.eop, tail: bus_stage.tail, data: bus_stage.data,
              length: bus_stage.length};

  // QUEUE SPACE
  logic [13:0] ring_reserved;                   // bytes of every message taken
  logic [13:0] ring_read;
  logic [13:0] ring_free;
  logic [5:0]  slot_alloc;                      // frames opened
  logic [5:0]  slot_read;
  logic        slots_full;                      // read by the heartbeat start
  logic        slots_full_take;                 // the same flag, read by the take flags
  logic        take_opens;                      // a taken message opens a frame
  logic        heartbeat_start;
  logic        start_ready;                     // heartbeat_start less slots_full
  logic        took;
  logic        opened;                          // take_opens or heartbeat_start a cycle later

  // A first beat can follow a heartbeat by two cycles, before slot_alloc counts the heartbeat's
  // slot, so a slot taken in the last two cycles is counted here as well.
  // The flag is held twice, and each flop reads back only itself, so that each loop stays beside
  // its own readers. With one flop for the take flags and the heartbeat start, the loop through
  // the heartbeat start crosses the die twice. The two flops are equal from the first clock edge
  // in reset on, because start_ready and opened are low in reset.
  always_ff @(posedge clk) begin
    ring_read       <= ring_binary(ring_read_seen);
    slot_read       <= slot_binary(slot_read_seen);
    ring_free       <= 14'(RING_BYTES) - (ring_reserved - ring_read);
    slots_full      <= (slot_alloc - slot_read) == 6'(SLOTS) ||
                       ((heartbeat_start || opened) && (slot_alloc - slot_read) == 6'(SLOTS - 1));
    slots_full_take <= (slot_alloc - slot_read) == 6'(SLOTS) ||
                       (((start_ready && !slots_full_take) || opened) && (slot_alloc - slot_read) == 6'(SLOTS - 1));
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

  // The settings come from the host registers on the far side of the die, so the first
  // register on them is here, beside the port.
  always_ff @(posedge clk)
    settings <= '{
      dst_mac:   cfg.dst_mac,
      unit_mac:  global_cfg.unit_mac,
      ttl:       global_cfg.ttl,
      unit_ip:   global_cfg.unit_ip,
      dst_ip:    cfg.dst_ip,
      unit_port: global_cfg.unit_udp_port,
      dst_port:  cfg.dst_port,
      session:   cfg.session
    };

  // TEMPLATE AREAS
  // Every APPLY builds a new template in a free area of the header RAM and then switches the
  // port to it, the limits and the sequence restart with it. Frames keep the area they opened
  // with until the transmit side has read them. At most 32 frames are queued, so at most 33
  // areas are held by frames and the current template, and with 35 areas one is free at every
  // build start even while a retired area waits the few cycles of the queue head.
  logic [AREAS-1:0]      area_busy;
  logic [AREAS-1:0]      area_clear;
  logic [5:0]            free_index;
  logic [AREAS-1:0]      free_select;           // free_index as one bit per area
  logic                  free_valid;
  logic [5:0]            build_index;
  logic [5:0]            build_area;            // header RAM row of the area being built
  logic [5:0]            template_index;
  logic                  template_valid;
  logic                  template_used;         // a frame has opened with the current template
  logic                  switch_after;          // the cycle after switch_frame
  logic [5:0]            previous_index;        // area used before the switch
  logic                  previous_valid;
  logic                  end_pending;
  logic [5:0]            end_index;

  // The lowest free area is found in two registered steps, over seven groups of five. The
  // result is two cycles old, which is safe because builds start at least 17 cycles apart and
  // an area becomes busy only when a build takes it.
  localparam int GROUPS = 7;

  logic [GROUPS-1:0]      group_free;
  logic [GROUPS-1:0][5:0] group_first;          // lowest free area of the group

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group_free  <= '1;
      group_first <= '0;
      free_valid  <= 1'b1;
      free_index  <= '0;
      free_select <= AREAS'(1);
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_free[group]  <= 1'b0;
        group_first[group] <= 6'(5 * group);
        for (int member = 4; member >= 0; member--)
          if (!area_busy[5 * group + member]) begin
            group_free[group]  <= 1'b1;
            group_first[group] <= 6'(5 * group + member);
          end
      end

      free_valid  <= group_free != '0;
      free_index  <= '0;
      free_select <= '0;
      for (int group = GROUPS - 1; group >= 0; group--)
        if (group_free[group]) begin
          free_index  <= group_first[group];
          free_select <= '0;
          for (int member = 0; member < 5; member++)
            if (group_first[group] == 6'(5 * group + member)) free_select[5 * group + member] <= 1'b1;
        end
    end

  // TEMPLATE BUILDER
  // A build runs for 15 word writes in cycles that the frame closes leave free. An APPLY that
  // arrives during a build waits for the next one, so its boundary comes at most two builds
  // after the write.
  logic                build_active;
  logic                build_start;
  logic                build_repair;             // the build carries no APPLY
  logic                repair_waiting;           // a word of the current template failed
  logic                build_done;
  logic                build_restart;            // the build carries a sequence restart
  logic                apply_waiting;
  logic                restart_waiting;
  logic [3:0]          build_step;
  logic                build_at_end;
  logic                build_write;
  logic [31:0]         build_word;
  logic [479:0]        image;
  logic [19:0]         build_ip_sum;
  logic [19:0]         build_udp_sum;
  logic [15:0]         build_crc;
  logic                template_ready;
  logic [5:0]          template_area;            // header RAM row of the area used by frames opened now
  logic [19:0]         template_ip_sum;
  logic [19:0]         template_udp_sum;
  logic [15:0]         template_crc;             // advanced over eight zero bytes
  logic                switch_frame;             // frames opened from the next cycle take the new template
  /* verilator lint_off UNUSEDSIGNAL */
  logic                apply_boundary;           // first cycle of the new settings, watched by the testbench
  /* verilator lint_on UNUSEDSIGNAL */
  logic                header_port_busy;
  logic                settle_hold;              // a mask flip waits for a type table write

  assign image = {
    snapshot.dst_mac, snapshot.unit_mac, 16'h0800, 8'h45, 8'h00,
    16'h0000, 16'h0000, 16'h4000, snapshot.ttl, 8'h11, 16'h0000,
    snapshot.unit_ip, snapshot.dst_ip, snapshot.unit_port, snapshot.dst_port,
    16'h0000, 16'h0000, snapshot.session, 96'h0, 16'h0
  };

  // Every build takes the applied settings, which are those of the current template unless an
  // APPLY has reached the port. A repair that finds an APPLY waiting is therefore that APPLY's
  // build, with its restart. An APPLY that arrives during a repair waits for the next build.
  assign build_start = !build_active && !switch_frame && free_valid &&
                       (apply_seen || apply_waiting || !template_ready || repair_waiting);
  assign build_done  = build_active && build_at_end && (!types_hold || !settle_hold);

  // SETTLE HOLD
  // A switch that flips the mask copy waits until no message looked up before a type table write
  // that could change the port's bit can still meet the new copy. Such writes are those whose
  // flag the port sees up to two cycles after an APPLY reaches it, the flag of a write in the
  // cycle after the APPLY write being that late. The count is loaded while the flag is seen in
  // that window and cleared when the flag drops, since every write is then old enough, and the
  // drop itself ends the hold a cycle before the count sees it. Writes seen while an APPLY waits
  // are refused for this port by the host registers and do not load the count, so a held switch
  // comes at most 114 cycles after the APPLY reaches the port. The first build after a core
  // reset does not wait, because the port takes no message before it ends.
  logic [6:0] settle_left;
  logic [1:0] arrival_after;                    // an APPLY reached the port one and two cycles ago
  logic       settle_closed;                    // an APPLY waits, and its window has passed

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      settle_left   <= '0;
      arrival_after <= '0;
      settle_closed <= 1'b0;
      settle_hold   <= 1'b0;
    end else begin
      arrival_after <= {arrival_after[0], apply_seen};

      if (switch_frame && !apply_waiting) settle_closed <= 1'b0;
      else if (arrival_after[1])          settle_closed <= 1'b1;

      if (!types_hold)         settle_left <= '0;
      else if (!settle_closed) settle_left <= 7'(SETTLE_CYCLES);
      else if (settle_left != '0) settle_left <= settle_left - 7'd1;

      settle_hold <= template_ready && limits_next.mask_copy != limits.mask_copy &&
                     types_hold && (!settle_closed || settle_left > 7'd1);
    end

  // The word for the next write is fetched in every cycle, so a build writes in each free cycle.
  // Both candidates are selected from registered steps, to keep the adder off the word mux.
  logic                build_fetched;
  logic [3:0]          build_ahead;              // build_step plus one
  logic [15:0][31:0]   image_words;

  always_comb begin
    image_words = '0;
    for (int word = 0; word < TEMPLATE_WORDS; word++)
      image_words[word] = image[479 - 32*word -: 32];
  end

  assign build_write = build_active && build_fetched && !header_port_busy && build_step < 4'(TEMPLATE_WORDS);

  // build_step at its end, registered so that the switch enables see one LUT after the flops
  always_ff @(posedge clk or posedge rst)
    if (rst)              build_at_end <= 1'b0;
    else if (build_start) build_at_end <= 1'b0;
    else if (build_write) build_at_end <= build_ahead == 4'(TEMPLATE_WORDS);

  always_ff @(posedge clk)
    build_word <= build_write ? image_words[build_ahead] : image_words[build_step];

  // The template sums take each word a cycle after its write, to keep the write decision off
  // their adders. The last word is summed in the cycle of build_done, before the switch reads them.
  logic        written;
  logic [3:0]  written_step;
  logic [31:0] written_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) written <= 1'b0;
    else     written <= build_write;

  always_ff @(posedge clk) begin
    written_step <= build_step;
    written_word <= build_word;
  end

  always_ff @(posedge clk) begin
    if (build_start) limits_next <= limits_in;

    // Until the first template the limits follow the applied registers, but not during a
    // build, so that an APPLY that arrives during the first build waits for its own boundary.
    if (build_done)                           limits <= limits_next;
    else if (!template_ready && !build_active) limits <= limits_in;
  end

  // link_down is registered from the next values of link_seen and limits.enable, so the
  // take flags, the close and the heartbeat hold read it straight from a flip-flop.
  logic link_down_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) link_down_q <= 1'b1;
    else     link_down_q <= !link_up || !(build_done ? limits_next.enable :
                                         (!template_ready && !build_active) ? limits_in.enable : limits.enable);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      build_active     <= 1'b0;
      build_fetched    <= 1'b0;
      build_step       <= '0;
      build_ahead      <= 4'd1;
      build_index      <= '0;
      build_area       <= '0;
      build_restart    <= 1'b0;
      build_repair     <= 1'b0;
      apply_waiting    <= 1'b0;
      restart_waiting  <= 1'b0;
      snapshot         <= '0;
      build_ip_sum     <= '0;
      build_udp_sum    <= '0;
      build_crc        <= '1;
      template_ready   <= 1'b0;
      template_area    <= '0;
      template_index   <= '0;
      template_valid   <= 1'b0;
      template_used    <= 1'b0;
      template_ip_sum  <= '0;
      template_udp_sum <= '0;
      template_crc     <= '0;
      switch_frame     <= 1'b0;
      switch_after     <= 1'b0;
      apply_boundary   <= 1'b0;
      previous_index   <= '0;
      previous_valid   <= 1'b0;
      end_pending      <= 1'b0;
      end_index        <= '0;
    end else begin
      build_fetched  <= build_active && !build_done;
      switch_frame   <= build_done;
      switch_after   <= switch_frame;
      apply_boundary <= switch_frame;

      // requests
      if (build_start) begin
        apply_waiting   <= 1'b0;
        restart_waiting <= 1'b0;
        build_restart   <= restart_waiting || restart_seen;
      end else begin
        if (apply_seen)   apply_waiting   <= 1'b1;
        if (restart_seen) restart_waiting <= 1'b1;
      end

      // build
      if (build_start) begin
        build_active           <= 1'b1;
        build_step             <= '0;
        build_ahead            <= 4'd1;
        build_index            <= free_index;
        build_area             <= 6'(free_index + 6'(AREA_BASE));
        build_repair           <= !(apply_seen || apply_waiting || !template_ready);
        build_ip_sum           <= '0;
        build_udp_sum          <= 20'h00011;
      end

      // preset between builds, to keep the build start out of the CRC terms
      if (!build_active) build_crc <= '1;

      if (build_start) snapshot <= settings;

      if (build_write) begin
        build_step  <= build_ahead;
        build_ahead <= build_ahead + 4'd1;
      end

      // IPv4 header words are at byte offsets 14 to 32, the UDP sum covers 26 to 45
      if (written) begin
        build_ip_sum <= build_ip_sum
                      + ((written_step >= 4'd4 && written_step <= 4'd8) ? 20'(written_word[31:16]) : 20'd0)
                      + ((written_step >= 4'd3 && written_step <= 4'd7) ? 20'(written_word[15:0])  : 20'd0);
        build_udp_sum <= build_udp_sum
                      + ((written_step >= 4'd7 && written_step <= 4'd11) ? 20'(written_word[31:16]) : 20'd0)
                      + ((written_step >= 4'd6 && written_step <= 4'd10) ? 20'(written_word[15:0])  : 20'd0);
        if (written_step == 4'd10) build_crc <= crc16_word(build_crc, {written_word[15:0], 16'h0}, 3'd2);
        if (written_step == 4'd11) build_crc <= crc16_word(build_crc, {written_word[31:16], 16'h0}, 3'd2);
      end

      if (build_done) begin
        build_active   <= 1'b0;
        template_ready <= 1'b1;
      end

      // switch
      // A frame opened in the switch cycle still takes the old template. The old area's frames
      // are known from the registered open flags a cycle later, and slot_alloc counts the last
      // of them a cycle after that, when the area's end is taken. An area that no frame took is
      // free at once.
      if (switch_frame) begin
        template_area    <= build_area;
        template_index   <= build_index;
        template_valid   <= 1'b1;
        template_ip_sum  <= build_ip_sum;
        template_udp_sum <= build_udp_sum;
        for (int row = 0; row < 16; row++) template_crc[row] <= ^(build_crc & ADVANCE_CRC[row]);
        previous_index   <= template_index;
        previous_valid   <= template_valid;
      end

      end_pending <= 1'b0;
      if (switch_after && previous_valid) begin
        if (template_used || opened) begin
          end_pending <= 1'b1;
          end_index   <= previous_index;
        end
      end

      if (switch_after || flush) template_used <= 1'b0;
      else if (opened)           template_used <= 1'b1;
    end

  // AREA QUEUE
  // An area that frames opened with joins the queue in switch order, with slot_alloc after
  // its last frame. Frames are read in order, so only the head is compared, and its area is
  // free once slot_read has reached that end. A flush frees every area queued until then, one
  // every other cycle.
  localparam int QUEUE_WORDS = 64;              // the 6-bit pointers wrap by themselves

  typedef struct packed {
    logic [5:0] area;
    logic [5:0] last;                           // slot_alloc after the area's last frame
  } queue_entry_t;

  queue_entry_t area_queue [QUEUE_WORDS];       // LUT RAM
  queue_entry_t queue_head;
  logic [5:0]   queue_write;
  logic [5:0]   queue_write_next;
  logic [5:0]   queue_read;
  logic [5:0]   queue_flushed;                  // entries before it are freed without a compare
  logic [5:0]   head_area;
  logic         head_reached;                   // the head is free, one cycle old
  logic         retire;

  assign queue_head       = area_queue[queue_read];
  assign queue_write_next = queue_write + 6'(end_pending);
  assign retire           = head_reached;

  always_ff @(posedge clk)
    if (end_pending) area_queue[queue_write] <= '{area: end_index, last: slot_alloc};

  // At most 32 frames are queued, so a distance below 32 means the end has been reached. The
  // flag skips the cycle after a retire, whose head is already the next entry.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write   <= '0;
      queue_read    <= '0;
      queue_flushed <= '0;
      head_area     <= '0;
      head_reached  <= 1'b0;
    end else begin
      queue_write <= queue_write_next;
      if (retire) queue_read <= queue_read + 6'd1;

      if (flush)                            queue_flushed <= queue_write_next;
      else if (queue_flushed == queue_read) queue_flushed <= queue_read + 6'(retire);

      head_area    <= queue_head.area;
      head_reached <= !retire && queue_read != queue_write &&
                      (queue_read != queue_flushed || 6'(slot_read - queue_head.last) < 6'd32);
    end

  // An area is taken by the build start and freed by the switch or by the queue head, never
  // both in one cycle, since a free area is neither the previous one nor queued. The start
  // enters in the last LUT, because its inputs are spread over the port.
  always_comb
    for (int area = 0; area < AREAS; area++)
      area_clear[area] = (retire && head_area == 6'(area)) ||
                         (switch_after && previous_valid && !(template_used || opened) &&
                          previous_index == 6'(area));

  always_ff @(posedge clk or posedge rst)
    if (rst) area_busy <= '0;
    else     area_busy <= (area_busy & ~area_clear) | ({AREAS{build_start}} & free_select);

  // TEMPLATE WORD AND HEADER SLOT FAULTS
  // The transmit side checks the slot and template words of each header it sends and hands
  // over the failing ones with a toggle and a held word. Headers end at least 84 transmit cycles
  // apart, so the held words are stable long before the synchronized toggle takes them, and the
  // 15 reports are out well before the next header. A TX reset clears a toggle together with
  // raising the flush request, and either can be seen a cycle before the other, so a toggle
  // change is taken only when no flush is seen in its cycle or the next. A failing slot raises
  // its flush request six transmit cycles after its toggle for that reason. The crossing
  // registers are kept so that their names reach the routed netlist.
  (* keep *) logic        template_fault_toggle;
  (* keep *) logic [14:0] template_fault_words; // in tx_clk, held from the toggle
  (* keep *) logic [5:0]  template_fault_area;  // in tx_clk, held from the toggle
  (* keep *) logic        slot_fault_toggle;
  (* keep *) logic [4:0]  slot_fault_slot;      // in tx_clk, held from the toggle
  logic        fault_toggle_seen;
  logic        fault_toggle_last;
  logic        fault_change;                    // the toggle changed in the last cycle, no flush
  logic        fault_taken;                     // the words were taken in the last cycle
  (* keep *) logic [14:0] fault_rows;           // words still to report
  (* keep *) logic [5:0]  fault_area;
  logic [3:0]  fault_lowest;

  mdf_sync #(.WIDTH(1)) template_fault_sync (
    .clk, .rst, .d(template_fault_toggle), .q(fault_toggle_seen)
  );

  always_comb begin
    fault_lowest = '0;
    for (int word = TEMPLATE_WORDS - 1; word >= 0; word--)
      if (fault_rows[word]) fault_lowest = 4'(word);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fault_toggle_last <= 1'b0;
      fault_change      <= 1'b0;
      fault_taken       <= 1'b0;
      fault_rows        <= '0;
      fault_area        <= '0;
      template_report   <= '0;
      repair_waiting    <= 1'b0;
    end else begin
      fault_toggle_last <= fault_toggle_seen;
      fault_change      <= fault_toggle_seen != fault_toggle_last && !flush;
      fault_taken       <= fault_change && !flush;

      if (fault_change && !flush) begin
        fault_rows <= template_fault_words;
        fault_area <= template_fault_area;
      end else begin
        fault_rows <= fault_rows & (fault_rows - 15'd1);
      end

      template_report <= '{valid:   fault_rows != '0,
                           memory:  INTEG_TEMPLATE,
                           scrub:   1'b0,
                           address: {4'd0, fault_area, fault_lowest}};

      // Only a fault of the current template asks for a repair. A switch replaces that
      // template, whatever build made it, so it ends the request.
      if (switch_frame)
        repair_waiting <= 1'b0;
      else if (fault_taken && fault_rows != '0 && template_valid && fault_area == template_area)
        repair_waiting <= 1'b1;
    end

  // slot faults, reported with the header RAM row of the slot's word 3
  logic              slot_toggle_seen;
  logic              slot_toggle_last;
  logic              slot_change;
  logic              slot_taken;
  (* keep *) logic [4:0] fault_slot;

  mdf_sync #(.WIDTH(1)) slot_fault_sync (
    .clk, .rst, .d(slot_fault_toggle), .q(slot_toggle_seen)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_toggle_last <= 1'b0;
      slot_change      <= 1'b0;
      slot_taken       <= 1'b0;
      fault_slot       <= '0;
      slot_report      <= '0;
    end else begin
      slot_toggle_last <= slot_toggle_seen;
      slot_change      <= slot_toggle_seen != slot_toggle_last && !flush;
      slot_taken       <= slot_change && !flush;
      if (slot_change && !flush) fault_slot <= slot_fault_slot;

      slot_report <= '{valid:   slot_taken,
                       memory:  SLOT_MEMORY,
                       scrub:   1'b0,
                       address: {4'd0, 3'b000, fault_slot, 2'd3}};
    end

`ifndef SYNTHESIS
  // TEMPLATE AREA CHECKS
  logic checks_on;

  always_ff @(posedge clk or posedge rst)
    if (rst) checks_on <= 1'b0;
    else     checks_on <= 1'b1;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checks_on && build_active && build_at_end != (build_step == 4'(TEMPLATE_WORDS))) $error("build_at_end does not match build_step");
`endif

  always_ff @(posedge clk) begin
    if (checks_on && !build_active && !switch_frame && !free_valid &&
        (apply_seen || apply_waiting || !template_ready || repair_waiting))
      $error("a template build is due and no area is free");
    if (template_valid && !area_busy[template_index])
      $error("the current template area %0d is marked free", template_index);
    if (build_active && !area_busy[build_index])
      $error("the template area %0d being built is marked free", build_index);
  end
`endif

  // FRAME STATE
  logic        message_active;                  // beats of a taken message follow
  logic        frame_open;
  logic [63:0] frame_seq;
  logic [7:0]  frame_count;
  logic [10:0] frame_length;
  logic [11:0] frame_room;                      // MAX_PAYLOAD less frame_length
  logic [7:0]  frame_max_messages;
  logic        close_at_eop;
  logic        close_pending;                   // completed at a first beat and not yet closed
  logic [4:0]  frame_slot;
  logic [5:0]  frame_area;
  logic [19:0] frame_ip_sum;
  logic [20:0] frame_udp_sum;                   // template sum and the first sequence number
  logic [21:0] frame_payload_sum;               // message sums, swapped at odd offsets
  logic [15:0] frame_crc;
  logic        restart_pending;
  logic        boundary_close;                  // an APPLY boundary closes the open frame
  logic [63:0] next_seq_after;                  // next_seq plus one
  logic        numbered;                        // a message took next_seq in the last cycle
  logic        numbered_from;                   // and restarted the count at 1

  // FIRST NUMBER TERMS
  // The CRC and sum of next_seq are registered ahead of use and added in when a frame opens,
  // so the template CRC is kept advanced over the eight bytes of the number. next_seq settles
  // two cycles after a first beat, well before the next one.
  localparam logic [15:0] RESTART_CRC = crc16_word(crc16_word(16'h0, 32'h0, 3'd4), 32'h1, 3'd4);

  logic [15:0] seq_crc;                         // CRC of next_seq from a zero register
  logic [17:0] seq_sum;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) seq_crc[row] <= ^(next_seq & NUMBER_CRC[row]);
    seq_sum <= 18'(next_seq[63:48]) + 18'(next_seq[47:32]) + 18'(next_seq[31:16]) + 18'(next_seq[15:0]);
  end

  // MESSAGE DECISION AT SOP
  // The length comparisons are made as the first beat moves from the landing register into
  // the input register. The frame state they use changes only at a first beat, and two first
  // beats are at least six cycles apart. The settings a new frame latches are registered in
  // the same cycle.
  // Everything that does not depend on whether the message opens a frame is folded into
  // two registered take flags, so the decision at the first beat is two LUT levels deep.
  logic        take_if_opened;
  logic        take_if_joined;
  logic [7:0]  open_max_messages;
  logic [23:0] open_flush_timeout;
  logic        open_timeout_one;                // open_flush_timeout is 1
  logic        fits;
  // Copies of the take flags and of fits decide for the frame registers alone. The decision
  // also feeds the ring write, and with one copy the placer put its LUTs between the two, far
  // from both. The copies carry "stage" so that synthesis keeps them apart.
  logic        fits_stage;
  logic        take_if_opened_stage;
  logic        take_if_joined_stage;
  logic        ring_short;
  logic        link_down;
  logic        refused_down;                    // link_down as the take flags saw it
  logic        completes_if_joined;
  logic        completes_if_opened;
  logic [7:0]  next_count;
  logic [10:0] next_length;
  logic [11:0] room_if_joined;
  logic [11:0] room_if_opened;
  logic [21:0] sum_if_joined;
  logic [15:0] sum_if_opened;
  logic        flush_one;                       // one cycle of the flush timeout left

  logic ends_next;

  assign link_down = link_down_q;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checks_on && link_down != (!link_seen || !limits.enable)) $error("link_down differs from its terms");
`endif
  assign ends_next = link_down || 14'(bus_stage.length) > ring_free || 12'(bus_stage.length) > frame_room ||
                     bus_stage.table_drop[limits.mask_copy];

  // first beat that ends the open frame
  always_ff @(posedge clk or posedge rst)
    if (rst) sop_ends <= 1'b0;
    else     sop_ends <= arrives && ends_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take_if_opened       <= 1'b0;
      take_if_joined       <= 1'b0;
      take_if_opened_stage <= 1'b0;
      take_if_joined_stage <= 1'b0;
    end else begin
      automatic logic too_long = 14'(bus_stage.length) > ring_free;
      take_if_opened       <= usable && !link_down && !too_long && !slots_full_take && template_ready;
      take_if_joined       <= usable && !link_down && !too_long;
      take_if_opened_stage <= usable && !link_down && !too_long && !slots_full_take && template_ready;
      take_if_joined_stage <= usable && !link_down && !too_long;
    end

  always_ff @(posedge clk) begin
    open_max_messages  <= limits.max_messages;
    open_flush_timeout <= limits.flush_timeout;
    open_timeout_one   <= limits.flush_timeout == 24'd1;

    fits            <= 12'(bus_stage.length) <= frame_room;
    fits_stage      <= 12'(bus_stage.length) <= frame_room;
    ring_short      <= 14'(bus_stage.length) > ring_free;
    refused_down    <= link_down;

    // A message longer than MAX_PAYLOAD still goes out alone in its own frame.
    completes_if_joined <= 12'(bus_stage.length) + 12'(MIN_ROOM) > frame_room ||
                           (frame_max_messages != 8'd0 && frame_count + 8'd1 == frame_max_messages);
    // Below 24 bytes the limit acts as 24, so every message completes its frame, and above
    // 1456 it acts as 1456, which no single message reaches.
    completes_if_opened <= limits.payload_small || limits.max_messages == 8'd1 ||
                           (!limits.payload_large && 12'(bus_stage.length) + 12'(MIN_ROOM) > 12'(limits.max_payload));

    next_count      <= frame_count + 8'd1;
    next_length     <= frame_length + 11'(bus_stage.length);
    room_if_joined  <= frame_room - 12'(bus_stage.length);
    room_if_opened  <= (limits.payload_large ? 12'(MAX_PAYLOAD) : 12'(limits.max_payload)) - 12'(bus_stage.length);

    // a message at an odd payload offset adds its bytes to the other half of each checksum word
    sum_if_joined <= frame_payload_sum +
                     22'(frame_length[0] ? {bus_stage.csum[7:0], bus_stage.csum[15:8]} : bus_stage.csum);
    sum_if_opened <= bus_stage.csum;
  end

  logic        timeout;
  logic        opens;
  logic        down;
  logic        drop;
  logic        take;
  logic        restart_now;
  logic        will_close;
  logic [63:0] message_seq;

  // an APPLY boundary closes the open frame as its flush timeout would
  assign timeout = frame_open && (flush_one || boundary_close);

  assign opens = !frame_open || !fits || flush_one || boundary_close;

  assign take_opens = !flush && opens && take_if_opened;
  assign take       = !flush && (opens ? take_if_opened : take_if_joined);
  assign drop       = sop && !take;
  assign down       = flush || refused_down;

  logic opens_frame;
  logic take_frame;

  assign opens_frame = !frame_open || !fits_stage || flush_one || boundary_close;
  assign take_frame  = !flush && (opens_frame ? take_if_opened_stage : take_if_joined_stage);

  assign will_close  = opens_frame ? completes_if_opened : completes_if_joined;
  // After a restart the first message for the port takes number 1 whether it is taken or
  // dropped, so a drop still leaves a visible gap.
  assign restart_now = sop && restart_pending;
  assign message_seq = restart_pending ? 64'd1 : next_seq;  // used only by a message that opens a frame

  // BEAT
  logic        beat_taken;
  logic        last_beat;
  logic [2:0]  beat_bytes;

  // The beats of a message are contiguous and at least six, so no first beat arrives while
  // message_active is set, and the last beat never comes with the take decision.
  assign beat_taken = beat_valid && (take || message_active);
  assign last_beat  = message_active && beat_end;
  assign beat_bytes = (beat.eop && beat.tail != 2'd0) ? {1'b0, beat.tail} : 3'd4;

  // CLOSE EVENTS
  // A completed frame is closed from close_pending while its last message is still being
  // written. The transmit side sends 528 ns of preamble and header before the first payload
  // byte and then reads a byte per 8 ns against four bytes per 10 ns written, so it never
  // overtakes the write. The close waits while an earlier close holds the first three stages
  // of the close pipeline, which happens only when the port is busy with that earlier frame.
  logic [4:1] close_valid;
  logic       close_free;
  logic       close_now;

  // close_free is close_valid[3:1] == 0 kept in its own flop
  always_ff @(posedge clk or posedge rst)
    if (rst)        close_free <= 1'b1;
    else if (flush) close_free <= 1'b1;
    else            close_free <= close_valid[2:1] == '0 && !(close_now || heartbeat_start);

  // The close is a flat sum of terms, which is short because close_pending and frame_open
  // are never set together and no first beat arrives while message_active is set. A drop
  // closes the open frame too, and a slot shortage matters only when the message opens a
  // frame, which closes the open one anyway, so the close at a first beat needs neither.
  // The terms are kept as nets of at most six inputs, because the mapper otherwise chains the
  // close through two-input LUTs five levels deep. A due close waits only for the last beat of
  // a message being written, so it needs sop, message_active and beat_end alone.
  logic due;                                    // flush timeout or restart, frame_open aside
  (* keep *) logic close_completed;             // completed frame, pipeline free
  (* keep *) logic close_beat;                  // open frame ended by this beat
  (* keep *) logic close_due;                   // open frame ended by the timeout or a restart

  assign due             = flush_one || boundary_close;
  assign close_completed = close_pending && close_free;
  assign close_beat      = frame_open && (sop_ends || (last_beat && close_at_eop));
  assign close_due       = frame_open && due && (sop || !message_active || beat_end);
  assign close_now       = !flush && (close_completed || close_beat || close_due);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (take_frame != take || (take && opens_frame != opens)) $error("frame copy of the take decision differs");
    if (frame_open && close_pending)              $error("frame_open and close_pending set together");
    if (checks_on && close_free != (close_valid[3:1] == '0)) $error("close_free does not match close_valid");
    if (checks_on && slots_full != slots_full_take) $error("slots_full copies differ");
    if (beat_valid && beat.sop && message_active) $error("first beat while a message is being written");
  end
`endif

  // FRAME UPDATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      message_active     <= 1'b0;
      frame_open         <= 1'b0;
      close_pending      <= 1'b0;
      frame_seq          <= '0;
      frame_count        <= '0;
      frame_length       <= '0;
      frame_room         <= '0;
      frame_max_messages <= '0;
      frame_slot         <= '0;
      frame_area         <= '0;
      frame_ip_sum       <= '0;
      frame_udp_sum      <= '0;
      frame_payload_sum  <= '0;
      frame_crc          <= '0;
      close_at_eop       <= 1'b0;
      restart_pending    <= 1'b0;
      boundary_close      <= 1'b0;
      next_seq           <= 64'd1;
      next_seq_after     <= 64'd2;
      numbered           <= 1'b0;
      numbered_from      <= 1'b0;
    end else begin
      if (switch_frame && build_restart) restart_pending <= 1'b1;
      else if (restart_now)              restart_pending <= 1'b0;

      if (switch_frame)           boundary_close <= 1'b1;
      else if (close_now || take_frame) boundary_close <= 1'b0;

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

      if (last_beat)  message_active <= 1'b0;

      if (close_now) begin
        frame_open    <= 1'b0;
        close_pending <= 1'b0;
        close_at_eop  <= 1'b0;
      end else if (timeout && message_active) begin
        close_at_eop <= 1'b1;
      end

      if (take_frame) begin
        message_active <= 1'b1;
        frame_open     <= !will_close;
        close_pending  <= will_close;
        frame_room     <= opens_frame ? room_if_opened : room_if_joined;
        if (opens_frame) begin
          frame_seq          <= message_seq;
          frame_count        <= 8'd1;
          frame_length       <= 11'(beat.length);
          frame_max_messages <= open_max_messages;
          frame_slot         <= slot_alloc[4:0];
          frame_area         <= template_area;
          frame_ip_sum       <= template_ip_sum;
          frame_udp_sum      <= 21'(template_udp_sum) + 21'(restart_pending ? 18'd1 : seq_sum);
          frame_payload_sum  <= 22'(sum_if_opened);
          frame_crc          <= template_crc ^ (restart_pending ? RESTART_CRC : seq_crc);
        end else begin
          frame_count       <= next_count;
          frame_length      <= next_length;
          frame_payload_sum <= sum_if_joined;
        end
      end

      if (flush) begin
        message_active <= 1'b0;
        frame_open     <= 1'b0;
        close_pending  <= 1'b0;
        close_at_eop   <= 1'b0;
      end
    end

  // FLUSH TIMEOUT
  // The count is loaded a cycle after the open and one lower, to keep the open decision off
  // the 24 count bits and their carry chain. flush_left is stale in the cycle after an open,
  // and flush_one then comes from reload_one.
  logic [23:0] flush_left;
  logic        flush_opened;                    // a frame opened in the last cycle
  logic [23:0] flush_reload;                    // its timeout less one, 0 for none
  logic        reload_one;                      // flush_reload is 1
  logic        flush_two;                       // flush_left is 2

  always_ff @(posedge clk) begin
    flush_reload <= open_flush_timeout - 24'(open_flush_timeout != 24'd0);
    reload_one   <= open_flush_timeout == 24'd2;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush_opened <= 1'b0;
      flush_left   <= '0;
      flush_two    <= 1'b0;
      flush_one    <= 1'b0;
    end else begin
      flush_opened <= take_frame && opens_frame;

      if (flush_opened) begin
        flush_left <= flush_reload;
        flush_two  <= flush_reload == 24'd2;
      end else begin
        if (flush_left != 24'd0) flush_left <= flush_left - 24'd1;
        flush_two <= flush_left == 24'd3;
      end

      if (take_frame && opens_frame) flush_one <= open_timeout_one;
      else if (flush_opened)         flush_one <= reload_one;
      else                           flush_one <= flush_two;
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

`ifndef SYNTHESIS
  // MESSAGE SUM CHECK
  // The UDP checksum trusts the sum that arrives with the first beat, so simulation sums
  // every taken message again from its beats and stops on a mismatch.
  logic [15:0] bus_sum;
  logic [31:0] beats_sum;

  always_ff @(posedge clk)
    if (beat_taken) begin
      automatic logic [31:0] word  = beat.data;
      automatic logic [31:0] total;
      automatic logic [15:0] expected = beat.sop ? sum_if_opened : bus_sum;
      for (int i = 0; i < 4; i++)
        if (3'(i) >= beat_bytes) word[31 - 8*i -: 8] = 8'h00;
      total = (beat.sop ? 32'd0 : beats_sum) + 32'(word[31:16]) + 32'(word[15:0]);
      beats_sum <= total;
      bus_sum   <= expected;
      if (beat.eop) begin
        while (total[31:16] != 16'd0) total = 32'(total[15:0]) + 32'(total[31:16]);
        if (total[15:0] != expected)
          $error("message sum 0x%04h on the bus, 0x%04h from its beats", expected, total[15:0]);
      end
    end
`endif

  // QUEUE COUNTERS
  // The ring reservation and the slot count move a cycle after the first beat, to keep the
  // drop decision off their adders. Both are next read for the following first beat.
  logic [7:0] took_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      took   <= 1'b0;
      opened <= 1'b0;
    end else begin
      took   <= take;
      opened <= take_opens || heartbeat_start;
    end

  always_ff @(posedge clk)
    took_length <= beat.length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_write    <= '0;
      ring_reserved <= '0;
      slot_alloc    <= '0;
    end else if (flush) begin
      ring_write    <= '0;
      ring_reserved <= '0;
      slot_alloc    <= '0;
    end else begin
      if (beat_taken) ring_write    <= ring_write + 14'(beat_bytes);
      if (took)       ring_reserved <= ring_reserved + 14'(took_length);
      if (opened)     slot_alloc    <= slot_alloc + 6'd1;
    end

  // HEARTBEAT
  // The prescaler of 100 and the microsecond count run two cycles ahead of the cycles since the
  // last reference event, one for the registered compare and one for the arming of the start,
  // so the start comes exactly 100 x HEARTBEAT cycles on.
  logic        blocked;
  logic        blocked_before;
  logic        heartbeat_hold;
  logic [6:0]  heartbeat_cycles;
  logic [23:0] heartbeat_micro;
  logic        heartbeat_due;
  logic        frame_idle;                      // no frame open or completed
  logic        transmit_busy;                   // a closed frame or heartbeat not yet sent

  // The frame state is copied here, so that frame_open and close_pending on the first-beat
  // decision do not also drive the close field selection.
  always_ff @(posedge clk or posedge rst)
    if (rst) frame_idle <= 1'b1;
    else     frame_idle <= flush || (!take && (close_now || frame_idle));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checks_on && frame_idle != (!frame_open && !close_pending)) $error("frame_idle does not match the frame state");
`endif

  assign blocked = link_down || flush;

  // Every close has an open or completed frame, which already holds the count. From the cycle
  // after the close the frame holds it through close stage 1 and then through transmit_busy.
  assign heartbeat_hold = switch_frame || !template_ready || blocked || blocked_before || !frame_idle ||
                          close_valid[1] || transmit_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      blocked_before   <= 1'b1;
      heartbeat_cycles <= 7'd3;
      heartbeat_micro  <= '0;
      heartbeat_due    <= 1'b0;
    end else begin
      blocked_before <= blocked;

      // a due heartbeat holds the count, so the start needs no path to its enables
      if (heartbeat_hold || heartbeat_due) begin
        heartbeat_cycles <= 7'd3;
        heartbeat_micro  <= '0;
      end else begin
        heartbeat_cycles <= (heartbeat_cycles == 7'd99) ? 7'd0 : heartbeat_cycles + 7'd1;
        if (heartbeat_cycles == 7'd99) heartbeat_micro <= heartbeat_micro + 24'd1;
      end

      if (heartbeat_hold || heartbeat_start)
        heartbeat_due <= 1'b0;
      else if (limits.heartbeat != 24'd0 && heartbeat_micro >= limits.heartbeat)
        heartbeat_due <= 1'b1;
    end

  // path to the port
  // A first beat for the port holds the heartbeat from the landing register until three cycles
  // after the input register, when its number terms have settled, so that a heartbeat after a
  // message dropped with no open frame carries the next number.
  logic [3:0] port_traffic;                     // landing, input and two cycles after, one more by the arming

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_traffic    <= '0;
    end else begin
      port_traffic    <= {port_traffic[2:0], bcast.valid && bcast.sop && bitmap_bit};
    end

  // start
  // No close can meet the start, because every close needs an open or completed frame. The slow
  // terms are armed a cycle ahead, to keep the start two LUT levels deep in front of slots_full
  // and the close pipeline. An armed port has no take in the arming cycle, since port_traffic
  // then shows no message from the landing register on, so frame_idle and the due flag still
  // hold when the start is taken. The terms that can change in one cycle are taken again.
  logic heartbeat_armed;

  always_ff @(posedge clk or posedge rst)
    if (rst) heartbeat_armed <= 1'b0;
    else     heartbeat_armed <= heartbeat_due && !heartbeat_hold && !heartbeat_start && path_clear &&
                                port_traffic[3:0] == '0;

  assign start_ready     = heartbeat_armed && !blocked && close_free && !port_traffic[0];
  assign heartbeat_start = start_ready && !slots_full;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (checks_on && heartbeat_start && !(heartbeat_due && frame_idle)) $error("heartbeat started without a due count or with a frame");
`endif

  // first number terms of a frame that opens now, one cycle old
  logic [15:0] heartbeat_crc;
  logic [20:0] heartbeat_udp_sum;

  always_ff @(posedge clk) begin
    heartbeat_crc     <= template_crc ^ (restart_pending ? RESTART_CRC : seq_crc);
    heartbeat_udp_sum <= 21'(template_udp_sum) + 21'(restart_pending ? 18'd1 : seq_sum);
  end

  // FRAME CLOSE PIPELINE
  // A closed frame leaves its fields in four 36-bit words of its header slot and is queued
  // after the last. The close fields follow the frame fields in every cycle that the first
  // three stages are empty, which includes every cycle with a close, and stay put while the
  // stages work from them. Their enable therefore never waits for the close decision.
  logic [4:0]  close_slot;
  logic [5:0]  close_area;
  logic [63:0] close_seq;
  logic [7:0]  close_count;
  logic [10:0] close_length;
  logic [22:0] close_udp_sum;                   // frame and payload sums
  logic [19:0] close_ip_sum;
  logic [15:0] close_crc;

  always_ff @(posedge clk or posedge rst)
    if (rst)        close_valid <= '0;
    else if (flush) close_valid <= '0;
    else            close_valid <= {close_valid[3:1], close_now || heartbeat_start};

  // With no frame open or completed the only close is a heartbeat, which takes the fields of
  // a frame opening now and no message.
  always_ff @(posedge clk)
    if (close_free) begin
      close_slot    <= frame_idle ? slot_alloc[4:0] : frame_slot;
      close_area    <= frame_idle ? template_area : frame_area;
      close_seq     <= frame_idle ? message_seq : frame_seq;
      close_count   <= frame_idle ? 8'd0 : frame_count;
      close_length  <= frame_idle ? 11'd0 : frame_length;
      close_udp_sum <= 23'(frame_idle ? heartbeat_udp_sum : frame_udp_sum) +
                       23'(frame_idle ? 22'd0 : frame_payload_sum);
      close_ip_sum  <= frame_idle ? template_ip_sum : frame_ip_sum;
      close_crc     <= frame_idle ? heartbeat_crc : frame_crc;
    end

  // stage 1: CRC over the count, lengths
  logic [15:0] crc_full;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] header_crc;
  logic [15:0] total_length;
  logic [20:0] ip_total;
  logic [17:0] udp_fields;
  logic        length_parity;                   // slot word 3 bit 3
  logic        area_parity;                     // slot word 3 bit 2

  assign crc_full   = crc16_word(close_crc, {8'h00, close_count, 16'h0}, 3'd2);
  assign ip_length  = 16'(close_length) + 16'(IP_OVERHEAD);
  assign udp_length = 16'(close_length) + 16'(UDP_OVERHEAD);

  always_ff @(posedge clk) begin
    header_crc   <= crc_full;
    total_length <= ip_length;
    ip_total     <= 21'(close_ip_sum) + 21'(ip_length);
    udp_fields   <= {1'b0, udp_length, 1'b0} + 18'(close_count) + 18'(crc_full);
  end

  // stages 2 and 3: sums and folds
  logic [16:0] ip_fold;
  logic [15:0] ip_check;
  logic [23:0] udp_total;

  assign ip_fold = 17'(ip_total[15:0]) + 17'(ip_total[20:16]);

  always_ff @(posedge clk) begin
    ip_check  <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
    udp_total <= 24'(close_udp_sum) + 24'(udp_fields);
  end

  // The parities are taken from registers that hold still from stage 2 to the slot's last word.
  always_ff @(posedge clk) begin
    length_parity <= ^total_length;
    area_parity   <= ^close_area;
  end

  // UDP CHECKSUM FOLD
  // The fold and its end-around carry finish in stage 3, so stage 4 writes a register. The
  // +1 enters as a set low bit on both operands, which keeps synthesis from chaining a second
  // adder behind the first. The folded sum is 0xFFFF, and the checksum is sent as 0xFFFF,
  // exactly when the high byte is the complement of the low byte and the middle byte is 0xFF,
  // because the high part is at most 255. That test needs no adder.
  logic [16:0] udp_fold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] udp_fold_carry;                  // udp_fold plus one, bit 0 only carries it in
  /* verilator lint_on UNUSEDSIGNAL */
  logic        udp_zero;
  logic [15:0] udp_check;

  assign udp_fold       = 17'(udp_total[15:0]) + 17'(udp_total[23:16]);
  assign udp_fold_carry = {udp_total[15:0], 1'b1} + {8'd0, udp_total[23:16], 1'b1};
  assign udp_zero       = udp_total[15:8] == 8'hFF && udp_total[7:0] == ~udp_total[23:16];

  always_ff @(posedge clk)
    udp_check <= ~(udp_fold[16] ? udp_fold_carry[16:1] : udp_fold[15:0]) | {16{udp_zero}};

  // The last word reaches the RAM a cycle after stage 4, and the frame is queued with it.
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
      queue_now <= close_valid[4];
      if (queue_now) begin
        slot_write      <= slot_write + 6'd1;
        slot_write_gray <= slot_gray(slot_write + 6'd1);
      end
    end

  // TRANSMIT SIDE BUSY
  // A closed frame is held in the close stages, then in the queue until its header has been read,
  // and then by the sending level until its last byte. The transmit MAC raises sending at the first
  // preamble byte, 62 tx_clk cycles before its slot read pointer moves past the frame, so the
  // synchronized level and the pointer overlap and no cycle of the frame goes uncounted.
  always_ff @(posedge clk or posedge rst)
    if (rst) transmit_busy <= 1'b0;
    else     transmit_busy <= close_valid != '0 || queue_now || slot_write_gray != slot_read_seen || sending_seen;

  // HEADER RAM WRITE PORT
  logic        header_write;
  logic [9:0]  header_write_addr;
  logic [35:0] header_write_data;
  logic        header_ram_write;
  logic [9:0]  header_ram_addr;
  logic [35:0] header_ram_data;

  always_ff @(posedge clk) begin
    header_ram_write <= header_write;
    header_ram_addr  <= header_write_addr;
    header_ram_data  <= header_write_data;
  end

  // busy in the next cycle, registered to keep the close decision off the template builder
  always_ff @(posedge clk or posedge rst)
    if (rst) header_port_busy <= 1'b0;
    else     header_port_busy <= close_now || heartbeat_start || close_valid[3:1] != '0;

  always_comb begin
    header_write      = 1'b1;
    header_write_addr = {build_area, build_step};
    header_write_data = {byte_checks(build_word), build_word};
    if (close_valid[1]) begin
      header_write_addr = {3'b000, close_slot, 2'd0};
      header_write_data = close_seq[63:28];
    end else if (close_valid[2]) begin
      header_write_addr = {3'b000, close_slot, 2'd1};
      header_write_data = {close_seq[27:0], close_count};
    end else if (close_valid[3]) begin
      header_write_addr = {3'b000, close_slot, 2'd2};
      header_write_data = {header_crc, total_length, close_area[5:2]};
    end else if (close_valid[4]) begin
      header_write_addr = {3'b000, close_slot, 2'd3};
      header_write_data = {ip_check, udp_check, length_parity, area_parity, close_area[1:0]};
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
  logic [31:0] type_filtered;
  logic [31:0] heartbeats;
  logic [31:0] table_drops;

  // Events are registered before they are counted, to keep the decision off the adders.
  // A flush discards the open frame, whose messages count as drops for TX in reset.
  logic       count_frame;
  logic [7:0] count_messages;
  logic       count_drop;
  logic       count_ring;
  logic       count_slot;
  logic [7:0] count_discarded;
  logic       count_filtered;
  logic       count_heartbeat;
  logic       count_table;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_filtered  <= 1'b0;
      count_heartbeat <= 1'b0;
      count_frame     <= 1'b0;
      count_messages  <= '0;
      count_drop      <= 1'b0;
      count_ring      <= 1'b0;
      count_slot      <= 1'b0;
      count_table     <= 1'b0;
      count_discarded <= '0;
    end else begin
      count_filtered  <= bus_stage_valid && bus_stage.filtered[limits.mask_copy];
      count_heartbeat <= heartbeat_start;
      count_frame     <= close_now;
      count_messages  <= frame_count;
      count_drop      <= drop;
      count_ring      <= drop && !down && !sop_table && ring_short;
      count_slot      <= drop && !down && !sop_table && !ring_short;
      count_table     <= sop_table;
      count_discarded <= (flush && (frame_open || close_pending)) ? frame_count : 8'd0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames     <= '0;
      messages   <= '0;
      drops      <= '0;
      drops_ring <= '0;
      drops_slot <= '0;
      drops_down <= '0;
      type_filtered <= '0;
      heartbeats    <= '0;
      table_drops   <= '0;
    end else begin
      if (count_frame) begin
        frames   <= frames + 32'd1;
        messages <= messages + 32'(count_messages);
      end
      drops      <= drops + 32'(count_drop) + 32'(count_discarded);
      drops_down <= drops_down + 32'(count_drop && !count_ring && !count_slot && !count_table) +
                    32'(count_discarded);
      drops_ring <= drops_ring + 32'(count_ring);
      drops_slot <= drops_slot + 32'(count_slot);
      type_filtered <= type_filtered + 32'(count_filtered);
      heartbeats    <= heartbeats + 32'(count_heartbeat);
      table_drops   <= table_drops + 32'(count_table);
    end

  assign counters = {table_drops, heartbeats, type_filtered, drops_down, drops_slot, drops_ring, drops, messages,
                     frames};

  // MASK COPY AND APPLY STATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mask_copy  <= 1'b0;
      apply_busy <= 1'b0;
    end else begin
      mask_copy  <= limits.mask_copy;
      apply_busy <= apply_seen || apply_waiting || ((build_active || switch_frame) && !build_repair);
    end

  // MEMORIES
  logic [9:0]  header_read_addr;
  logic [35:0] header_read_data;
  logic [10:0] ring_read_row;
  logic [31:0] ring_read_data;

  mdf_dual_clock_ram #(.WIDTH(36), .ADDR_BITS(10)) header_ram (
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
    .template_fault_toggle,
    .template_fault_words,
    .template_fault_area,
    .slot_fault_toggle,
    .slot_fault_slot,
    .sending,
    .header_addr (header_read_addr),
    .header_data (header_read_data),
    .ring_addr   (ring_read_row),
    .ring_data   (ring_read_data),
    .tx_data,
    .tx_en,
    .tx_er
  );

endmodule
