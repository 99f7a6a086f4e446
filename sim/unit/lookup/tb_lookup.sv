// Unit testbench of the symbol table against a behavioral table.
module tb_lookup;
  import mdf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  typedef logic [1:0][7:0] type_entry_t;        // copy c in [c]

  logic        req_valid = 1'b0;
  logic [63:0] req_symbol = '0;
  logic [7:0]  req_type = '0;
  logic        rsp_valid, rsp_hit;
  logic [7:0]  rsp_bitmap;
  type_entry_t rsp_selected;
  logic [12:0] rsp_instr;
  logic        host_write = 1'b0, host_read = 1'b0, host_done;
  slot_index_t host_index = '0;
  slot_t       host_slot = '0, host_rd_slot;
  logic        types_write = 1'b0, types_read = 1'b0, types_done;
  logic [7:0]  types_index = '0, types_pass = '0;
  type_entry_t types_enable = '0;
  type_entry_t types_rd_entry;
  logic        types_recent;

  mdf_lookup dut (.*);

  // MODEL
  slot_t model [2][1024][8];
  int    errors = 0;
  int    errors_by_check [string];

  function automatic void count_error(input string check);
    errors++;
    if (errors_by_check.exists(check)) errors_by_check[check]++;
    else errors_by_check[check] = 1;
  endfunction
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

  // TYPE TABLE MODEL
  // A write is in flight from the edge after its strobe to the edge that samples its
  // types_done. A lookup sampled in that window may see the entry before or after the write,
  // and any other lookup sees the entry as the last completed write left it. After a write cut
  // by a core reset the entry is unsure until it is read back.
  type_entry_t type_model [256];
  bit          type_alt_valid;                  // type_alt_index may also hold type_alt_entry
  bit          type_alt_busy;                   // the alternative is a write in flight
  logic [7:0]  type_alt_index;
  type_entry_t type_alt_entry;
  bit          type_op_write;
  bit          type_op_changes;                 // the write enables at least one bit
  logic [7:0]  type_op_index;
  int          type_ops_open;
  longint      cycle;
  longint      type_strobe_cycle;
  int          type_writes, type_reads, type_either_lookups, type_lookups;
  int          raced_old = 0, raced_new = 0;   // lookups in a write's window that saw each entry
  int          done_cycles_worst, done_cycles_phase_worst, done_bound;
  string       done_context = "";
  int          active_checks;
  bit          check_active;
  logic [7:0]  active_copy;                    // bit n: copy that port n uses in this phase

  // WORD TIME
  // The read step of a word is tried in the cycle after its strobe, and the write step of a
  // write that is written back in the cycle in which the same word carried out as a read would
  // see types_done. A step tried in a cycle with req_valid waits, and is tried again in the next
  // cycle. Every word must then take its kind's time with no wait plus one cycle per wait. The
  // times with no wait are measured first, with the lookup port idle.
  typedef enum int {WORD_READ, WORD_QUIET_WRITE, WORD_WRITE} word_kind_t;
  typedef enum int {STEP_READ, STEP_WRITE, STEP_NONE} word_step_t;

  string       word_name [3] = '{"read", "write carried out as a read", "written-back write"};
  int          no_wait_time [3] = '{0, 0, 0};
  word_kind_t  word_kind;
  word_step_t  word_step;
  longint      step_cycle;                     // next cycle in which the open step is tried
  int          read_waits, write_waits;
  int          word_lookups;                   // requests from the strobe to types_done
  int          wait_bound = -1;                // most waits per step, none if negative
  int          read_waits_worst = 0, write_waits_worst = 0;
  int          read_waits_phase_worst = 0, write_waits_phase_worst = 0;
  int          waited_words = 0;

  task automatic step_waited(input string step, input int waits);
    if (wait_bound >= 0 && waits > wait_bound) begin
      count_error("waits per step");
      $display("ERROR t=%0t %s%s step of a %s waited %0d cycles, bound %0d", $time, done_context, step,
               word_name[word_kind], waits, wait_bound);
    end
  endtask

  task automatic track_word_steps;
    if (word_step == STEP_NONE || cycle != step_cycle) return;
    if (req_valid) begin
      if (word_step == STEP_READ) read_waits++;
      else write_waits++;
      step_cycle++;
    end else if (word_step == STEP_READ) begin
      step_waited("read", read_waits);
      word_step  = word_kind == WORD_WRITE ? STEP_WRITE : STEP_NONE;
      step_cycle = cycle + no_wait_time[WORD_QUIET_WRITE] - 1;
    end else begin
      step_waited("write", write_waits);
      word_step = STEP_NONE;
    end
  endtask

  // the first word of each kind sets its time, and every word after it is held to it
  task automatic check_word_time(input int taken);
    int expected;
    if (no_wait_time[word_kind] == 0) begin
      if (word_lookups != 0) begin
        count_error("no-wait word time");
        $display("ERROR t=%0t the %s measured with no wait met %0d lookup requests", $time,
                 word_name[word_kind], word_lookups);
      end else no_wait_time[word_kind] = taken;
      return;
    end

    expected = no_wait_time[word_kind] + read_waits + write_waits;
    if (taken != expected) begin
      count_error("strobe to types_done time");
      if (errors < 20)
        $display("ERROR t=%0t %s%s took %0d cycles from the strobe to types_done with %0d read and %0d write waits, expected %0d",
                 $time, done_context, word_name[word_kind], taken, read_waits, write_waits, expected);
    end

    if (read_waits > read_waits_worst) read_waits_worst = read_waits;
    if (write_waits > write_waits_worst) write_waits_worst = write_waits;
    if (read_waits > read_waits_phase_worst) read_waits_phase_worst = read_waits;
    if (write_waits > write_waits_phase_worst) write_waits_phase_worst = write_waits;
    if (read_waits + write_waits != 0) waited_words++;
  endtask

  function automatic type_entry_t merge(input type_entry_t old, input logic [7:0] pass, input type_entry_t enable);
    type_entry_t merged;
    for (int c = 0; c < 2; c++) merged[c] = (old[c] & ~enable[c]) | (pass & enable[c]);
    return merged;
  endfunction

  function automatic type_entry_t select(input logic [7:0] bitmap, input type_entry_t entry);
    return {bitmap & entry[1], bitmap & entry[0]};
  endfunction

  initial begin
    foreach (type_model[t]) type_model[t] = '1;
    type_alt_valid = 1'b0;
    type_alt_busy = 1'b0;
    type_ops_open = 0;
    cycle = 0;
    done_cycles_worst = 0;
    done_cycles_phase_worst = 0;
    done_bound = 0;
    check_active = 1'b0;
  end

  // RECENT WRITE FLAG
  // types_recent must stay high for RECENT_HOLD cycles from the types_done of every write that
  // enables a bit, and must drop within RECENT_END cycles of the last one, since it holds the
  // ports' APPLY switch. Reads and writes that enable no bit do not raise it. The spec's 112
  // cycles count from the RAM write, which is before done.
  localparam int RECENT_HOLD = 106;
  localparam int RECENT_END = 116;
  longint last_write_done = -1000;
  int     recent_errors_low, recent_errors_high;

  task automatic check_recent;
    bit write_open;
    write_open = type_ops_open != 0 && type_op_write;
    if (last_write_done >= 0 && cycle - last_write_done <= RECENT_HOLD && types_recent !== 1'b1) begin
      recent_errors_low++;
      count_error("types_recent low after a write");
    end
    if (!write_open && cycle - last_write_done > RECENT_END && types_recent !== 1'b0) begin
      recent_errors_high++;
      count_error("types_recent high with no recent write");
    end
  endtask

  // EXPECTED RESPONSES
  typedef struct packed {
    logic        valid;
    logic        hit;
    logic [20:0] payload;
    logic [7:0]  req_type;
    logic        either;                         // the entry may be type_old or type_new
    type_entry_t type_old;
    type_entry_t type_new;
  } expect_t;

  expect_t expected [$];

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      expected.delete();
      last_write_done = -1000;
      if (type_alt_busy) type_alt_busy = 1'b0;      // the cut write stays unsure until read
      type_ops_open = 0;
      word_step = STEP_NONE;
    end else begin
      expect_t e;
      int match_count;
      e.valid = req_valid;
      e.hit = 1'b0;
      e.payload = '0;
      e.req_type = req_type;
      e.type_old = type_model[req_type];
      e.either = type_alt_valid && type_alt_index == req_type;
      e.type_new = type_alt_entry;
      if (req_valid) begin
        model_lookup(req_symbol, e.hit, e.payload, match_count);
        lookups++;
        if (e.hit) hits++;
        if (match_count > 1) double_hits++;
        if (e.either) type_either_lookups++;
      end
      expected.push_back(e);
      if (expected.size() > LOOKUP_LATENCY) begin
        expect_t x;
        type_entry_t want_old, want_new;
        x = expected.pop_front();
        want_old = x.hit ? select(x.payload[7:0], x.type_old) : '0;
        want_new = x.hit ? select(x.payload[7:0], x.type_new) : '0;
        if (rsp_valid !== x.valid ||
            (x.valid && (rsp_hit !== x.hit || {rsp_instr, rsp_bitmap} !== (x.hit ? x.payload : 21'h0)))) begin
          count_error("symbol response");
          if (errors < 10)
            $display("ERROR t=%0t rsp valid %b hit %b payload %h, expected valid %b hit %b payload %h",
                     $time, rsp_valid, rsp_hit, {rsp_instr, rsp_bitmap}, x.valid, x.hit, x.payload);
        end else if (x.valid && rsp_selected !== want_old && !(x.either && rsp_selected === want_new)) begin
          count_error("selected vectors");
          if (errors < 10)
            $display("ERROR t=%0t type %0d bitmap %h selected %h, expected %h%s", $time, x.req_type,
                     x.payload[7:0], rsp_selected, want_old,
                     x.either ? $sformatf(" or %h", want_new) : "");
        end
        if (x.valid) type_lookups++;
        if (x.valid && x.hit && x.either && want_old != want_new) begin
          if (rsp_selected === want_old) raced_old++;
          else if (rsp_selected === want_new) raced_new++;
        end

        // the bits of the copy that each port uses are never written in this phase
        if (x.valid && x.hit && check_active) begin
          for (int n = 0; n < 8; n++)
            if (rsp_selected[active_copy[n]][n] !== (x.payload[n] & x.type_old[active_copy[n]][n])) begin
              count_error("active copy bits");
              if (errors < 10)
                $display("ERROR t=%0t type %0d port %0d active copy %0d bit changed to %b", $time,
                         x.req_type, n, active_copy[n], rsp_selected[active_copy[n]][n]);
            end
          active_checks++;
        end
      end

      // completion, then a new strobe, so that a lookup in the done cycle may still see either
      check_recent();
      if (type_ops_open != 0) begin
        track_word_steps();
        if (req_valid) word_lookups++;
      end
      if (types_done) begin
        if (type_ops_open == 0) begin
          count_error("types_done without a request");
          $display("ERROR t=%0t types_done without a request", $time);
        end else if (type_op_write) begin
          if (type_op_changes) last_write_done = cycle;
          type_model[type_op_index] = type_alt_entry;
          type_alt_valid = 1'b0;
          type_alt_busy = 1'b0;
        end else begin
          logic ok;
          ok = types_rd_entry === type_model[type_op_index] ||
               (type_alt_valid && type_alt_index == type_op_index && types_rd_entry === type_alt_entry);
          if (!ok) begin
            count_error("type table read");
            if (errors < 10)
              $display("ERROR t=%0t read of type %0d returned %h, expected %h%s", $time, type_op_index,
                       types_rd_entry, type_model[type_op_index],
                       type_alt_valid && type_alt_index == type_op_index ?
                       $sformatf(" or %h", type_alt_entry) : "");
          end
          if (type_alt_valid && !type_alt_busy && type_alt_index == type_op_index) begin
            type_model[type_op_index] = types_rd_entry;
            type_alt_valid = 1'b0;
          end
        end
        if (type_ops_open != 0) begin
          int taken;
          taken = int'(cycle - type_strobe_cycle);
          if (taken > done_cycles_worst) done_cycles_worst = taken;
          if (taken > done_cycles_phase_worst) done_cycles_phase_worst = taken;
          if (done_bound != 0 && taken > done_bound) begin
            count_error("strobe to types_done bound");
            $display("ERROR t=%0t %stypes_done %0d cycles after the strobe, bound %0d", $time, done_context, taken,
                     done_bound);
          end
          check_word_time(taken);
          type_ops_open--;
        end
      end
      if (types_write || types_read) begin
        if (type_ops_open != 0 || (types_write && types_read)) begin
          count_error("bench strobe overlap");
          $display("ERROR t=%0t bench issued a type table strobe with one open", $time);
        end
        if (types_write && type_alt_valid) begin
          count_error("bench write while unsure");
          $display("ERROR t=%0t bench wrote while type %0d is unsure", $time, type_alt_index);
        end
        type_ops_open++;
        type_op_write = types_write;
        type_op_changes = types_write && types_enable != '0;
        type_op_index = types_index;
        type_strobe_cycle = cycle;
        word_kind    = types_read ? WORD_READ : types_enable == '0 ? WORD_QUIET_WRITE : WORD_WRITE;
        word_step    = STEP_READ;
        step_cycle   = cycle + 1;
        read_waits   = 0;
        write_waits  = 0;
        word_lookups = 0;
        if (types_write) begin
          type_alt_valid = 1'b1;
          type_alt_busy  = 1'b1;
          type_alt_index = types_index;
          type_alt_entry = merge(type_model[types_index], types_pass, types_enable);
        end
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
      count_error("slot read");
      $display("ERROR read of %h returned %h, expected %h", index, host_rd_slot, want);
    end
    reads++;
  endtask

  // TYPE TABLE TASKS
  // Index, pass and enable are held until types_done and scrambled after it, since the
  // lookup must not use them once it has answered.
  task automatic wait_types_done(input string what);
    int waited = 0;
    while (!types_done && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!types_done) begin
      count_error("missing types_done");
      $display("ERROR t=%0t no types_done for the %s", $time, what);
    end
  endtask

  task automatic scramble_types_inputs;
    types_index  = 8'($urandom);
    types_pass   = 8'($urandom);
    types_enable = 16'($urandom);
  endtask

  task automatic type_write(input logic [7:0] index, input logic [7:0] pass, input type_entry_t enable);
    @(negedge clk);
    types_index  = index;
    types_pass   = pass;
    types_enable = enable;
    types_write  = 1'b1;
    @(negedge clk);
    types_write = 1'b0;
    wait_types_done("write");
    scramble_types_inputs();
    type_writes++;
  endtask

  task automatic type_read(input logic [7:0] index);
    @(negedge clk);
    scramble_types_inputs();
    types_index = index;
    types_read  = 1'b1;
    @(negedge clk);
    types_read = 1'b0;
    wait_types_done("read");
    scramble_types_inputs();
    type_reads++;
  endtask

  // a whole entry, both copies
  task automatic type_set(input logic [7:0] index, input type_entry_t entry);
    type_write(index, entry[0], 16'h00FF);
    type_write(index, entry[1], 16'hFF00);
  endtask

  // symbols whose bitmap selects every port, one in each of eight slots
  task automatic write_wide;
    for (int w = 0; w < 8; w++)
      table_write(home(wide[w], 1'(w), w % 5), '{valid: 1'b1, symbol: wide[w], check: 4'h0,
                                                 instrument: 13'(200 + w), bitmap: 8'hFF});
  endtask

  task automatic type_read_all;
    for (int t = 0; t < 256; t++) type_read(8'(t));
  endtask

  // The task waits an edge so that the bench takes the last word's types_done in this phase.
  task automatic phase_report(input string name);
    @(negedge clk);
    $display("%-34s worst strobe to types_done %0d cycles, most waits %0d in a read step and %0d in a write step",
             name, done_cycles_phase_worst, read_waits_phase_worst, write_waits_phase_worst);
    done_cycles_phase_worst = 0;
    read_waits_phase_worst  = 0;
    write_waits_phase_worst = 0;
  endtask

  // SETTLE FLAG
  // A write that enables a bit raises types_recent for SETTLE_CYCLES cycles, counted from the
  // cycle after its RAM write, in which types_done also rises. A write that enables none, one
  // refused for every port it selects or one that selects no port, is carried out as a read.
  localparam int SETTLE_CYCLES = 112;

  longint flag_cycle = 0;
  longint flag_rise = -1, flag_fall = -1, flag_done = -1;
  bit     flag_before = 1'b0;
  int     settle_runs = 0, quiet_writes = 0;

  always @(negedge clk) begin
    flag_cycle++;
    if (types_done) flag_done = flag_cycle;
    if (types_recent && !flag_before) flag_rise = flag_cycle;
    if (!types_recent && flag_before) flag_fall = flag_cycle;
    flag_before = types_recent;
  end

  task automatic wait_flag_low;
    int waited = 0;
    while ((types_recent || flag_before) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (types_recent) begin
      count_error("settle flag stuck");
      $display("ERROR t=%0t types_recent still high 1000 cycles after the last write", $time);
    end
  endtask

  // A write that enables some bit, measured from a quiet flag
  task automatic settle_write(input logic [7:0] index, input type_entry_t enable);
    longint done_at;
    wait_flag_low();
    type_write(index, 8'($urandom), enable);
    @(negedge clk);
    done_at = flag_done;
    wait_flag_low();
    if (flag_rise != done_at || flag_fall - flag_rise != SETTLE_CYCLES) begin
      count_error("settle flag length");
      $display("ERROR t=%0t write with enable %h: types_recent high for %0d cycles from %0d cycles after types_done, spec %0d from 0",
               $time, enable, flag_fall - flag_rise, flag_rise - done_at, SETTLE_CYCLES);
    end
    settle_runs++;
  endtask

  // A write that enables no bit changes nothing, completes, and leaves the flag as it was
  task automatic quiet_write(input logic [7:0] index);
    type_entry_t entry_before;
    longint      start;
    type_read(index);
    entry_before = types_rd_entry;
    @(negedge clk);
    start = flag_cycle;
    type_write(index, 8'($urandom), '0);
    repeat (SETTLE_CYCLES + 8) @(negedge clk);
    if (flag_rise >= start || types_recent) begin
      count_error("settle flag after a write of nothing");
      $display("ERROR t=%0t write of type %0d with no bit enabled raised types_recent %0d cycles after its strobe",
               $time, index, flag_rise - start);
    end
    type_read(index);
    if (types_rd_entry !== entry_before) begin
      count_error("entry after a write of nothing");
      $display("ERROR t=%0t write of type %0d with no bit enabled changed the entry from %h to %h", $time, index,
               entry_before, types_rd_entry);
    end
    quiet_writes++;
  endtask

  // A core reset lands k cycles after a write strobe, k = 0 asserting it with the strobe.
  // The entry must then read as before or after the write, and no other entry may change.
  int reset_old [32], reset_new [32];

  task automatic type_write_cut(input int offset);
    logic [7:0]  index, pass;
    type_entry_t old, enable;
    int          bit0, bit1;

    // every enabled bit changes, and each copy has at least one
    index = 8'($urandom);
    old   = 16'($urandom);
    pass  = 8'($urandom);
    bit0  = $urandom_range(7);
    bit1  = $urandom_range(7);
    old[0][bit0] = !pass[bit0];
    old[1][bit1] = !pass[bit1];
    enable[0] = (8'($urandom) | 8'(1 << bit0)) & (pass ^ old[0]);
    enable[1] = (8'($urandom) | 8'(1 << bit1)) & (pass ^ old[1]);
    type_set(index, old);

    @(negedge clk);
    types_index  = index;
    types_pass   = pass;
    types_enable = enable;
    types_write  = 1'b1;
    if (offset == 0) rst = 1'b1;
    @(negedge clk);
    types_write = 1'b0;
    if (offset > 0) begin
      repeat (offset - 1) @(negedge clk);
      rst = 1'b1;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    scramble_types_inputs();

    type_read(index);
    if (type_model[index] === old) reset_old[offset]++;
    else if (type_model[index] === merge(old, pass, enable)) reset_new[offset]++;
    type_read_all();
  endtask

  // RACED WRITES
  // One write of a type in 0 to 15 with the lookup runs of `schedule`, bit k set for a lookup
  // in the k-th cycle after the strobe. Three lookups in four are of the written type.
  task automatic race_write(input logic [31:0] schedule);
    logic [7:0]  index;
    type_entry_t enable;
    index = 8'($urandom_range(15));
    do enable = 16'($urandom); while (enable == '0);

    @(negedge clk);
    #1;
    types_index  = index;
    types_pass   = 8'($urandom);
    types_enable = enable;
    race_steps.push_back('{strobe: 1'b1, lookup: 1'b0, lookup_type: '0});
    for (int k = 1; k < 32; k++)
      race_steps.push_back('{strobe: 1'b0, lookup: schedule[k],
                             lookup_type: $urandom_range(3) != 0 ? index : 8'($urandom_range(15))});
    wait_types_done("raced write");
    while (race_steps.size() != 0) @(negedge clk);
    scramble_types_inputs();
    type_writes++;
  endtask

  // two runs of `length` lookups, the first `lead` cycles after the strobe and the second
  // `gap` idle cycles after the first
  function automatic logic [31:0] two_runs(input int length, input int lead, input int gap);
    logic [31:0] schedule;
    schedule = '0;
    for (int k = 0; k < length; k++) begin
      schedule[1 + lead + k] = 1'b1;
      schedule[1 + lead + length + gap + k] = 1'b1;
    end
    return schedule;
  endfunction

  // runs of `length` lookups with one idle cycle between them, the strobe `phase` cycles into
  // the period
  function automatic logic [31:0] train(input int length, input int phase);
    logic [31:0] schedule;
    for (int k = 0; k < 32; k++) schedule[k] = (k + phase) % (length + 1) != length;
    return schedule;
  endfunction

  // STIMULUS
  localparam int POOL = 400;
  logic [63:0] pool [POOL];
  int          lookup_percent = 50;
  bit          traffic_on = 1'b0;
  bit          single_request = 1'b0;
  logic [63:0] single_symbol;

  // Type traffic draws its symbols from the wide set, whose bitmaps are 0xFF, and its types
  // mostly from type_focus. With run_most set, lookups come in runs of 1 to run_most
  // consecutive cycles with one or two idle cycles between them.
  logic [63:0] wide [8];
  bit          type_traffic = 1'b0;
  logic [7:0]  type_focus = '0;
  int          run_most = 0;
  int          run_left = 0, gap_left = 0;

  function automatic logic [7:0] next_type;
    if (!type_traffic) return 8'($urandom);
    return $urandom_range(3) != 0 ? type_focus : 8'($urandom);
  endfunction

  function automatic logic [63:0] next_symbol;
    if (type_traffic && $urandom_range(7) != 0) return wide[$urandom_range(7)];
    return $urandom_range(9) == 0 ? {$urandom, $urandom} : pool[$urandom_range(POOL - 1)];
  endfunction

  // Raced writes play a fixed schedule of the strobe and the lookups, one step per cycle, so
  // that each run lands on the step of the write it is meant to hold up.
  typedef struct packed {
    logic       strobe;
    logic       lookup;
    logic [7:0] lookup_type;
  } race_step_t;

  race_step_t race_steps [$];

  always @(negedge clk)
    if (race_steps.size() != 0) begin
      race_step_t step;
      step = race_steps.pop_front();
      types_write = step.strobe;
      req_valid   = step.lookup;
      req_symbol  = wide[$urandom_range(7)];
      req_type    = step.lookup ? step.lookup_type : 8'($urandom);
    end else if (single_request) begin
      req_valid      = 1'b1;
      req_symbol     = single_symbol;
      req_type       = type_focus;
      single_request = 1'b0;
    end else if (traffic_on && run_most != 0) begin
      if (run_left == 0 && gap_left == 0) begin
        run_left = $urandom_range(1, run_most);
        gap_left = $urandom_range(1, 2);
      end
      if (run_left != 0) begin
        run_left--;
        req_valid  = 1'b1;
        req_symbol = next_symbol();
        req_type   = next_type();
      end else begin
        gap_left--;
        req_valid = 1'b0;
        req_type  = 8'($urandom);
      end
    end else if (traffic_on && $urandom_range(99) < lookup_percent) begin
      req_valid  = 1'b1;
      req_symbol = next_symbol();
      req_type   = next_type();
    end else begin
      req_valid = 1'b0;
      req_type  = 8'($urandom);
    end

  function automatic slot_t random_slot(input logic [63:0] s);
    slot_t slot;
    slot.valid      = $urandom_range(7) != 0;
    slot.symbol     = s;
    slot.check      = 4'($urandom);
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
        count_error("hash vector");
        $display("ERROR testbench hash of vector %0d", v);
      end
      for (int bank = 0; bank < 2; bank++) begin
        index.bank   = bank[0];
        index.bucket = bank == 0 ? vector_h0[v] : vector_h1[v];
        index.way    = 3'(v % 5);
        slot = '{valid: 1'b1, symbol: vector_symbol[v], check: 4'h0, instrument: 13'(100 + v),
                 bitmap: 8'(1 << bank)};
        table_write(index, slot);
        vector_found   = 1'b0;
        single_symbol  = vector_symbol[v];
        single_request = 1'b1;
        repeat (LOOKUP_LATENCY + 2) @(negedge clk);
        if (!vector_found) begin
          count_error("hash vector");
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

    // no-wait word times, leaving every bit of entry 0 set
    type_read(8'd0);
    type_write(8'd0, 8'hFF, 16'h0000);
    type_write(8'd0, 8'hFF, 16'hFFFF);
    @(negedge clk);
    foreach (no_wait_time[kind])
      if (no_wait_time[kind] == 0) begin
        count_error("no-wait word time");
        $display("ERROR no time with no wait was measured for a %s", word_name[kind]);
      end
    $display("no-wait word times: read %0d, write carried out as a read %0d, written-back write %0d cycles",
             no_wait_time[WORD_READ], no_wait_time[WORD_QUIET_WRITE], no_wait_time[WORD_WRITE]);

    // configuration content: every bit of both copies set, seen by reads and by lookups
    type_read_all();
    for (int w = 0; w < 8; w++) wide[w] = {"WIDE", 24'($urandom), 8'(w)};
    write_wide();
    for (int t = 0; t < 256; t++) begin
      single_symbol  = wide[t % 8];
      single_request = 1'b1;
      type_focus     = 8'(t);
      @(negedge clk);
    end
    repeat (LOOKUP_LATENCY + 2) @(negedge clk);
    phase_report("configuration content");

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
    phase_report("symbol table traffic");

    // TYPE TABLE
    // random merges with an idle lookup port, then lookups of the written type around every
    // write, alone, in runs and in every cycle
    write_wide();
    done_bound = 14;
    wait_bound = 0;
    for (int n = 0; n < 400; n++)
      if ($urandom_range(3) == 0) type_read(8'($urandom));
      else type_write(8'($urandom), 8'($urandom), 16'($urandom));
    phase_report("types, idle lookup port");

    type_traffic = 1'b1;
    traffic_on   = 1'b1;
    run_most     = 1;
    wait_bound   = 4;
    for (int n = 0; n < 1500; n++) begin
      type_focus = 8'($urandom_range(15));
      if ($urandom_range(3) == 0) type_read(type_focus);
      else type_write(type_focus, 8'($urandom), 16'($urandom));
    end
    phase_report("types, single lookups");

    done_bound = 0;
    for (int most = 2; most <= 8; most += 3) begin
      run_most = most;
      wait_bound = most <= 4 ? 4 : -1;
      for (int n = 0; n < 1000; n++) begin
        type_focus = 8'($urandom_range(15));
        if ($urandom_range(3) == 0) type_read(type_focus);
        else type_write(type_focus, 8'($urandom), 16'($urandom));
      end
      phase_report($sformatf("types, lookup runs of 1 to %0d", most));
    end

    run_most = 0;
    lookup_percent = 100;
    type_focus = 8'd7;
    wait_bound = -1;
    fork
      type_write(8'd7, 8'($urandom), 16'hFFFF);
      begin
        repeat (20) @(negedge clk);
        lookup_percent = 0;
      end
    join
    repeat (LOOKUP_LATENCY + 2) @(negedge clk);
    phase_report("types, 20 cycles of lookups");

    // Each port has an active copy, and writes enable only inactive bits, as the host
    // sends them. The active bits of every response must then stay as they were.
    run_most = 4;
    wait_bound = 4;
    for (int round = 0; round < 6; round++) begin
      traffic_on = 1'b0;
      repeat (LOOKUP_LATENCY + 2) @(negedge clk);
      active_copy  = 8'($urandom);
      check_active = 1'b1;
      traffic_on   = 1'b1;
      for (int n = 0; n < 300; n++) begin
        type_entry_t enable;
        enable[0] = 8'($urandom) & active_copy;    // copy 0 is inactive where the port uses copy 1
        enable[1] = 8'($urandom) & ~active_copy;
        type_focus = 8'($urandom_range(15));
        if ($urandom_range(4) == 0) type_read(type_focus);
        else type_write(type_focus, 8'($urandom), enable);
      end
    end
    traffic_on = 1'b0;
    repeat (LOOKUP_LATENCY + 2) @(negedge clk);
    check_active = 1'b0;
    phase_report("types, inactive copies only");

    // Runs of up to four lookups, the copy engine's queue, hold each step of a write for up to
    // four cycles. Two runs are placed at every lead and gap, so that some pair holds both the
    // read and the write-back as long as they can be held, and trains of runs come at every phase.
    done_bound = 23;
    wait_bound = 4;
    for (int length = 2; length <= 4; length++) begin
      raced_old = 0;
      raced_new = 0;
      done_context = $sformatf("raced write, runs of %0d, ", length);
      repeat (4) begin
        for (int lead = 0; lead <= 2; lead++)
          for (int gap = 1; gap <= 7; gap++) race_write(two_runs(length, lead, gap));
        for (int phase = 0; phase <= length; phase++) race_write(train(length, phase));
      end
      $display("raced writes, runs of %0d: %0d lookups saw the old entry and %0d the new one", length,
               raced_old, raced_new);
      if (raced_old == 0 || raced_new == 0) begin
        count_error("raced lookups on one side of the write");
        $display("ERROR raced writes, runs of %0d: no lookup saw the %s entry", length, raced_old == 0 ? "old" : "new");
      end
      phase_report($sformatf("types, raced by runs of %0d", length));
    end
    done_bound = 0;
    done_context = "";
    wait_bound = -1;
    repeat (LOOKUP_LATENCY + 2) @(negedge clk);

    // writes that enable no bit, then the flag of writes that enable one or more, and a write
    // of nothing while the flag runs, which must not lengthen it
    traffic_on = 1'b0;
    repeat (LOOKUP_LATENCY + 2) @(negedge clk);
    wait_flag_low();
    for (int n = 0; n < 6; n++) quiet_write(8'($urandom));
    settle_write(8'd40, 16'h0001);
    settle_write(8'd41, 16'h8000);
    settle_write(8'd42, 16'hFFFF);
    settle_write(8'd43, 16'h00F0);
    begin
      longint done_at;
      wait_flag_low();
      type_write(8'd44, 8'h5A, 16'h0F0F);
      @(negedge clk);
      done_at = flag_done;
      repeat (30) @(negedge clk);
      type_write(8'd44, 8'hA5, 16'h0000);
      wait_flag_low();
      if (flag_rise != done_at || flag_fall - done_at != SETTLE_CYCLES) begin
        count_error("settle flag after a write of nothing");
        $display("ERROR t=%0t a write of nothing during the flag moved its end to %0d cycles after the last write that enabled a bit",
                 $time, flag_fall - done_at);
      end
    end

    // writes of nothing between lookups in runs, each completing within the bound
    type_traffic = 1'b1;
    traffic_on   = 1'b1;
    run_most     = 4;
    done_bound   = 23;
    wait_bound   = 4;
    for (int n = 0; n < 200; n++) begin
      type_focus = 8'($urandom_range(15));
      if ($urandom_range(3) == 0) type_read(type_focus);
      else type_write(type_focus, 8'($urandom), 16'h0000);
    end
    done_bound = 0;
    wait_bound = -1;
    traffic_on = 1'b0;
    repeat (LOOKUP_LATENCY + 2) @(negedge clk);
    if (flag_rise > flag_fall || types_recent) begin
      count_error("settle flag after a write of nothing");
      $display("ERROR t=%0t types_recent raised by writes that enable no bit", $time);
    end
    $display("settle flag: %0d single writes of nothing, %0d runs measured against %0d cycles", quiet_writes,
             settle_runs, SETTLE_CYCLES);
    phase_report("types, writes of nothing");

    // core reset at every cycle offset of a write
    for (int offset = 0; offset <= 16; offset++)
      repeat (3) type_write_cut(offset);
    begin
      string outcome = "";
      for (int offset = 0; offset <= 16; offset++)
        outcome = {outcome, $sformatf(" %0d:%0d/%0d", offset, reset_old[offset], reset_new[offset])};
      $display("reset k cycles after a write strobe, k:old/new%s", outcome);
      for (int offset = 0; offset <= 16; offset++)
        if (reset_old[offset] + reset_new[offset] != 3) begin
          count_error("reset left the entry mixed");
          $display("ERROR reset %0d cycles after a write left the entry neither old nor new", offset);
        end
    end

    // the table keeps its content over a core reset
    for (int t = 0; t < 256; t++) type_set(8'(t), 16'($urandom));
    @(negedge clk) rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    type_read_all();

    $display("%0d lookups, %0d hits, %0d with more than one match, %0d writes, %0d reads",
             lookups, hits, double_hits, writes, reads);
    $display("type table: %0d writes, %0d reads, %0d lookups checked, %0d during a write of their type, %0d with active copies checked",
             type_writes, type_reads, type_lookups, type_either_lookups, active_checks);
    $display("worst strobe to types_done %0d cycles, %0d words waited, most waits %0d in a read step and %0d in a write step",
             done_cycles_worst, waited_words, read_waits_worst, write_waits_worst);
    foreach (errors_by_check[check]) $display("errors in %s: %0d", check, errors_by_check[check]);
    if (errors == 0 && hits > 1000 && double_hits > 50 && type_either_lookups > 1000 && active_checks > 1000 &&
        waited_words > 1000)
      $display("PASS");
    else $display("FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL, time-out");
    $finish;
  end

endmodule
