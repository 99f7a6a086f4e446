// Per-instrument message counters.
module mdf_stats
  import mdf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          hit_valid,
  input  logic [12:0]   hit_instr,

  input  logic          host_read,                // one-cycle strobes, host_instr and host_wdata held until host_done
  input  logic          host_write,
  input  logic [12:0]   host_instr,
  input  logic [31:0]   host_wdata,
  output logic          host_done,
  output logic [31:0]   host_rd_data,
  output logic          host_rd_bad,              // with host_done after a read, the word failed its check
  output integ_report_t report                    // an increment of a failing word
);

  // CHECK FORMAT
  // check bit k is the even parity of the count bits c with c mod 4 = k
  function automatic logic [3:0] count_check(input logic [31:0] count);
    logic [3:0] check;
    check = '0;
    for (int c = 0; c < 32; c++)
      check[c % 4] = check[c % 4] ^ count[c];
    return check;
  endfunction

  // ISSUE
  // A hit always goes first. A host access waits for a cycle without a hit and then passes
  // through the same pipeline, a read as an increment of zero and a write as a store.
  logic        host_pending, host_pending_write, host_busy;
  logic        host_issue, host_issue_write;
  logic [31:0] host_value;

  assign host_busy        = host_pending || host_read || host_write;
  assign host_issue       = host_busy && !hit_valid;
  assign host_issue_write = host_pending ? host_pending_write : host_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_pending       <= 1'b0;
      host_pending_write <= 1'b0;
    end else begin
      if (host_read || host_write) host_pending_write <= host_write;
      host_pending <= host_busy && hit_valid;
    end

  // STAGE 1: READ ADDRESS
  logic        stage1_hit, stage1_host, stage1_store;
  logic [12:0] stage1_instr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_hit   <= 1'b0;
      stage1_host  <= 1'b0;
      stage1_store <= 1'b0;
    end else begin
      stage1_hit   <= hit_valid;
      stage1_host  <= host_issue;
      stage1_store <= host_issue && host_issue_write;
    end

  always_ff @(posedge clk)
    stage1_instr <= hit_valid ? hit_instr : host_instr;

  always_ff @(posedge clk)
    if (host_issue) host_value <= host_wdata;

  // COUNTER RAM
  // count in [31:0], check bits in [35:32]
  //
  // The forwarding below never uses the result of a read that meets a write of the same
  // counter, so the array is marked no_rw_check. Otherwise Yosys delays the write by a cycle
  // and places a bypass mux behind the block RAM outputs.
  //
  // The check bits are written under an enable of their own, a second flop beside last_valid.
  // Yosys then maps the array as 18 blocks of 8K x 2 rather than 16 of 2K x 9, whose depth
  // mux behind the outputs made the read the worst path (128 MHz). Both flops carry keep,
  // because opt_merge otherwise folds one into the other.
  (* no_rw_check *)
  logic [35:0] ram [NUM_INSTRUMENTS];
  logic [35:0] ram_data;
  logic        last_valid, last_check_valid, previous_valid;
  logic [12:0] last_instr, previous_instr;
  logic [31:0] last_count, previous_count;
  logic [3:0]  last_syndrome, previous_syndrome;

  // The configured block RAMs start at zero, which is a good word. The loop is left to
  // simulation because it exceeds the unroll limit of read_slang.
`ifndef SYNTHESIS
  initial
    for (int i = 0; i < NUM_INSTRUMENTS; i++) ram[i] = '0;
`endif

  always_ff @(posedge clk) begin
    if (last_valid)       ram[last_instr][31:0]  <= last_count;
    if (last_check_valid) ram[last_instr][35:32] <= count_check(last_count) ^ last_syndrome;
  end

  always_ff @(posedge clk)
    ram_data <= ram[stage1_instr];

  // STAGE 2: FORWARD MATCH
  // The block RAM is written from the write register, a cycle after the increment. A read
  // therefore misses the writes of the three operations ahead of it, and takes the newest of
  // them from the write register, the previous write or the store value instead.
  logic        stage2_hit, stage2_host, stage2_store;
  logic [12:0] stage2_instr;
  logic        stage2_from_write, stage2_from_previous;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage2_hit   <= 1'b0;
      stage2_host  <= 1'b0;
      stage2_store <= 1'b0;
    end else begin
      stage2_hit   <= stage1_hit;
      stage2_host  <= stage1_host;
      stage2_store <= stage1_store;
    end

  always_ff @(posedge clk)
    stage2_instr <= stage1_instr;

  assign stage2_from_write    = last_valid && last_instr == stage2_instr;
  assign stage2_from_previous = previous_valid && previous_instr == stage2_instr;

  // STAGE 3: INCREMENT
  // The syndrome of a count is its failing check groups. It goes with the count through the
  // forwarding registers and is written back with the incremented count, so a failing counter
  // keeps failing until the host writes it. A host write stores fresh check bits.
  logic        stage3_hit, stage3_host, stage3_store;
  logic [12:0] stage3_instr;
  logic [35:0] stage3_data;
  logic        stage3_from_last, stage3_forwarded;
  logic [31:0] stage3_forward_count;
  logic [3:0]  stage3_forward_syndrome;
  logic [31:0] stage3_count;
  logic [3:0]  stage3_syndrome;
  logic        write_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage3_hit   <= 1'b0;
      stage3_host  <= 1'b0;
      stage3_store <= 1'b0;
    end else begin
      stage3_hit   <= stage2_hit;
      stage3_host  <= stage2_host;
      stage3_store <= stage2_store;
    end

  always_ff @(posedge clk) begin
    stage3_instr            <= stage2_instr;
    stage3_data             <= ram_data;
    stage3_from_last        <= write_valid && stage3_instr == stage2_instr && !stage2_store;
    stage3_forwarded        <= stage2_store || stage2_from_write || stage2_from_previous;
    stage3_forward_count    <= stage2_store ? host_value :
                               stage2_from_write ? last_count : previous_count;
    stage3_forward_syndrome <= stage2_store ? 4'd0 :
                               stage2_from_write ? last_syndrome : previous_syndrome;
  end

  assign stage3_count    = stage3_from_last ? last_count :
                           stage3_forwarded ? stage3_forward_count : stage3_data[31:0];
  assign stage3_syndrome = stage3_from_last ? last_syndrome :
                           stage3_forwarded ? stage3_forward_syndrome :
                           count_check(stage3_data[31:0]) ^ stage3_data[35:32];

  assign write_valid = stage3_hit || stage3_store;

  // WRITE REGISTER AND HISTORY
  always_ff @(posedge clk or posedge rst)
    if (rst) previous_valid <= 1'b0;
    else     previous_valid <= last_valid;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) last_valid <= 1'b0;
    else     last_valid <= write_valid;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) last_check_valid <= 1'b0;
    else     last_check_valid <= write_valid;

  always_ff @(posedge clk) begin
    last_instr        <= stage3_instr;
    last_count        <= stage3_count + 32'(stage3_hit);
    last_syndrome     <= stage3_syndrome;
    previous_instr    <= last_instr;
    previous_count    <= last_count;
    previous_syndrome <= last_syndrome;
  end

  // HOST RESULT AND REPORT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_done   <= 1'b0;
      host_rd_bad <= 1'b0;
      report      <= '0;
    end else begin
      host_done <= stage3_host;
      if (stage3_host) host_rd_bad <= !stage3_store && stage3_syndrome != '0;
      report    <= '{valid: stage3_hit && stage3_syndrome != '0, memory: INTEG_STATS, scrub: 1'b0,
                     address: {1'b0, stage3_instr}};
    end

  always_ff @(posedge clk)
    if (stage3_host && !stage3_store) host_rd_data <= stage3_count;

endmodule
