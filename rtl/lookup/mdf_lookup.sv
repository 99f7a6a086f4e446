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
  output logic          rsp_table_error,          // the chosen slot failed, or no hit and a probed slot failed
  output logic [1:0]    rsp_type_bad,             // copy c of the type's entry failed its parity

  // host access, carried out in a cycle without req_valid
  input  logic          host_write,               // one-cycle strobe, index and slot held until host_done
  input  logic          host_read,
  input  slot_index_t   host_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t         host_slot,                // the check field is computed here
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic          types_recent,             // the table was written in the last TYPES_SETTLE cycles
  input  logic [1:0]    types_copy_in_use,        // copy c is some port's active copy
  output logic          types_refused,            // with types_done, the write would change a failing copy in use

  // injection and integrity
  input  logic          inject_slot_arm,
  input  logic          inject_type_arm,
  input  logic [1:0]    inject_bit,               // check bit that a commit stores inverted
  input  logic          inject_copy,              // copy whose parity a type write stores inverted
  output logic          inject_slot_taken,
  output logic          inject_type_taken,
  output integ_report_t report_symbol,
  output integ_report_t report_type,
  output logic [31:0]   scrub_sweeps,
  output logic [31:0]   scrub_errors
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

  // CHECK FORMATS
  // Slot bit p is in group p mod 4, and check bit k (slot bit 21 + k) is the member of group
  // (1 + k) mod 4 among bits 21 to 24, so every group has even parity in a good slot.
  function automatic logic [3:0] slot_check(input slot_t slot);
    logic [SLOT_BITS-1:0] bits;
    logic [3:0]           check;
    bits        = slot;
    bits[24:21] = '0;
    check       = '0;
    for (int p = 0; p < SLOT_BITS; p++)
      check[(p + 3) % 4] = check[(p + 3) % 4] ^ bits[p];
    return check;
  endfunction

  // parity of each group over one 18-bit slice word
  function automatic logic [3:0] slice_parity(input logic [17:0] word, input int slice);
    logic [3:0] parity;
    parity = '0;
    for (int i = 0; i < 18; i++)
      parity[(18*slice + i) % 4] = parity[(18*slice + i) % 4] ^ word[i];
    return parity;
  endfunction

  // type entry: copies in [15:0], even parity of copy c in bit 16 + c
  function automatic logic [1:0] type_bad(input logic [17:0] entry);
    return {^{entry[17], entry[15:8]}, ^{entry[16], entry[7:0]}};
  endfunction

  function automatic logic [3:0] count_ones(input logic [11:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 12; i++)
      count = count + 4'(bits[i]);
    return count;
  endfunction

  // ISSUE
  // A lookup read goes first, and a host slot access or a type table step waits for a cycle
  // without one. The scrub takes every cycle that none of them uses, on both tables at once.
  typedef enum logic [2:0] {
    TYPES_IDLE,
    TYPES_READ,
    TYPES_RAM,
    TYPES_OUTPUT,
    TYPES_MERGE,
    TYPES_WRITE
  } types_state_t;

  types_state_t types_state;
  logic         host_pending, host_pending_write, host_busy;
  logic         host_issue, host_issue_write;
  logic         types_step;
  logic         scrub_issue;
  logic [9:0]   scrub_bucket;

  assign host_busy        = host_pending || host_write || host_read;
  assign host_issue       = host_busy && !req_valid;
  assign host_issue_write = host_pending ? host_pending_write : host_write;
  assign types_step       = types_state == TYPES_READ || types_state == TYPES_WRITE;
  assign scrub_issue      = !req_valid && !host_busy && !types_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_pending       <= 1'b0;
      host_pending_write <= 1'b0;
    end else begin
      if (host_write || host_read) host_pending_write <= host_write;
      host_pending <= host_busy && req_valid;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)              scrub_bucket <= '0;
    else if (scrub_issue) scrub_bucket <= scrub_bucket + 10'd1;

  // STAGE 1: ADDRESS
  // The hash is taken from req_symbol before the first register, which leaves a whole cycle
  // later on to gather the ten way hits across the die. req_symbol must come from a register.
  logic [1:0][9:0] hash;
  logic [9:0]      idle_bucket;

  for (genvar i = 0; i < 10; i++) begin : g_hash
    assign hash[0][i] = ^(req_symbol & H0_MASKS[64*i +: 64]) ^ H0_ZERO[i];
    assign hash[1][i] = ^(req_symbol & H1_MASKS[64*i +: 64]) ^ H1_ZERO[i];
  end

  assign idle_bucket = host_busy ? host_index.bucket : scrub_bucket;

  logic [1:0][4:0][9:0] stage1_address;
  logic [1:0][4:0]      stage1_write;
  slot_t                stage1_slot;
  logic                 stage1_lookup, stage1_host, stage1_write_ignored;
  logic                 stage1_scrub, stage1_scrub_type;
  logic [63:0]          stage1_key;
  logic                 stage1_bank;
  logic [2:0]           stage1_way;
  logic [3:0]           commit_flip;

  // Every way has its own copy of the bucket address, so that one register drives only the
  // five block RAMs of its way. The keep stops Yosys from merging the copies again.
  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_address
    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
      (* keep *)
      always_ff @(posedge clk)
        stage1_address[bank][way] <= req_valid ? hash[bank] : idle_bucket;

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
      stage1_scrub         <= 1'b0;
      stage1_scrub_type    <= 1'b0;
      inject_slot_taken    <= 1'b0;
    end else begin
      stage1_lookup        <= req_valid;
      stage1_host          <= host_issue && !host_issue_write;
      stage1_write_ignored <= host_issue && host_issue_write && host_index.way >= 3'(TABLE_WAYS);
      stage1_scrub         <= scrub_issue;
      stage1_scrub_type    <= scrub_issue && scrub_bucket < 10'(MESSAGE_TYPES);
      inject_slot_taken    <= host_issue && host_issue_write && host_index.way < 3'(TABLE_WAYS) &&
                              inject_slot_arm;
    end

  // slot commit with fresh check bits, one of them inverted while armed
  assign commit_flip = inject_slot_arm ? 4'd1 << inject_bit : 4'd0;

  always_ff @(posedge clk) begin
    stage1_key        <= req_symbol;
    stage1_slot       <= '{valid: host_slot.valid, symbol: host_slot.symbol,
                           check: slot_check(host_slot) ^ commit_flip,
                           instrument: host_slot.instrument, bitmap: host_slot.bitmap};
    stage1_bank       <= host_index.bank;
    stage1_way        <= host_index.way;
  end

  // STAGE 2: BLOCK RAM READ
  logic            stage2_lookup, stage2_host, stage2_scrub, stage2_scrub_type;
  logic [63:0]     stage2_key;
  logic            stage2_bank;
  logic [2:0]      stage2_way;
  logic [1:0][9:0] stage2_bucket;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage2_lookup     <= 1'b0;
      stage2_host       <= 1'b0;
      stage2_scrub      <= 1'b0;
      stage2_scrub_type <= 1'b0;
    end else begin
      stage2_lookup     <= stage1_lookup;
      stage2_host       <= stage1_host;
      stage2_scrub      <= stage1_scrub;
      stage2_scrub_type <= stage1_scrub_type;
    end

  always_ff @(posedge clk) begin
    stage2_key       <= stage1_key;
    stage2_bank      <= stage1_bank;
    stage2_way       <= stage1_way;
    stage2_bucket[0] <= stage1_address[0][0];
    stage2_bucket[1] <= stage1_address[1][0];
  end

  // STAGE 3: OUTPUT REGISTER
  logic            stage3_lookup, stage3_host, stage3_scrub, stage3_scrub_type;
  logic            stage3_bank;
  logic [2:0]      stage3_way;
  logic [1:0][9:0] stage3_bucket;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage3_lookup     <= 1'b0;
      stage3_host       <= 1'b0;
      stage3_scrub      <= 1'b0;
      stage3_scrub_type <= 1'b0;
    end else begin
      stage3_lookup     <= stage2_lookup;
      stage3_host       <= stage2_host;
      stage3_scrub      <= stage2_scrub;
      stage3_scrub_type <= stage2_scrub_type;
    end

  always_ff @(posedge clk) begin
    stage3_bank   <= stage2_bank;
    stage3_way    <= stage2_way;
    stage3_bucket <= stage2_bucket;
  end

  // TABLE AND COMPARE
  // Slice 4 holds valid and symbol [63:47], slices 3 and 2 the next 36 symbol bits, slice 1
  // symbol [10:0], the check bits and instrument [12:10], slice 0 the instrument [9:0] and
  // the bitmap. Each slice also gives the parity of its bits in each of the four groups.
  logic [1:0][4:0][SLOT_BITS-1:0] stage3_slot;
  logic [1:0][4:0][4:1]           stage4_match;
  logic [1:0][4:0][4:0][3:0]      stage4_parity;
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

        always_ff @(posedge clk)
          stage4_parity[bank][way][slice] <= slice_parity(ram_data_q, slice);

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
  // This cycle carries the slice results from the block RAM row to the select logic. A way
  // fails when the five slice parities of any group do not add up to even.
  //
  // Each way registers the answer it would give as the first hit, so that the select stage
  // only has to choose. A failing way answers as a table error, with every bitmap bit set,
  // both copies of the type entry and no instrument, so that the statistics never count it.
  // A failing way without a hit gives the same error fields, which are the answer when no
  // way hits.
  typedef struct packed {
    logic            table_error;
    logic [7:0]      bitmap;
    logic [1:0][7:0] selected;
  } error_fields_t;                               // from the first hit, else the OR of the ways

  typedef struct packed {
    logic            hit;
    logic [12:0]     instr;
  } hit_fields_t;                                 // from the first hit, else zero

  logic [1:0][4:0]          stage5_hit, stage5_bad;
  error_fields_t [1:0][4:0] stage5_errors;
  hit_fields_t [1:0][4:0]   stage5_hits;
  logic [1:0][7:0]          types_stage4;         // type entry read beside the way hits
  logic                     stage4_lookup, stage5_lookup;
  logic                     stage4_scrub, stage5_scrub, stage4_scrub_type, stage5_scrub_type;
  logic [1:0][9:0]          stage4_bucket, stage5_bucket;

  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_hit
    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
      // The parity tree is cut at kept nets, three LUT levels in all. Without the cuts ABC
      // trades its depth for area up to the deepest path of the device.
      (* keep *) logic [3:0] parity_low;         // slices 0 to 3 of each group
      (* keep *) logic [1:0] groups_bad;         // groups 0 and 1, groups 2 and 3
      (* keep *) logic       way_bad;
      logic                  way_hit;
      logic [7:0]            bitmap;

      assign parity_low = stage4_parity[bank][way][0] ^ stage4_parity[bank][way][1] ^
                          stage4_parity[bank][way][2] ^ stage4_parity[bank][way][3];
      assign groups_bad = {|(parity_low[3:2] ^ stage4_parity[bank][way][4][3:2]),
                           |(parity_low[1:0] ^ stage4_parity[bank][way][4][1:0])};
      assign way_bad    = |groups_bad;
      assign way_hit    = &stage4_match[bank][way];
      assign bitmap     = (stage4_payload[bank][way][7:0] & {8{way_hit}}) | {8{way_bad}};

      always_ff @(posedge clk) begin
        stage5_hit[bank][way]             <= way_hit;
        stage5_bad[bank][way]             <= way_bad;
        stage5_errors[bank][way].selected <= types_stage4 & {2{bitmap}};
      end

      // The other fields are written in set and clear form, so that the failing flag and
      // stage4_lookup reach their flip-flops on the LSR input and add no LUT level.
      always_ff @(posedge clk)
        if (!stage4_lookup) stage5_errors[bank][way].table_error <= 1'b0;
        else                stage5_errors[bank][way].table_error <= way_bad;

      always_ff @(posedge clk)
        if (way_bad) begin
          stage5_errors[bank][way].bitmap <= 8'hFF;
          stage5_hits[bank][way]          <= '0;
        end else begin
          stage5_errors[bank][way].bitmap <= stage4_payload[bank][way][7:0] & {8{way_hit}};
          stage5_hits[bank][way]          <= '{hit: stage4_lookup && way_hit,
                                               instr: stage4_payload[bank][way][20:8] & {13{way_hit}}};
        end
    end
  end

  always_ff @(posedge clk) begin
    stage4_bucket <= stage3_bucket;
    stage5_bucket <= stage4_bucket;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage4_lookup     <= 1'b0;
      stage5_lookup     <= 1'b0;
      stage4_scrub      <= 1'b0;
      stage5_scrub      <= 1'b0;
      stage4_scrub_type <= 1'b0;
      stage5_scrub_type <= 1'b0;
    end else begin
      stage4_lookup     <= stage3_lookup;
      stage5_lookup     <= stage4_lookup;
      stage4_scrub      <= stage3_scrub;
      stage5_scrub      <= stage4_scrub;
      stage4_scrub_type <= stage3_scrub_type;
      stage5_scrub_type <= stage4_scrub_type;
    end

  // STAGE 5: PRIORITY SELECT
  // Each bank is resolved as a tree of pairs, lowest way first, and bank 0 then wins. The
  // table error is picked beside the payload from the way fields and never selects it, so
  // every response bit is four LUT levels after the stage 5 registers.
  //
  // A group without a hit passes its error fields on, and they are kept unless the next
  // group hits.
  function automatic error_fields_t merge_errors(input logic first_hit, input error_fields_t first,
                                                 input logic second_hit, input error_fields_t second);
    error_fields_t kept;
    kept = second_hit ? error_fields_t'('0) : first;
    return first_hit ? first : second | kept;
  endfunction

  logic [1:0]          bank_hit;
  error_fields_t [1:0] bank_errors;
  hit_fields_t [1:0]   bank_hits;
  error_fields_t       select_errors;
  hit_fields_t         select_hits;

  for (genvar bank = 0; bank < TABLE_BANKS; bank++) begin : g_select
    logic          hit01, hit23, hit234;
    error_fields_t errors01, errors23, errors234;
    hit_fields_t   hits01, hits23, hits234;

    assign hit01  = stage5_hit[bank][0] || stage5_hit[bank][1];
    assign hit23  = stage5_hit[bank][2] || stage5_hit[bank][3];
    assign hit234 = hit23 || stage5_hit[bank][4];

    assign errors01  = merge_errors(stage5_hit[bank][0], stage5_errors[bank][0], stage5_hit[bank][1], stage5_errors[bank][1]);
    assign errors23  = merge_errors(stage5_hit[bank][2], stage5_errors[bank][2], stage5_hit[bank][3], stage5_errors[bank][3]);
    assign errors234 = merge_errors(hit23, errors23, stage5_hit[bank][4], stage5_errors[bank][4]);

    assign hits01  = stage5_hit[bank][0] ? stage5_hits[bank][0] : stage5_hits[bank][1];
    assign hits23  = stage5_hit[bank][2] ? stage5_hits[bank][2] : stage5_hits[bank][3];
    assign hits234 = hit23 ? hits23 : stage5_hits[bank][4];

    assign bank_hit[bank]    = hit01 || hit234;
    assign bank_errors[bank] = merge_errors(hit01, errors01, hit234, errors234);
    assign bank_hits[bank]   = hit01 ? hits01 : hits234;
  end

  assign select_errors = merge_errors(bank_hit[0], bank_errors[0], bank_hit[1], bank_errors[1]);
  assign select_hits   = bank_hit[0] ? bank_hits[0] : bank_hits[1];

  // first failing slot in bank and way order
  logic [1:0][2:0] bank_bad_way;
  logic            any_bad, bad_bank;
  logic [2:0]      bad_way;

  always_comb
    for (int bank = 0; bank < TABLE_BANKS; bank++) begin
      bank_bad_way[bank] = '0;
      for (int way = TABLE_WAYS - 1; way >= 0; way--)
        if (stage5_bad[bank][way]) bank_bad_way[bank] = 3'(way);
    end

  assign any_bad  = |stage5_bad;
  assign bad_bank = stage5_bad[0] == '0;
  assign bad_way  = bank_bad_way[bad_bank];

  // TYPE TABLE
  // A write reads its entry, merges the enabled bits and writes the entry back, each step in a
  // cycle without req_valid. The port therefore never reads and writes in one cycle, and a
  // core reset between the steps leaves the entry as it was.
  logic                 types_merge_write, types_refuse;
  logic [7:0]           types_address;
  logic                 types_we;
  logic [17:0]          types_wdata;
  logic [17:0]          types_data, types_data_q;
  logic [1:0]           types_data_bad, types_changes, types_fail_kept, types_flip;
  logic [1:0][7:0]      types_merged;
  logic [7:0]           stage2_type, stage3_type, stage4_type, stage5_type;
  logic [1:0]           stage4_type_bad, stage5_type_bad;

  (* ram_style = "block" *)
  logic [17:0] types [MESSAGE_TYPES];

  initial
    for (int i = 0; i < MESSAGE_TYPES; i++) types[i] = 18'h0_FFFF;

  // Each copy is decided on its own. The write is refused only when it would change a copy
  // that read failing while a port uses it, so a write to the good copy still goes ahead.
  assign types_data_bad = type_bad(types_data_q);
  assign types_changes  = {types_enable[1] != '0, types_enable[0] != '0};
  assign types_refuse   = types_merge_write && (types_changes & types_data_bad & types_copy_in_use) != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      types_state       <= TYPES_IDLE;
      types_merge_write <= 1'b0;
      types_we          <= 1'b0;
      types_done        <= 1'b0;
      types_refused     <= 1'b0;
      inject_type_taken <= 1'b0;
    end else begin
      types_we          <= types_state == TYPES_WRITE && !req_valid;
      types_done        <= (types_state == TYPES_MERGE && !(types_merge_write && !types_refuse)) || types_we;
      types_refused     <= types_state == TYPES_MERGE && types_refuse;
      inject_type_taken <= types_state == TYPES_WRITE && !req_valid && types_flip != '0;

      case (types_state)
        TYPES_IDLE:
          if (types_write || types_read) begin
            // A write that enables no bit, one refused for every port it selects, is carried
            // out as a read and never refused: nothing is written back and types_recent stays low.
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
          types_state <= types_merge_write && !types_refuse ? TYPES_WRITE : TYPES_IDLE;

        TYPES_WRITE:
          if (!req_valid) types_state <= TYPES_IDLE;

        default: types_state <= TYPES_IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    types_address <= req_valid ? req_type : types_step ? types_index : scrub_bucket[7:0];
    types_wdata   <= {^types_merged[1] ^ (types_fail_kept[1] || types_flip[1]),
                      ^types_merged[0] ^ (types_fail_kept[0] || types_flip[0]), types_merged};
  end

  always_ff @(posedge clk)
    if (types_we) types[types_address] <= types_wdata;
    else          types_data <= types[types_address];

  always_ff @(posedge clk) begin
    types_data_q    <= types_data;
    types_stage4    <= types_data_q[15:0];
    stage4_type_bad <= types_data_bad;
    stage5_type_bad <= stage4_type_bad;
    stage2_type     <= types_address;
    stage3_type     <= stage2_type;
    stage4_type     <= stage3_type;
    stage5_type     <= stage4_type;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_types_merge
    always_ff @(posedge clk)
      if (types_state == TYPES_MERGE)
        types_merged[copy] <= (types_data_q[8*copy +: 8] & ~types_enable[copy]) |
                              (types_pass & types_enable[copy]);
  end

  // A failing copy keeps a failing parity unless the write rewrites it whole. The injected copy
  // is stored failing as well, and a copy that already fails is not made good by the inversion.
  always_ff @(posedge clk)
    if (types_state == TYPES_MERGE) begin
      types_rd_entry  <= types_data_q[15:0];
      types_fail_kept <= {types_data_bad[1] && types_enable[1] != '1, types_data_bad[0] && types_enable[0] != '1};
      types_flip      <= inject_type_arm ? (inject_copy ? 2'b10 : 2'b01) : 2'b00;
    end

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
      rsp_valid       <= 1'b0;
      rsp_hit         <= 1'b0;
      rsp_table_error <= 1'b0;
      rsp_type_bad    <= '0;
      rsp_bitmap      <= '0;
      rsp_selected    <= '0;
      rsp_instr       <= '0;
    end else begin
      rsp_valid       <= stage5_lookup;
      rsp_hit         <= select_hits.hit;
      rsp_table_error <= select_errors.table_error;
      rsp_type_bad    <= stage5_lookup ? stage5_type_bad : '0;
      rsp_bitmap      <= select_errors.bitmap;
      rsp_selected    <= select_errors.selected;
      rsp_instr       <= select_hits.instr;
    end

  // INTEGRITY REPORTS
  // one report of each table per read, the lowest failing copy of a type entry first
  logic [3:0] scrub_found;
  logic       scrub_wrapped;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      report_symbol <= '0;
      report_type   <= '0;
      scrub_found   <= '0;
      scrub_wrapped <= 1'b0;
      scrub_errors  <= '0;
      scrub_sweeps  <= '0;
    end else begin
      report_symbol <= '{valid: (stage5_lookup || stage5_scrub) && any_bad, memory: INTEG_SYMBOL,
                         scrub: stage5_scrub, address: {bad_bank, stage5_bucket[bad_bank], bad_way}};
      report_type   <= '{valid: (stage5_lookup || stage5_scrub_type) && stage5_type_bad != '0,
                         memory: INTEG_TYPE, scrub: stage5_scrub_type,
                         address: {5'd0, !stage5_type_bad[0], stage5_type}};

      // scrub counts, one cycle behind the reports
      scrub_found   <= stage5_scrub ? count_ones({stage5_scrub_type ? stage5_type_bad : 2'b00, stage5_bad}) : '0;
      scrub_wrapped <= stage5_scrub && stage5_bucket[0] == 10'(TABLE_BUCKETS - 1);
      scrub_errors  <= scrub_errors + 32'(scrub_found);
      scrub_sweeps  <= scrub_sweeps + 32'(scrub_wrapped);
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
