// Dual-clock FIFO with Gray-coded pointers and show-ahead read.
module mdf_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [DEPTH_LOG2:0] wr_free,      // free entries seen from the write side

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // RESETS
  // Either reset clears both sides. A pointer cleared on one side alone would jump by many
  // Gray steps at once and could be sampled torn on the other side.
  logic wr_reset;
  logic rd_reset;

  mdf_reset_sync wr_reset_sync (.clk(wr_clk), .rst_in(wr_rst | rd_rst), .rst_out(wr_reset));
  mdf_reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(rd_rst | wr_rst), .rst_out(rd_reset));

  // STORAGE
  logic [WIDTH-1:0] mem [DEPTH];

  // POINTERS
  pointer_t wr_bin;
  pointer_t wr_gray;
  pointer_t rd_gray_seen;                   // read pointer in the write clock
  pointer_t rd_bin_seen;
  pointer_t rd_bin;
  pointer_t rd_gray;
  pointer_t wr_gray_seen;                   // write pointer in the read clock
  pointer_t wr_bin_seen;
  logic     wr_enable;
  logic     fetch;

  // WRITE SIDE
  // Pointer, Gray code and free count are computed for both outcomes from registers alone, and
  // wr_enable only selects, so the enable logic upstream does not lengthen the adder paths.
  // Free entries are DEPTH - (write - read), which is the read pointer with its top bit
  // inverted less the write pointer, one carry chain.
  pointer_t wr_bin_step;
  pointer_t rd_bin_ahead;
  pointer_t free_now;
  pointer_t free_step;

  assign wr_enable    = wr_valid && !wr_full;
  assign wr_full      = wr_free == '0;
  assign wr_bin_step  = wr_bin + 1'b1;
  assign rd_bin_ahead = {~rd_bin_seen[PTR_BITS-1], rd_bin_seen[PTR_BITS-2:0]};
  assign free_now     = rd_bin_ahead - wr_bin;
  assign free_step    = rd_bin_ahead + ~wr_bin;

  always_ff @(posedge wr_clk)
    if (wr_enable) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  mdf_sync #(.WIDTH(PTR_BITS)) rd_pointer_sync (
    .clk(wr_clk), .rst(wr_reset), .d(rd_gray), .q(rd_gray_seen)
  );

  always_ff @(posedge wr_clk or posedge wr_reset)
    if (wr_reset) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      rd_bin_seen <= '0;
      wr_free     <= '0;
    end else begin
      rd_bin_seen <= from_gray(rd_gray_seen);
      if (wr_enable) begin
        wr_bin  <= wr_bin_step;
        wr_gray <= to_gray(wr_bin_step);
        wr_free <= free_step;
      end else begin
        wr_free <= free_now;
      end
    end

  // READ SIDE
  pointer_t rd_bin_step;
  logic     not_empty;

  assign rd_bin_step = rd_bin + 1'b1;
  assign not_empty   = rd_bin != wr_bin_seen;
  assign fetch       = not_empty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];

  mdf_sync #(.WIDTH(PTR_BITS)) wr_pointer_sync (
    .clk(rd_clk), .rst(rd_reset), .d(wr_gray), .q(wr_gray_seen)
  );

  always_ff @(posedge rd_clk or posedge rd_reset)
    if (rd_reset) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      wr_bin_seen <= '0;
      rd_valid    <= 1'b0;
    end else begin
      wr_bin_seen <= from_gray(wr_gray_seen);
      if (fetch) begin
        rd_bin  <= rd_bin_step;
        rd_gray <= to_gray(rd_bin_step);
      end
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end

endmodule
