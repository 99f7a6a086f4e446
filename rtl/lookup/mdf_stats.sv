// Per-instrument message counters.
module mdf_stats
  import mdf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          hit_valid,
  input  logic [12:0]   hit_instr,

  input  logic          host_read,                // one-cycle strobe, host_instr held until host_done
  input  logic [12:0]   host_instr,
  output logic          host_done,
  output logic [31:0]   host_rd_data
);

  // ISSUE
  // A hit always goes first. A host read waits for a cycle without a hit and then passes
  // through the same pipeline as an increment of zero.
  logic        host_pending;
  logic        host_issue;

  assign host_issue = (host_pending || host_read) && !hit_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) host_pending <= 1'b0;
    else     host_pending <= (host_pending || host_read) && hit_valid;

  // STAGE 1: READ ADDRESS
  logic        stage1_hit, stage1_host;
  logic [12:0] stage1_instr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_hit  <= 1'b0;
      stage1_host <= 1'b0;
    end else begin
      stage1_hit  <= hit_valid;
      stage1_host <= host_issue;
    end

  always_ff @(posedge clk)
    stage1_instr <= hit_valid ? hit_instr : host_instr;

  // COUNTER RAM
  logic [31:0] ram [NUM_INSTRUMENTS];
  logic [31:0] ram_data;
  logic        write_valid;
  logic [12:0] write_instr;
  logic [31:0] write_count;

  // The configured block RAMs start at zero. The loop is left to simulation because it
  // exceeds the unroll limit of read_slang.
`ifndef SYNTHESIS
  initial
    for (int i = 0; i < NUM_INSTRUMENTS; i++) ram[i] = '0;
`endif

  always_ff @(posedge clk)
    if (write_valid) ram[write_instr] <= write_count;

  always_ff @(posedge clk)
    ram_data <= ram[stage1_instr];

  // STAGE 2: FORWARD MATCH
  // A read that meets a write of the same counter in the same cycle, or one cycle earlier in
  // the pipeline, does not see that write, so the count is forwarded from one of the last two
  // writes instead. The block RAM result of such a read is never used.
  logic        stage2_hit, stage2_host;
  logic [12:0] stage2_instr;
  logic        last_valid;
  logic [12:0] last_instr;
  logic [31:0] last_count, previous_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage2_hit  <= 1'b0;
      stage2_host <= 1'b0;
    end else begin
      stage2_hit  <= stage1_hit;
      stage2_host <= stage1_host;
    end

  always_ff @(posedge clk)
    stage2_instr <= stage1_instr;

  // STAGE 3: INCREMENT
  logic        stage3_hit, stage3_host;
  logic [12:0] stage3_instr;
  logic [31:0] stage3_data;
  logic        stage3_from_last, stage3_from_previous;
  logic [31:0] stage3_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage3_hit  <= 1'b0;
      stage3_host <= 1'b0;
    end else begin
      stage3_hit  <= stage2_hit;
      stage3_host <= stage2_host;
    end

  always_ff @(posedge clk) begin
    stage3_instr         <= stage2_instr;
    stage3_data          <= ram_data;
    stage3_from_last     <= stage3_hit && stage3_instr == stage2_instr;
    stage3_from_previous <= last_valid && last_instr == stage2_instr;
  end

  assign stage3_count = stage3_from_last     ? last_count :
                        stage3_from_previous ? previous_count : stage3_data;

  assign write_valid = stage3_hit;
  assign write_instr = stage3_instr;
  assign write_count = stage3_count + 32'd1;

  // WRITE HISTORY
  always_ff @(posedge clk or posedge rst)
    if (rst) last_valid <= 1'b0;
    else     last_valid <= write_valid;

  always_ff @(posedge clk) begin
    last_instr     <= write_instr;
    last_count     <= write_count;
    previous_count <= last_count;
  end

  // HOST RESULT
  always_ff @(posedge clk or posedge rst)
    if (rst) host_done <= 1'b0;
    else     host_done <= stage3_host;

  always_ff @(posedge clk)
    if (stage3_host) host_rd_data <= stage3_count;

endmodule
