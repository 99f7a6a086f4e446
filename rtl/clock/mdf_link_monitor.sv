// Receive clock and link monitor for the feeds and subscriber ports.
module mdf_link_monitor #(
  parameter int WINDOW_CYCLES  = 2500,      // ref_clk cycles per frequency window, 100 us
  parameter int EXPECTED_COUNT = 12500,     // 125 MHz receive cycles in one window
  parameter int TOLERANCE      = 5          // counts either side of EXPECTED_COUNT
) (
  input  logic            ref_clk,
  input  logic            sys_rst,
  input  logic            clk,
  input  logic            rst,

  input  logic [1:0]      feed_rx_clk,
  input  logic [1:0]      feed_link_up,     // in-band status, own rx_clk domain
  output logic [1:0]      feed_rx_rst,      // asynchronous assert, held until the clock is in tolerance for 100 us
  output logic [1:0]      line_reset,       // feed_rx_rst seen in the core domain
  output logic [1:0]      line_up,          // core domain

  input  logic [7:0]      sub_rx_clk,
  input  logic [7:0]      sub_link_up,      // in-band status, own rx clock domain
  input  logic [7:0][1:0] sub_speed,
  input  logic [7:0]      sub_duplex,
  output logic [7:0]      sub_rx_rst,
  output logic [7:0]      port_link_up,     // core domain
  output logic [7:0][1:0] port_speed,
  output logic [7:0]      port_duplex,

  output logic [1:0][31:0] line_down_count,
  output logic            event_line_down,
  output logic            event_line_up,
  output logic            event_sub_link
);

  localparam int STALL_CYCLES     = 32;     // core cycles, feed lines
  localparam int SUB_STALL_CYCLES = 1024;   // core cycles, long enough for a 2.5 MHz RXC
  localparam int STABLE_CYCLES    = 16;

  typedef logic [15:0] cycle_count_t;

  function automatic cycle_count_t to_gray(input cycle_count_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic cycle_count_t from_gray(input cycle_count_t gray);
    cycle_count_t value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // FREQUENCY WINDOW
  // A window count is exact to one cycle at each end, so with a tolerance of 5 counts in 12,500
  // every receive clock within 320 ppm of ref_clk passes and every clock 560 ppm or more away
  // fails. A PHY at 100 ppm and a board oscillator assumed at 50 ppm are at most 150 ppm apart.
  logic [11:0] window_count;
  logic        window_end;

  assign window_end = window_count == 12'(WINDOW_CYCLES - 1);

  always_ff @(posedge ref_clk or posedge sys_rst)
    if (sys_rst)         window_count <= '0;
    else if (window_end) window_count <= '0;
    else                 window_count <= window_count + 12'd1;

  // FEED LINES
  logic [1:0] going_down;
  logic [1:0] coming_up;

  for (genvar line = 0; line < 2; line++) begin : feed

    // receive clock cycle count, Gray coded for the crossing into ref_clk
    logic         monitor_rst;
    cycle_count_t cycle_bin;
    cycle_count_t cycle_gray;

    mdf_reset_sync monitor_reset_sync (
      .clk(feed_rx_clk[line]), .rst_in(sys_rst), .rst_out(monitor_rst)
    );

    always_ff @(posedge feed_rx_clk[line] or posedge monitor_rst)
      if (monitor_rst) begin
        cycle_bin  <= '0;
        cycle_gray <= '0;
      end else begin
        cycle_bin  <= cycle_bin + 16'd1;
        cycle_gray <= to_gray(cycle_bin + 16'd1);
      end

    // qualification in ref_clk
    cycle_count_t cycle_gray_seen;
    cycle_count_t sample;
    cycle_count_t last_sample;
    cycle_count_t count;
    logic         in_tolerance;
    logic         reset_request;
    logic         reset_request_seen;
    logic         window_clean;             // no reset request since the window began
    logic         qualified;

    mdf_sync #(.WIDTH(16)) cycle_sync (
      .clk(ref_clk), .rst(sys_rst), .d(cycle_gray), .q(cycle_gray_seen)
    );
    mdf_sync request_sync (
      .clk(ref_clk), .rst(sys_rst), .d(reset_request), .q(reset_request_seen)
    );

    assign sample       = from_gray(cycle_gray_seen);
    assign count        = sample - last_sample;
    assign in_tolerance = count >= 16'(EXPECTED_COUNT - TOLERANCE) &&
                          count <= 16'(EXPECTED_COUNT + TOLERANCE);

    // The first window after sys_rst has no valid start sample, so it is never clean
    always_ff @(posedge ref_clk or posedge sys_rst)
      if (sys_rst) begin
        last_sample  <= '0;
        window_clean <= 1'b0;
        qualified    <= 1'b0;
      end else begin
        if (window_end) begin
          last_sample  <= sample;
          window_clean <= 1'b1;
          qualified    <= in_tolerance && window_clean;
        end
        if (reset_request_seen) begin
          window_clean <= 1'b0;
          qualified    <= 1'b0;
        end
      end

    mdf_reset_sync rx_reset_sync (
      .clk(feed_rx_clk[line]), .rst_in(!qualified), .rst_out(feed_rx_rst[line])
    );

    // line state in the core clock
    logic stall_seen;
    logic stalled;
    logic link_ok;
    logic rx_reset_seen;                        // feed_rx_rst through two flops
    logic line_fault;

    // The line state reads feed_rx_rst through two flops of its own, because line_reset asserts
    // asynchronously and some of its flops could see it a cycle before the others.
    mdf_reset_sync line_reset_sync (
      .clk(clk), .rst_in(feed_rx_rst[line] | rst), .rst_out(line_reset[line])
    );

    mdf_sync #(.RESET_VALUE(1'b1)) rx_reset_watch (
      .clk(clk), .rst(rst), .d(feed_rx_rst[line]), .q(rx_reset_seen)
    );

    // The timeout is one short because stalled is registered, so the line still goes down
    // 32 cycles after the last toggle. A core reset also resets the line's receive side and its
    // in-band status, so the line needs no toggle flag to start after the reset.
    /* verilator lint_off PINCONNECTEMPTY */
    mdf_clock_activity #(.TOGGLE_LOG2(2), .TIMEOUT(STALL_CYCLES - 1)) clock_watch (
      .watched_clk(feed_rx_clk[line]), .watched_rst(monitor_rst),
      .clk(clk), .rst(rst), .stalled(stall_seen), .toggled()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    mdf_status_sync #(.STABLE_CYCLES(STABLE_CYCLES)) link_sync (
      .clk(clk), .rst(rst), .d(feed_link_up[line]), .q(link_ok)
    );

    assign line_fault       = stalled || !link_ok || rx_reset_seen;
    assign going_down[line] = line_up[line] && line_fault;
    assign coming_up[line]  = !line_up[line] && !line_fault && !reset_request;

    // The request is held until the receive side is seen in reset. A stopped clock also asks
    // for it while the line is down, so the receive side never runs on a dead clock.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        stalled       <= 1'b0;
        line_up[line] <= 1'b0;
        reset_request <= 1'b0;
      end else begin
        stalled       <= stall_seen;
        line_up[line] <= line_up[line] ? !line_fault : coming_up[line];
        reset_request <= !rx_reset_seen && (reset_request || stalled || (line_up[line] && !link_ok));
      end

    // Line-down events are counted from a register, so the count and the event stay off the
    // line state logic.
    logic went_down;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        went_down             <= 1'b0;
        line_down_count[line] <= '0;
      end else begin
        went_down <= going_down[line];
        if (went_down) line_down_count[line] <= line_down_count[line] + 32'd1;
      end
  end

  // SUBSCRIBER PORTS
  logic [7:0] port_link_last;

  for (genvar port = 0; port < 8; port++) begin : sub
    logic       monitor_rst;
    logic       stall_seen;
    logic       clock_seen;                     // a toggle since the core reset
    logic       clock_lost;
    logic       lost_rst;
    logic       status_clear;
    logic [3:0] status;

    // The activity detector is reset by sys_rst alone, so that it sees the clock return
    mdf_reset_sync monitor_reset_sync (
      .clk(sub_rx_clk[port]), .rst_in(sys_rst), .rst_out(monitor_rst)
    );

    mdf_clock_activity #(.TOGGLE_LOG2(1), .TIMEOUT(SUB_STALL_CYCLES - 1)) clock_watch (
      .watched_clk(sub_rx_clk[port]), .watched_rst(monitor_rst),
      .clk(clk), .rst(rst), .stalled(stall_seen), .toggled(clock_seen)
    );

    // clock lost reset
    // stall_seen is a compare of the idle count and could glitch, so the resets below are
    // asserted from a flop. The in-band status and the filter are both cleared, because a
    // clock that returns within the filter's 16 cycles would otherwise pass the old status.
    always_ff @(posedge clk or posedge rst)
      if (rst) clock_lost <= 1'b0;
      else     clock_lost <= stall_seen;

    // The two sources have a synchronizer each and meet in the receive clock, because sys_rst
    // arrives from across the die with little of its 8 ns left for a gate in front of the flops.
    mdf_reset_sync lost_reset_sync (
      .clk(sub_rx_clk[port]), .rst_in(clock_lost), .rst_out(lost_rst)
    );

    assign sub_rx_rst[port] = monitor_rst | lost_rst;

    // The core reset reaches the filter directly and adds no cycle to the port's start after it
    mdf_reset_sync status_reset_sync (
      .clk(clk), .rst_in(clock_lost), .rst_out(status_clear)
    );

    mdf_status_sync #(.WIDTH(4), .STABLE_CYCLES(STABLE_CYCLES)) status_sync (
      .clk(clk), .rst(rst | status_clear),
      .d({sub_duplex[port], sub_speed[port], sub_link_up[port]}),
      .q(status)
    );

    // A core reset leaves the in-band status in the port's clock as it was, and a clock that
    // stopped near the reset is declared stopped only 1,023 cycles after it, so the port shows
    // no status until its clock has toggled since the reset.
    always_ff @(posedge clk or posedge rst)
      if (rst) port_link_up[port] <= 1'b0;
      else     port_link_up[port] <= status[0] && !stall_seen && clock_seen;

    assign port_speed[port]   = clock_seen ? status[2:1] : 2'd0;
    assign port_duplex[port]  = status[3] && clock_seen;
  end

  // EVENTS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_link_last  <= '0;
      event_line_down <= 1'b0;
      event_line_up   <= 1'b0;
      event_sub_link  <= 1'b0;
    end else begin
      port_link_last  <= port_link_up;
      event_line_down <= |going_down;
      event_line_up   <= |coming_up;
      event_sub_link  <= port_link_up != port_link_last;
    end

endmodule
