// Unit testbench of one repack port with its transmit MAC.
module tb_repack;
  import mdf_pkg::*;

  // CLOCKS AND RESETS
  // tx_clk runs 200 ppm fast against the core clock
  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst = 1'b1;
  logic tx_rst = 1'b1;

  always #5.0 clk = !clk;
  always #3.9992 tx_clk = !tx_clk;

  // DUT
  bcast_t           bcast;
  logic             bitmap_bit;
  logic [1:0]       selected_bits;
  global_cfg_t      global_cfg;
  port_cfg_t        cfg;
  logic             seq_restart;
  logic             apply;
  logic             link_up;
  logic [7:0]       tx_data;
  logic             tx_en;
  logic             tx_er;
  logic [8:0][31:0] counters;
  logic [63:0]      next_seq;
  logic             path_clear = 1'b1;            // nothing for the port upstream of its landing register
  logic             tx_in_reset;
  logic             mask_copy;
  logic             apply_busy;
  logic             types_recent;                 // the type table was written lately
  integ_report_t    template_report;
  integ_report_t    slot_report;

  mdf_repack dut (.*);

  // APPLY
  // Every change the bench makes to the settings reaches the port as an APPLY in the next cycle,
  // as the host registers deliver it, and so does every sequence restart.
  port_cfg_t   cfg_before;
  global_cfg_t global_before;

  always_ff @(posedge clk) begin
    cfg_before    <= cfg;
    global_before <= global_cfg;
  end

  assign apply = seq_restart || cfg != cfg_before || global_cfg != global_before;

  // APPLY BOUNDARY
  // The settings of an APPLY take effect at the port's next boundary, at most APPLY_BOUND cycles
  // after it reaches the port. The bench starts no message on the bus while an APPLY waits for
  // its boundary, so that its own bookkeeping can follow every change at once.
  localparam int APPLY_BOUND = 200;

  logic [34:0] areas_used;
  int          busy_most;

  always_ff @(posedge clk)
    if (dut.build_active) begin
      areas_used[dut.build_index] <= 1'b1;
      if ($countones(dut.area_busy) > busy_most) busy_most <= $countones(dut.area_busy);
    end

  initial begin
    areas_used = '0;
    busy_most  = 0;
  end

  // Each APPLY is taken by the first build that starts after the port has seen it, and must
  // take effect at that build's boundary.
  longint cycle;
  longint applies_waiting [$];                    // cycles of APPLYs that no build has taken yet
  longint applies_taken [$];                      // cycles of APPLYs that the running build took
  bit     copies_waiting [$];                     // mask copy of each APPLY, beside its cycle
  bit     copies_taken [$];
  longint groups_waiting [$];                     // first APPLY since the port had none pending
  longint groups_taken [$];
  longint group_start;
  bit     boundary_copy;                          // copy of the last APPLY at its boundary
  int     copy_switches;
  longint worst_boundary;
  int     boundaries;
  int     applies_timed;
  int     applies_shared;                         // APPLYs that shared a boundary with another
  int     applies_waited;                         // APPLYs that waited for a running build

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (dut.apply_boundary) begin
        foreach (applies_taken[i]) begin
          if (cycle - applies_taken[i] > APPLY_BOUND)
            fail($sformatf("APPLY boundary %0d cycles after the APPLY", cycle - applies_taken[i]));
          if (cycle - applies_taken[i] > worst_boundary) worst_boundary = cycle - applies_taken[i];
        end
        applies_timed  += applies_taken.size();
        if (applies_taken.size() > 1) applies_shared += applies_taken.size();
        boundaries++;
        if (copies_taken.size() != 0) begin
          if (copies_taken[$] != boundary_copy) begin
            copy_switches++;
            if (!first_template_due) check_settle(groups_taken[0]);
          end
          boundary_copy = copies_taken[$];
        end
        boundary_cycles.push_back(cycle);
        boundary_copies.push_back(boundary_copy);
        applies_taken.delete();
        copies_taken.delete();
        groups_taken.delete();
      end
      if (dut.build_start)
        while (applies_waiting.size() != 0 && applies_waiting[0] < cycle) begin
          if (cycle - applies_waiting[0] > 2) applies_waited++;
          applies_taken.push_back(applies_waiting.pop_front());
          copies_taken.push_back(copies_waiting.pop_front());
          groups_taken.push_back(groups_waiting.pop_front());
          cfgs_taken.push_back(cfgs_waiting.pop_front());
          globals_taken.push_back(globals_waiting.pop_front());
          restarts_taken.push_back(restarts_waiting.pop_front());
        end
      if (apply) begin
        if (applies_waiting.size() == 0 && applies_taken.size() == 0) group_start = cycle;
        applies_waiting.push_back(cycle);
        copies_waiting.push_back(cfg.mask_copy);
        groups_waiting.push_back(group_start);
        cfgs_waiting.push_back(cfg);
        globals_waiting.push_back(global_cfg);
        restarts_waiting.push_back(seq_restart);
        last_apply_at = cycle;
      end

      // an APPLY past its bound with no boundary fails at once, so the bench never waits on it
      if (applies_waiting.size() != 0 && cycle - applies_waiting[0] > APPLY_BOUND) begin
        fail($sformatf("APPLY of cycle %0d not taken by a build after %0d cycles", applies_waiting[0], APPLY_BOUND));
        void'(applies_waiting.pop_front());
        void'(copies_waiting.pop_front());
        void'(groups_waiting.pop_front());
        void'(cfgs_waiting.pop_front());
        void'(globals_waiting.pop_front());
        void'(restarts_waiting.pop_front());
      end
      if (applies_taken.size() != 0 && cycle - applies_taken[0] > APPLY_BOUND) begin
        fail($sformatf("APPLY of cycle %0d without a boundary after %0d cycles", applies_taken[0], APPLY_BOUND));
        void'(applies_taken.pop_front());
        void'(copies_taken.pop_front());
        void'(groups_taken.pop_front());
      end
    end
  end

  // SWITCH HELD BY A TYPE TABLE WRITE
  // A boundary that flips the mask copy must come at least SETTLE_AFTER_FLAG cycles after the
  // last cycle in which the port's flag input was high, up to two cycles after the APPLY reached
  // it, or after the flag has dropped. That APPLY is the first since the port had none pending,
  // because the host refuses writes of the port's bits while one is pending. A write in cycle W
  // shows on the input in cycle W + 2, and the first decision with the new copy is the cycle
  // before the boundary, so 113 keeps that decision 114 cycles after the write. A boundary that
  // keeps the copy is not held, which the directed cases below check. The first template after a
  // core reset does not wait, since the port takes no message before it.
  localparam int SETTLE_AFTER_FLAG = 113;
  localparam int SETTLE_WINDOW     = 2;
  localparam int HELD_BOUND        = 116;
  int     boundaries_held;
  bit     first_template_due;                     // from a core reset to the port's first boundary
  longint flag_rises [$];                         // first high cycle of each recent flag run
  longint flag_falls [$];                         // first low cycle after it, beside it
  bit     flag_before;

  always_ff @(posedge clk) begin
    if (types_recent && !flag_before) begin
      flag_rises.push_back(cycle);
      flag_falls.push_back(longint'(1) << 62);
      if (flag_rises.size() > 32) begin
        void'(flag_rises.pop_front());
        void'(flag_falls.pop_front());
      end
    end
    if (!types_recent && flag_before) flag_falls[$] = cycle;
    flag_before <= types_recent;
    if (rst)                     first_template_due <= 1'b1;
    else if (dut.apply_boundary) first_template_due <= 1'b0;
  end

  task automatic check_settle(input longint group);
    longint last_high, earliest;
    for (int i = flag_rises.size() - 1; i >= 0; i--)
      if (flag_rises[i] <= group + SETTLE_WINDOW) begin
        last_high = flag_falls[i] - 1 < group + SETTLE_WINDOW ? flag_falls[i] - 1 : group + SETTLE_WINDOW;
        earliest  = last_high + SETTLE_AFTER_FLAG < flag_falls[i] + 1 ? last_high + SETTLE_AFTER_FLAG : flag_falls[i] + 1;
        if (cycle < earliest)
          fail($sformatf("mask flip boundary %0d cycles after its APPLY, flag seen until %0d and %s, due at %0d",
                         cycle - group, last_high - group,
                         flag_falls[i] > cycle ? "still high" : $sformatf("low from %0d", flag_falls[i] - group),
                         earliest - group), "switch during types_recent");
        break;
      end
  endtask

  // MASK COPY OUTPUT
  // The reported copy changes only within COPY_WINDOW cycles of an APPLY boundary, and then to
  // the copy of the last APPLY that the boundary took. Each cycle is judged COPY_WINDOW cycles
  // later, once a boundary just after it has been seen. A core reset reloads the applied copy.
  localparam int COPY_WINDOW = 2;
  localparam int RESET_SETTLE = 6;

  longint boundary_cycles [$];
  bit     boundary_copies [$];
  bit     copy_line [$];                          // mask_copy of the last cycles, newest last
  bit     reset_copy;
  longint judge_from;

  function automatic bit copy_at(input longint at);
    bit copy = reset_copy;
    foreach (boundary_cycles[i]) if (boundary_cycles[i] <= at) copy = boundary_copies[i];
    return copy;
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      boundary_cycles.delete();
      boundary_copies.delete();
      copy_line.delete();
      reset_copy = cfg.mask_copy;
      boundary_copy = cfg.mask_copy;
      judge_from = cycle + RESET_SETTLE;
    end else begin
      copy_line.push_back(mask_copy);
      if (copy_line.size() > COPY_WINDOW + 1) void'(copy_line.pop_front());
      if (cycle - COPY_WINDOW >= judge_from && copy_line.size() == COPY_WINDOW + 1) begin
        longint at;
        bit     early, late;
        at    = cycle - COPY_WINDOW;
        early = copy_at(at - COPY_WINDOW);
        late  = copy_at(cycle);
        if (copy_line[0] !== early && copy_line[0] !== late)
          fail($sformatf("mask_copy read %b at cycle %0d, the copy of the boundaries near it is %b", copy_line[0],
                         at, late), "mask_copy output at boundaries");
      end
      if (boundary_cycles.size() > 8) begin
        reset_copy = boundary_copies.pop_front();
        void'(boundary_cycles.pop_front());
      end
    end

  initial begin
    cycle          = 0;
    copy_switches  = 0;
    worst_boundary = 0;
    boundaries     = 0;
    applies_timed  = 0;
    applies_shared = 0;
    applies_waited = 0;
  end

  // CHECK BOOKKEEPING
  typedef byte unsigned bytes_t [$];

  int          errors;
  longint      tb_seq;                            // last number handed out
  int          selected;                          // messages for this port
  int          filtered;                          // messages the port's mask removes
  int          filter_percent;                    // of the messages whose bitmap selects the port
  bytes_t      sent [longint];
  realtime     sop_time [longint];                // first beat enters the input register
  realtime     eop_time [longint];
  longint      last_seq_seen;
  int          frames_seen;
  int          messages_seen;
  int          frames_cut;                        // frames cut by a reset, not checked
  bit          lost_allowed;                      // a reset may lose queued frames
  bit          poison_allowed;                    // a template word fails, FCS may be left uninverted
  int          frames_poisoned;
  logic [7:0]  poisoned_source_octet;             // header byte 10 of the last such frame
  realtime     previous_end;
  realtime     worst_from_sop;
  realtime     best_from_sop;
  realtime     worst_from_eop;
  int          latency_samples;
  realtime     worst_from_eop_24;
  int          samples_24;
  realtime     worst_from_eop_128;
  int          samples_128;
  int          odd_full_frames;                   // full frames completed at an odd offset
  int          copy_gap;                          // idle cycles between beats, planted fault only
  bit          bad_sum;                           // wrong sum on the next message, planted fault only

  // FLIP MODE
  // Messages carry an id in bytes 4 to 7 and the pass bits of both copies, and the frames
  // received are listed for the analysis of a mask flip under traffic.
  typedef struct {
    int     id;
    longint seq;
    int     settings;
  } flip_seen_t;

  bit         flip_mode;
  bit         flip_copy_at_sop [$];               // mask_copy as each first beat enters the port
  longint     flip_sop_cycle [$];                 // cycle before the first beat lands
  int         flip_filtered_at_sop [$];           // TYPE_FILTERED then
  flip_seen_t flip_seen [$];

  // The mask checks are also counted by name, since the first errors printed may all be of
  // one kind.
  int errors_by_check [string];

  int error_limit = 20;                           // errors printed, +error_limit=N for more

  initial void'($value$plusargs("error_limit=%d", error_limit));

  task automatic fail(input string text, input string check = "");
    errors++;
    if (errors < error_limit) $display("%0t ERROR %s", $realtime, text);
    if (check != "") begin
      if (errors_by_check.exists(check)) errors_by_check[check]++;
      else errors_by_check[check] = 1;
    end
  endtask

  // CRCS AND SUMS
  function automatic logic [15:0] crc16(input bytes_t data, input int first, input int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = first; i < first + count; i++) crc = crc16_byte(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t data, input int first, input int count);
    logic [31:0] crc = '1;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] add16(input bytes_t data, input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = first; i < first + count; i += 2)
      sum += {data[i], (i + 1 < first + count) ? data[i+1] : 8'h00};
    return sum;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic int get16(input bytes_t data, input int at);
    return {data[at], data[at+1]};
  endfunction

  // MESSAGE DRIVER
  // Beats are queued and driven on the falling edge, so messages sent without an idle call
  // between them follow each other with no gap.
  typedef struct {
    bcast_t     word;
    bit         chosen;                           // bitmap bit
    logic [1:0] selected;
    bit         counted;                          // for the port, with a number
    longint     seq;
  } queued_beat_t;

  queued_beat_t beats [$];
  queued_beat_t held_beats [$];                   // sent once the core side leaves the TX reset
  bit           hold_for_reset_end;
  bit           send_held;
  int           held_released;                    // held beats, sent whatever an APPLY waits for
  bit           stall_on_apply = 1'b1;

  // The held message is put on the bus so that its first beat enters the input register at the
  // edge where the synchronized TX reset falls, the first cycle in which the port may take it.
  bit held_too_early = $test$plusargs("plant_held_in_reset");   // planted fault, sent while in reset

  always @(negedge clk) begin
    if (hold_for_reset_end && dut.flush && (held_too_early || dut.flush_sync.sync_ff[0] == 1'b0)) begin
      hold_for_reset_end = 1'b0;
      held_released = held_beats.size();
      while (held_beats.size() != 0) beats.push_front(held_beats.pop_back());
    end
    if (beats.size() == 0 ||
        (stall_on_apply && held_released == 0 && beats[0].word.sop &&
         (apply || applies_waiting.size() != 0 || applies_taken.size() != 0))) begin
      bcast.valid <= 1'b0;
    end else begin
      automatic queued_beat_t next = beats.pop_front();
      if (held_released != 0) held_released--;
      bcast         <= next.word;
      bitmap_bit    <= next.chosen;
      bus_counted   <= next.counted;
      bus_seq       <= next.seq;
      selected_bits <= next.selected;
      if (next.word.valid && next.counted && next.word.sop) sop_time[next.seq] = $realtime + 5.0;
      if (next.word.valid && next.counted && next.word.eop) eop_time[next.seq] = $realtime + 5.0;
      if (next.word.valid && next.word.sop && flip_mode) begin
        flip_copy_at_sop.push_back(mask_copy);
        flip_sop_cycle.push_back(cycle);
        flip_filtered_at_sop.push_back(counters[6]);
      end
    end
  end

  // The pass bits of the message's type in each copy go on the bus as the selected bits. By
  // default the copy in use passes the type, unless filter_percent removes it, and the other
  // copy's bit is random. In flip mode the caller gives the pass bits, and no number is kept.
  task automatic send(input int length, input bit chosen, input int pass_given = -1, input int id = 0);
    bytes_t       message;
    logic [15:0]  csum;
    queued_beat_t beat;
    logic [1:0]   pass;
    bit           counted;
    int           words = (length + 3) / 4;
    message.push_back(8'(length >> 8));
    message.push_back(8'(length));
    for (int i = 2; i < length; i++) message.push_back(8'($urandom));
    csum = fold(add16(message, 0, length)) ^ (bad_sum ? 16'h0100 : 16'h0000);
    bad_sum = 1'b0;
    if (flip_mode) begin
      for (int i = 0; i < 4; i++) message[4 + i] = 8'(id >> (24 - 8*i));
      csum = fold(add16(message, 0, length));
      pass = 2'(pass_given);
      counted = 1'b0;
    end else begin
      pass[cfg.mask_copy]  = int'($urandom_range(99)) >= filter_percent;
      pass[!cfg.mask_copy] = 1'($urandom);
      counted = chosen && pass[cfg.mask_copy];
      if (chosen && !counted) filtered++;
    end
    if (counted) begin
      tb_seq++;
      selected++;
      sent[tb_seq] = message;
    end

    for (int word = 0; word < words; word++) begin
      if (word != 0 && copy_gap != 0) begin
        beat = '{word: '0, chosen: chosen, selected: chosen ? pass : 2'b00, counted: counted, seq: tb_seq};
        repeat (copy_gap) beats.push_back(beat);
      end
      beat.word        = '0;
      beat.word.valid  = 1'b1;
      beat.word.sop    = (word == 0);
      beat.word.eop    = (word == words - 1);
      beat.word.tail   = 2'(length);
      beat.word.length = 8'(length);
      beat.word.bitmap = {7'h0, chosen};
      beat.word.csum   = (word == 0) ? csum : 16'($urandom);
      for (int i = 0; i < 4; i++)
        beat.word.data[31 - 8*i -: 8] = (4*word + i < length) ? message[4*word + i] : 8'hEE;
      beat.chosen   = chosen;
      beat.selected = chosen ? pass : 2'b00;
      beat.counted  = counted;
      beat.seq      = tb_seq;
      if (send_held) held_beats.push_back(beat);
      else           beats.push_back(beat);
    end
  endtask

  // bus idle for the given cycles once the queued beats have gone out
  task automatic idle(input int cycles);
    while (beats.size() != 0) @(posedge clk);
    repeat (cycles) @(posedge clk);
  endtask

  // HEARTBEAT MODEL
  // A heartbeat start is dated by the HEARTBEATS counter, which must follow a start by as many
  // cycles as FRAMES follows a frame close, since both go through the close pipeline. That
  // delay and the time from a close to the first preamble byte are measured on frames before
  // any heartbeat is enabled. Every start is then checked against the last reference event,
  // the conditions that hold it, the template and number in force, and its bytes and time on
  // the pins. The end of every frame and heartbeat on the pins is a reference event, and no
  // start may come while a frame or heartbeat is queued or on the pins.
  localparam int      HISTORY  = 65536;           // cycles of condition flags kept
  localparam realtime CROSSING = 16.0;            // ns, two tx_clk periods
  localparam int      PATH_LAG = 2;               // cycles the port may take to see path_clear
  localparam int      LINK_LAG = 3;               // cycles the port may take to see link_up
  localparam int      SLOT_LAG = 2;               // cycles from a freed slot to the port's count
  localparam int      LEFT_INPUT = 3;             // cycles a message holds a start after its input register
  localparam realtime END_TO_PINS_MIN = 118.0;    // ns from the end of a frame to the next heartbeat's first
  localparam realtime END_TO_PINS_MAX = 136.0;    // byte, beyond 100 x HEARTBEAT core cycles
  localparam realtime APART_MIN = 694.0;          // ns between the first bytes of consecutive heartbeats,
  localparam realtime APART_MAX = 712.0;          // beyond 100 x HEARTBEAT core cycles

  // condition flags of each cycle
  localparam int PATH_LOW = 0, LANDING = 1, FRAME_OPEN = 2, LINK_LOW = 3, TX_RESET = 4, DISABLED = 5, SLOTS_FULL = 6;

  typedef struct {
    longint      from;                            // first cycle in force
    port_cfg_t   cfg;
    global_cfg_t global;
  } template_t;

  typedef struct {
    longint from;
    longint number;
  } number_t;

  typedef struct {
    longint early;                                // the event falls in one of these cycles
    longint late;
    string  kind;
  } event_t;

  typedef struct {
    longint  start;
    int      interval;
    bytes_t  octets;
    realtime wire_end;                            // TX_EN fall of the item before, 0 if another event
    bit      after_heartbeat;                     // that item was a heartbeat
    bit      edge_near;                           // the fall came within 0.5 ns of a core edge
    bit      deferred;                            // a condition held the start past its due cycle
  } heartbeat_due_t;

  logic [6:0]     flags [HISTORY];
  bit             calibrated;
  int             count_delay;                    // counter update after a close, cycles
  realtime        close_to_byte_min, close_to_byte_max;
  int             switch_offset = -1;             // apply_boundary cycle less the switch cycle
  template_t      templates [$];
  number_t        numbers [$];
  event_t         events [$];
  heartbeat_due_t heartbeats_started [$];         // started, not yet on the pins
  int             heartbeats_received;
  bit             plant_heartbeat_pad = $test$plusargs("plant_heartbeat_pad");   // planted fault, wrong pad expected
  int             heartbeat_starts;
  longint         start_log [$];
  longint         last_due;                       // earliest start of the last heartbeat
  longint         last_start = -1;
  longint         closes [$];                     // close cycles whose frame has not started on the pins
  int             frame_checks;                   // heartbeats timed from the end of the frame before them
  int             heartbeat_checks;               // and from the heartbeat before them
  realtime        end_to_pins_min = 1.0e9, end_to_pins_max;
  realtime        apart_min = 1.0e9, apart_max;
  int             starts_apart_min = 1 << 30, starts_apart_max;
  longint         heartbeat_before_start = -1;    // start and first byte of the last heartbeat received
  realtime        heartbeat_before_pins;
  realtime        wire_rise, wire_fall;           // TX_EN edges of the last item on the pins
  realtime        wire_end_time [longint];        // TX_EN fall by the early cycle of its event
  bit             wire_end_near [longint];
  longint         last_wire_end = -1;             // early cycle of the last end on the pins
  longint         last_boundary_at;               // apply_boundary cycle of the last boundary
  longint         boundary_log [$];               // apply_boundary cycles, the last 64
  longint         last_apply_at;                  // cycle in which the port took the last APPLY
  int             timed_on_pins;

  // Pending APPLYs carry their settings, so that a boundary knows the template it switches to.
  port_cfg_t   cfgs_waiting [$];
  global_cfg_t globals_waiting [$];
  bit          restarts_waiting [$];
  port_cfg_t   cfgs_taken [$];
  global_cfg_t globals_taken [$];
  bit          restarts_taken [$];

  // the beat on the bus, for the landing register
  bit     bus_counted;
  longint bus_seq;

  function automatic realtime cycle_time(input longint at);
    return 10.0 * at + 5.0;
  endfunction

  function automatic bit flag(input longint at, input int which);
    if (at < 0) return 1'b0;
    return flags[int'(at % HISTORY)][which];
  endfunction

  function automatic template_t template_at(input longint at);
    template_t found = templates[0];
    foreach (templates[i]) if (templates[i].from <= at) found = templates[i];
    return found;
  endfunction

  function automatic longint number_at(input longint at);
    longint found = 1;
    foreach (numbers[i]) if (numbers[i].from <= at) found = numbers[i].number;
    return found;
  endfunction

  // IPv4 and UDP sums over byte strings, folded and complemented
  function automatic logic [15:0] ones_sum(input bytes_t data);
    return ~fold(add16(data, 0, data.size()));
  endfunction

  // the 72 octets of a heartbeat, from first principles
  function automatic bytes_t heartbeat_octets(input template_t t, input longint number);
    bytes_t      f, octets, ip_header, pseudo;
    logic [15:0] ip_sum, udp_sum, crc;
    logic [31:0] fcs;
    for (int i = 0; i < 6; i++) f.push_back(t.cfg.dst_mac[47 - 8*i -: 8]);
    for (int i = 0; i < 6; i++) f.push_back(t.global.unit_mac[47 - 8*i -: 8]);
    f.push_back(8'h08); f.push_back(8'h00);
    ip_header = '{8'h45, 8'h00, 8'h00, 8'd44, 8'h00, 8'h00, 8'h40, 8'h00, t.global.ttl, 8'h11, 8'h00, 8'h00,
                  t.global.unit_ip[31:24], t.global.unit_ip[23:16], t.global.unit_ip[15:8], t.global.unit_ip[7:0],
                  t.cfg.dst_ip[31:24], t.cfg.dst_ip[23:16], t.cfg.dst_ip[15:8], t.cfg.dst_ip[7:0]};
    ip_sum = ones_sum(ip_header);
    ip_header[10] = ip_sum[15:8];
    ip_header[11] = ip_sum[7:0];
    foreach (ip_header[i]) f.push_back(ip_header[i]);

    // UDP header with a zero sum, then the packet header
    f.push_back(t.global.unit_udp_port[15:8]); f.push_back(t.global.unit_udp_port[7:0]);
    f.push_back(t.cfg.dst_port[15:8]);         f.push_back(t.cfg.dst_port[7:0]);
    f.push_back(8'h00); f.push_back(8'd24);
    f.push_back(8'h00); f.push_back(8'h00);
    for (int i = 0; i < 4; i++) f.push_back(t.cfg.session[31 - 8*i -: 8]);
    for (int i = 0; i < 8; i++) f.push_back(8'(number >> (56 - 8*i)));
    f.push_back(8'h00); f.push_back(8'h00);
    crc = crc16(f, 42, 14);
    f.push_back(crc[15:8]); f.push_back(crc[7:0]);

    // UDP sum over the pseudo-header and the 24-byte datagram, 0xFFFF for a zero sum
    for (int i = 26; i < 34; i++) pseudo.push_back(f[i]);
    pseudo.push_back(8'h00); pseudo.push_back(8'h11);
    pseudo.push_back(8'h00); pseudo.push_back(8'd24);
    for (int i = 34; i < 58; i++) pseudo.push_back(f[i]);
    udp_sum = ones_sum(pseudo);
    if (udp_sum == 16'h0000) udp_sum = 16'hFFFF;
    f[40] = udp_sum[15:8];
    f[41] = udp_sum[7:0];

    // pad to 60 bytes, FCS least significant byte first
    f.push_back(8'h00); f.push_back(8'h00);
    fcs = crc32(f, 0, 60);
    for (int i = 0; i < 4; i++) f.push_back(fcs[8*i +: 8]);
    for (int i = 0; i < 7; i++) octets.push_back(8'h55);
    octets.push_back(8'hD5);
    foreach (f[i]) octets.push_back(f[i]);
    return octets;
  endfunction

  // CONDITION FLAGS
  // The landing register takes the beat on the bus at the rising edge, so it is sampled there.
  // The other flags are sampled in mid-cycle and dated at the edge before.
  always @(posedge clk) begin
    automatic longint at = cycle;
    flags[int'(at % HISTORY)] = '0;
    if (bcast.valid && bcast.sop && bitmap_bit) begin
      flags[int'(at % HISTORY)][LANDING] = 1'b1;
      if (bus_counted && !rst) numbers.push_back('{from: at, number: bus_seq + 1});
    end
  end

  logic [31:0] heartbeats_before = '0;
  logic [31:0] frames_before = '0;
  bit          link_before = 1'b1;
  bit          tx_reset_before = 1'b1;
  longint      frame_counts [$];                  // FRAMES updates, for the calibration

  always @(negedge clk) begin
    automatic longint at = cycle - 1;
    automatic int     slot = int'(at % HISTORY);
    flags[slot][PATH_LOW]   = !path_clear;
    flags[slot][FRAME_OPEN] = dut.frame_open;
    flags[slot][LINK_LOW]   = !link_up;
    flags[slot][TX_RESET]   = tx_in_reset;
    flags[slot][DISABLED]   = templates.size() != 0 && !template_at(at).cfg.enable;
    flags[slot][SLOTS_FULL] = 6'(dut.slot_alloc - dut.slot_read) == 6'd32;

    if (rst || dut.flush) closes.delete();
    if (rst) begin
      cfgs_taken.delete();
      globals_taken.delete();
      restarts_taken.delete();
      events.delete();
      heartbeats_started.delete();
      closes.delete();
      numbers.delete();
      numbers.push_back('{from: at, number: 1});
    end else begin
      if (dut.close_now) begin
        events.push_back('{early: at, late: at, kind: "frame close"});
        closes.push_back(at);
      end
      if (link_up && !link_before) events.push_back('{early: at, late: at + LINK_LAG, kind: "link up"});
      if (!tx_in_reset && tx_reset_before) events.push_back('{early: at - 1, late: at + 1, kind: "TX reset end"});
      if (dut.apply_boundary) boundary_seen(at);
      if ($test$plusargs("trace_heartbeat") && dut.apply_boundary) $display("TRACE boundary %0d", at);
      if ($test$plusargs("trace_heartbeat") && bcast.valid && bcast.sop && bitmap_bit) $display("TRACE sop driven %0d seq %0d", at, bus_seq);
      if (counters[0] != frames_before) frame_counts.push_back(at);
      if (counters[7] != heartbeats_before && counters[7] > heartbeats_before)
        for (logic [31:0] i = heartbeats_before; i < counters[7]; i++) heartbeat_started(at - count_delay);
    end
    while (events.size() > 64) void'(events.pop_front());
    while (templates.size() > 64) void'(templates.pop_front());
    while (numbers.size() > 256) void'(numbers.pop_front());
    heartbeats_before = counters[7];
    frames_before     = counters[0];
    link_before       = link_up;
    tx_reset_before   = tx_in_reset;
  end

  // A boundary switches to the settings of the last APPLY its build took, or to the settings
  // as applied for the first template after a core reset.
  task automatic boundary_seen(input longint at);
    template_t t;
    longint    early, late;
    bit        restart = 1'b0;
    early = switch_offset < 0 ? at - 1 : at - switch_offset;
    late  = switch_offset < 0 ? at : at - switch_offset;
    t.from   = late + 1;
    t.cfg    = cfgs_taken.size() != 0 ? cfgs_taken[$] : cfg;
    t.global = globals_taken.size() != 0 ? globals_taken[$] : global_cfg;
    foreach (restarts_taken[i]) restart |= restarts_taken[i];
    cfgs_taken.delete();
    globals_taken.delete();
    restarts_taken.delete();
    templates.push_back(t);
    last_boundary_at = at;
    boundary_log.push_back(at);
    if (boundary_log.size() > 64) void'(boundary_log.pop_front());
    if (restart) numbers.push_back('{from: late + 1, number: 1});
    events.push_back('{early: early, late: late, kind: "APPLY boundary"});
  endtask

  // the port may not start here, whatever lag its inputs have
  function automatic string forbidden(input longint at);
    if (flag(at, PATH_LOW) && flag(at - 1, PATH_LOW) && flag(at - 2, PATH_LOW)) return "path_clear low";
    if (flag(at, LANDING)) return "a message for the port in its landing register";
    if (flag(at - 1, LANDING)) return "a message for the port in its input register";
    for (int after = 1; after <= LEFT_INPUT; after++)
      if (flag(at - 1 - after, LANDING)) return "a message for the port just out of its input register";
    if (flag(at, FRAME_OPEN)) return "a frame open";
    if (flag(at, LINK_LOW) && flag(at - 1, LINK_LOW) && flag(at - 2, LINK_LOW)) return "link down";
    if (flag(at, TX_RESET) && flag(at - 1, TX_RESET)) return "TX in reset";
    if (flag(at, DISABLED) && flag(at - 1, DISABLED)) return "port disabled";
    if (flag(at, SLOTS_FULL) && flag(at - 1, SLOTS_FULL)) return "every header slot taken";
    return "";
  endfunction

  // the port may have been held here, with the largest lag of each input
  function automatic bit held(input longint at);
    for (int lag = 0; lag <= PATH_LAG; lag++) if (flag(at - lag, PATH_LOW)) return 1'b1;
    for (int lag = 0; lag <= LINK_LAG; lag++) if (flag(at - lag, LINK_LOW)) return 1'b1;
    for (int lag = 0; lag <= SLOT_LAG; lag++) if (flag(at - lag, SLOTS_FULL)) return 1'b1;
    for (int after = 1; after <= LEFT_INPUT; after++) if (flag(at - 1 - after, LANDING)) return 1'b1;
    return flag(at, LANDING) || flag(at - 1, LANDING) || flag(at, FRAME_OPEN) || flag(at - 1, TX_RESET) ||
           flag(at, TX_RESET) || flag(at + 1, TX_RESET) || flag(at, DISABLED) || flag(at - 1, DISABLED);
  endfunction

  task automatic heartbeat_started(input longint start);
    template_t      t;
    heartbeat_due_t due;
    string          why;
    longint         reference_early = -1, reference_late = -1;
    string          reference_kind = "none";
    int             interval;

    heartbeat_starts++;
    if ($test$plusargs("trace_heartbeat")) $display("TRACE start %0d number %0d", start, number_at(start));
    start_log.push_back(start);
    foreach (closes[i]) if (closes[i] == start) begin closes.delete(i); break; end
    t = template_at(start);
    interval = 100 * int'(t.cfg.heartbeat);
    if (templates.size() == 0) fail("heartbeat before the first template", "heartbeat timing");
    if (t.cfg.heartbeat == 0) fail($sformatf("heartbeat started in cycle %0d with HEARTBEAT 0", start), "heartbeat timing");

    // conditions
    why = forbidden(start);
    if (why != "") fail($sformatf("heartbeat started in cycle %0d with %s", start, why), "heartbeat conditions");

    // the transmit side idle
    if (!lost_allowed) begin
      if (heartbeats_started.size() != 0)
        fail($sformatf("heartbeat started in cycle %0d while the heartbeat of cycle %0d was queued or on the pins", start,
                       heartbeats_started[$].start), "heartbeat conditions");
      foreach (closes[i])
        if (closes[i] < start) begin
          fail($sformatf("heartbeat started in cycle %0d while the frame closed in cycle %0d was queued", start, closes[i]),
               "heartbeat conditions");
          break;
        end
      if (wire_busy(cycle_time(start) - 10.0))
        fail($sformatf("heartbeat started in cycle %0d while a frame was on the pins", start), "heartbeat conditions");
    end

    // interval from the last reference event, which the start itself is for the next one
    foreach (events[i])
      if (events[i].early < start && events[i].early >= reference_early) begin
        reference_early = events[i].early;
        reference_kind  = events[i].kind;
      end
    foreach (events[i])
      if (events[i].early < start) begin
        longint late = events[i].late < start ? events[i].late : start - 1;
        if (late > reference_late) reference_late = late;
      end
    if (t.cfg.heartbeat != 0 && reference_early >= 0) begin
      if (start - reference_early < interval)
        fail($sformatf("heartbeat started %0d cycles after a %s, interval %0d", start - reference_early, reference_kind,
                       interval), "heartbeat timing");
      else
        for (longint at = reference_late + interval; at < start; at++)
          if (!held(at)) begin
            fail($sformatf("heartbeat started in cycle %0d, %0d cycles after a %s, but nothing held it in cycle %0d",
                           start, start - reference_early, reference_kind, at), "heartbeat timing");
            break;
          end
    end
    events.push_back('{early: start, late: start, kind: "heartbeat start"});
    last_start = start;
    last_due   = reference_early + interval;

    due.start           = start;
    due.interval        = interval;
    due.octets          = heartbeat_octets(t, number_at(start));
    due.wire_end        = 0.0;
    due.after_heartbeat = reference_kind == "heartbeat end on the pins";
    due.edge_near       = 1'b0;
    due.deferred        = start > reference_late + interval;
    if ((reference_kind == "frame end on the pins" || due.after_heartbeat) && wire_end_time.exists(reference_early)) begin
      due.wire_end  = wire_end_time[reference_early];
      due.edge_near = wire_end_near[reference_early];
    end
    heartbeats_started.push_back(due);
  endtask

  // the frame on the pins that belongs to the oldest close
  task automatic frame_on_pins();
    if (closes.size() != 0) void'(closes.pop_front());
  endtask

  function automatic longint heartbeat_number(input bytes_t octets);
    longint number = 0;
    for (int i = 0; i < 8 && 8 + 46 + i < octets.size(); i++) number = (number << 8) | octets[8 + 46 + i];
    return number;
  endfunction

  task automatic heartbeat_received(input bytes_t octets, input realtime start);
    heartbeat_due_t due;
    realtime        idle_from;
    if (octets.size() < 72 && lost_allowed) begin frames_cut++; return; end
    if (heartbeats_started.size() == 0) begin
      fail($sformatf("heartbeat of %0d octets on the pins with no start counted", octets.size()), "heartbeat bytes");
      return;
    end
    due = heartbeats_started.pop_front();
    heartbeats_received++;
    if (plant_heartbeat_pad) due.octets[66] = 8'h01;

    // every octet from the preamble to the FCS
    if (octets.size() != 72)
      fail($sformatf("heartbeat of cycle %0d has %0d octets, expected 72", due.start, octets.size()), "heartbeat bytes");
    for (int i = 0; i < 72 && i < octets.size(); i++)
      if (octets[i] != due.octets[i]) begin
        fail($sformatf("heartbeat of cycle %0d octet %0d is %02h, expected %02h (number %0d, expected %0d)", due.start,
                       i, octets[i], due.octets[i], heartbeat_number(octets), heartbeat_number(due.octets)),
             "heartbeat bytes");
        break;
      end

    // on an idle transmitter the start takes the time of a frame close to the pins
    idle_from = previous_end + 12 * 8.0 + CROSSING;
    if (calibrated && idle_from < cycle_time(due.start) + close_to_byte_min) begin
      realtime delay = start - cycle_time(due.start);
      timed_on_pins++;
      if (delay < close_to_byte_min - 1.0 || delay > close_to_byte_max + 1.0)
        fail($sformatf("heartbeat of cycle %0d on the pins %0.1f ns after its start, frames take %0.1f to %0.1f ns",
                       due.start, delay, close_to_byte_min, close_to_byte_max), "heartbeat timing");

      // from the end of the item before, and from the heartbeat before, unless a condition deferred it
      if (due.wire_end != 0.0 && !due.deferred) begin
        realtime after_end = start - due.wire_end - 10.0 * due.interval;
        realtime slack     = due.edge_near ? 11.0 : 1.0;
        if (due.after_heartbeat) heartbeat_checks++;
        else                     frame_checks++;
        if (after_end < end_to_pins_min) end_to_pins_min = after_end;
        if (after_end > end_to_pins_max) end_to_pins_max = after_end;
        if (after_end < END_TO_PINS_MIN - 1.0 || after_end > END_TO_PINS_MAX + slack)
          fail($sformatf("heartbeat of cycle %0d on the pins 100 x HEARTBEAT cycles and %0.1f ns after the end of the %s before it",
                         due.start, after_end, due.after_heartbeat ? "heartbeat" : "frame"), "heartbeat timing");
        if (due.after_heartbeat && heartbeat_before_start >= 0) begin
          realtime apart  = start - heartbeat_before_pins - 10.0 * due.interval;
          int      cycles = int'(due.start - heartbeat_before_start) - due.interval;
          if (apart < apart_min) apart_min = apart;
          if (apart > apart_max) apart_max = apart;
          if (cycles < starts_apart_min) starts_apart_min = cycles;
          if (cycles > starts_apart_max) starts_apart_max = cycles;
          if (apart < APART_MIN - 1.0 || apart > APART_MAX + slack)
            fail($sformatf("heartbeat of cycle %0d on the pins 100 x HEARTBEAT cycles and %0.1f ns after the heartbeat before it",
                           due.start, apart), "heartbeat timing");
          if (cycles < 70 || cycles > (due.edge_near ? 72 : 71))
            fail($sformatf("heartbeat of cycle %0d started 100 x HEARTBEAT and %0d cycles after the heartbeat before it",
                           due.start, cycles), "heartbeat timing");
        end
      end
    end
    heartbeat_before_start = due.start;
    heartbeat_before_pins  = start;
  endtask

  // CLOSE CALIBRATION
  // One-message frames on an idle port give the FRAMES update delay and the close-to-preamble
  // time, which heartbeats must share.
  task automatic heartbeat_calibrate();
    drain();
    cfg.max_messages = 8'd1;
    frame_counts.delete();
    closes.delete();
    calibration_starts.delete();
    calibration_closes.delete();
    calibrating = 1'b1;
    repeat (40) begin
      send(24 + $urandom_range(104), 1'b1);
      idle(300 + $urandom_range(200));
    end
    drain();
    calibrating = 1'b0;
    close_to_byte_min = 1.0e9;
    close_to_byte_max = 0.0;
    if (calibration_closes.size() != 40 || frame_counts.size() != 40 || calibration_starts.size() != 40) begin
      fail($sformatf("calibration saw %0d closes, %0d FRAMES updates and %0d frames for 40 messages",
                     calibration_closes.size(), frame_counts.size(), calibration_starts.size()), "heartbeat calibration");
      count_delay = 2;
    end else begin
      count_delay = int'(frame_counts[0] - calibration_closes[0]);
      for (int i = 0; i < 40; i++) begin
        realtime delay = calibration_starts[i] - cycle_time(calibration_closes[i]);
        if (frame_counts[i] - calibration_closes[i] != count_delay)
          fail("FRAMES does not follow every close by the same delay", "heartbeat calibration");
        if (delay < close_to_byte_min) close_to_byte_min = delay;
        if (delay > close_to_byte_max) close_to_byte_max = delay;
      end
    end
    if (close_to_byte_max - close_to_byte_min > CROSSING)
      fail($sformatf("frames take %0.1f to %0.1f ns from close to the pins", close_to_byte_min, close_to_byte_max),
           "heartbeat calibration");
    calibrated = 1'b1;
    heartbeat_builder_check();
    $display("heartbeat calibration      FRAMES %0d cycles after a close, first byte %0.1f to %0.1f ns after it",
             count_delay, close_to_byte_min, close_to_byte_max);
  endtask

  bit      calibrating;
  longint  calibration_closes [$];
  realtime calibration_starts [$];
  bytes_t  calibration_frame;                     // the last one

  // The octet builder is held to the receiver's own sums, and to the fields that a heartbeat
  // shares with the last calibration frame, which had the same template.
  task automatic heartbeat_builder_check();
    bytes_t built, f;
    int     shared [$];
    built = heartbeat_octets(template_at(cycle - 1), 64'h0123_4567_89AB_CDEF);
    for (int i = 8; i < built.size(); i++) f.push_back(built[i]);
    if (fold(add16(f, 14, 20)) != 16'hFFFF) fail("heartbeat builder: IPv4 sum", "heartbeat calibration");
    if (fold(add16(f, 26, 8) + 32'h11 + 32'd24 + add16(f, 34, 24)) != 16'hFFFF)
      fail("heartbeat builder: UDP sum", "heartbeat calibration");
    if (crc16(f, 42, 14) != get16(f, 56)) fail("heartbeat builder: packet header CRC", "heartbeat calibration");
    if (crc32(f, 0, 60) != {f[63], f[62], f[61], f[60]}) fail("heartbeat builder: FCS", "heartbeat calibration");
    if (get16(f, 16) != 44 || get16(f, 38) != 24 || get16(f, 54) != 0 || f[58] != 0 || f[59] != 0)
      fail("heartbeat builder: lengths, count or pad", "heartbeat calibration");
    for (int i = 0; i < 24; i++) shared.push_back(i);
    for (int i = 26; i < 32; i++) shared.push_back(i);
    for (int i = 34; i < 46; i++) shared.push_back(i);
    for (int i = 50; i < 54; i++) shared.push_back(i);
    foreach (shared[i])
      if (calibration_frame.size() < 60 || built[shared[i]] != calibration_frame[shared[i]]) begin
        fail($sformatf("heartbeat builder: octet %0d differs from the same template's frame", shared[i]),
             "heartbeat calibration");
        break;
      end
  endtask

  always @(negedge clk)
    if (calibrating && dut.close_now) calibration_closes.push_back(cycle - 1);

  // FRAME RECEIVER
  bytes_t  frame;
  realtime frame_start;
  realtime tx_en_rise;
  int      gap_bytes = 100;

  always @(posedge tx_en) tx_en_rise = $realtime;

  always @(posedge tx_clk) begin
    if (tx_en) begin
      if (frame.size() == 0) begin
        frame_start = tx_en_rise;
        if (gap_bytes < 12) fail($sformatf("interframe gap of %0d bytes", gap_bytes));
      end
      frame.push_back(tx_data);
      gap_bytes = 0;

      // a frame is paired with its close once its IPv4 total length shows that it is no heartbeat
      if (frame.size() == 8 + 18 && {frame[8+16], frame[8+17]} != 16'd44) frame_on_pins();
    end else begin
      gap_bytes++;
      if (frame.size() != 0) begin
        check_frame(frame, frame_start);
        frame.delete();
        previous_end = $realtime;
      end
    end
    if (tx_er) fail("tx_er asserted");
  end

  // END ON THE PINS
  // The port sees TX_EN fall through the MAC's sending level, whose first synchronizer flop takes
  // it at the next core edge. The last cycle in which the port sees its transmit side busy is the
  // one after that edge. Within 0.5 ns of an edge either of two edges may take it.
  always @(posedge tx_en) wire_rise = $realtime;

  always @(negedge tx_en)
    if ($realtime > 100.0) begin
      automatic realtime fall  = $realtime;
      automatic longint  below = longint'($rtoi((fall - 5.0) / 10.0));
      automatic longint  near  = fall - cycle_time(below) < 5.0 ? below : below + 1;
      automatic bit      close_edge = fall - cycle_time(near) < 0.5 && cycle_time(near) - fall < 0.5;
      automatic longint  early = close_edge ? near + 1 : below + 2;
      automatic bit      is_heartbeat = frame.size() >= 8 + 18 && {frame[8+16], frame[8+17]} == 16'd44;
      wire_fall = fall;
      wire_end_time[early] = fall;
      wire_end_near[early] = close_edge;
      last_wire_end = early;
      events.push_back('{early: early, late: close_edge ? early + 1 : early,
                         kind: is_heartbeat ? "heartbeat end on the pins" : "frame end on the pins"});
    end

  function automatic bit wire_busy(input realtime at);
    return wire_rise <= at && (tx_en || at <= wire_fall);
  endfunction

  port_cfg_t   history_cfg [$];
  global_cfg_t history_global [$];
  int          settings_seen;

  task automatic apply_settings();
    history_cfg.push_back(cfg);
    history_global.push_back(global_cfg);
  endtask

  function automatic bit settings_match(input bytes_t f, input port_cfg_t c, input global_cfg_t g);
    bit match = 1'b1;
    for (int i = 0; i < 6; i++) begin
      if (f[i] != c.dst_mac[47 - 8*i -: 8]) match = 1'b0;
      if (f[6+i] != g.unit_mac[47 - 8*i -: 8]) match = 1'b0;
    end
    if (f[22] != g.ttl) match = 1'b0;
    if ({f[26], f[27], f[28], f[29]} != g.unit_ip) match = 1'b0;
    if ({f[30], f[31], f[32], f[33]} != c.dst_ip) match = 1'b0;
    if ({f[34], f[35]} != g.unit_udp_port) match = 1'b0;
    if ({f[36], f[37]} != c.dst_port) match = 1'b0;
    if ({f[42], f[43], f[44], f[45]} != c.session) match = 1'b0;
    return match;
  endfunction

  task automatic check_frame(input bytes_t octets, input realtime start);
    bytes_t f;
    int total, udp_length, count, offset, payload, last_offset;
    longint first;

    // a frame with IPv4 total length 44 is a heartbeat, checked whole against its start
    if (octets.size() >= 8 + 18 && {octets[8+16], octets[8+17]} == 16'd44) begin
      heartbeat_received(octets, start);
      return;
    end
    if (octets.size() < 8 + 58 + 24 + 4) begin
      if (lost_allowed) begin frames_cut++; return; end
      fail($sformatf("runt frame of %0d bytes", octets.size()));
      return;
    end
    for (int i = 0; i < 7; i++) if (octets[i] != 8'h55) fail("bad preamble");
    if (octets[7] != 8'hD5) fail("bad SFD");
    for (int i = 8; i < octets.size(); i++) f.push_back(octets[i]);

    if (crc32(f, 0, f.size() - 4) != {f[f.size()-1], f[f.size()-2], f[f.size()-3], f[f.size()-4]}) begin
      if (poison_allowed && ~crc32(f, 0, f.size() - 4) == {f[f.size()-1], f[f.size()-2], f[f.size()-3], f[f.size()-4]}) begin
        frames_poisoned++;
        poisoned_source_octet = f[10];
        return;
      end
      if (lost_allowed) begin frames_cut++; return; end
      fail("bad FCS");
      return;
    end
    frames_seen++;
    if (calibrating) begin
      calibration_starts.push_back(start);
      calibration_frame = octets;
    end

    // settings fields all come from one applied set, never an older one than the last frame's
    begin
      int found = -1;
      for (int i = history_cfg.size() - 1; i >= 0; i--)
        if (found < 0 && settings_match(f, history_cfg[i], history_global[i])) found = i;
      if (found < 0) fail("header settings fields");
      else if (found < settings_seen) fail("header settings older than the last frame's");
      else settings_seen = found;
    end

    // Ethernet and IPv4
    if (get16(f, 12) != 16'h0800) fail("EtherType");
    if (f[14] != 8'h45 || f[15] != 0) fail("IPv4 version or DSCP");
    total = get16(f, 16);
    if (total + 14 + 4 != f.size()) fail($sformatf("IPv4 total length %0d, frame %0d", total, f.size()));
    if (get16(f, 18) != 0 || get16(f, 20) != 16'h4000) fail("identification or flags");
    if (f[23] != 8'h11) fail("protocol");
    if (fold(add16(f, 14, 20)) != 16'hFFFF) fail("IPv4 header checksum");

    // UDP
    udp_length = get16(f, 38);
    if (udp_length != total - 20) fail("UDP length");
    if (get16(f, 40) == 0) fail("UDP checksum sent as 0");
    if (fold(add16(f, 26, 8) + 32'h11 + 32'(udp_length) + add16(f, 34, udp_length)) != 16'hFFFF)
      fail("UDP checksum");

    // packet header
    first = 0;
    for (int i = 0; i < 8; i++) first = (first << 8) | f[46+i];
    count = get16(f, 54);
    if (crc16(f, 42, 14) != get16(f, 56)) fail("packet header CRC");
    if (cfg.max_messages != 0 && count > cfg.max_messages) fail("count above MAX_MESSAGES");

    // messages
    payload = total - 44;
    if (payload > cfg.max_payload && count > 1) fail($sformatf("payload %0d above MAX_PAYLOAD", payload));
    offset = 58;
    last_offset = 0;
    for (int i = 0; i < count; i++) begin
      longint seq = first + i;
      int length = get16(f, offset);
      last_offset = offset - 58;
      if (offset + length > 58 + payload) begin fail("message runs past payload"); return; end
      if (flip_mode) begin
        flip_seen.push_back('{id: {f[offset+4], f[offset+5], f[offset+6], f[offset+7]}, seq: seq,
                              settings: settings_seen});
        messages_seen++;
        offset += length;
        continue;
      end
      if (seq <= last_seq_seen) fail($sformatf("sequence %0d after %0d", seq, last_seq_seen));
      last_seq_seen = seq;
      if (!sent.exists(seq)) fail($sformatf("sequence %0d never sent", seq));
      else begin
        if (sent[seq].size() != length) fail($sformatf("sequence %0d length", seq));
        else for (int b = 0; b < length; b++)
          if (sent[seq][b] != f[offset + b]) begin fail($sformatf("sequence %0d byte %0d", seq, b)); break; end
        sent.delete(seq);
      end
      messages_seen++;
      offset += length;
    end
    if (offset != 58 + payload) fail("payload not filled by its messages");

    // latency of a frame completed by its last message, on a port idle at its first beat
    if (payload + 24 > cfg.max_payload && count > 1 && last_offset % 2 == 1) odd_full_frames++;
    if (sop_time.exists(first + count - 1) && sop_time[first + count - 1] > previous_end + 100.0 &&
        (payload + 24 > cfg.max_payload || (cfg.max_messages != 0 && count == cfg.max_messages))) begin
      realtime from_sop = start - sop_time[first + count - 1];
      realtime from_eop = start - eop_time[first + count - 1];
      latency_samples++;
      if (from_sop > worst_from_sop) worst_from_sop = from_sop;
      if (from_sop < best_from_sop) best_from_sop = from_sop;
      if (from_eop > worst_from_eop) worst_from_eop = from_eop;
      if (payload - last_offset == 24) begin
        samples_24++;
        if (from_eop > worst_from_eop_24) worst_from_eop_24 = from_eop;
      end
      if (payload - last_offset == 128) begin
        samples_128++;
        if (from_eop > worst_from_eop_128) worst_from_eop_128 = from_eop;
      end
    end
  endtask

  // COUNTER CHECK
  int               base_selected;
  int               base_filtered;
  int               base_frames_seen;
  int               base_messages_seen;
  int               base_heartbeats;
  logic [7:0][31:0] base;

  // wait until the open frame has been flushed and every queued frame sent
  // With heartbeats on, the transmitter is idle only between them, so the core side must be
  // quiet for the whole time and the transmit side only at the end.
  task automatic drain();
    int quiet = 0;
    while (quiet < 200 || dut.slot_alloc != dut.slot_read || tx_en) begin
      @(posedge clk);
      if (beats.size() != 0 || dut.frame_open || dut.close_pending) quiet = 0;
      else if (cfg.heartbeat != 0 || (dut.slot_alloc == dut.slot_read && !tx_en)) quiet++;
      else quiet = 0;
    end
  endtask

  // taken between edges, so that HEARTBEATS and the starts seen agree
  task automatic begin_scenario();
    @(negedge clk);
    #1;
    base_selected      = selected;
    base_filtered      = filtered;
    base_frames_seen   = frames_seen;
    base_messages_seen = messages_seen;
    base_heartbeats    = heartbeats_received + heartbeats_started.size();
    base               = counters;
    frames_cut         = 0;
  endtask

  task automatic check_counters(input string name, input int tx_losses_allowed);
    logic [7:0][31:0] delta;
    int seen_frames, seen_messages, dropped;
    drain();
    @(negedge clk);
    for (int i = 0; i < 8; i++) delta[i] = counters[i] - base[i];
    seen_frames   = frames_seen - base_frames_seen;
    seen_messages = messages_seen - base_messages_seen;
    dropped       = (selected - base_selected) - seen_messages;
    if (frames_cut != 0 || tx_losses_allowed != 0) begin
      if (delta[1] + delta[2] < 32'(selected - base_selected))
        fail($sformatf("%s: MESSAGES and DROPS do not cover every number", name));
    end else begin
      if (delta[0] != 32'(seen_frames)) fail($sformatf("%s: FRAMES %0d, seen %0d", name, delta[0], seen_frames));
      if (delta[1] != 32'(seen_messages)) fail($sformatf("%s: MESSAGES %0d, seen %0d", name, delta[1], seen_messages));
      if (delta[2] != 32'(dropped)) fail($sformatf("%s: DROPS %0d, missing %0d", name, delta[2], dropped));
    end
    if (delta[2] != delta[3] + delta[4] + delta[5]) fail($sformatf("%s: drop causes do not add up", name));
    if (delta[6] != 32'(filtered - base_filtered))
      fail($sformatf("%s: TYPE_FILTERED %0d, expected %0d", name, delta[6], filtered - base_filtered), "TYPE_FILTERED");
    if (next_seq != 64'(tb_seq + 1)) fail($sformatf("%s: next_seq %0d, expected %0d", name, next_seq, tb_seq + 1));
    if (frames_cut == 0 && tx_losses_allowed == 0 &&
        delta[7] != 32'(heartbeats_received - base_heartbeats + heartbeats_started.size()))
      fail($sformatf("%s: HEARTBEATS %0d, received %0d", name, delta[7], heartbeats_received - base_heartbeats),
           "HEARTBEATS");
    $display("%-26s frames %5d  messages %6d  drops %5d (ring %0d, slot %0d, down %0d)  filtered %4d on copy %0d  heartbeats %0d",
             name, delta[0], delta[1], delta[2], delta[3], delta[4], delta[5], delta[6], cfg.mask_copy, delta[7]);
  endtask

  task automatic core_reset();
    idle(2000);
    if (counters[6] == 0) fail("nothing counted in TYPE_FILTERED before the core reset", "TYPE_FILTERED reset");
    rst <= 1'b1;
    idle(4);
    if (counters[6] != 0) fail("TYPE_FILTERED not cleared by the core reset", "TYPE_FILTERED reset");
    rst <= 1'b0;
    reset_bookkeeping();
    idle(100);
  endtask

  task automatic reset_bookkeeping();
    tb_seq = 0;
    last_seq_seen = 0;
    sent.delete();
    sop_time.delete();
    eop_time.delete();
    frames_seen = 0;
    messages_seen = 0;
    frames_cut = 0;
  endtask

  // CLOSE SPACING
  // The close pipeline needs four cycles between frame closes, and a completed frame must be
  // closed before the next first beat can overwrite its fields.
  int waited_closes;

  always @(negedge clk)
    if (!rst) begin
      if (dut.close_now && dut.close_valid[3:1] != 0) fail("frame closes overlap in the close pipeline");
      if (dut.close_pending && dut.beat_valid && dut.beat.sop) fail("completed frame still waiting at a first beat");
      if (dut.close_pending && !dut.close_free && !dut.flush) waited_closes++;
    end

  // RING READ AFTER WRITE
  // Every payload byte that the transmit MAC reads must have been written in the same lap of
  // the ring at least READ_MARGIN earlier. Both sides are sampled in mid-cycle and dated at the
  // next rising edge, where the block RAM takes the write or the read address. The margin of
  // two core cycles stands for the write-to-read time across the two RAM clocks, which no
  // tool checks.
  localparam realtime READ_MARGIN = 20.0;         // ns

  realtime          ring_written_at [8192];
  int               ring_writes [8192];           // writes to each byte address since the last flush
  bit               ring_clear;
  bit               ring_cleared;
  logic [3:0]       write_lanes;
  logic [3:0][10:0] write_rows;
  bit               reader_running;
  bit               reader_payload;
  logic [13:0]      reader_pointer;
  longint           ring_reads;                   // payload bytes read since the transmit side started
  longint           total_ring_reads;
  realtime          worst_margin = 1.0e9;
  int               early_reads;

  // A core reset empties the ring at once, and the transmit side sees it a few tx_clk edges
  // later through its synchronizer, so reads in that time are not checked.
  localparam realtime CORE_RESET_CROSSING = 40.0; // ns
  realtime            core_reset_at = -1.0e9;

  always @(posedge rst) core_reset_at = $realtime;

  always @(negedge clk) begin
    ring_clear  = rst || dut.flush;
    write_lanes = dut.lane_enable;
    write_rows  = dut.lane_row;
  end

  always @(posedge clk)
    if (ring_clear) begin
      if (!ring_cleared) foreach (ring_writes[address]) ring_writes[address] = 0;
      ring_cleared = 1'b1;
    end else begin
      ring_cleared = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        if (write_lanes[lane]) begin
          automatic int address = {write_rows[lane], 2'(lane)};
          ring_writes[address]++;
          ring_written_at[address] = $realtime;
        end
    end

  always @(negedge tx_clk) begin
    reader_running = dut.tx_mac.running;
    reader_payload = dut.tx_mac.phase == 3;       // PAYLOAD
    reader_pointer = dut.tx_mac.ring_read;
  end

  always @(posedge tx_clk)
    if (!reader_running) begin
      ring_reads = 0;
    end else if (reader_payload) begin
      automatic int address = int'(ring_reads % 8192);
      automatic int lap     = int'(ring_reads / 8192) + 1;
      if (14'(ring_reads) != reader_pointer) fail("ring read pointer out of step");
      if (ring_writes[address] < lap) begin
        if ($realtime - core_reset_at > CORE_RESET_CROSSING) begin
          early_reads++;
          fail($sformatf("ring byte %0d read before it was written", address));
        end
      end else if (ring_writes[address] > lap) begin
        fail($sformatf("ring byte %0d overwritten before it was read", address));
      end else begin
        automatic realtime margin = $realtime - ring_written_at[address];
        if (margin < worst_margin) worst_margin = margin;
        if (margin < READ_MARGIN) begin
          early_reads++;
          fail($sformatf("ring byte %0d read %0.1f ns after it was written", address, margin));
        end
      end
      ring_reads++;
      total_ring_reads++;
    end


  // TX RESET ALONE
  // The transmit side is reset while a frame is on the wire and more are queued, and the core
  // side runs on. A message is held back and reaches the input register at the edge where the
  // synchronized reset falls, so it is the first one the port can take.
  realtime status_rise, status_fall;
  realtime tx_en_fall;
  bit      watch_tx_reset;

  // sampled in mid-cycle and dated at the edge before
  always @(negedge clk)
    if (watch_tx_reset) begin
      if (tx_in_reset && status_rise == 0.0) status_rise = $realtime - 5.0;
      if (!tx_in_reset && status_rise != 0.0 && status_fall == 0.0) status_fall = $realtime - 5.0;
    end

  always @(negedge tx_en) tx_en_fall = $realtime;

  task automatic tx_reset_alone(input int tx_cycles);
    string            name = $sformatf("TX reset alone, %0d cycles", tx_cycles);
    realtime          asserted, released, first_start, cut_at;
    logic [7:0][31:0] delta;
    longint           held_seq;
    int               queued, open_messages, on_wire, in_window, delivered_in_window, missing_after;
    int               lost_frames, lost_messages, missing;

    begin_scenario();
    cfg.max_messages = 8'd0;
    status_rise      = 0.0;
    status_fall      = 0.0;
    watch_tx_reset   = 1'b1;

    // back-to-back messages fill the ring, and the reset is asserted with a frame on the wire
    // and as many beats left as the port will drop while it is in reset
    fork
      traffic(300, 24, 128, 0, 100);
      begin
        automatic int left = tx_cycles * 8 / 10 - 12;
        if (left < 0) left = 0;
        if (left > 2000) left = 2000;
        while (beats.size() > left || !tx_en) @(posedge tx_clk);
        queued        = 6'(dut.slot_write - dut.slot_read);
        open_messages = dut.frame_open ? int'(dut.frame_count) : 0;
        on_wire       = tx_en;
        lost_allowed  = 1'b1;
        tx_rst   <= 1'b1;
        asserted  = $realtime;
      end
    join
    repeat (2) @(posedge tx_clk);
    cut_at = tx_en_fall;
    while (beats.size() != 0) @(posedge clk);

    // held message, one per frame, then the end of the reset
    cfg.max_messages = 8'd1;
    send_held = 1'b1;
    send(24, 1'b1);
    send_held = 1'b0;
    held_seq = tb_seq;
    hold_for_reset_end = 1'b1;
    while ($realtime < asserted + 8.0 * tx_cycles - 1.0) @(posedge tx_clk);
    tx_rst  <= 1'b0;
    released = $realtime;
    while (hold_for_reset_end) @(posedge clk);
    lost_allowed = 1'b0;
    for (int i = 0; i < 2000 && tx_en_rise < released; i++) @(posedge clk);
    first_start = tx_en_rise > released ? tx_en_rise : 0.0;
    cfg.max_messages = 8'd0;

    // light traffic after the reset, none of it may be lost
    traffic(200, 24, 128, 40, 100);
    drain();
    watch_tx_reset = 1'b0;

    // what the core side saw
    if (status_rise == 0.0 || status_rise - asserted > 30.0)
      fail($sformatf("%s: TX in reset seen %0.1f ns after the reset", name, status_rise - asserted));
    if (status_fall < released)
      fail($sformatf("%s: TX in reset cleared %0.1f ns before the reset ended", name, released - status_fall));
    if (on_wire && (cut_at < asserted || cut_at - asserted > 8.0))
      fail($sformatf("%s: TX_EN fell %0.1f ns after the reset", name, cut_at - asserted));
    if (on_wire && frames_cut != 1) fail($sformatf("%s: %0d frames cut, expected 1", name, frames_cut));
    if (sop_time[held_seq] != status_fall)
      fail($sformatf("%s: held message reached the port %0.1f ns after TX in reset cleared", name,
                     sop_time[held_seq] - status_fall));
    if (sent.exists(held_seq)) fail($sformatf("%s: the message taken in the first cycle was not sent", name));

    // every number once: sent, lost in a queued frame or counted as a drop
    for (int i = 0; i < 8; i++) delta[i] = counters[i] - base[i];
    lost_frames   = int'(delta[0]) - (frames_seen - base_frames_seen);
    lost_messages = int'(delta[1]) - (messages_seen - base_messages_seen);
    missing = 0;
    for (longint seq = tb_seq - (selected - base_selected) + 1; seq <= tb_seq; seq++)
      if (sent.exists(seq)) missing++;
    in_window = 0;
    delivered_in_window = 0;
    missing_after = 0;
    foreach (sop_time[seq])
      if (seq > longint'(tb_seq - (selected - base_selected))) begin
        if (sop_time[seq] >= status_rise && sop_time[seq] < status_fall) begin
          in_window++;
          if (!sent.exists(seq)) delivered_in_window++;
        end
        if (sop_time[seq] >= status_fall && sent.exists(seq)) missing_after++;
      end
    if (delivered_in_window != 0)
      fail($sformatf("%s: %0d messages sent that reached the port while TX was in reset", name, delivered_in_window));
    if (missing_after != 0)
      fail($sformatf("%s: %0d messages lost that reached the port after the reset", name, missing_after));
    if (delta[1] + delta[2] != 32'(selected - base_selected))
      fail($sformatf("%s: MESSAGES %0d and DROPS %0d for %0d numbers", name, delta[1], delta[2],
                     selected - base_selected));
    if (32'(missing) != 32'(lost_messages) + delta[2])
      fail($sformatf("%s: %0d messages missing, %0d lost in sent frames and %0d dropped", name, missing,
                     lost_messages, delta[2]));
    // a frame may still close in the cycles before the core side sees the reset
    if (lost_frames < 0 || lost_frames > queued + on_wire + 1)
      fail($sformatf("%s: %0d frames counted but not received, %0d were queued", name, lost_frames, queued));
    if (delta[5] < 32'(in_window + open_messages))
      fail($sformatf("%s: DROPS_DOWN %0d below %0d dropped in reset and %0d in the open frame", name, delta[5],
                     in_window, open_messages));
    if (delta[2] != delta[3] + delta[4] + delta[5]) fail($sformatf("%s: drop causes do not add up", name));
    if (next_seq != 64'(tb_seq + 1)) fail($sformatf("%s: next_seq %0d, expected %0d", name, next_seq, tb_seq + 1));
    if (first_start == 0.0) fail($sformatf("%s: no frame started after the reset", name));

    $display("%-26s TX in reset from %0.1f to %0.1f ns after release, TX_EN fell %0.1f ns after the reset",
             name, status_rise - asserted, status_fall - released, cut_at - asserted);
    $display("%-26s %0d frames and %0d messages lost from the queue (%0d queued, %0d on the wire), open frame %0d",
             name, lost_frames, lost_messages, queued, on_wire, open_messages);
    $display("%-26s %0d messages in reset, drops %0d (ring %0d, slot %0d, down %0d), first frame %0.1f ns after release",
             name, in_window, delta[2], delta[3], delta[4], delta[5], first_start - released);
  endtask

  // HEARTBEAT SCENARIOS
  int     apply_to_switch;                        // on an idle write port
  int     path_lag = -1;                          // measured start after path_clear returns
  int     heartbeats_lost;                        // counted, then lost to a TX or core reset

  // act from 1 ns into the given cycle
  task automatic enter_cycle(input longint target, input string name);
    if (cycle - 1 >= target) fail($sformatf("%s: cycle %0d already passed", name, target), "heartbeat scenario");
    do begin
      @(posedge clk);
      #1;
    end while (cycle - 1 < target);
  endtask

  task automatic next_start(input string name, input longint limit, output longint start);
    int     count = heartbeat_starts;
    longint from = cycle;
    while (heartbeat_starts == count && cycle < from + limit) @(negedge clk);
    #1;
    if (heartbeat_starts == count) begin
      fail($sformatf("%s: no heartbeat started within %0d cycles", name, limit), "heartbeat timing");
      start = -1;
    end else begin
      start = last_start;
    end
  endtask

  // The heartbeat after the one of the given start is due 100 x HEARTBEAT cycles after the
  // last cycle in which the port sees that one on its transmit side.
  task automatic due_after(input longint start, input string name, output longint due);
    longint from = cycle;
    while (last_wire_end <= start && cycle < from + 400) @(negedge clk);
    if (last_wire_end <= start) fail($sformatf("%s: the heartbeat of cycle %0d did not leave the pins", name, start),
                                     "heartbeat timing");
    due = last_wire_end + 100 * longint'(template_at(start).cfg.heartbeat);
  endtask

  task automatic set_heartbeat(input int interval);
    cfg.heartbeat = 24'(interval);
    apply_settings();
    wait_applies_done($sformatf("HEARTBEAT %0d", interval));
  endtask

  task automatic heartbeat_counters(input string name);
    @(negedge clk);
    #1;
    if (counters[7] - base[7] != 32'(heartbeats_received - base_heartbeats + heartbeats_started.size() + heartbeats_lost))
      fail($sformatf("%s: HEARTBEATS %0d, %0d received, %0d on the way and %0d lost", name, counters[7] - base[7],
                     heartbeats_received - base_heartbeats, heartbeats_started.size(), heartbeats_lost), "HEARTBEATS");
  endtask

  // idle port, first interval from the boundary, then HEARTBEAT changed by APPLY
  task automatic heartbeat_idle();
    longint start, previous;
    int     offset;
    drain();
    begin_scenario();
    heartbeats_lost = 0;
    set_heartbeat(2);
    next_start("HEARTBEAT 2", 400, start);
    offset = int'(last_boundary_at + 200 - start);
    if (offset != 0 && offset != 1) begin
      fail($sformatf("first heartbeat %0d cycles after the APPLY boundary, interval 200", start - last_boundary_at),
           "heartbeat timing");
      offset = 1;
    end
    switch_offset   = offset;
    apply_to_switch = int'(last_boundary_at - offset - last_apply_at);
    $display("heartbeat idle             first start %0d cycles after apply_boundary, switch %0d cycles after the APPLY",
             start - last_boundary_at, apply_to_switch);
    for (int i = 0; i < 4; i++) begin
      previous = start;
      next_start("HEARTBEAT 2", 400, start);
      if (start - previous != 270 && start - previous != 271)
        fail($sformatf("heartbeats %0d cycles apart, HEARTBEAT 2", start - previous), "heartbeat timing");
    end

    // new intervals at random points between heartbeats
    for (int i = 0; i < 4; i++) begin
      int values [4] = '{3, 1, 2, 1};
      repeat ($urandom_range(150)) @(posedge clk);
      set_heartbeat(values[i]);
      repeat (3) next_start("HEARTBEAT changed", 400, start);
    end

    // a product above 16 bits, then off, then the largest value
    set_heartbeat(700);
    next_start("HEARTBEAT 700", 70400, start);
    set_heartbeat(0);
    previous = heartbeat_starts;
    idle(3000);
    set_heartbeat(24'hFF_FFFF);
    idle(3000);
    if (heartbeat_starts != previous) fail("heartbeat with HEARTBEAT 0 or 16,777,215 within 3000 cycles", "heartbeat timing");
    set_heartbeat(1);
    next_start("HEARTBEAT 1 after 16,777,215", 300, start);
    if (start - (last_boundary_at - switch_offset) != 100)
      fail($sformatf("heartbeat %0d cycles after the switch from HEARTBEAT 16,777,215 to 1", start - last_boundary_at),
           "heartbeat timing");
    set_heartbeat(0);
    drain();
    heartbeat_counters("heartbeat idle");
    check_counters("heartbeat idle", 0);
    if (counters[0] != base[0] || counters[1] != base[1]) fail("heartbeats counted in FRAMES or MESSAGES", "HEARTBEATS");
  endtask

  // frames closed at the first beat, by the flush timeout and by traffic
  task automatic heartbeat_after_frames();
    longint start;
    drain();
    begin_scenario();
    set_heartbeat(2);
    cfg.max_messages = 8'd1;
    for (int i = 0; i < 20; i++) begin
      next_start("after a frame", 400, start);
      idle(80 + $urandom_range(70));
      send(24 + $urandom_range(104), 1'b1);
      repeat (2) next_start("after a frame", 700, start);
    end
    set_heartbeat(1);

    // frames open for 300 cycles
    cfg.max_messages  = 8'd0;
    cfg.flush_timeout = 24'd300;
    apply_settings();
    wait_applies_done("flush timeout 300");
    for (int i = 0; i < 10; i++) begin
      next_start("after a flushed frame", 400, start);
      idle($urandom_range(120));
      send(24 + $urandom_range(104), 1'b1);
      repeat (2) next_start("after a flushed frame", 800, start);
    end

    // sparse traffic of every kind, some of it removed by the mask or for other ports
    filter_percent = 20;
    for (int i = 0; i < 400; i++) begin
      if (i % 50 == 0) begin
        drain();
        cfg.max_messages  = 8'($urandom_range(3));
        cfg.flush_timeout = 24'($urandom_range(20, 400));
        apply_settings();
      end
      send(24 + $urandom_range(104), $urandom_range(99) < 80);
      idle($urandom_range(250));
    end
    filter_percent = 0;
    cfg.max_messages  = 8'd0;
    cfg.flush_timeout = 24'd1000;
    apply_settings();
    drain();
    heartbeat_counters("heartbeat after frames");
    check_counters("heartbeat after frames", 0);
    $display("heartbeat after frames     %0d heartbeats timed from the end of the frame before them on the pins",
             frame_checks);
    if (frame_checks < 20) fail("too few heartbeats timed from a frame on the pins", "heartbeat timing");
  endtask

  // path_clear low across the due cycle for long and short times
  task automatic heartbeat_path_clear();
    longint start, due, release_at;
    int     lags [$];
    drain();
    begin_scenario();
    set_heartbeat(1);
    for (int trial = 0; trial < 40; trial++) begin
      int before_due = trial < 20 ? PATH_LAG + $urandom_range(4) : $urandom_range(6);
      int after_due  = trial < 20 ? 3 + $urandom_range(40) : $urandom_range(3) - 2;
      next_start("path_clear", 300, start);
      due_after(start, "path_clear", due);
      enter_cycle(due - before_due, "path_clear");
      path_clear = 1'b0;
      if (due + after_due + 1 > due - before_due) enter_cycle(due + after_due + 1, "path_clear");
      else @(posedge clk) #1;
      path_clear = 1'b1;
      release_at = cycle - 1;
      next_start("path_clear", 400, start);
      if (trial < 20) lags.push_back(int'(start - release_at));
    end
    lags.sort();
    path_lag = lags[0];
    if (lags[0] != lags[$] || lags[0] > PATH_LAG)
      fail($sformatf("heartbeat starts %0d to %0d cycles after path_clear returns", lags[0], lags[$]), "heartbeat conditions");
    $display("heartbeat path_clear       40 low windows across the due cycle, start %0d cycles after path_clear returns",
             path_lag);
    drain();
    heartbeat_counters("heartbeat path_clear");
    check_counters("heartbeat path_clear", 0);
  endtask

  // A message lands around the due cycle, with path_clear low for the four cycles before it
  // (broadcast slices) or left high, so that only the port's own registers can hold the start.
  task automatic heartbeat_landing_sweep();
    longint start, due, landing, next;
    string  outcome, expected;
    realtime frame_delay, worst_delay;
    drain();
    begin_scenario();
    set_heartbeat(1);
    cfg.max_messages = 8'd1;
    worst_delay = 0.0;
    for (int gated = 0; gated < 2; gated++) begin
      outcome  = "";
      expected = "";
      for (int offset = -4; offset <= 8; offset++) begin
        int  before_frames = frames_seen;
        int  known;
        bit  heartbeat_first, want_first;
        next_start("landing sweep", 300, start);
        known   = start_log.size();
        due_after(start, "landing sweep", due);
        landing = due + offset;
        if (gated) begin
          enter_cycle(landing - 4, "landing sweep");
          path_clear = 1'b0;
        end
        enter_cycle(landing - 1, "landing sweep");
        send(24, 1'b1);
        enter_cycle(landing, "landing sweep");
        path_clear = 1'b1;
        while (start_log.size() == known && cycle < landing + 400) @(negedge clk);
        next = start_log.size() > known ? start_log[known] : landing + 400;
        heartbeat_first = next < landing;
        want_first = offset >= 1 && (!gated || offset >= 5 - path_lag);
        outcome  = {outcome, heartbeat_first ? "H" : "F"};
        expected = {expected, want_first ? "H" : "F"};
        while (start_log.size() < known + (heartbeat_first ? 2 : 1) && cycle < landing + 800) @(negedge clk);
        while (frames_seen == before_frames && cycle < landing + 800) @(posedge clk);
        frame_delay = frame_start - cycle_time(landing);
        if (heartbeat_first && frame_delay > worst_delay) worst_delay = frame_delay;
      end
      $display("heartbeat landing sweep    path_clear %s, landing 4 before to 8 after the due cycle: heartbeat first (H) or frame first (F): %s",
               gated ? "low before landing" : "high", outcome);
      if (outcome != expected)
        fail($sformatf("landing sweep with path_clear %s: %s, expected %s", gated ? "gated" : "high", outcome, expected),
             "heartbeat conditions");
    end
    $display("heartbeat landing sweep    a frame behind a heartbeat starts at most %0.1f ns after its message landed",
             worst_delay);
    cfg.max_messages = 8'd0;
    drain();
    heartbeat_counters("heartbeat landing sweep");
    check_counters("heartbeat landing sweep", 0);
  endtask

  // link down, port disabled and TX in reset across the due cycle
  task automatic heartbeat_blocked();
    longint start, due, up_at, end_at;
    drain();
    begin_scenario();
    set_heartbeat(1);
    cfg.max_messages = 8'd1;
    for (int trial = 0; trial < 5; trial++) begin
      next_start("link down", 300, start);
      due_after(start, "link down", due);
      enter_cycle(due - 30, "link down");
      link_up <= 1'b0;
      idle(20);
      send(24, 1'b1);
      idle(50);
      send(64, 1'b1);
      idle(150 + $urandom_range(200));
      @(posedge clk) #1;
      link_up <= 1'b1;
      up_at = cycle - 1;
      next_start("link down", 400, start);
      if (start - up_at < 100 || start - up_at > 100 + LINK_LAG)
        fail($sformatf("heartbeat %0d cycles after link up", start - up_at), "heartbeat timing");
    end

    // port disabled through APPLY, messages dropped meanwhile
    for (int trial = 0; trial < 3; trial++) begin
      next_start("disabled", 300, start);
      idle($urandom_range(90));
      cfg.enable = 1'b0;
      apply_settings();
      wait_applies_done("disabled");
      idle(300);
      send(24, 1'b1);
      idle(300);
      cfg.enable = 1'b1;
      apply_settings();
      wait_applies_done("enabled");
      next_start("enabled", 300, start);
    end

    // TX reset alone across the due cycle, nothing queued
    for (int trial = 0; trial < 3; trial++) begin
      next_start("TX reset", 300, start);
      due_after(start, "TX reset", due);
      enter_cycle(due - 20, "TX reset");
      tx_rst <= 1'b1;
      repeat (100 + 50 * trial) @(posedge tx_clk);
      tx_rst <= 1'b0;
      @(negedge clk);
      while (tx_in_reset) @(negedge clk);
      end_at = cycle - 1;
      next_start("TX reset", 400, start);
      $display("heartbeat TX reset         start %0d cycles after TX in reset cleared", start - end_at);
    end
    drain();
    heartbeat_counters("heartbeat blocked");
    check_counters("heartbeat blocked", 0);
    if (counters[5] == base[5]) fail("no drops while blocked", "heartbeat scenario");

    // a heartbeat on the pins, with frames queued behind it, is lost to a TX reset and stays counted
    begin_scenario();
    heartbeats_lost = 0;
    next_start("heartbeat before frames", 1000, start);
    repeat (3) send(128, 1'b1);
    enter_cycle(start + 30, "heartbeat before frames");
    lost_allowed = 1'b1;
    heartbeats_lost = heartbeats_started.size();
    tx_rst <= 1'b1;
    repeat (40) @(posedge tx_clk);
    tx_rst <= 1'b0;
    @(negedge clk);
    while (tx_in_reset) @(negedge clk);
    heartbeats_started.delete();
    repeat (100) @(posedge clk);
    lost_allowed = 1'b0;
    next_start("after a TX reset", 400, start);
    drain();
    heartbeat_counters("heartbeat lost to TX reset");
    if (heartbeats_lost == 0) fail("no heartbeat on the pins when the TX reset came", "heartbeat scenario");
    $display("heartbeat lost to TX reset %0d heartbeat on the pins lost and counted", heartbeats_lost);
    heartbeats_lost = 0;
    tb_seq = next_seq - 1;
    last_seq_seen = tb_seq;
  endtask

  // restart pending, then drops for ring space and header slots
  task automatic heartbeat_numbering();
    longint start;
    drain();
    begin_scenario();
    set_heartbeat(1);
    cfg.session = cfg.session + 1;
    apply_settings();
    seq_restart <= 1'b1;
    @(posedge clk) #1;
    seq_restart <= 1'b0;
    wait_applies_done("restart");
    tb_seq = 0;
    last_seq_seen = 0;
    repeat (3) next_start("restart pending", 300, start);
    cfg.max_messages = 8'd1;
    send(24, 1'b1);
    repeat (2) next_start("after the first message", 400, start);
    if (next_seq != 64'd2) fail($sformatf("next_seq %0d after the first message of a restart", next_seq), "heartbeat scenario");

    // drops, after which the heartbeat carries the number past them
    traffic(300, 24, 24, 0, 100);
    cfg.max_messages = 8'd0;
    traffic(3000, 24, 128, 0, 100);
    drain();
    next_start("after drops", 300, start);
    repeat (2) next_start("after drops", 300, start);
    heartbeat_counters("heartbeat numbering");
    check_counters("heartbeat numbering", 0);
    if (counters[3] == base[3] || counters[4] == base[4]) fail("no ring and slot drops before the heartbeats", "heartbeat scenario");
  endtask

  // heartbeats between frames, then the ring filled, with the ring space checked when idle
  task automatic heartbeat_ring();
    longint start;
    drain();
    begin_scenario();
    set_heartbeat(1);
    cfg.max_messages  = 8'd0;
    cfg.flush_timeout = 24'd50;
    apply_settings();
    for (int burst = 0; burst < 100; burst++) begin
      traffic(5 + $urandom_range(10), 24, 128, 0, 100);
      idle(150 + $urandom_range(150));
    end
    drain();
    if (dut.ring_free != 14'(8192)) fail($sformatf("ring free %0d on an idle port after heartbeats", dut.ring_free), "heartbeat ring");
    repeat (3) next_start("ring idle", 300, start);
    idle(80);
    if (dut.ring_free != 14'(8192)) fail($sformatf("ring free %0d after idle heartbeats", dut.ring_free), "heartbeat ring");
    cfg.flush_timeout = 24'd1000;
    apply_settings();
    traffic(3000, 24, 128, 0, 100);
    drain();
    next_start("after a full ring", 300, start);
    idle(80);
    if (dut.ring_free != 14'(8192)) fail($sformatf("ring free %0d after a full ring", dut.ring_free), "heartbeat ring");
    drain();
    heartbeat_counters("heartbeat ring");
    check_counters("heartbeat ring", 0);
    if (counters[3] == base[3]) fail("no ring drops in the heartbeat ring scenario", "heartbeat scenario");
  endtask

  // APPLYs move the port through its template areas while a heartbeat waits for its header to be
  // read, about 60 cycles after its start. The first phase puts two boundaries in that time for
  // each of 20 heartbeats, the second queues three frames behind each of eight heartbeats and
  // moves the template under them.
  task automatic heartbeat_template_kept();
    longint start;
    int     early_boundaries;
    drain();
    begin_scenario();
    set_heartbeat(1);
    for (int phase = 0; phase < 2; phase++) begin
      early_boundaries = 0;
      cfg.max_messages = 8'(phase);
      apply_settings();
      wait_applies_done("template kept");
      for (int trial = 0; trial < (phase == 0 ? 20 : 8); trial++) begin
        next_start("template kept", 900, start);
        if (phase == 1) repeat (3) send(128, 1'b1);
        for (int change = 0; change < 2; change++) begin
          cfg.session  = cfg.session + 1;
          cfg.dst_port = cfg.dst_port + 1;
          cfg.dst_mac  = cfg.dst_mac ^ 48'(trial + change + 1);
          global_cfg.ttl = global_cfg.ttl + 1;
          apply_settings();
          repeat (phase == 0 ? 24 : 130) @(posedge clk);
        end
        foreach (boundary_log[i]) if (boundary_log[i] > start && boundary_log[i] < start + 60) early_boundaries++;
        wait_applies_done("areas");
      end
      $display("heartbeat areas            phase %0d: %0d APPLY boundaries within 60 cycles of a heartbeat start",
               phase, early_boundaries);
      if (early_boundaries < (phase == 0 ? 20 : 4))
        fail($sformatf("phase %0d: %0d boundaries before a heartbeat's header was read", phase, early_boundaries),
             "heartbeat scenario");
      drain();
    end
    cfg.max_messages = 8'd0;
    apply_settings();
    drain();
    heartbeat_counters("heartbeat areas");
    check_counters("heartbeat areas", 0);
  endtask

  // the switch of an APPLY placed from four cycles before to four after the due cycle
  task automatic heartbeat_switch_cycle();
    longint start, due, apply_at, switch_at, reference;
    int     interval, in_switch;
    int     offsets [$];
    int     lowest, highest;
    drain();
    begin_scenario();
    cfg.max_messages = 8'd1;
    set_heartbeat(1);
    interval  = 1;
    in_switch = 0;
    for (int trial = 0; trial < 18; trial++) begin
      int offset = trial % 9 - 4;
      bit restart = trial >= 9;
      int known;
      next_start("switch cycle", 500, start);
      known = start_log.size();
      due_after(start, "switch cycle", due);
      apply_at = due + offset - apply_to_switch;
      enter_cycle(apply_at - 1, "switch cycle");
      interval = 3 - interval;
      cfg.heartbeat = 24'(interval);
      cfg.session   = cfg.session + 1;
      apply_settings();
      if (restart) begin
        seq_restart <= 1'b1;
        tb_seq = 0;
        last_seq_seen = 0;
      end
      @(posedge clk) #1;
      seq_restart <= 1'b0;
      wait_applies_done("switch cycle");
      switch_at = last_boundary_at - switch_offset;
      offsets.push_back(int'(switch_at - due));
      // the heartbeat due at or before the switch, then the first after it, due from the switch
      // or from the end of that heartbeat on the pins, whichever is later
      do begin
        while (start_log.size() == known && cycle < switch_at + 800) @(negedge clk);
        start = start_log.size() > known ? start_log[known] : switch_at + 800;
        known++;
        if (start == switch_at) in_switch++;
      end while (start <= switch_at);
      reference = switch_at;
      if (last_wire_end > reference && last_wire_end < start) reference = last_wire_end;
      if (start - reference != 100 * interval &&
          !(reference == last_wire_end && wire_end_near[reference] && start - reference == 100 * interval + 1))
        fail($sformatf("heartbeat %0d cycles after the switch to HEARTBEAT %0d, %0d after the end of the one before",
                       start - switch_at, interval, start - last_wire_end), "heartbeat timing");
      if (restart) begin
        send(24, 1'b1);
        idle(20);
      end
    end
    lowest  = offsets[0];
    highest = offsets[0];
    foreach (offsets[i]) begin
      if (offsets[i] < lowest) lowest = offsets[i];
      if (offsets[i] > highest) highest = offsets[i];
    end
    $display("heartbeat switch cycle     switches %0d to %0d cycles from the due cycle, %0d heartbeats started in the switch cycle",
             lowest, highest, in_switch);
    if (in_switch == 0) fail("no heartbeat started in the switch cycle", "heartbeat scenario");
    drain();
    heartbeat_counters("heartbeat switch cycle");
    check_counters("heartbeat switch cycle", 0);
  endtask

  // Every header slot is taken when the heartbeat would have been due by the last close, and the
  // heartbeat waits until the last frame has left the pins.
  task automatic heartbeat_queue_wait();
    longint start, last_close;
    int     waited [$];
    drain();
    begin_scenario();
    set_heartbeat(1);
    cfg.max_messages = 8'd1;
    apply_settings();
    wait_applies_done("queue wait");
    for (int trial = 0; trial < 4; trial++) begin
      traffic(70, 128, 128, 0, 100);
      while (beats.size() != 0) @(posedge clk);
      if (counters[4] == base[4]) fail("no slot drops before the queue wait", "heartbeat scenario");
      repeat (8) @(posedge clk);
      last_close = closes.size() != 0 ? closes[$] : cycle;
      next_start("queue wait", 8000, start);
      waited.push_back(int'(start - last_close));
      if (start - last_wire_end != 100 && !(wire_end_near[last_wire_end] && start - last_wire_end == 101))
        fail($sformatf("heartbeat %0d cycles after the last frame left the pins, HEARTBEAT 1", start - last_wire_end),
             "heartbeat timing");
      drain();
    end
    waited.sort();
    $display("heartbeat queue wait       with every slot taken, the heartbeat started %0d to %0d cycles after the last close",
             waited[0], waited[$]);
    if (waited[0] <= 1000) fail("a heartbeat did not wait for the queued frames", "heartbeat scenario");
    heartbeat_counters("heartbeat queue wait");
    check_counters("heartbeat queue wait", 0);
    cfg.max_messages = 8'd0;
  endtask

  // a core reset with a heartbeat on the pins, then the first template and number 1
  task automatic heartbeat_core_reset();
    longint start, released;
    drain();
    set_heartbeat(1);
    cfg.max_messages = 8'd0;
    next_start("core reset", 1000, start);
    enter_cycle(start + 30, "core reset");
    lost_allowed = 1'b1;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    reset_bookkeeping();
    released = cycle;
    if (counters[7] != 0) fail("HEARTBEATS not cleared by a core reset", "HEARTBEATS");
    $display("heartbeat core reset       TX_EN fell %0.1f ns after the core reset", tx_en_fall - core_reset_at);
    if (tx_en_fall < core_reset_at) fail("the frame on the wire was not cut by the core reset", "heartbeat scenario");
    begin_scenario();
    repeat (200) @(posedge clk);
    lost_allowed = 1'b0;
    next_start("after a core reset", 400, start);
    $display("heartbeat core reset       first heartbeat %0d cycles after the reset, %0d after its first boundary",
             start - released, start - last_boundary_at);
    repeat (2) next_start("after a core reset", 300, start);
    send(24, 1'b1);
    next_start("after a core reset", 2000, start);

    // A core reset in the cycle after a start must leave nothing of it to count.
    do @(negedge clk); while (!dut.heartbeat_start);
    @(negedge clk);
    lost_allowed = 1'b1;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    reset_bookkeeping();
    repeat (40) @(posedge clk);
    if (counters[7] != 0)
      fail($sformatf("HEARTBEATS %0d 40 cycles after a core reset that followed a start, with none since", counters[7]),
           "HEARTBEATS");
    begin_scenario();
    repeat (200) @(posedge clk);
    lost_allowed = 1'b0;
    next_start("after a core reset", 400, start);

    set_heartbeat(0);
    drain();
    heartbeat_counters("heartbeat core reset");
    check_counters("heartbeat core reset", 0);
  endtask

  // SCENARIOS
  task automatic traffic(input int messages, input int min_length, input int max_length,
                         input int max_idle, input int select_percent);
    for (int i = 0; i < messages; i++) begin
      send(min_length + int'($urandom_range(max_length - min_length)), $urandom_range(99) < select_percent);
      if (max_idle > 0) idle($urandom_range(max_idle));
    end
  endtask

  task automatic latency_report(input string name);
    $display("%-26s first tx_en over %0d frames: from sop %0.1f to %0.1f ns, from eop worst %0.1f ns",
             name, latency_samples, best_from_sop, worst_from_sop, worst_from_eop);
    if (samples_24 != 0)
      $display("%-26s   completed by 24 bytes, %0d frames: from eop worst %0.1f ns", name, samples_24, worst_from_eop_24);
    if (samples_128 != 0)
      $display("%-26s   completed by 128 bytes, %0d frames: from eop worst %0.1f ns", name, samples_128, worst_from_eop_128);
  endtask

  task automatic latency_clear();
    worst_from_sop     = 0.0;
    best_from_sop      = 1.0e9;
    worst_from_eop     = -1.0e9;
    latency_samples    = 0;
    worst_from_eop_24  = -1.0e9;
    samples_24         = 0;
    worst_from_eop_128 = -1.0e9;
    samples_128        = 0;
  endtask

  // MASK FLIP UNDER TRAFFIC
  // A stream of messages runs through an APPLY that flips the mask copy and changes the
  // session, with or without a restart. Some types pass only copy 0, some only copy 1, some
  // both and some neither, so the ids received show which copy decided each message. There
  // must be one message from which on every decision uses the new copy, the new settings and,
  // after a restart, numbers from 1. Boundaries that fall between messages of the same
  // outcome give a range of such messages, and each check holds for the whole range.
  int flip_rounds, flip_rounds_inside;
  bit restart_pending;                            // a restart whose boundary no message has followed yet

  task automatic mask_flip_round(input bit restart);
    int               count;
    int               flip_at;
    logic [1:0]       pass [$];
    bit               old_copy;
    longint           old_next;
    int               old_settings, new_settings;
    logic [7:0][31:0] start_counters, delta;
    int               start_frames;
    int               first_boundary, last_boundary, before_boundary, want_filtered;
    longint           want_next;

    drain();
    count          = 50 + $urandom_range(30);
    flip_at        = 40 + $urandom_range(700);
    old_copy       = cfg.mask_copy;
    old_next       = restart_pending ? 1 : next_seq;
    old_settings   = history_cfg.size() - 1;
    start_counters = counters;
    start_frames   = frames_seen;
    flip_seen.delete();
    flip_copy_at_sop.delete();
    flip_mode      = 1'b1;
    stall_on_apply = 1'b0;
    fork
      for (int i = 0; i < count; i++) begin
        pass.push_back(2'($urandom));
        send(24 + $urandom_range(40), 1'b1, int'(pass[i]), i);
        idle($urandom_range(6));
      end
      begin
        repeat (flip_at) @(posedge clk);
        cfg.mask_copy = !old_copy;
        cfg.session   = cfg.session + 1;
        apply_settings();
        if (restart) begin
          seq_restart <= 1'b1;
          @(posedge clk) seq_restart <= 1'b0;
        end
      end
      // in half of the rounds the table is written shortly before the APPLY, which holds the switch
      if (flip_rounds % 2 == 1) begin
        repeat (flip_at - 1 - $urandom_range(40)) @(posedge clk);
        types_recent <= 1'b1;
        repeat (96) @(posedge clk);
        types_recent <= 1'b0;
      end
    join
    drain();
    while (applies_waiting.size() != 0 || applies_taken.size() != 0) @(posedge clk);
    drain();
    flip_mode      = 1'b0;
    stall_on_apply = 1'b1;
    new_settings   = history_cfg.size() - 1;

    // every boundary message that explains the ids, numbers and settings received
    first_boundary = -1;
    last_boundary  = -1;
    for (int b = 0; b <= count; b++) begin
      bit ok = 1'b1;
      int r = 0, k = 0;
      for (int i = 0; i < count && ok; i++) begin
        bit copy = i < b ? old_copy : !old_copy;
        if (pass[i][copy]) begin
          longint want_seq = (i < b || !restart) ? old_next + r : 1 + r - k;
          if (r >= flip_seen.size() || flip_seen[r].id != i || flip_seen[r].seq != want_seq ||
              flip_seen[r].settings != (i < b ? old_settings : new_settings))
            ok = 1'b0;
          r++;
          if (i < b) k++;
        end
      end
      if (ok && r == flip_seen.size()) begin
        if (first_boundary < 0) first_boundary = b;
        last_boundary = b;
      end
    end

    flip_rounds++;
    if (first_boundary < 0) begin
      fail($sformatf("mask flip%s: no boundary message explains the %0d messages received",
                     restart ? " with restart" : "", flip_seen.size()), "mask flip boundary");
      foreach (flip_seen[r])
        if (r < 12) $display("  received id %0d seq %0d settings %0d", flip_seen[r].id, flip_seen[r].seq,
                             flip_seen[r].settings);
    end else begin
      if (first_boundary > 0 && last_boundary < count) flip_rounds_inside++;

      // the reported copy is never ahead of the decisions, and not far behind them
      foreach (flip_copy_at_sop[i]) begin
        if (i < first_boundary && flip_copy_at_sop[i] != old_copy)
          fail($sformatf("mask_copy showed the new copy at message %0d, decided with the old one", i),
               "mask flip mask_copy early");
        if (i >= last_boundary + 2 && flip_copy_at_sop[i] != !old_copy)
          fail($sformatf("mask_copy still showed the old copy at message %0d, boundary at %0d", i, last_boundary),
               "mask flip mask_copy late");
      end

      // counters, with the first explanation, which gives the same counts as any other
      want_filtered = 0;
      before_boundary = 0;
      for (int i = 0; i < count; i++) begin
        bit copy = i < first_boundary ? old_copy : !old_copy;
        if (!pass[i][copy]) want_filtered++;
        else if (i < first_boundary) before_boundary++;
      end
      for (int i = 0; i < 8; i++) delta[i] = counters[i] - start_counters[i];
      // NEXT_SEQ keeps the old count until a message follows the restart
      if (restart && flip_seen.size() > before_boundary) want_next = 64'(flip_seen.size() - before_boundary + 1);
      else if (restart_pending && flip_seen.size() == 0) want_next = next_seq;
      else want_next = old_next + flip_seen.size();
      restart_pending = restart ? flip_seen.size() == before_boundary : restart_pending && flip_seen.size() == 0;
      if (delta[0] != 32'(frames_seen - start_frames)) fail("mask flip: FRAMES", "mask flip counters");
      if (delta[1] != 32'(flip_seen.size())) fail("mask flip: MESSAGES", "mask flip counters");
      if (delta[2] != 0) fail($sformatf("mask flip: %0d drops", delta[2]), "mask flip counters");
      if (delta[6] != 32'(want_filtered))
        fail($sformatf("mask flip: TYPE_FILTERED %0d, expected %0d", delta[6], want_filtered), "mask flip TYPE_FILTERED");
      if (next_seq != want_next)
        fail($sformatf("mask flip: next_seq %0d, expected %0d", next_seq, want_next), "mask flip next_seq");
    end

    tb_seq        = next_seq - 1;
    last_seq_seen = tb_seq;
  endtask

  // FIRST TEMPLATE AFTER A CORE RESET
  // The first build after a core reset switches in about 20 cycles even with types_recent high,
  // and the port then takes messages. An APPLY that flips the copy with a template in place still
  // waits for the flag.
  localparam int FIRST_BUILD_BOUND = 30;

  longint build_started;                          // cycle of the last build start

  always_ff @(posedge clk)
    if (dut.build_start) build_started <= cycle;

  task automatic wait_applies_done(input string name);
    longint from = cycle;
    while ((applies_waiting.size() != 0 || applies_taken.size() != 0) && cycle < from + 1000) @(posedge clk);
    if (applies_waiting.size() != 0 || applies_taken.size() != 0)
      fail($sformatf("%s: an APPLY still waits 1000 cycles on", name));
  endtask

  // TEMPLATE WORD FAILS
  // Bit 12 of template word 2 (header byte 10, in the source MAC address) is flipped in every
  // area. The next frame reads it from the current template, must end with the CRC left
  // uninverted, and the port reports the word and rebuilds. The frame after the rebuild must
  // carry the normal FCS, which check_frame requires once poison_allowed is low again.
  integ_report_t template_report_seen;

  always_ff @(posedge clk)
    if (template_report.valid && !template_report_seen.valid) template_report_seen <= template_report;

  task automatic template_fcs_poison();
    int      seen_before, boundaries_before;
    drain();
    begin_scenario();
    template_report_seen = '0;
    frames_poisoned      = 0;
    seen_before        = frames_seen;
    boundaries_before    = boundaries;

    @(negedge clk);
    for (int area = 0; area < 35; area++) dut.header_ram.mem[128 + 16*area + 2][12] ^= 1'b1;
    poison_allowed = 1'b1;
    send(24, 1'b1);
    drain();
    poison_allowed = 1'b0;

    if (frames_poisoned != 1 || frames_seen != seen_before)
      fail($sformatf("template word fails: %0d frames with the FCS left uninverted and %0d with a good FCS, expected 1 and 0",
                     frames_poisoned, frames_seen - seen_before), "template FCS");
    else if (poisoned_source_octet != (global_cfg.unit_mac[15:8] ^ 8'h10))
      fail($sformatf("template word fails: header byte 10 is %02x, expected the failing word's %02x",
                     poisoned_source_octet, global_cfg.unit_mac[15:8] ^ 8'h10), "template FCS");
    if (!template_report_seen.valid || template_report_seen.memory != INTEG_TEMPLATE ||
        template_report_seen.address[9:0] < 10'd128 || template_report_seen.address[3:0] != 4'd2)
      fail($sformatf("template word fails: report %p", template_report_seen), "template FCS");
    if (boundaries == boundaries_before) fail("template word fails: no rebuild", "template FCS");

    // the rebuilt template gives whole frames again
    seen_before = frames_seen;
    send(24, 1'b1);
    drain();
    if (frames_seen != seen_before + 1)
      fail($sformatf("template word fails: %0d good frames after the rebuild, expected 1", frames_seen - seen_before),
           "template FCS");
    if (!errors_by_check.exists("template FCS"))
      $display("template word fails         1 frame with the CRC left uninverted, report row 0x%03x, rebuilt, next frame whole",
               template_report_seen.address[9:0]);
  endtask

  task automatic first_build_flag_high();
    longint released, applied, dropped;
    int     first_switch;

    drain();
    types_recent <= 1'b1;
    repeat (10) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    reset_bookkeeping();
    @(posedge clk);
    released = cycle;
    begin_scenario();

    while (boundary_cycles.size() == 0 && cycle < released + 300) @(posedge clk);
    first_switch = boundary_cycles.size() != 0 ? int'(boundary_cycles[0] - released) : -1;
    if (first_switch < 0)
      fail("first template after a core reset with types_recent high: no switch within 300 cycles",
           "first template with types_recent");
    else if (first_switch > FIRST_BUILD_BOUND)
      fail($sformatf("first template after a core reset with types_recent high: switch %0d cycles after the reset, bound %0d",
                     first_switch, FIRST_BUILD_BOUND), "first template with types_recent");

    // a message while the flag is still high must be taken
    while (cycle < released + 40) @(posedge clk);
    send(24, 1'b1);
    idle(10);

    // a later APPLY that flips the copy waits for the flag
    while (cycle < released + 60) @(posedge clk);
    cfg.session   = cfg.session + 1;
    cfg.mask_copy = !cfg.mask_copy;
    apply_settings();
    applied = cycle;
    while (cycle < released + 140) @(posedge clk);
    types_recent <= 1'b0;
    dropped = cycle;
    wait_applies_done("first build, flag high");
    foreach (boundary_cycles[i])
      if (boundary_cycles[i] > applied && boundary_cycles[i] <= dropped)
        fail($sformatf("APPLY boundary %0d cycles after the APPLY with types_recent still high",
                       boundary_cycles[i] - applied), "switch during types_recent");

    check_counters("first build, flag high", 0);
    if (counters[2] != base[2])
      fail($sformatf("%0d drops after the first template with types_recent high", counters[2] - base[2]),
           "first template with types_recent");
    $display("first build, flag high     switch %0d cycles after the reset, APPLY boundary %0d cycles after the flag dropped",
             first_switch, boundary_cycles.size() != 0 ? boundary_cycles[$] - dropped : -1);
  endtask

  // APPLY DURING THE FIRST BUILD
  // An APPLY that flips the mask copy and changes the session and MAX_MESSAGES reaches the port
  // five cycles into its first build after a core reset. The port must keep copy 0 through that
  // build and up to the APPLY's own boundary, the switch of the next build, and use copy 1 from
  // there on. Back-to-back messages pass copy 0 only and copy 1 only in turn, so TYPE_FILTERED
  // tells which copy decided each of them.
  task automatic apply_in_first_build();
    localparam int COUNT = 40;
    longint     released, changed, own_boundary, build_started_first;
    logic [1:0] pass [$];
    bit         copy_trace [$];
    longint     trace_from;
    int         copy_changes, change_at, early, late, in_build;

    drain();
    if (cfg.mask_copy || cfg.max_messages != 8'd1) begin
      cfg.mask_copy    = 1'b0;
      cfg.max_messages = 8'd1;
      apply_settings();
      wait_applies_done("APPLY in the first build");
      drain();
    end
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    reset_bookkeeping();
    released = cycle;
    flip_seen.delete();
    flip_copy_at_sop.delete();
    flip_sop_cycle.delete();
    flip_filtered_at_sop.delete();
    flip_mode      = 1'b1;
    stall_on_apply = 1'b0;
    trace_from     = cycle + 1;

    for (int i = 0; i < COUNT; i++) begin
      pass.push_back(i % 2 == 0 ? 2'b01 : 2'b10);
      send(24, 1'b1, int'(pass[i]), i);
    end
    fork
      begin
        while (build_started < released && cycle < released + 50) @(posedge clk);
        build_started_first = build_started;
        while (cycle < build_started + 4) @(posedge clk);
        cfg.mask_copy    = 1'b1;
        cfg.session      = cfg.session + 1;
        cfg.max_messages = 8'd2;
        apply_settings();
        changed = cycle;
      end
      begin
        for (int i = 0; i < 300; i++) begin
          @(posedge clk);
          copy_trace.push_back(mask_copy);
        end
      end
    join
    drain();
    wait_applies_done("APPLY in the first build");
    drain();
    flip_mode      = 1'b0;
    stall_on_apply = 1'b1;

    // the APPLY's own boundary is the second after the reset
    own_boundary = boundary_cycles.size() > 1 ? boundary_cycles[1] : -1;
    if (own_boundary < 0) begin
      fail("APPLY during the first build: no boundary of its own", "APPLY in the first build");
    end else begin
      // mask_copy changes once, at that boundary
      copy_changes = 0;
      change_at = -1;
      foreach (copy_trace[i])
        if (i > 0 && copy_trace[i] != copy_trace[i - 1]) begin
          copy_changes++;
          change_at = int'(trace_from + i - 1);
        end
      if (copy_changes != 1 || change_at < own_boundary - 1 || change_at > own_boundary + 1)
        fail($sformatf("APPLY during the first build: mask_copy changed %0d times, last %0d cycles from its boundary",
                       copy_changes, change_at - own_boundary), "APPLY in the first build");

      // the copy that decided each message, from TYPE_FILTERED before the next one
      early    = 0;
      late     = 0;
      in_build = 0;
      for (int i = 0; i + 1 < flip_sop_cycle.size(); i++) begin
        bit     removed = flip_filtered_at_sop[i + 1] != flip_filtered_at_sop[i];
        bit     copy    = pass[i] == 2'b01 ? removed : !removed;
        longint lands   = flip_sop_cycle[i] + 1;
        if (copy && lands < own_boundary - 2) early++;
        if (!copy && lands > own_boundary) late++;
        if (lands > changed + 2 && lands < boundary_cycles[0]) in_build++;
      end
      if (in_build == 0)
        fail("APPLY during the first build: no message landed in the build after the APPLY", "APPLY in the first build");
      if (early != 0 || late != 0)
        fail($sformatf("APPLY during the first build: %0d messages decided by copy 1 before its boundary, %0d by copy 0 after it",
                       early, late), "APPLY in the first build");
      $display("APPLY in the first build   reached the port %0d cycles into the build, boundaries %0d and %0d cycles after the reset, mask_copy changed %0d times, %0d messages decided in the build after the APPLY",
               changed + 1 - build_started_first, boundary_cycles[0] - released, own_boundary - released, copy_changes,
               in_build);
    end

    tb_seq        = next_seq - 1;
    last_seq_seen = tb_seq;
  endtask

  // PLANTED EARLY READ
  // Beats of a completing message arrive with gaps, so its frame starts before the copy can
  // keep ahead of the transmit side, and the ring check must fail.
  task automatic planted_slow_copy();
    cfg.max_messages = 8'd1;
    copy_gap = 6;
    repeat (4) begin
      send(128, 1'b1);
      idle(400);
    end
    copy_gap = 0;
    idle(400);
    $display("planted slow copy: %0d early ring reads", early_reads);
  endtask

  initial begin
    bcast       = '0;
    bitmap_bit  = 1'b0;
    selected_bits = 2'b00;
    types_recent = 1'b0;
    flag_before = 1'b0;
    boundaries_held = 0;
    filter_percent = 0;
    flip_mode   = 1'b0;
    seq_restart = 1'b0;
    link_up     = 1'b1;
    global_cfg  = '{unit_mac: 48'h02_00_5E_10_20_30, unit_ip: 32'h0A01_0203, unit_udp_port: 16'd30001,
                    ttl: 8'd64, group_a: '0, group_b: '0, feed_port_a: '0, feed_port_b: '0};
    cfg         = '{enable: 1'b1, mask_copy: 1'b0, dst_mac: 48'h00_1B_21_AA_BB_CC, dst_ip: 32'hC0A8_0105,
                    dst_port: 16'd40000, session: 32'h0000_0007, max_payload: 11'd1456,
                    max_messages: 8'd0, flush_timeout: 24'd1000, heartbeat: 24'd0};
    apply_settings();
    idle(10);
    rst <= 1'b0;
    idle(5);
    tx_rst <= 1'b0;
    idle(200);
    latency_clear();

    if ($test$plusargs("plant_bad_sum")) begin
      send(64, 1'b1);
      bad_sum = 1'b1;
      send(64, 1'b1);
      idle(400);
    end

    if ($test$plusargs("plant_slow_copy")) begin
      planted_slow_copy();
      if (errors == 0) $display("1 passed, 0 failed");
      else             $display("%0d errors\n0 passed, 1 failed", errors);
      $finish;
    end

    begin_scenario();
    // light load, mixed lengths, nothing may drop, a fifth of the port's types removed
    filter_percent = 20;
    traffic(400, 24, 128, 40, 70);
    check_counters("light load", 0);
    if (counters[2] != base[2]) fail("drops at light load");

    filter_percent = 0;
    begin_scenario();
    // one message per frame at a moderate rate, latency measured
    cfg.max_messages = 8'd1;
    traffic(200, 24, 128, 300, 100);
    check_counters("one per frame, idle port", 0);
    if (counters[2] != base[2]) fail("drops with an idle port");
    latency_report("one per frame, idle port");

    begin_scenario();
    // one message per frame back to back: slots run out first
    traffic(600, 24, 24, 0, 100);
    check_counters("one per frame, full rate", 0);
    if (counters[4] == base[4]) fail("no slot drops at full rate with one message per frame");

    begin_scenario();
    // full frames back to back: the ring runs out
    cfg.max_messages = 8'd0;
    filter_percent = 10;
    traffic(3000, 24, 128, 0, 100);
    check_counters("full rate", 0);
    filter_percent = 0;
    if (counters[3] == base[3]) fail("no ring drops above line rate");

    begin_scenario();
    // small payload limit and count limit
    cfg.max_payload  = 11'd100;
    cfg.max_messages = 8'd3;
    traffic(400, 24, 128, 20, 80);
    check_counters("payload 100, count 3", 0);

    begin_scenario();
    // flush timeout
    cfg.max_payload   = 11'd1456;
    cfg.max_messages  = 8'd0;
    cfg.flush_timeout = 24'd50;
    traffic(300, 24, 64, 30, 60);
    check_counters("flush timeout 50", 0);

    begin_scenario();
    // frames of one 24-byte or one 128-byte message, the frame starts while the message is copied
    latency_clear();
    cfg.flush_timeout = 24'd1000;
    cfg.max_messages  = 8'd1;
    repeat (100) begin
      send(24, 1'b1);
      idle(120 + $urandom_range(7));
      send(128, 1'b1);
      idle(220 + $urandom_range(7));
    end
    check_counters("24 and 128, one per frame", 0);
    if (counters[2] != base[2]) fail("drops with one message per frame on an idle port");
    latency_report("24 and 128, one per frame");
    if (samples_24 < 90 || samples_128 < 90) fail("too few one-message frames measured");

    begin_scenario();
    // frames of three messages completed by a 128-byte message at any offset
    latency_clear();
    cfg.max_messages = 8'd3;
    repeat (100) begin
      send(24 + $urandom_range(104), 1'b1);
      idle($urandom_range(5));
      send(24 + $urandom_range(104), 1'b1);
      idle(20 + $urandom_range(20));
      send(128, 1'b1);
      idle(500);
    end
    check_counters("128 bytes completing three", 0);
    latency_report("128 bytes completing three");
    if (samples_128 < 90) fail("too few frames completed by 128 bytes measured");

    begin_scenario();
    // full frames whose completing message starts at an odd offset
    latency_clear();
    odd_full_frames  = 0;
    cfg.max_messages = 8'd0;
    repeat (10) begin
      repeat (11) send(127, 1'b1);
      idle(300);
      send(59, 1'b1);                             // offset 1397, fills 1456 exactly
      idle(1500);
      repeat (10) send(128, 1'b1);
      send(127, 1'b1);
      idle(300);
      send(48 + $urandom_range(1), 1'b1);         // offset 1407, room left 0 or 1
      idle(1500);
    end
    check_counters("full, odd offset", 0);
    latency_report("full, odd offset");
    if (odd_full_frames < 20) fail($sformatf("only %0d full frames completed at an odd offset", odd_full_frames));

    begin_scenario();
    // closes crowded by tiny flush timeouts and frames completed by their first message
    cfg.max_payload = 11'd100;
    for (int i = 0; i < 600; i++) begin
      if (i % 50 == 0) cfg.flush_timeout = 24'($urandom_range(1, 7));
      send(24 + $urandom_range(104), $urandom_range(99) < 95);
      idle($urandom_range(2));
    end
    check_counters("crowded closes", 0);
    cfg.max_payload   = 11'd1456;
    cfg.flush_timeout = 24'd50;

    begin_scenario();
    // link down in mid-frame, port disabled: removed messages are no drops
    cfg.flush_timeout = 24'd1000;
    filter_percent = 30;
    fork
      traffic(600, 24, 128, 10, 90);
      begin
        idle(2000); link_up <= 1'b0;
        idle(300);  link_up <= 1'b1;
        idle(2000); cfg.enable = 1'b0;
        idle(300);  cfg.enable = 1'b1;
      end
    join
    check_counters("link down, disabled", 0);
    if (counters[5] == base[5]) fail("no drops while down");
    filter_percent = 0;

    begin_scenario();
    // settings change between frames
    idle(2000);
    cfg.session = 32'h0000_0008;
    cfg.dst_port = 16'd40002;
    global_cfg.ttl = 8'd3;
    apply_settings();
    idle(50);
    traffic(200, 24, 128, 20, 90);
    check_counters("new settings", 0);

    begin_scenario();
    // the port moves to copy 1 between frames
    idle(2000);
    cfg.mask_copy = 1'b1;
    apply_settings();
    idle(50);
    filter_percent = 25;
    traffic(300, 24, 128, 10, 90);
    check_counters("mask copy 1", 0);

    begin_scenario();
    // every type removed: no frame, no number
    filter_percent = 100;
    traffic(200, 24, 128, 5, 100);
    check_counters("every type removed", 0);
    if (counters[0] != base[0] || counters[6] - base[6] != 32'd200) fail("a port that removes every type");
    filter_percent = 0;

    begin_scenario();
    // settings changes under traffic, with frames of both settings queued
    fork
      traffic(1500, 24, 128, 6, 90);
      for (int change = 0; change < 4; change++) begin
        idle(1500);
        cfg.session     = cfg.session + 1;
        cfg.dst_ip      = cfg.dst_ip + 1;
        global_cfg.ttl  = global_cfg.ttl + 1;
        apply_settings();
      end
    join
    check_counters("settings under traffic", 0);

    begin_scenario();
    // an APPLY every 40 cycles while one-message frames fill every slot, so that queued frames
    // hold many templates at once and every area is used
    cfg.max_messages = 8'd1;
    idle(100);
    stall_on_apply = 1'b0;
    fork
      traffic(1200, 24, 24, 0, 100);
      for (int change = 0; change < 100; change++) begin
        repeat (40) @(posedge clk);
        cfg.session = cfg.session + 1;
        if (change % 3 == 0) cfg.dst_port = cfg.dst_port + 1;
        apply_settings();
      end
    join
    while (beats.size() != 0) @(posedge clk);
    stall_on_apply = 1'b1;
    cfg.max_messages = 8'd0;
    check_counters("APPLY every 40 cycles", 0);
    $display("APPLY every 40 cycles      areas used %0d of 35, busy at most %0d", $countones(areas_used),
             busy_most);
    if ($countones(areas_used) < 34) fail("fewer than 34 template areas were used");

    begin_scenario();
    // sequence restart with no frame open
    idle(2000);
    @(posedge clk) seq_restart <= 1'b1;
    @(posedge clk) seq_restart <= 1'b0;
    tb_seq = 0;
    last_seq_seen = 0;
    traffic(200, 24, 128, 20, 90);
    if (next_seq != 64'(tb_seq + 1)) fail("next_seq after restart");

    drain();
    begin_scenario();
    // sequence restart with a frame open, which closes it before the next message
    for (int restart = 0; restart < 20; restart++) begin
      drain();
      repeat (3) send(24 + $urandom_range(104), 1'b1);
      idle(20);
      @(posedge clk) seq_restart <= 1'b1;
      @(posedge clk) seq_restart <= 1'b0;
      idle(400);
      if (dut.frame_open) fail("frame still open after a sequence restart");
      drain();
      tb_seq = 0;
      last_seq_seen = 0;
      traffic(3, 24, 128, 0, 100);
    end
    check_counters("restart with a frame open", 0);

    begin_scenario();
    // a header change, then a second change with a restart one to five cycles after the first
    // one's build has started, so the second waits for that build and takes the next
    for (int gap = 1; gap <= 5; gap++) begin
      drain();
      cfg.session = cfg.session + 1;
      apply_settings();
      do @(posedge clk); while (!dut.build_start);
      repeat (gap - 1) @(posedge clk);
      cfg.dst_port = cfg.dst_port + 1;
      cfg.mask_copy = !cfg.mask_copy;
      apply_settings();
      seq_restart <= 1'b1;
      @(posedge clk) seq_restart <= 1'b0;
      tb_seq = 0;
      last_seq_seen = 0;
      filter_percent = 30;
      traffic(3, 24, 128, 0, 100);
      filter_percent = 0;
    end
    check_counters("APPLY during a build", 0);

    // An APPLY that flips the mask copy while the flag is high waits for it to drop, and one that
    // keeps the copy does not wait. With the flag high for longer, as under a stream of writes for
    // other ports, the flip waits at most 114 cycles from the APPLY's arrival, which is the
    // boundary at most HELD_BOUND cycles after the APPLY.
    for (int hold = 0; hold < 12; hold++) begin
      longint dropped, applied;
      bit     flip, stream;
      flip   = hold % 2 == 1;
      stream = hold >= 8;
      drain();
      types_recent <= 1'b1;
      repeat (10 + $urandom_range(30)) @(posedge clk);
      if (flip) cfg.mask_copy = !cfg.mask_copy;
      cfg.session = cfg.session + 1;
      apply_settings();
      @(posedge clk);
      applied = cycle;
      repeat (stream ? 300 : 40 + 10 * hold) @(posedge clk);
      types_recent <= 1'b0;
      dropped = cycle;
      while (applies_waiting.size() != 0 || applies_taken.size() != 0) @(posedge clk);
      if (boundary_cycles.size() == 0)
        fail("no APPLY boundary with the flag high", "switch during types_recent");
      else if (!flip && boundary_cycles[$] >= dropped)
        fail($sformatf("APPLY boundary that keeps the copy held until the flag dropped, %0d cycles after the APPLY",
                       boundary_cycles[$] - applied), "switch during types_recent");
      else if (flip && !stream && boundary_cycles[$] < dropped)
        fail("mask flip boundary before types_recent dropped", "switch during types_recent");
      else if (flip && stream && boundary_cycles[$] - applied > HELD_BOUND)
        fail($sformatf("mask flip boundary %0d cycles after the APPLY under a stream of flags, bound %0d",
                       boundary_cycles[$] - applied, HELD_BOUND), "switch during types_recent");
      else if (flip) boundaries_held++;
      $display("flag high, %s%s: boundary %0d cycles after the APPLY", flip ? "mask flip" : "copy kept",
               stream ? " under a stream" : "", boundary_cycles.size() != 0 ? boundary_cycles[$] - applied : -1);
    end
    $display("mask flips held by types_recent: %0d of 6", boundaries_held);
    if (boundaries_held != 6) fail("a mask flip was not held as it should be", "switch during types_recent");

    // mask flips under traffic, with and without a restart
    restart_pending = 1'b0;
    for (int round = 0; round < 24; round++) mask_flip_round(round % 3 != 2);
    if (restart_pending) fail("a restart still waits for a message after the mask flips");
    $display("mask flips under traffic      %0d rounds, %0d with the boundary inside the stream",
             flip_rounds, flip_rounds_inside);
    if (flip_rounds_inside < 12) fail("too few mask flips fell inside the stream");

    tx_reset_alone(1);
    tx_reset_alone(40);
    tx_reset_alone(400);

    // core reset with copy 1 applied, then traffic from sequence 1 on the same copy
    if (!cfg.mask_copy) begin
      idle(2000);
      cfg.mask_copy = 1'b1;
      apply_settings();
      idle(300);
    end
    core_reset();
    begin_scenario();
    lost_allowed = 1'b0;
    filter_percent = 30;
    traffic(300, 24, 128, 10, 90);
    check_counters("after core reset", 0);
    filter_percent = 0;

    first_build_flag_high();
    apply_in_first_build();
    template_fcs_poison();

    // heartbeat
    heartbeat_calibrate();
    heartbeat_idle();
    heartbeat_after_frames();
    heartbeat_path_clear();
    heartbeat_landing_sweep();
    heartbeat_blocked();
    heartbeat_numbering();
    heartbeat_ring();
    heartbeat_template_kept();
    heartbeat_switch_cycle();
    heartbeat_queue_wait();
    heartbeat_core_reset();
    $display("heartbeats: %0d started, %0d received and checked octet by octet, %0d timed on the pins from their start",
             heartbeat_starts, heartbeats_received, timed_on_pins);
    $display("heartbeats: %0d timed from the end of the heartbeat before, %0d from the end of the frame before, first byte %0.1f to %0.1f ns after it",
             heartbeat_checks, frame_checks, end_to_pins_min, end_to_pins_max);
    $display("heartbeats: consecutive ones %0.1f to %0.1f ns apart on the pins and %0d to %0d cycles apart at the start, beyond 100 x HEARTBEAT",
             apart_min, apart_max, starts_apart_min, starts_apart_max);

    $display("ring reads: %0d bytes, worst margin after the write %0.1f ns", total_ring_reads, worst_margin);
    $display("cycles with a completed frame waiting for the close pipeline: %0d", waited_closes);
    $display("APPLY boundaries: %0d for %0d APPLYs, %0d waited for a build, %0d shared a boundary, worst %0d cycles",
             boundaries, applies_timed, applies_waited, applies_shared, worst_boundary);
    $display("mask copy switches at APPLY boundaries: %0d", copy_switches);
    if (boundaries == 0) fail("no APPLY boundary seen");
    if (copy_switches < 20) fail("too few mask copy switches");
    if (applies_waiting.size() != 0 || applies_taken.size() != 0)
      fail($sformatf("%0d APPLYs never took effect", applies_waiting.size() + applies_taken.size()));
    if (applies_waited == 0) fail("no APPLY arrived during a build");
    if (waited_closes == 0) fail("no completed frame waited for the close pipeline");
    foreach (errors_by_check[check]) $display("errors in %s: %0d", check, errors_by_check[check]);
    if (errors == 0) $display("1 passed, 0 failed");
    else             $display("%0d errors\n0 passed, 1 failed", errors);
    $finish;
  end

endmodule
