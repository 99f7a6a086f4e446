// Unit testbench of the symbol table against a behavioral table.
module tb_lookup;
  import mdf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic        req_valid = 1'b0;
  logic [63:0] req_symbol = '0;
  logic        rsp_valid, rsp_hit;
  logic [7:0]  rsp_bitmap;
  logic [12:0] rsp_instr;
  logic        host_write = 1'b0, host_read = 1'b0, host_done;
  slot_index_t host_index = '0;
  slot_t       host_slot = '0, host_rd_slot;
  logic [7:0]  req_type = '0;
  logic [1:0][7:0] rsp_selected;
  logic        types_write = 1'b0, types_read = 1'b0, types_done;
  logic [7:0]  types_index = '0, types_pass = '0;
  logic [1:0][7:0] types_enable = '0, types_rd_entry;

  mdf_lookup dut (.*);

  // MODEL
  slot_t model [2][1024][8];
  int    errors = 0;
  int    lookups = 0, hits = 0, writes = 0, reads = 0, double_hits = 0;

  function automatic logic [31:0] crc32(input logic [63:0] symbol, input logic [31:0] poly);
    logic [31:0] crc = '1;
    for (int i = 0; i < 8; i++) begin
      crc ^= {24'h0, symbol[63 - 8*i -: 8]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ poly : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [9:0] h0(input logic [63:0] s);
    logic [31:0] c = crc32(s, 32'hEDB88320);
    return c[9:0];
  endfunction

  function automatic logic [9:0] h1(input logic [63:0] s);
    logic [31:0] c = crc32(s, 32'h82F63B78);
    return c[9:0];
  endfunction

  // bank 0 first, lowest way first
  function automatic void model_lookup(input logic [63:0] s, output logic hit, output logic [20:0] payload,
                                       output int match_count);
    hit = 1'b0;
    payload = '0;
    match_count = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int way = 0; way < 5; way++) begin
        slot_t slot;
        slot = model[bank][bank == 0 ? h0(s) : h1(s)][way];
        if (slot.valid && slot.symbol == s) begin
          match_count++;
          if (!hit) payload = {slot.instrument, slot.bitmap};
          hit = 1'b1;
        end
      end
  endfunction

  // the model takes a host write in the cycle the lookup accepts it
  always @(posedge clk)
    if (!rst && dut.host_issue && (dut.host_pending ? dut.host_pending_write : host_write) &&
        host_index.way < 5)
      model[host_index.bank][host_index.bucket][host_index.way] = host_slot;

  // EXPECTED RESPONSES
  typedef struct packed {
    logic        valid;
    logic        hit;
    logic [20:0] payload;
  } expect_t;

  expect_t expected [$];

  always @(posedge clk)
    if (!rst) begin
      expect_t e;
      int match_count;
      e.valid = req_valid;
      e.hit = 1'b0;
      e.payload = '0;
      if (req_valid) begin
        model_lookup(req_symbol, e.hit, e.payload, match_count);
        lookups++;
        if (e.hit) hits++;
        if (match_count > 1) double_hits++;
      end
      expected.push_back(e);
      if (expected.size() > LOOKUP_LATENCY) begin
        expect_t x;
        x = expected.pop_front();
        if (rsp_valid !== x.valid ||
            (x.valid && (rsp_hit !== x.hit || {rsp_instr, rsp_bitmap} !== (x.hit ? x.payload : 21'h0)))) begin
          errors++;
          if (errors < 10)
            $display("ERROR t=%0t rsp valid %b hit %b payload %h, expected valid %b hit %b payload %h",
                     $time, rsp_valid, rsp_hit, {rsp_instr, rsp_bitmap}, x.valid, x.hit, x.payload);
        end
      end
    end

  // HOST TASKS
  task automatic table_write(input slot_index_t index, input slot_t slot);
    @(negedge clk);
    host_index = index;
    host_slot  = slot;
    host_write = 1'b1;
    @(negedge clk);
    host_write = 1'b0;
    while (!host_done) @(negedge clk);
    writes++;
  endtask

  task automatic table_read(input slot_index_t index);
    slot_t want;
    @(negedge clk);
    host_index = index;
    host_read  = 1'b1;
    @(negedge clk);
    host_read = 1'b0;
    while (!host_done) @(negedge clk);
    want = index.way < 5 ? model[index.bank][index.bucket][index.way] : '0;
    if (host_rd_slot !== want) begin
      errors++;
      $display("ERROR read of %h returned %h, expected %h", index, host_rd_slot, want);
    end
    reads++;
  endtask

  // STIMULUS
  localparam int POOL = 400;
  logic [63:0] pool [POOL];
  int          lookup_percent = 50;
  bit          traffic_on = 1'b0;
  bit          single_request = 1'b0;
  logic [63:0] single_symbol;

  always @(negedge clk)
    if (single_request) begin
      req_valid      = 1'b1;
      req_symbol     = single_symbol;
      single_request = 1'b0;
    end else if (traffic_on && $urandom_range(99) < lookup_percent) begin
      req_valid  = 1'b1;
      req_symbol = $urandom_range(9) == 0 ? {$urandom, $urandom} : pool[$urandom_range(POOL - 1)];
    end else
      req_valid = 1'b0;

  function automatic slot_t random_slot(input logic [63:0] s);
    slot_t slot;
    slot.valid      = $urandom_range(7) != 0;
    slot.symbol     = s;
    slot.spare      = 4'($urandom);
    slot.instrument = 13'($urandom);
    slot.bitmap     = 8'($urandom);
    return slot;
  endfunction

  function automatic slot_index_t home(input logic [63:0] s, input bit bank, input int way);
    slot_index_t index;
    index.bank   = bank;
    index.bucket = bank ? h1(s) : h0(s);
    index.way    = 3'(way);
    return index;
  endfunction

  // spec test vectors: a symbol written at its h0 or h1 bucket must be found
  logic [63:0] vector_symbol [6] = '{"AAPL    ", "MSFT    ", "ESZ6    ", "BRK.B   ", "ZZZZZZZZ", "        "};
  logic [9:0]  vector_h0 [6] = '{10'h3DC, 10'h2B1, 10'h3C9, 10'h391, 10'h3F1, 10'h325};
  logic [9:0]  vector_h1 [6] = '{10'h134, 10'h17D, 10'h250, 10'h214, 10'h224, 10'h137};

  bit vector_found;
  always @(posedge clk)
    if (rsp_valid && rsp_hit && rsp_instr >= 100 && rsp_instr < 106) vector_found = 1'b1;

  task automatic check_vectors;
    for (int v = 0; v < 6; v++) begin
      slot_index_t index;
      slot_t slot;
      if (h0(vector_symbol[v]) != vector_h0[v] || h1(vector_symbol[v]) != vector_h1[v]) begin
        errors++;
        $display("ERROR testbench hash of vector %0d", v);
      end
      for (int bank = 0; bank < 2; bank++) begin
        index.bank   = bank[0];
        index.bucket = bank == 0 ? vector_h0[v] : vector_h1[v];
        index.way    = 3'(v % 5);
        slot = '{valid: 1'b1, symbol: vector_symbol[v], spare: 4'h0, instrument: 13'(100 + v),
                 bitmap: 8'(1 << bank)};
        table_write(index, slot);
        vector_found   = 1'b0;
        single_symbol  = vector_symbol[v];
        single_request = 1'b1;
        repeat (LOOKUP_LATENCY + 2) @(negedge clk);
        if (!vector_found) begin
          errors++;
          $display("ERROR vector %0d not found in bank %0d", v, bank);
        end
        slot.valid = 1'b0;
        table_write(index, slot);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < POOL; i++) pool[i] = {$urandom, $urandom};
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    check_vectors();

    // random writes and reads against lookups every other cycle on average
    traffic_on = 1'b1;
    for (int n = 0; n < 4000; n++) begin
      int choice;
      logic [63:0] s;
      choice = $urandom_range(99);
      s = pool[$urandom_range(POOL - 1)];
      if (choice < 60)
        table_write(home(s, 1'($urandom), $urandom_range(4)), random_slot(s));
      else if (choice < 70)
        table_write(slot_index_t'($urandom), random_slot({$urandom, $urandom}));
      else if (choice < 95)
        table_read(home(s, 1'($urandom), $urandom_range(4)));
      else
        table_read(slot_index_t'($urandom));
      if (n == 2000) lookup_percent = 90;
    end

    // a write must wait out a run of lookups in every cycle
    lookup_percent = 100;
    fork
      table_write(home(pool[0], 1'b0, 0), random_slot(pool[0]));
      begin
        repeat (20) @(negedge clk);
        lookup_percent = 0;
      end
    join
    traffic_on = 1'b0;
    repeat (LOOKUP_LATENCY + 2) @(negedge clk);

    $display("%0d lookups, %0d hits, %0d with more than one match, %0d writes, %0d reads",
             lookups, hits, double_hits, writes, reads);
    if (errors == 0 && hits > 1000 && double_hits > 50) $display("PASS");
    else $display("FAIL, %0d errors", errors);
    $finish;
  end

endmodule
