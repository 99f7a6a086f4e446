`timescale 1ns / 1ps

// Unit testbench of the feed receive path: RGMII pins, RX MAC, RX FIFO and link monitor.
module tb_rx_path;
  import mdf_pkg::*;

  // CLOCKS
  realtime rx_half   = 4.0;
  logic    rx_running = 1'b1;
  logic    rxc = 1'b0;
  logic    clk = 1'b0;
  logic    ref_clk = 1'b0;

  always #20.0 ref_clk = !ref_clk;
  always #5.0  clk = !clk;
  initial forever begin
    if (rx_running) begin
      #(rx_half) rxc = 1'b1;
      #(rx_half) rxc = 1'b0;
    end else begin
      #(rx_half);
    end
  end

  // DESIGN
  logic       sys_rst = 1'b1;
  logic       rst = 1'b1;
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'h0;
  logic       rx_clk;
  logic [7:0] rx_data;
  logic       rx_dv;
  logic       rx_er;
  logic       link_up;
  logic [1:0] speed;
  logic       duplex;
  logic       fifo_valid;
  rx_word_t   fifo_word;
  logic       fifo_ready;
  logic [1:0] feed_rx_rst;
  logic [1:0] line_reset;
  logic [1:0] line_up;
  logic [1:0][31:0] line_down_count;
  logic       event_line_down;
  logic       event_line_up;
  logic       event_sub_link;
  logic [7:0] port_link_up;
  logic [7:0][1:0] port_speed;
  logic [7:0] port_duplex;
  logic [7:0] sub_rx_rst;
  logic       sub_link_up;
  logic [1:0] sub_speed;
  logic       sub_duplex;

  // receive taps as in the top level, moved by the core-clock controller
  logic [6:0] rx_target = 7'd45;
  logic       delay_loadn, delay_move, delay_direction, delay_moving;

  mdf_rx_delay_control #(.RESET_TAPS(45)) delay_control (
    .clk(clk), .rst(rst), .target(rx_target), .loadn(delay_loadn), .move(delay_move),
    .direction(delay_direction), .moving(delay_moving)
  );

  mdf_rgmii_rx #(.DELAY_TAPS(45), .DYNAMIC(1'b1)) pins (
    .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er)
  );

  mdf_rx_mac mac (
    .rx_clk(rx_clk), .rx_rst(feed_rx_rst[0]), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
    .link_up(link_up), .speed(speed), .duplex(duplex),
    .clk(clk), .line_reset(line_reset[0]),
    .fifo_valid(fifo_valid), .fifo_word(fifo_word), .fifo_ready(fifo_ready)
  );

  // Subscriber port 0 reads its in-band status from the same pins as the feed line
  mdf_inband_status sub_status (
    .rx_clk(rx_clk), .rx_rst(sub_rx_rst[0]), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
    .link_up(sub_link_up), .speed(sub_speed), .duplex(sub_duplex)
  );

  // Short frequency windows keep the test fast: 10 us windows, +/-400 ppm
  mdf_link_monitor #(.WINDOW_CYCLES(250), .EXPECTED_COUNT(1250), .TOLERANCE(5)) monitor (
    .ref_clk(ref_clk), .sys_rst(sys_rst), .clk(clk), .rst(rst),
    .feed_rx_clk({rx_clk, rx_clk}), .feed_link_up({1'b0, link_up}),
    .feed_rx_rst(feed_rx_rst), .line_reset(line_reset), .line_up(line_up),
    .sub_rx_clk({{7{ref_clk}}, rx_clk}), .sub_link_up({7'h0, sub_link_up}), .sub_speed({14'h0, sub_speed}),
    .sub_duplex({7'h0, sub_duplex}),
    .sub_rx_rst(sub_rx_rst), .port_link_up(port_link_up), .port_speed(port_speed),
    .port_duplex(port_duplex),
    .line_down_count(line_down_count), .event_line_down(event_line_down),
    .event_line_up(event_line_up), .event_sub_link(event_sub_link)
  );

  // REFERENCE
  typedef byte unsigned bytes_t[$];

  // what the FIFO must show for a frame
  typedef enum {
    WHOLE,                                  // its words and status
    RUNT,                                   // a lone status, RX_ERROR and the byte count
    NO_SFD,                                 // a lone status, RX_ERROR and length 0
    MAY_CUT,                                // sent into a full FIFO: whole, cut, a lone overflow status or nothing
    LOST                                    // cut by a reset or dropped with the FIFO nearly full: nothing
  } outcome_t;

  typedef struct {
    int       id;
    outcome_t outcome;
    int       length;
  } expected_t;

  bytes_t    sent [int];                    // payload by frame id
  bit        expect_fcs_ok [int];
  bit        expect_error [int];
  bit        received [int];
  expected_t expected [$];                  // in the order sent, not yet seen
  outcome_t  phase_outcome = WHOLE;         // for frames of more than four bytes with an SFD
  int        errors = 0;
  int        checked = 0;
  int        cut_frames = 0;
  int        lone_status = 0;
  int        lone_overflow = 0;

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] c = '1;
    foreach (data[n])
      for (int i = 0; i < 8; i++)
        c = (c[0] ^ data[n][i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return ~c;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // PHY DRIVER
  // Nibbles change a quarter period before each edge, as from a PHY with its RXC delay on
  logic [3:0] idle_status = 4'b1101;        // full duplex, 1000 Mb/s, link up

  task automatic drive_cycle(input logic [7:0] data, input logic dv, input logic er);
    @(negedge rxc);
    #(rx_half / 2);
    rxd    = data[3:0];
    rx_ctl = dv;
    @(posedge rxc);
    #(rx_half / 2);
    rxd    = data[7:4];
    rx_ctl = dv ^ er;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive_cycle({idle_status, idle_status}, 1'b0, 1'b0);
  endtask

  task automatic send_frame(input int id, input int length, input bit bad_fcs = 0,
                            input int error_at = -1, input int preamble = 7,
                            input logic [7:0] sfd = 8'hD5, input int fcs_bytes = 4);
    bytes_t    payload;
    logic [31:0] fcs;
    expected_t outcome;
    for (int i = 0; i < length; i++)
      payload.push_back(i == 0 ? id[15:8] : i == 1 ? id[7:0] : byte'(id * 7 + i * 13));
    fcs = crc32(payload);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    sent[id]          = payload;
    expect_fcs_ok[id] = !bad_fcs;
    expect_error[id]  = error_at >= 0 || length < 60;

    // The MAC keeps four bytes back as the FCS, whatever the frame carries.
    outcome.id     = id;
    outcome.length = length + fcs_bytes > 4 ? length + fcs_bytes - 4 : 0;
    if (phase_outcome == MAY_CUT || phase_outcome == LOST) outcome.outcome = phase_outcome;
    else if (phase_outcome == NO_SFD || sfd != 8'hD5)      outcome.outcome = NO_SFD;
    else if (outcome.length <= 4)                           outcome.outcome = RUNT;
    else                                                    outcome.outcome = WHOLE;
    if (outcome.outcome == NO_SFD) outcome.length = 0;
    expected.push_back(outcome);
    if (outcome.outcome == NO_SFD && phase_outcome == NO_SFD && length > 0 && payload[0][3:0] == 4'h5)
      fail($sformatf("frame %0d would show an SFD after the nibble shift", id));

    repeat (preamble) drive_cycle(8'h55, 1'b1, 1'b0);
    drive_cycle(sfd, 1'b1, 1'b0);
    foreach (payload[i]) drive_cycle(payload[i], 1'b1, i == error_at);
    for (int i = 0; i < fcs_bytes; i++) drive_cycle(fcs[8*i +: 8], 1'b1, 1'b0);
  endtask

  // FIFO READER AND CHECKER
  int      ready_percent = 80;
  bytes_t  frame;
  bit      in_frame = 0;

  always @(posedge clk) fifo_ready <= ($urandom_range(99) < ready_percent);

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      WHOLE:   return "whole";
      RUNT:    return "runt";
      NO_SFD:  return "no SFD";
      MAY_CUT: return "sent into a full FIFO";
      default: return "lost";
    endcase
  endfunction

  // A frame sent ahead of the one seen may be missing only if it may vanish.
  task automatic pass_over(input int count);
    repeat (count) begin
      case (expected[0].outcome)
        WHOLE:       fail($sformatf("frame %0d missing", expected[0].id));
        RUNT, NO_SFD: fail($sformatf("frame %0d (%s) lost with no status", expected[0].id,
                                     outcome_name(expected[0].outcome)));
        default: ;
      endcase
      void'(expected.pop_front());
    end
  endtask

  // LONE STATUS
  // Frames leave the FIFO in the order sent, so a lone status belongs to the first frame
  // still expected that is not allowed to vanish.
  task automatic check_lone_status(input logic [31:0] status);
    int length;
    int skip;
    bit overflow;
    length   = int'(status[31:16]);
    overflow = status[RX_STATUS_OVERFLOW];
    lone_status++;

    skip = 0;
    while (skip < expected.size() && (expected[skip].outcome == LOST
           || (expected[skip].outcome == MAY_CUT && !overflow)))
      skip++;
    if (skip == expected.size()) begin
      fail($sformatf("status without data, status %h, no frame expects one", status));
      return;
    end

    if (overflow) begin
      if (expected[skip].outcome != MAY_CUT) begin
        fail($sformatf("status without data, status %h, frame %0d is %s", status, expected[skip].id,
                       outcome_name(expected[skip].outcome)));
        return;
      end
      lone_overflow++;
      if (length != 0 || status[RX_STATUS_FCS_OK])
        fail($sformatf("lone overflow status %h for frame %0d", status, expected[skip].id));
    end else begin
      if (expected[skip].outcome != RUNT && expected[skip].outcome != NO_SFD) begin
        fail($sformatf("status without data, status %h, frame %0d is %s", status, expected[skip].id,
                       outcome_name(expected[skip].outcome)));
        return;
      end
      if (!status[RX_STATUS_RX_ERROR] || status[RX_STATUS_FCS_OK] || length != expected[skip].length)
        fail($sformatf("frame %0d (%s, %0d bytes) status %h", expected[skip].id,
                       outcome_name(expected[skip].outcome), expected[skip].length, status));
    end
    pass_over(skip);
    void'(expected.pop_front());
  endtask

  // FRAME WITH DATA
  task automatic check_frame(input logic [31:0] status);
    int  id;
    int  length;
    int  position;
    bit  overflow;
    length   = int'(status[31:16]);
    overflow = status[RX_STATUS_OVERFLOW];
    if (frame.size() < 2) begin
      fail($sformatf("frame of %0d bytes, status %h", frame.size(), status));
      return;
    end
    id = int'({frame[0], frame[1]});
    if (!sent.exists(id)) begin
      fail($sformatf("frame id %0d was never sent", id));
      return;
    end
    if (received.exists(id)) begin
      fail($sformatf("frame %0d received twice", id));
      return;
    end
    received[id] = 1;

    position = -1;
    foreach (expected[k])
      if (expected[k].id == id) begin
        position = k;
        break;
      end
    if (position < 0) begin
      fail($sformatf("frame %0d received out of order", id));
      return;
    end
    pass_over(position);
    if (expected[0].outcome != WHOLE && expected[0].outcome != MAY_CUT)
      fail($sformatf("frame %0d (%s) delivered with data", id, outcome_name(expected[0].outcome)));
    if (overflow && expected[0].outcome != MAY_CUT)
      fail($sformatf("frame %0d cut with the reader running", id));
    void'(expected.pop_front());

    checked++;
    if (length != frame.size()) fail($sformatf("frame %0d length %0d, status says %0d", id, frame.size(), length));
    if (overflow) begin
      cut_frames++;
      if (status[RX_STATUS_FCS_OK]) fail($sformatf("cut frame %0d has FCS ok", id));
      if (frame.size() > sent[id].size()) fail($sformatf("cut frame %0d too long", id));
    end else begin
      if (frame.size() != sent[id].size()) fail($sformatf("frame %0d length %0d, sent %0d", id, frame.size(), sent[id].size()));
      if (status[RX_STATUS_FCS_OK] != expect_fcs_ok[id]) fail($sformatf("frame %0d FCS flag %0b", id, status[RX_STATUS_FCS_OK]));
      if (status[RX_STATUS_RX_ERROR] != expect_error[id]) fail($sformatf("frame %0d error flag %0b", id, status[RX_STATUS_RX_ERROR]));
    end
    foreach (frame[i])
      if (i < sent[id].size() && frame[i] != sent[id][i]) begin
        fail($sformatf("frame %0d byte %0d is %h, sent %h", id, i, frame[i], sent[id][i]));
        break;
      end
  endtask

  always @(posedge clk) begin
    if (line_reset[0]) begin
      frame.delete();
      in_frame = 0;
    end else if (fifo_valid && fifo_ready) begin
      if (fifo_word.sof && fifo_word.eof) begin
        if (frame.size() == 0) check_lone_status(fifo_word.data);
        else                   check_frame(fifo_word.data);
        frame.delete();
        in_frame = 0;
      end else begin
        if (fifo_word.sof == in_frame) fail($sformatf("sof %0b inside frame %0b", fifo_word.sof, in_frame));
        in_frame = 1;
        for (int i = 0; i < (fifo_word.eof && fifo_word.tail != 0 ? int'(fifo_word.tail) : 4); i++)
          frame.push_back(fifo_word.data[31 - 8*i -: 8]);
      end
    end
  end

  // Called with the FIFO drained: every frame sent so far has shown what it must.
  task automatic expect_seen(input string label);
    int missing = 0;
    foreach (expected[k])
      if (expected[k].outcome != MAY_CUT && expected[k].outcome != LOST) begin
        missing++;
        $display("%t frame %0d (%s, %0d bytes) not seen", $realtime, expected[k].id,
                 outcome_name(expected[k].outcome), expected[k].length);
      end
    if (missing != 0) fail($sformatf("%s: %0d frames not seen", label, missing));
    expected.delete();
  endtask

  task automatic wait_line_up(input realtime limit, input string label);
    realtime start = $realtime;
    while (!line_up[0] && $realtime - start < limit) idle(10);
    if (!line_up[0]) fail($sformatf("%s: line not up after %0t", label, limit));
  endtask

  // TAP CONTROL
  int clean_counts[]  = '{0, 20, 70, 78};
  int damaging_counts[] = '{82, 100, 127};

  // A move of n taps must be done 8n + 6 cycles after the count changes
  task automatic set_taps(input int count, input string label);
    int steps, cycles;
    steps = count > int'(rx_target) ? count - int'(rx_target) : int'(rx_target) - count;
    @(posedge clk);
    rx_target = 7'(count);
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (delay_moving && cycles < 8 * 128 + 20);
    if (cycles > 8 * steps + 6)
      fail($sformatf("%s: %0d taps moved in %0d cycles", label, steps, cycles));
    for (int pin = 0; pin < 5; pin++)
      if (tap_count(pin) != count)
        fail($sformatf("%s: pin %0d at %0d taps, count %0d", label, pin, tap_count(pin), count));
  endtask

  function automatic int tap_count(input int pin);
    case (pin)
      0: return int'(pins.capture[0].variable.delay.taps);
      1: return int'(pins.capture[1].variable.delay.taps);
      2: return int'(pins.capture[2].variable.delay.taps);
      3: return int'(pins.capture[3].variable.delay.taps);
      default: return int'(pins.capture[4].variable.delay.taps);
    endcase
  endfunction

  // delay from RXD[0] to its capture register input, during a frame
  task automatic check_delay(input int count);
    realtime pin_edge, delayed_edge;
    fork
      send_frame(6900 + count, 80);
      begin
        #200;
        @(rxd[0]);
        pin_edge = $realtime;
        @(pins.capture[0].variable.delay.Z);
        delayed_edge = $realtime;
      end
    join
    idle(12);
    if (delayed_edge - pin_edge < count * 0.025 - 0.001 || delayed_edge - pin_edge > count * 0.025 + 0.001)
      fail($sformatf("%0d taps delay RXD by %0.3f ns", count, delayed_edge - pin_edge));
  endtask

  task automatic send_batch(input int first, input int count, input string label);
    for (int id = first; id < first + count; id++) begin
      send_frame(id, 64 + 7 * (id % 13));
      idle(12);
    end
    idle(200);
    expect_seen(label);
  endtask

  // SUBSCRIBER CLOCK LOSS
  // Bounds at the monitor's output, two core cycles ahead of the port's link register: a
  // stopped clock within 1,028 core cycles of its last edge, an in-band status change within
  // 5 receive periods and 22 core cycles, and a returning clock with link up within 6 receive
  // periods and 27 core cycles of its first edge.
  realtime port_rose_at;
  realtime port_fell_at;
  bit      watch_port = 0;
  int      port_rises = 0;
  int      link_events = 0;

  always @(posedge port_link_up[0]) begin
    port_rose_at = $realtime;
    if (watch_port) port_rises++;
  end
  always @(negedge port_link_up[0]) port_fell_at = $realtime;
  realtime link_set_at;
  always @(posedge rxd[0]) link_set_at = $realtime;
  always @(negedge clk) if (watch_port && event_sub_link) link_events++;

  // Stops the clock between frames and returns once the port has seen the stop
  task automatic stop_clock(input string label);
    realtime stopped;
    idle(4);
    @(posedge rxc);
    rx_running = 1'b0;
    stopped = $realtime;
    wait (monitor.sub[0].clock_lost);
    repeat (2) @(posedge clk);
    if (port_link_up[0] || port_fell_at < stopped || port_fell_at - stopped > 10_280.0)
      fail($sformatf("%s: port blocked %0t after the last edge", label, port_fell_at - stopped));
    if (!sub_rx_rst[0] || port_speed[0] != 2'b00 || port_duplex[0])
      fail($sformatf("%s: stopped, reset %0b speed %b duplex %b", label, sub_rx_rst[0], port_speed[0],
                     port_duplex[0]));
  endtask

  task automatic restart_clock(output realtime first_edge);
    rx_running = 1'b1;
    @(posedge rxc);
    first_edge = $realtime;
  endtask

  task automatic wait_port_up(input realtime limit, input string label);
    realtime start = $realtime;
    while (!port_link_up[0] && $realtime - start < limit) idle(1);
    if (!port_link_up[0]) fail($sformatf("%s: port 0 not up after %0t", label, limit));
  endtask

  task automatic sub_clock_loss(input realtime half, input string label);
    realtime first_edge;
    realtime change;
    realtime period;
    rx_half      = half;
    period       = 2 * half;
    idle_status  = 4'b1101;
    wait_port_up(20_000, {label, " before the stop"});

    // returns with link down, at once and after the filter has taken the reset status
    for (int delay = 0; delay <= 24; delay += 8) begin
      stop_clock($sformatf("%s, return %0d cycles after the stop is seen", label, delay));
      repeat (delay) @(posedge clk);
      idle_status = 4'b1100;
      rxd         = 4'b1100;
      watch_port  = 1;
      restart_clock(first_edge);
      idle(20 + int'(3000.0 / period));
      if (port_rises != 0 || link_events != 0)
        fail($sformatf("%s: clock back %0d cycles after the stop with link down, port up %0d times, %0d link events",
                       label, delay, port_rises, link_events));
      if (sub_rx_rst[0] || port_link_up[0] || port_speed[0] != 2'b10 || !port_duplex[0])
        fail($sformatf("%s: status after the return, reset %0b link %0b speed %b duplex %b", label,
                       sub_rx_rst[0], port_link_up[0], port_speed[0], port_duplex[0]));
      watch_port  = 0;
      port_rises  = 0;
      link_events = 0;

      // link up at the pins
      idle_status = 4'b1101;
      wait_port_up(5 * period + 220.0 + 1000.0, {label, " link up after the return"});
      change = link_set_at;
      if (port_rose_at < change || port_rose_at - change > 5 * period + 220.0)
        fail($sformatf("%s: link up seen %0t after the status changed", label, port_rose_at - change));
    end

    // returns with link up
    stop_clock({label, ", return with link up"});
    #1000;
    restart_clock(first_edge);
    wait_port_up(6 * period + 270.0 + 1000.0, {label, " return with link up"});
    $display("%s: port up %0t after the first edge of the returning clock, bound %0t", label,
             port_rose_at - first_edge, 6 * period + 270.0);
    if (port_rose_at - first_edge > 6 * period + 270.0)
      fail($sformatf("%s: port up %0t after the first edge", label, port_rose_at - first_edge));
  endtask

  // TESTS
  initial begin
    idle(4);
    #200 sys_rst = 1'b0;
    #100 rst = 1'b0;

    // bring-up: one clean 10 us window, then in-band link up
    wait_line_up(40_000, "bring-up");
    if (feed_rx_rst[0]) fail("receive side still in reset with the line up");
    if (!port_link_up[0] || port_speed[0] != 2'b10 || !port_duplex[0]) fail("subscriber 0 status");
    if (port_link_up[1]) fail("subscriber 1 link up without in-band status");

    // frame lengths around the word and minimum-size boundaries
    for (int length = 5; length <= 70; length++) begin
      send_frame(length, length);
      idle(12);
    end
    send_frame(1000, 1514);
    idle(12);
    send_frame(1001, 3);
    idle(12);
    send_frame(1002, 100, 1);               // bad FCS
    idle(12);
    send_frame(1003, 100, 0, 40);           // RX_ER in the middle
    idle(12);
    send_frame(1004, 64, 0, -1, 1);         // short preamble
    idle(5);
    for (int id = 1100; id < 1140; id++) begin
      send_frame(id, 64 + id % 7);          // back to back, short gap
      idle(3);
    end
    idle(200);
    expect_seen("normal frames");

    // runts and lost SFDs: a status word alone, counted as an RX error
    for (int length = 0; length <= 4; length++) begin
      send_frame(1200 + length, length);
      idle(12);
    end
    send_frame(1210, 0, 0, -1, 7, 8'hD5, 2);   // two bytes after the SFD
    idle(12);
    send_frame(1211, 80, 0, -1, 7, 8'hD4);     // SFD with one bit wrong
    idle(12);
    send_frame(1212, 80, 0, -1, 0, 8'h1C);     // no preamble and no SFD
    idle(12);
    send_frame(1213, 5);
    idle(3);
    send_frame(1214, 4);                       // back to back around a runt
    idle(3);
    send_frame(1215, 64);
    idle(200);
    expect_seen("runts and lost SFDs");

    // overflow: the reader stops, frames pile up and are cut
    ready_percent = 0;
    phase_outcome = MAY_CUT;
    for (int id = 2000; id < 2012; id++) begin
      // The seventh frame is cut and leaves the FIFO nearly full, though not full, so that
      // the MAC itself must drop a runt and a lost SFD uncounted.
      if (id == 2007) begin
        if (mac.room || mac.wr_free == 0)
          fail($sformatf("FIFO %0d entries free, room %0b, after the reader stopped", mac.wr_free, mac.room));
        phase_outcome = LOST;
        send_frame(2050, 3);
        idle(12);
        send_frame(2051, 80, 0, -1, 7, 8'hD4);
        idle(12);
        phase_outcome = MAY_CUT;
      end
      send_frame(id, 300);
      idle(12);
    end
    ready_percent = 80;
    idle(300);
    phase_outcome = WHOLE;
    for (int id = 2100; id < 2110; id++) begin
      send_frame(id, 200);
      idle(12);
    end
    idle(200);
    expect_seen("frames after overflow");
    if (cut_frames != 1) fail($sformatf("%0d frames cut while the FIFO was full", cut_frames));

    // clock drift: receive clock 100 ppm fast, then 100 ppm slow
    rx_half = 4.0 * (1.0 - 100e-6);
    for (int id = 3000; id < 3020; id++) begin
      send_frame(id, 120 + id % 13);
      idle(12);
    end
    rx_half = 4.0 * (1.0 + 100e-6);
    for (int id = 3020; id < 3040; id++) begin
      send_frame(id, 120 + id % 13);
      idle(12);
    end
    rx_half = 4.0;
    idle(200);
    expect_seen("drifting clock");

    // receive clock stops in mid-frame: line down, receive side reset, rejoin after a window
    phase_outcome = LOST;
    fork
      send_frame(4000, 500);
      begin
        #1500;
        rx_running = 1'b0;
      end
    join_any
    phase_outcome = WHOLE;
    #2000;
    if (line_up[0]) fail("line still up with the clock stopped");
    if (!feed_rx_rst[0] || !line_reset[0]) fail("receive side not in reset with the clock stopped");
    if (fifo_valid) fail("FIFO shows data with the clock stopped");
    if (line_down_count[0] != 1) fail($sformatf("line down count %0d", line_down_count[0]));
    disable fork;
    #11000;
    if (port_link_up[0]) fail("subscriber 0 link still up with its clock stopped");
    if (!feed_rx_rst[0] || line_up[0]) fail("line came back with the clock stopped");
    rx_running = 1'b1;
    begin
      realtime back;
      back = $realtime;
      wait_line_up(60_000, "rejoin");
      if ($realtime - back < 10_000) fail($sformatf("released %0t after the clock returned", $realtime - back));
    end
    for (int id = 4100; id < 4110; id++) begin
      send_frame(id, 80);
      idle(12);
    end
    idle(200);
    expect_seen("frames after rejoin");
    if (received.exists(4000)) fail("frame cut by the receive reset was delivered");

    // in-band link down: line goes down, then up again once the PHY reports link
    idle_status = 4'b1100;
    idle(100);
    if (line_up[0]) fail("line still up with in-band link down");
    idle_status = 4'b1101;
    wait_line_up(60_000, "in-band link back");
    if (speed != 2'b10 || !duplex) fail($sformatf("in-band speed %b duplex %b", speed, duplex));
    for (int id = 5000; id < 5010; id++) begin
      send_frame(id, 90);
      idle(12);
    end
    idle(200);
    expect_seen("frames after link down");

    // core reset alone: line_reset follows it, the MAC restarts at the next frame
    phase_outcome = LOST;
    fork
      send_frame(6000, 400);
      begin
        #800;
        @(posedge clk) rst = 1'b1;
        repeat (5) @(posedge clk);
        rst = 1'b0;
      end
    join
    phase_outcome = WHOLE;
    idle(12);
    wait_line_up(10_000, "after core reset");
    for (int id = 6100; id < 6110; id++) begin
      send_frame(id, 90);
      idle(12);
    end
    idle(200);
    expect_seen("frames after core reset");
    if (received.exists(6000)) fail("frame cut by core reset was delivered");

    // RECEIVE TAPS
    // The driver leaves 2 ns of setup before each RXC edge, and the capture model has no
    // clock delay, so the model's window ends between 79 and 80 taps of 25 ps.
    set_taps(45, "budget count");
    check_delay(45);
    send_batch(7000, 10, "at 45 taps");

    foreach (clean_counts[k]) begin
      set_taps(clean_counts[k], "inside the window");
      check_delay(clean_counts[k]);
      send_batch(7100 + 20 * k, 5, $sformatf("at %0d taps", clean_counts[k]));
    end

    // Past the window every nibble is taken one edge late, so the SFD reads as 0x55 and the
    // byte after it as 0xD5 only if the frame's first byte ends in 5, which these ids never do.
    foreach (damaging_counts[k]) begin
      int lone_before;
      set_taps(damaging_counts[k], "outside the window");
      lone_before   = lone_status;
      phase_outcome = NO_SFD;
      check_delay(damaging_counts[k]);
      for (int id = 7300 + 20 * k; id < 7305 + 20 * k; id++) begin
        send_frame(id, 100);
        idle(12);
      end
      idle(200);
      phase_outcome = WHOLE;
      expect_seen($sformatf("at %0d taps", damaging_counts[k]));
      if (lone_status - lone_before != 6)
        fail($sformatf("%0d lone status words for 6 frames at %0d taps", lone_status - lone_before, damaging_counts[k]));
      $display("at %0d taps: 6 frames sent, %0d lone status words", damaging_counts[k], lone_status - lone_before);
    end

    set_taps(45, "back at the budget count");
    send_batch(7400, 5, "back at 45 taps");

    // steps under traffic, inside the window
    rx_target = 7'd30;
    send_batch(7500, 5, "moving from 45 to 30");
    rx_target = 7'd75;
    send_batch(7520, 8, "moving from 30 to 75");
    set_taps(45, "after the moves");

    // SUBSCRIBER RECEIVE CLOCK
    // The feed line shares the clock and is not checked from here on
    sub_clock_loss(4.0, "125 MHz");
    sub_clock_loss(20.0, "25 MHz");
    sub_clock_loss(200.0, "2.5 MHz");

    $display("frames checked %0d, cut %0d, lone status %0d (overflow %0d)", checked, cut_frames,
             lone_status, lone_overflow);
    if (errors == 0) $display("1 passed, 0 failed");
    else             $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
