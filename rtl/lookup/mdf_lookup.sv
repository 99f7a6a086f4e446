// Symbol table: two hashed banks of five ways, host slot commit.
module mdf_lookup
  import mdf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          req_valid,
  input  logic [63:0]   req_symbol,
  input  logic [7:0]    req_type,
  output logic          rsp_valid,                // LOOKUP_LATENCY cycles after req_valid
  output logic          rsp_hit,
  output logic [7:0]    rsp_bitmap,
  output logic [1:0][7:0] rsp_selected,           // bitmap AND each copy of the type's entry
  output logic [12:0]   rsp_instr,

  // host access, carried out in a cycle without req_valid
  input  logic          host_write,               // one-cycle strobe, index and slot held until host_done
  input  logic          host_read,
  input  slot_index_t   host_index,
  input  slot_t         host_slot,
  output logic          host_done,                // one pulse per write or read
  output slot_t         host_rd_slot,             // valid with host_done after a read

  // type table access, carried out in cycles without req_valid
  input  logic          types_write,              // one-cycle strobe, index, pass and enable held until types_done
  input  logic          types_read,
  input  logic [7:0]    types_index,
  input  logic [7:0]    types_pass,
  input  logic [1:0][7:0] types_enable,           // bits of each copy that the write changes
  output logic          types_done,
  output logic [1:0][7:0] types_rd_entry,
  output logic          types_recent              // the table was written in the last TYPES_SETTLE cycles
);

  // A message reaches a port's first-beat decision at most 102 cycles after its type entry is
  // read, behind three messages in the copy queue, so the ports hold their APPLY switch for
  // longer than that after a table write.
  localparam int TYPES_SETTLE = 112;

  localparam int SLICES = SLOT_BITS / 18;         // 18-bit block RAM slices per way
  localparam int KEY_BITS = 65;                   // valid and symbol, slot bits [89:25]

  // HASHES
  // reflected CRC-32 over the symbol bytes, byte 0 in [63:56] first
  function automatic logic [9:0] symbol_crc(input logic [63:0] symbol, input logic [31:0] poly);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < 8; i++) begin
      crc = crc ^ {24'h0, symbol[63 - 8*i -: 8]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ poly) : (crc >> 1);
    end
    crc = ~crc;
    return crc[9:0];
  endfunction

  // The CRC is linear, so each hash bit is the parity of a fixed set of symbol bits. The sets
  // are found at elaboration, because Yosys keeps the bitwise loop as a deep mux chain.
  typedef logic [639:0] hash_masks_t;           // mask of hash bit i in [64*i +: 64]

  function automatic hash_masks_t crc_masks(input logic [31:0] poly);
    hash_masks_t masks;
    logic [9:0]  term;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      term = symbol_crc(64'(1) << j, poly) ^ symbol_crc('0, poly);
      for (int i = 0; i < 10; i++)
        if (term[i]) masks = masks | (hash_masks_t'(1) << (64*i + j));
    end
    return masks;
  endfunction

  localparam logic [31:0] CRC32_POLY  = 32'hEDB8_8320;
  localparam logic [31:0] CRC32C_POLY = 32'h82F6_3B78;

  localparam hash_masks_t H0_MASKS = crc_masks(CRC32_POLY);
  localparam hash_masks_t H1_MASKS = crc_masks(CRC32C_POLY);
  localparam logic [9:0]  H0_ZERO  = symbol_crc('0, CRC32_POLY);
  localparam logic [9:0]  H1_ZERO  = symbol_crc('0, CRC32C_POLY);

  // HOST REQUEST
  logic host_pending, host_pending_write;
  logic host_issue, host_issue_write;

  assign host_issue       = (host_pending || host_write || host_read) && !req_valid;
  assign host_issue_write = host_pending ? host_pending_write : host_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_pending       <= 1'b0;
      host_pending_write <= 1'b0;
    end else begin
      if (host_write || host_read) host_pending_write <= host_write;
      host_pending <= (host_pending || host_write || host_read) && req_valid;
    end

  // STAGE 1: ADDRESS
  // The hash is taken from req_symbol before the first register, which leaves a whole cycle
  // later on to gather the ten way hits across the die. req_symbol must come from a register.
  logic [1:0][9:0] hash;

  for (genvar i = 0; i < 10; i++) begin : g_hash
    assign hash[0][i] = ^(req_symbol & H0_MASKS[64*i +: 64]) ^ H0_ZERO[i];
    assign hash[1][i] = ^(req_symbol & H1_MASKS[64*i +: 64]) ^ H1_ZERO[i];
  end

  logic [1:0][4:0][9:0] stage1_address;
  logic [1:0][4:0]      stage1_write;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic                 stage1_lookup, stage1_host, stage1_write_ignored;
  logic [63:0]          stage1_key;
  logic                 stage1_bank;
  logic [2:0]           stage1_way;

  // Every way has its own copy of the bucket address, so that one register drives only the
  // five block RAMs of its way. The keep stops Yosys from merging the copies again.
  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_address
    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
      (* keep *)
      always_ff @(posedge clk)
        stage1_address[bank][way] <= req_valid ? hash[bank] : host_index.bucket;

      always_ff @(posedge clk or posedge rst)
        if (rst) stage1_write[bank][way] <= 1'b0;
        else     stage1_write[bank][way] <= host_issue && host_issue_write &&
                                            host_index.bank == 1'(bank) && host_index.way == 3'(way);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_lookup        <= 1'b0;
      stage1_host          <= 1'b0;
      stage1_write_ignored <= 1'b0;
    end else begin
      stage1_lookup        <= req_valid;
      stage1_host          <= host_issue && !host_issue_write;
      stage1_write_ignored <= host_issue && host_issue_write && host_index.way >= 3'(TABLE_WAYS);
    end

  always_ff @(posedge clk) begin
    stage1_key  <= req_symbol;
    stage1_slot <= host_slot;
    stage1_bank <= host_index.bank;
    stage1_way  <= host_index.way;
  end

  // STAGE 2: BLOCK RAM READ
  logic        stage2_lookup, stage2_host;
  logic [63:0] stage2_key;
  logic        stage2_bank;
  logic [2:0]  stage2_way;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage2_lookup <= 1'b0;
      stage2_host   <= 1'b0;
    end else begin
      stage2_lookup <= stage1_lookup;
      stage2_host   <= stage1_host;
    end

  always_ff @(posedge clk) begin
    stage2_key  <= stage1_key;
    stage2_bank <= stage1_bank;
    stage2_way  <= stage1_way;
  end

  // STAGE 3: OUTPUT REGISTER
  logic        stage3_lookup, stage3_host;
  logic        stage3_bank;
  logic [2:0]  stage3_way;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage3_lookup <= 1'b0;
      stage3_host   <= 1'b0;
    end else begin
      stage3_lookup <= stage2_lookup;
      stage3_host   <= stage2_host;
    end

  always_ff @(posedge clk) begin
    stage3_bank <= stage2_bank;
    stage3_way  <= stage2_way;
  end

  // TABLE AND COMPARE
  // Slice 4 holds valid and symbol [63:47], slices 3 and 2 the next 36 symbol bits, slice 1
  // symbol [10:0] and the upper payload, slice 0 the instrument [9:0] and the bitmap.
  logic [1:0][4:0][SLOT_BITS-1:0] stage3_slot;
  logic [1:0][4:0][4:1]           stage4_match;
  logic [1:0][4:0][20:0]          stage4_payload;

  logic [KEY_BITS-1:0] stage2_compare;
  assign stage2_compare = {1'b1, stage2_key};

  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_bank
    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        logic [17:0] ram [TABLE_BUCKETS];
        logic [17:0] ram_data;
        logic [17:0] ram_data_q;

        initial
          for (int i = 0; i < TABLE_BUCKETS; i++) ram[i] = '0;

        always_ff @(posedge clk)
          if (stage1_write[bank][way]) ram[stage1_address[bank][way]] <= stage1_slot[18*slice +: 18];
          else                         ram_data <= ram[stage1_address[bank][way]];

        always_ff @(posedge clk)
          ram_data_q <= ram_data;

        assign stage3_slot[bank][way][18*slice +: 18] = ram_data_q;

        // The key is registered again beside every slice so that no key bit has to reach
        // ten block RAMs across the die in the compare cycle.
        if (slice > 0) begin : g_compare
          localparam int LOW = (slice == 1) ? 25 : 18*slice;
          localparam int WIDTH = 18*slice + 18 - LOW;

          logic [WIDTH-1:0] key_copy;

          (* keep *)
          always_ff @(posedge clk)
            key_copy <= stage2_compare[LOW - 25 +: WIDTH];

          always_ff @(posedge clk)
            stage4_match[bank][way][slice] <= ram_data_q[LOW - 18*slice +: WIDTH] == key_copy;
        end
      end

      always_ff @(posedge clk)
        stage4_payload[bank][way] <= stage3_slot[bank][way][20:0];
    end
  end

  // STAGE 4: WAY HITS
  // This cycle carries the slice results from the block RAM row to the select logic.
  logic [1:0][4:0]       stage5_hit;
  logic [1:0][4:0][20:0] stage5_payload;
  logic                  stage4_lookup, stage5_lookup;

  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_hit
    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
      always_ff @(posedge clk)
        stage5_hit[bank][way] <= &stage4_match[bank][way];
    end
  end

  always_ff @(posedge clk)
    stage5_payload <= stage4_payload;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage4_lookup <= 1'b0;
      stage5_lookup <= 1'b0;
    end else begin
      stage4_lookup <= stage3_lookup;
      stage5_lookup <= stage4_lookup;
    end

  // STAGE 5: PRIORITY SELECT
  // Each bank is resolved as a tree of pairs, lowest way first, and bank 0 then wins.
  logic [1:0]       bank_hit;
  logic [1:0][20:0] bank_payload;
  logic             select_hit;
  logic [20:0]      select_payload;

  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_select
    logic        hit01, hit23;
    logic [20:0] payload01, payload23;

    assign hit01     = stage5_hit[bank][0] || stage5_hit[bank][1];
    assign hit23     = stage5_hit[bank][2] || stage5_hit[bank][3];
    assign payload01 = stage5_hit[bank][0] ? stage5_payload[bank][0] : stage5_payload[bank][1];
    assign payload23 = stage5_hit[bank][2] ? stage5_payload[bank][2] : stage5_payload[bank][3];

    assign bank_hit[bank]     = hit01 || hit23 || stage5_hit[bank][4];
    assign bank_payload[bank] = hit01 ? payload01 : hit23 ? payload23 : stage5_payload[bank][4];
  end

  assign select_hit     = |bank_hit;
  assign select_payload = bank_hit[0] ? bank_payload[0] : bank_payload[1];

  // TYPE TABLE
  // A write reads its entry, merges the enabled bits and writes the entry back, each step in a
  // cycle without req_valid. The port therefore never reads and writes in one cycle, and a
  // core reset between the steps leaves the entry as it was.
  typedef enum logic [2:0] {
    TYPES_IDLE,
    TYPES_READ,
    TYPES_RAM,
    TYPES_OUTPUT,
    TYPES_MERGE,
    TYPES_WRITE
  } types_state_t;

  types_state_t         types_state;
  logic                 types_merge_write;
  logic [7:0]           types_address;
  logic                 types_we;
  logic [15:0]          types_wdata;
  logic [15:0]          types_data, types_data_q;
  logic [1:0][7:0]      types_stage4, types_stage5;
  logic [1:0][7:0]      types_merged;

  (* ram_style = "block" *)
  logic [15:0] types [MESSAGE_TYPES];

  initial
    for (int i = 0; i < MESSAGE_TYPES; i++) types[i] = '1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      types_state       <= TYPES_IDLE;
      types_merge_write <= 1'b0;
      types_we          <= 1'b0;
      types_done        <= 1'b0;
    end else begin
      types_we   <= types_state == TYPES_WRITE && !req_valid;
      types_done <= (types_state == TYPES_MERGE && !types_merge_write) || types_we;

      case (types_state)
        TYPES_IDLE:
          if (types_write || types_read) begin
            // A write that enables no bit, one refused for every port it selects, is carried
            // out as a read: nothing is written back and types_recent is not raised.
            types_merge_write <= types_write && types_enable != '0;
            types_state       <= TYPES_READ;
          end

        TYPES_READ:
          if (!req_valid) types_state <= TYPES_RAM;

        TYPES_RAM:
          types_state <= TYPES_OUTPUT;

        TYPES_OUTPUT:
          types_state <= TYPES_MERGE;

        TYPES_MERGE:
          types_state <= types_merge_write ? TYPES_WRITE : TYPES_IDLE;

        TYPES_WRITE:
          if (!req_valid) types_state <= TYPES_IDLE;

        default: types_state <= TYPES_IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    types_address <= req_valid ? req_type : types_index;
    types_wdata   <= types_merged;
  end

  always_ff @(posedge clk)
    if (types_we) types[types_address] <= types_wdata;
    else          types_data <= types[types_address];

  always_ff @(posedge clk) begin
    types_data_q <= types_data;
    types_stage4 <= types_data_q;
    types_stage5 <= types_stage4;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_types_merge
    always_ff @(posedge clk)
      if (types_state == TYPES_MERGE)
        types_merged[copy] <= (types_data_q[8*copy +: 8] & ~types_enable[copy]) |
                              (types_pass & types_enable[copy]);
  end

  always_ff @(posedge clk)
    if (types_state == TYPES_MERGE) types_rd_entry <= types_data_q;

  logic [6:0] types_settle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      types_settle <= '0;
      types_recent <= 1'b0;
    end else begin
      if (types_we)                 types_settle <= 7'(TYPES_SETTLE - 1);
      else if (types_settle != '0)  types_settle <= types_settle - 7'd1;
      types_recent <= types_we || types_settle != '0;
    end

  // RESPONSE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rsp_valid    <= 1'b0;
      rsp_hit      <= 1'b0;
      rsp_bitmap   <= '0;
      rsp_selected <= '0;
      rsp_instr    <= '0;
    end else begin
      rsp_valid    <= stage5_lookup;
      rsp_hit      <= stage5_lookup && select_hit;
      rsp_bitmap   <= select_hit ? select_payload[7:0] : '0;
      rsp_selected <= select_hit ? {select_payload[7:0] & types_stage5[1], select_payload[7:0] & types_stage5[0]} : '0;
      rsp_instr    <= select_hit ? select_payload[20:8] : '0;
    end

  // HOST COMPLETION
  // A write is done when it leaves stage 1 and a read when its slot leaves stage 3. Both are
  // reported at stage 3 to keep them alike.
  logic [4:0][SLOT_BITS-1:0] stage3_bank_slots;
  logic                      stage2_write_done, stage3_write_done;

  assign stage3_bank_slots = stage3_bank ? stage3_slot[1] : stage3_slot[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage2_write_done <= 1'b0;
      stage3_write_done <= 1'b0;
      host_done         <= 1'b0;
    end else begin
      stage2_write_done <= |stage1_write || stage1_write_ignored;
      stage3_write_done <= stage2_write_done;
      host_done         <= stage3_host || stage3_write_done;
    end

  always_ff @(posedge clk)
    if (stage3_host)
      host_rd_slot <= stage3_way < 3'(TABLE_WAYS) ? stage3_bank_slots[stage3_way] : '0;

endmodule
