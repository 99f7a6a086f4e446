// Stopped-clock detector: a toggle in the watched clock, timed out in the local clock.
module mdf_clock_activity #(
  parameter int TOGGLE_LOG2 = 2,            // toggle every 2^TOGGLE_LOG2 watched cycles
  parameter int TIMEOUT     = 32            // local cycles without a toggle
) (
  input  logic watched_clk,
  input  logic watched_rst,
  input  logic clk,
  input  logic rst,
  output logic stalled,
  output logic toggled                      // a toggle seen since rst
);

  localparam int COUNT_BITS = $clog2(TIMEOUT + 1);

  // WATCHED CLOCK
  logic [TOGGLE_LOG2-1:0] divider;
  logic                   activity;

  always_ff @(posedge watched_clk or posedge watched_rst)
    if (watched_rst) begin
      divider  <= '0;
      activity <= 1'b0;
    end else begin
      divider <= divider + 1'b1;
      if (&divider) activity <= !activity;
    end

  // LOCAL CLOCK
  logic                  activity_seen;
  logic                  activity_last;
  logic [COUNT_BITS-1:0] idle_count;
  logic [2:0]            warmup;

  mdf_sync activity_sync (.clk(clk), .rst(rst), .d(activity), .q(activity_seen));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      activity_last <= 1'b0;
      idle_count    <= '0;
      warmup        <= '0;
      toggled       <= 1'b0;
    end else begin
      activity_last <= activity_seen;
      if (activity_seen != activity_last)      idle_count <= '0;
      else if (idle_count != COUNT_BITS'(TIMEOUT)) idle_count <= idle_count + 1'b1;

      // The synchronizer and activity_last leave reset at 0 whatever the toggle holds, so a
      // change is taken as a toggle only from the fourth edge after rst, once both carry it.
      warmup <= {warmup[1:0], 1'b1};
      if (warmup[2] && activity_seen != activity_last) toggled <= 1'b1;
    end

  assign stalled = idle_count == COUNT_BITS'(TIMEOUT);

endmodule
