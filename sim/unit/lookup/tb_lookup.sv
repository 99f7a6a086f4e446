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
  logic        rsp_table_error;
  logic [1:0]  rsp_type_bad;
  logic [1:0]  types_copy_in_use = 2'b11;
  logic        types_refused;
  logic        inject_slot_arm = 1'b0, inject_type_arm = 1'b0;
  logic [1:0]  inject_bit = '0;
  logic        inject_copy = 1'b0;
  logic        inject_slot_taken, inject_type_taken;
  integ_report_t report_symbol, report_type;
  logic [31:0] scrub_sweeps, scrub_errors;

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

  // SLOT FORMAT
  // Group g holds the slot bits p with p mod 4 = g, and check bit k, slot bit 21 + k, is the
  // even parity of the other bits of group (1 + k) mod 4.
  function automatic logic [SLOT_BITS-1:0] group_mask(input int group);
    logic [SLOT_BITS-1:0] mask;
    mask = '0;
    for (int p = group; p < SLOT_BITS; p += 4) mask[p] = 1'b1;
    return mask;
  endfunction

  localparam logic [SLOT_BITS-1:0] GROUP_MASK [4] = '{group_mask(0), group_mask(1), group_mask(2), group_mask(3)};

  function automatic logic [3:0] slot_groups(input slot_t slot);
    logic [3:0] groups;
    for (int g = 0; g < 4; g++) groups[g] = ^(slot & GROUP_MASK[g]);
    return groups;
  endfunction

  function automatic bit slot_good(input slot_t slot);
    return slot_groups(slot) == '0;
  endfunction

  function automatic slot_t with_check(input slot_t slot);
    logic [3:0] groups;
    slot.check = '0;
    groups = slot_groups(slot);
    for (int k = 0; k < 4; k++) slot.check[k] = groups[(1 + k) % 4];
    return slot;
  endfunction

  // A slot hits when it is valid and its symbol matches, whether or not it is good. The first
  // hit in bank and way order is chosen. A chosen slot that fails, or no hit beside a failing
  // slot, makes a table error. The first failing slot of the probe is reported.
  function automatic void model_lookup(input logic [63:0] s, output logic hit, output logic [20:0] payload,
                                       output int match_count, output logic table_error,
                                       output logic any_bad, output slot_index_t first_bad);
    logic chosen_bad;
    hit = 1'b0;
    payload = '0;
    match_count = 0;
    any_bad = 1'b0;
    first_bad = '0;
    chosen_bad = 1'b0;
    for (int bank = 0; bank < 2; bank++)
      for (int way = 0; way < 5; way++) begin
        slot_t slot;
        bit    bad;
        slot = model[bank][bank == 0 ? h0(s) : h1(s)][way];
        bad  = !slot_good(slot);
        if (bad && !any_bad) begin
          any_bad   = 1'b1;
          first_bad = '{bank: 1'(bank), bucket: bank == 0 ? h0(s) : h1(s), way: 3'(way)};
        end
        if (slot.valid && slot.symbol == s) begin
          match_count++;
          if (!hit) begin
            payload    = {slot.instrument, slot.bitmap};
            chosen_bad = bad;
          end
          hit = 1'b1;
        end
      end
    table_error = hit ? chosen_bad : any_bad;
    if (table_error) begin
      hit     = 1'b0;
      payload = '0;
    end
  endfunction

  // HOST SLOT ACCESS
  // An access takes the first cycle at or after its strobe without a lookup request, and its
  // host_done follows HOST_DONE_CYCLES later, the release 1.2 figure, whatever the scrub does.
  // A commit stores the slot with its check bits computed, and host_slot.check is ignored.
  localparam int HOST_DONE_CYCLES = 4;

  logic   host_waiting = 1'b0;
  logic   host_issue;
  bit     host_access_write;
  longint host_cycle = 0;
  longint host_done_due [$];
  bit     slot_arm_open = 1'b0;                 // the armed commit has not stored yet
  int     slot_taken_expected = 0, slot_taken_seen = 0;
  int     host_done_checked = 0;

  assign host_issue = (host_waiting || host_write || host_read) && !req_valid;

  always @(posedge clk) begin
    host_cycle++;
    if (rst) begin
      host_waiting <= 1'b0;
      host_done_due.delete();
    end else begin
      if (host_write || host_read) host_access_write = host_write;
      if (host_issue) begin
        if (host_access_write && host_index.way < 5) begin
          slot_t stored;
          stored = with_check(host_slot);
          if (inject_slot_arm && slot_arm_open) begin
            stored.check[inject_bit] = !stored.check[inject_bit];
            slot_arm_open = 1'b0;
            slot_taken_expected++;
          end
          set_slot(host_index, stored);
        end
        host_done_due.push_back(host_cycle + HOST_DONE_CYCLES);
      end
      host_waiting <= (host_waiting || host_write || host_read) && req_valid;

      if (host_done) begin
        if (host_done_due.size() == 0) begin
          count_error("host_done without a host access");
          $display("ERROR t=%0t host_done without a host access", $time);
        end else if (host_done_due.pop_front() != host_cycle) begin
          count_error("host_done timing");
          if (errors < 20)
            $display("ERROR t=%0t host_done is not %0d cycles after the cycle its access took", $time,
                     HOST_DONE_CYCLES);
        end
        host_done_checked++;
      end
      if (inject_slot_taken) begin
        slot_taken_seen++;
        inject_slot_arm <= 1'b0;
      end
      if (inject_type_taken) begin
        type_taken_seen++;
        inject_type_arm <= 1'b0;
      end
    end
  end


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

  // INTEGRITY MODEL
  // Bit c of type_bad is set when copy c's stored parity bit differs from the parity of its
  // stored copy, so the stored word is exactly known. A write that would change a failing copy
  // in use is refused and carried out as a read. Otherwise a copy gets fresh parity when it read
  // good or is rewritten whole, all eight bits enabled, and a failing copy keeps failing.
  logic [1:0]  type_bad [256];
  logic [1:0]  type_alt_bad;
  bit          type_op_refused;
  type_entry_t type_op_enable;
  logic [1:0]  type_op_bad, type_op_in_use;     // as the write found them
  bit          type_arm_open = 1'b0;            // the armed TYPE_PORTS write has not stored yet
  int          type_taken_expected = 0, type_taken_seen = 0;
  int          refused_writes = 0, table_errors = 0, parity_checks = 0;
  bit          parity_check_open = 1'b0;
  logic [7:0]  parity_check_index;
  int          bad_slot_count = 0, bad_copy_count = 0;
  longint      slot_good_since [2][1024][5];    // cycle a failing slot was last made good
  longint      copy_good_since [256][2];
  longint      last_bad_cycle = -1000;          // last cycle with a failing word in either table
  longint      last_request_cycle = 0;

  function automatic void set_slot(input slot_index_t index, input slot_t stored);
    bit was_bad, now_bad;
    was_bad = !slot_good(model[index.bank][index.bucket][index.way]);
    now_bad = !slot_good(stored);
    model[index.bank][index.bucket][index.way] = stored;
    if (was_bad && !now_bad) begin
      bad_slot_count--;
      slot_good_since[index.bank][index.bucket][index.way] = cycle;
    end
    if (!was_bad && now_bad) bad_slot_count++;
  endfunction

  function automatic logic [1:0] changed_copies(input type_entry_t enable);
    return {enable[1] != '0, enable[0] != '0};
  endfunction

  function automatic logic [1:0] whole_copies(input type_entry_t enable);
    return {enable[1] == '1, enable[0] == '1};
  endfunction

  function automatic void set_type_bad(input logic [7:0] index, input logic [1:0] bad);
    for (int c = 0; c < 2; c++) begin
      if (type_bad[index][c] && !bad[c]) begin
        bad_copy_count--;
        copy_good_since[index][c] = cycle;
      end
      if (!type_bad[index][c] && bad[c]) bad_copy_count++;
    end
    type_bad[index] = bad;
  endfunction

  // The stored word of a written entry is checked a cycle after its types_done.
  function automatic void check_stored_parity;
    logic [17:0] stored, want;
    type_entry_t entry;
    if (!parity_check_open) return;
    parity_check_open = 1'b0;
    entry  = type_model[parity_check_index];
    want   = {^entry[1] ^ type_bad[parity_check_index][1], ^entry[0] ^ type_bad[parity_check_index][0], entry};
    stored = dut.types[parity_check_index];
    parity_checks++;
    if (stored !== want) begin
      count_error("stored type entry and parity");
      if (errors < 20)
        $display("ERROR t=%0t type %0d stored as %h after its write, expected %h", $time, parity_check_index,
                 stored, want);
    end
  endfunction

  // LOOKUP REPORTS
  // Every failing word that a lookup reads is reported: the first failing slot of the probe
  // and the failing type copy, copy 0 first when both fail, where a report of copy 1 may
  // follow. Reports of each memory are held to the latency of its first one.
  typedef struct {
    longint      cycle;
    logic [13:0] address;
    bit          optional;
  } report_expect_t;

  report_expect_t symbol_reports [$], type_reports [$];
  int             symbol_report_latency = -1, type_report_latency = -1;
  int             lookup_reports = 0, scrub_reports_lenient = 0;
  bit             scrub_exact = 1'b0;           // scrub reports are compared cycle by cycle

  function automatic void expect_type_reports(input logic [7:0] index, input logic [1:0] bad, input bit optional);
    if (bad[0]) type_reports.push_back('{cycle: cycle, address: {6'd0, 1'b0, index}, optional: optional});
    if (bad[1]) type_reports.push_back('{cycle: cycle, address: {6'd0, 1'b1, index}, optional: optional || bad[0]});
  endfunction

  function automatic void match_report(ref report_expect_t queue[$], input integ_report_t report,
                                       input logic [2:0] memory, ref int latency, input string name);
    report_expect_t want;
    while (queue.size() != 0 && queue[0].optional &&
           (queue[0].address != report.address || latency >= 0 && int'(cycle - queue[0].cycle) > latency))
      void'(queue.pop_front());
    if (queue.size() == 0) begin
      count_error($sformatf("%s report of no failing word", name));
      if (errors < 20)
        $display("ERROR t=%0t %s report of address %h by no lookup of a failing word", $time, name, report.address);
      return;
    end
    want = queue.pop_front();
    if (report.memory !== memory || report.address !== want.address) begin
      count_error($sformatf("%s report", name));
      if (errors < 20)
        $display("ERROR t=%0t %s report memory %0d address %h, expected memory %0d address %h", $time, name,
                 report.memory, report.address, memory, want.address);
    end
    if (latency < 0) latency = int'(cycle - want.cycle);
    else if (int'(cycle - want.cycle) != latency) begin
      count_error($sformatf("%s report latency", name));
      if (errors < 20)
        $display("ERROR t=%0t %s report %0d cycles after its lookup, the first came after %0d", $time, name,
                 cycle - want.cycle, latency);
    end
    lookup_reports++;
  endfunction

  function automatic void expire_reports(ref report_expect_t queue[$], input string name);
    while (queue.size() != 0 && cycle - queue[0].cycle > 40) begin
      if (!queue[0].optional) begin
        count_error($sformatf("missing %s report", name));
        if (errors < 20)
          $display("ERROR t=%0t no %s report of address %h for the lookup %0d cycles ago", $time, name,
                   queue[0].address, cycle - queue[0].cycle);
      end
      void'(queue.pop_front());
    end
  endfunction

  // Outside the scrub phase a scrub report must name a word that fails, or failed a few
  // cycles before it was made good again.
  function automatic void lenient_scrub_report(input integ_report_t report, input bit type_memory);
    bit ok;
    if (type_memory) begin
      logic [7:0] index;
      logic       copy;
      index = report.address[7:0];
      copy  = report.address[8];
      ok = report.memory === INTEG_TYPE && report.address[13:9] == '0 &&
           (type_bad[index][copy] || cycle - copy_good_since[index][copy] < 40);
    end else begin
      slot_index_t index;
      index = report.address;
      ok = report.memory === INTEG_SYMBOL && index.way < 5 &&
           (!slot_good(model[index.bank][index.bucket][index.way]) ||
            cycle - slot_good_since[index.bank][index.bucket][index.way] < 40);
    end
    if (!ok) begin
      count_error("scrub report of a good word");
      if (errors < 20)
        $display("ERROR t=%0t scrub report memory %0d address %h names no failing word", $time, report.memory,
                 report.address);
    end
    scrub_reports_lenient++;
  endfunction

  logic [31:0] scrub_errors_before = '0, scrub_sweeps_before = '0;

  function automatic void check_reports;
    if (bad_slot_count != 0 || bad_copy_count != 0) last_bad_cycle = cycle;
    if (report_symbol.valid === 1'b1) begin
      if (!report_symbol.scrub) match_report(symbol_reports, report_symbol, INTEG_SYMBOL, symbol_report_latency,
                                             "symbol");
      else if (!scrub_exact) lenient_scrub_report(report_symbol, 1'b0);
    end
    if (report_type.valid === 1'b1) begin
      if (!report_type.scrub) match_report(type_reports, report_type, INTEG_TYPE, type_report_latency, "type");
      else if (!scrub_exact) lenient_scrub_report(report_type, 1'b1);
    end
    expire_reports(symbol_reports, "symbol");
    expire_reports(type_reports, "type");

    if (scrub_errors !== scrub_errors_before && cycle - last_bad_cycle > 40) begin
      count_error("SCRUB_ERRORS with no failing word");
      if (errors < 20)
        $display("ERROR t=%0t scrub_errors moved from %0d to %0d with no failing word", $time, scrub_errors_before,
                 scrub_errors);
    end
    if (scrub_sweeps !== scrub_sweeps_before && scrub_sweeps !== scrub_sweeps_before + 32'd1) begin
      count_error("SCRUB_SWEEPS step");
      $display("ERROR t=%0t scrub_sweeps moved from %0d to %0d", $time, scrub_sweeps_before, scrub_sweeps);
    end
    scrub_errors_before = scrub_errors;
    scrub_sweeps_before = scrub_sweeps;
  endfunction

  // EXPECTED RESPONSES
  typedef struct packed {
    logic        valid;
    logic        hit;
    logic        table_error;
    logic [20:0] payload;
    logic [7:0]  req_type;
    logic        either;                         // the entry may be type_old or type_new
    type_entry_t type_old;
    type_entry_t type_new;
    logic [1:0]  type_bad_old;
    logic [1:0]  type_bad_new;
  } expect_t;

  expect_t expected [$];

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      expected.delete();
      symbol_reports.delete();
      type_reports.delete();
      parity_check_open   = 1'b0;
      scrub_errors_before = '0;
      scrub_sweeps_before = '0;
      last_write_done = -1000;
      if (type_alt_busy) type_alt_busy = 1'b0;      // the cut write stays unsure until read
      type_ops_open = 0;
      word_step = STEP_NONE;
    end else begin
      expect_t e;
      int match_count;
      logic any_bad;
      slot_index_t first_bad;
      logic [20:0] want_payload;
      e.valid = req_valid;
      e.hit = 1'b0;
      e.table_error = 1'b0;
      e.payload = '0;
      e.req_type = req_type;
      e.type_old = type_model[req_type];
      e.either = type_alt_valid && type_alt_index == req_type;
      e.type_new = type_alt_entry;
      e.type_bad_old = type_bad[req_type];
      e.type_bad_new = type_alt_bad;
      if (req_valid) begin
        model_lookup(req_symbol, e.hit, e.payload, match_count, e.table_error, any_bad, first_bad);
        lookups++;
        if (e.hit) hits++;
        if (e.table_error) table_errors++;
        if (match_count > 1) double_hits++;
        if (e.either) type_either_lookups++;
        last_request_cycle = cycle;
        if (any_bad) symbol_reports.push_back('{cycle: cycle, address: first_bad, optional: 1'b0});
        expect_type_reports(req_type, e.type_bad_old, e.either && e.type_bad_new != e.type_bad_old);
        if (e.either && e.type_bad_new != e.type_bad_old) expect_type_reports(req_type, e.type_bad_new, 1'b1);
      end
      expected.push_back(e);
      if (expected.size() > LOOKUP_LATENCY) begin
        expect_t x;
        type_entry_t want_old, want_new;
        x = expected.pop_front();
        want_old = x.hit ? select(x.payload[7:0], x.type_old) : x.table_error ? x.type_old : '0;
        want_new = x.hit ? select(x.payload[7:0], x.type_new) : x.table_error ? x.type_new : '0;
        want_payload = x.hit ? x.payload : x.table_error ? 21'h0_00FF : 21'h0;
        if (rsp_valid !== x.valid ||
            (x.valid && (rsp_hit !== x.hit || rsp_table_error !== x.table_error ||
                         {rsp_instr, rsp_bitmap} !== want_payload))) begin
          count_error(x.table_error || rsp_table_error === 1'b1 ? "table error response" : "symbol response");
          if (errors < 10)
            $display("ERROR t=%0t rsp valid %b hit %b table error %b payload %h, expected valid %b hit %b table error %b payload %h",
                     $time, rsp_valid, rsp_hit, rsp_table_error, {rsp_instr, rsp_bitmap}, x.valid, x.hit,
                     x.table_error, want_payload);
        end else if (x.valid && rsp_type_bad !== x.type_bad_old && !(x.either && rsp_type_bad === x.type_bad_new)) begin
          count_error("type parity flags");
          if (errors < 10)
            $display("ERROR t=%0t type %0d rsp_type_bad %b, expected %b%s", $time, x.req_type, rsp_type_bad,
                     x.type_bad_old, x.either ? $sformatf(" or %b", x.type_bad_new) : "");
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

      check_stored_parity();
      check_reports();
      scrub_cycle(req_valid || host_issue ||
                  (type_ops_open != 0 && word_step != STEP_NONE && cycle == step_cycle && !req_valid));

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
          set_type_bad(type_op_index, type_alt_bad);
          type_alt_valid = 1'b0;
          type_alt_busy = 1'b0;
          if (types_refused !== type_op_refused) begin
            count_error("types_refused");
            $display("ERROR t=%0t write of type %0d enabling %h with failing copies %b and copies in use %b: types_refused %b",
                     $time, type_op_index, type_op_enable, type_op_bad, type_op_in_use, types_refused);
          end
          parity_check_open  = 1'b1;
          parity_check_index = type_op_index;
        end else begin
          logic ok;
          if (types_refused !== 1'b0) begin
            count_error("types_refused");
            $display("ERROR t=%0t types_refused with the types_done of a read", $time);
          end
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
            if (types_rd_entry === type_alt_entry) set_type_bad(type_op_index, type_alt_bad);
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
        type_op_refused = types_write &&
                          (changed_copies(types_enable) & type_bad[types_index] & types_copy_in_use) != '0;
        type_op_changes = types_write && types_enable != '0 && !type_op_refused;
        type_op_index = types_index;
        type_op_enable = types_enable;
        type_op_bad    = type_bad[types_index];
        type_op_in_use = types_copy_in_use;
        type_strobe_cycle = cycle;
        word_kind    = types_read ? WORD_READ : !type_op_changes ? WORD_QUIET_WRITE : WORD_WRITE;
        if (type_op_refused) refused_writes++;
        word_step    = STEP_READ;
        step_cycle   = cycle + 1;
        read_waits   = 0;
        write_waits  = 0;
        word_lookups = 0;
        if (types_write) begin
          type_alt_valid = 1'b1;
          type_alt_busy  = 1'b1;
          type_alt_index = types_index;
          type_alt_entry = type_op_changes ? merge(type_model[types_index], types_pass, types_enable)
                                           : type_model[types_index];
          type_alt_bad   = type_op_changes ? type_bad[types_index] & ~whole_copies(types_enable)
                                           : type_bad[types_index];
          if (type_op_changes && inject_type_arm && type_arm_open) begin
            type_alt_bad[inject_copy] = 1'b1;
            type_arm_open = 1'b0;
            type_taken_expected++;
          end
        end
      end
    end
  end

  // SCRUB MODEL
  // The scrub reads bucket n of all ten ways, and type n in the first 256 reads of a sweep, in
  // every cycle in which no lookup request, host slot access or type table step uses the port.
  // A phase records the ports every cycle. Once the model knows the scrub's place it predicts
  // each read, and the phase end compares the reports and counters at the latency that fits.
  localparam int RECORD_CYCLES = 16384;

  typedef struct packed {
    logic        busy;
    logic        symbol_valid;
    logic [13:0] symbol_address;
    logic        type_valid;
    logic [13:0] type_address;
    logic [31:0] errors;
    logic [31:0] sweeps;
  } port_record_t;

  typedef struct packed {
    logic        read;                          // the scrub reads in this cycle
    logic [9:0]  bucket;
    logic        symbol_valid;
    logic [13:0] symbol_address;
    logic        type_valid;
    logic [13:0] type_address;
    logic [4:0]  failing;                       // failing slots and type copies of the read
    logic        sweep_end;
  } scrub_expect_t;

  port_record_t  port_record [RECORD_CYCLES];
  scrub_expect_t scrub_expected [RECORD_CYCLES];
  bit            recording = 1'b0;
  longint        record_start;
  int            record_length = 0;
  int            scrub_index;                   // bucket of the next scrub read
  longint        model_start;                   // first cycle the model predicts
  int            scrub_type_races = 0;

  function automatic scrub_expect_t scrub_read(input int bucket);
    scrub_expect_t e;
    e = '0;
    e.read   = 1'b1;
    e.bucket = 10'(bucket);
    for (int bank = 0; bank < 2; bank++)
      for (int way = 0; way < 5; way++)
        if (!slot_good(model[bank][bucket][way])) begin
          if (!e.symbol_valid) begin
            e.symbol_valid   = 1'b1;
            e.symbol_address = {1'(bank), 10'(bucket), 3'(way)};
          end
          e.failing++;
        end
    if (bucket < 256) begin
      if (type_alt_valid && type_alt_index == 8'(bucket)) scrub_type_races++;
      for (int c = 0; c < 2; c++)
        if (type_bad[bucket][c]) begin
          if (!e.type_valid) begin
            e.type_valid   = 1'b1;
            e.type_address = {5'd0, 1'(c), 8'(bucket)};
          end
          e.failing++;
        end
    end
    e.sweep_end = bucket == 1023;
    return e;
  endfunction

  function automatic void scrub_cycle(input bit busy);
    int at;
    if (!recording) return;
    at = int'(cycle - record_start);
    if (at >= RECORD_CYCLES) return;
    port_record[at] = '{busy: busy, symbol_valid: report_symbol.valid === 1'b1 && report_symbol.scrub === 1'b1,
                        symbol_address: report_symbol.address,
                        type_valid: report_type.valid === 1'b1 && report_type.scrub === 1'b1,
                        type_address: report_type.address, errors: scrub_errors, sweeps: scrub_sweeps};
    record_length = at + 1;
    if (scrub_exact) begin
      scrub_expected[at] = '0;
      if (!busy) begin
        scrub_expected[at] = scrub_read(scrub_index);
        scrub_index = (scrub_index + 1) % 1024;
      end
    end
  endfunction

  task automatic start_recording;
    @(posedge clk);
    #1;
    record_start  = cycle + 1;
    record_length = 0;
    scrub_exact   = 1'b0;
    recording     = 1'b1;
  endtask

  // A single lookup on an idle port leaves one cycle without a scrub read. With a failing slot
  // in every bucket, that cycle is a gap between scrub reports of consecutive buckets, which
  // gives the report latency and the bucket read in the cycle after the lookup.
  int  scrub_latency = -1;
  bit  scrub_synced = 1'b0;

  task automatic sync_scrub(input longint lookup_cycle);
    int lookup_at;
    lookup_at = int'(lookup_cycle - record_start);
    for (int latency = 1; latency <= 16 && !scrub_synced; latency++) begin
      int gap;
      gap = lookup_at + latency;
      if (gap + 1 < record_length && !port_record[gap].symbol_valid && port_record[gap - 1].symbol_valid &&
          port_record[gap + 1].symbol_valid &&
          port_record[gap + 1].symbol_address[12:3] == port_record[gap - 1].symbol_address[12:3] + 10'd1) begin
        scrub_latency = latency;
        scrub_index   = int'(port_record[gap + 1].symbol_address[12:3]);
        scrub_synced  = 1'b1;
      end
    end
    if (!scrub_synced) begin
      count_error("scrub gap after a lookup");
      $display("ERROR t=%0t a lookup on an idle port left no gap in the scrub reports within 16 cycles", $time);
      return;
    end

    // the table has not changed since the lookup, so the reads up to now follow from the record
    model_start = lookup_cycle + 1;
    for (int at = lookup_at + 1; at < record_length; at++) begin
      scrub_expected[at] = '0;
      if (!port_record[at].busy) begin
        scrub_expected[at] = scrub_read(scrub_index);
        scrub_index = (scrub_index + 1) % 1024;
      end
    end
    scrub_exact = 1'b1;
    $display("scrub reports %0d cycles after their read, bucket %0d read in the cycle after the lookup",
             scrub_latency, port_record[lookup_at + 1 + scrub_latency].symbol_address[12:3]);
  endtask

  // Reports and counters of every predicted read are compared at the latency that fits. The
  // symbol reports use the latency found by the gap, the others the first of 0 to 16 that fits.
  int scrub_reads_checked = 0, scrub_sweeps_checked = 0, scrub_errors_checked = 0;

  function automatic int count_mismatches(input int kind, input int latency, input int first, input int last,
                                          input bit show);
    int     bad = 0;
    longint errors_base, sweeps_base;
    longint errors_sum = 0, sweeps_sum = 0;
    errors_base = port_record[first + latency - 1].errors;
    sweeps_base = port_record[first + latency - 1].sweeps;
    for (int at = first; at <= last; at++) begin
      scrub_expect_t e;
      port_record_t  r;
      bit            ok;
      e = scrub_expected[at];
      r = port_record[at + latency];
      errors_sum += e.failing;
      sweeps_sum += e.sweep_end;
      case (kind)
        0: ok = r.symbol_valid == e.symbol_valid && (!e.symbol_valid || r.symbol_address == e.symbol_address);
        1: ok = r.type_valid == e.type_valid && (!e.type_valid || r.type_address == e.type_address);
        2: ok = longint'(r.errors) - errors_base == errors_sum;
        default: ok = longint'(r.sweeps) - sweeps_base == sweeps_sum;
      endcase
      if (!ok) begin
        bad++;
        if (show && bad <= 5)
          $display("ERROR %s at cycle %0d: read %b of bucket %0d expects %s, the port shows %s",
                   kind == 0 ? "scrub symbol report" : kind == 1 ? "scrub type report" :
                   kind == 2 ? "SCRUB_ERRORS" : "SCRUB_SWEEPS", record_start + at, e.read, e.bucket,
                   kind == 0 ? $sformatf("%b %h", e.symbol_valid, e.symbol_address) :
                   kind == 1 ? $sformatf("%b %h", e.type_valid, e.type_address) :
                   kind == 2 ? $sformatf("%0d", errors_sum) : $sformatf("%0d", sweeps_sum),
                   kind == 0 ? $sformatf("%b %h", r.symbol_valid, r.symbol_address) :
                   kind == 1 ? $sformatf("%b %h", r.type_valid, r.type_address) :
                   kind == 2 ? $sformatf("%0d", longint'(r.errors) - errors_base) :
                   $sformatf("%0d", longint'(r.sweeps) - sweeps_base));
      end
    end
    return bad;
  endfunction

  task automatic check_scrub(input string name);
    string kinds [4] = '{"symbol reports", "type reports", "SCRUB_ERRORS", "SCRUB_SWEEPS"};
    int    first, last;
    recording = 1'b0;
    if (!scrub_synced) return;
    first = int'(model_start - record_start);
    last  = record_length - 1 - 20;
    for (int kind = 0; kind < 4; kind++) begin
      int found = -1, least = -1, least_latency = 0;
      for (int latency = kind == 0 ? scrub_latency : 0; latency <= (kind == 0 ? scrub_latency : 16) && found < 0;
           latency++) begin
        int bad;
        bad = count_mismatches(kind, latency, first, last, 1'b0);
        if (bad == 0) found = latency;
        else if (least < 0 || bad < least) begin
          least = bad;
          least_latency = latency;
        end
      end
      if (found < 0) begin
        count_error($sformatf("scrub %s", kinds[kind]));
        $display("ERROR %s: scrub %s fit no latency, %0d cycles wrong at the best, %0d", name, kinds[kind], least,
                 least_latency);
        void'(count_mismatches(kind, least_latency, first, last, 1'b1));
      end else
        $display("%s: scrub %s follow the model over %0d cycles at %0d cycles", name, kinds[kind], last - first + 1,
                 found);
    end
    for (int at = first; at <= last; at++) begin
      if (scrub_expected[at].read) scrub_reads_checked++;
      if (scrub_expected[at].sweep_end) scrub_sweeps_checked++;
      scrub_errors_checked += scrub_expected[at].failing;
    end
    scrub_exact = 1'b0;
  endtask

  // FLIPS
  // A slot flip is applied by the block of its RAM at a falling edge, and the model is changed
  // in the same half cycle, so that every read sees both or neither.
  logic [17:0] slice_flip [2][5][5][1024];
  bit          slice_flip_any [2][5][5];
  typedef struct packed {
    slot_index_t          index;
    logic [SLOT_BITS-1:0] mask;
  } slot_flip_t;
  typedef struct packed {
    logic [7:0] index;
    logic [4:0] position;                       // 0 to 17 of the stored word
  } type_flip_t;
  slot_flip_t slot_flips [$];
  type_flip_t type_flips [$];
  int         flips_left_good = 0, slot_flips_applied = 0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_flip_bank
    for (genvar way = 0; way < 5; way++) begin : g_flip_way
      for (genvar slice = 0; slice < 5; slice++) begin : g_flip_slice
        always @(negedge clk)
          if (slice_flip_any[bank][way][slice]) begin
            for (int bucket = 0; bucket < 1024; bucket++)
              if (slice_flip[bank][way][slice][bucket] != '0) begin
                dut.g_bank[bank].g_way[way].g_slice[slice].ram[bucket] ^= slice_flip[bank][way][slice][bucket];
                slice_flip[bank][way][slice][bucket] = '0;
              end
            slice_flip_any[bank][way][slice] = 1'b0;
          end
      end
    end
  end

  function automatic void flip_slot(input slot_index_t index, input logic [SLOT_BITS-1:0] mask);
    for (int slice = 0; slice < 5; slice++)
      if (mask[18*slice +: 18] != '0) begin
        slice_flip[index.bank][index.way][slice][index.bucket] ^= mask[18*slice +: 18];
        slice_flip_any[index.bank][index.way][slice] = 1'b1;
      end
    slot_flips.push_back('{index: index, mask: mask});
  endfunction

  function automatic void flip_type(input logic [7:0] index, input int position);
    type_flips.push_back('{index: index, position: 5'(position)});
  endfunction

  task automatic apply_flips;
    @(negedge clk);
    #1;
    foreach (slot_flips[k]) begin
      slot_t stored;
      slot_index_t index;
      index  = slot_flips[k].index;
      stored = slot_t'(model[index.bank][index.bucket][index.way] ^ slot_flips[k].mask);
      if (slot_good(stored) && slot_good(model[index.bank][index.bucket][index.way])) begin
        flips_left_good++;
        count_error("bench flip left a slot good");
      end
      set_slot(index, stored);
      slot_flips_applied++;
    end
    foreach (type_flips[k]) begin
      logic [7:0]  index;
      int          position;
      logic [1:0]  bad;
      index    = type_flips[k].index;
      position = type_flips[k].position;
      dut.types[index][position] = !dut.types[index][position];
      bad = type_bad[index];
      if (position < 16) begin
        type_model[index][position / 8][position % 8] = !type_model[index][position / 8][position % 8];
        bad[position / 8] = !bad[position / 8];
      end else bad[position - 16] = !bad[position - 16];
      set_type_bad(index, bad);
    end
    slot_flips = {};
    type_flips = {};
  endtask

  // one to four adjacent bits, a quarter of them across a slice boundary
  function automatic logic [SLOT_BITS-1:0] adjacent_bits(input int length);
    int start;
    if (length > 1 && $urandom_range(3) == 0) start = 18 * $urandom_range(1, 4) - $urandom_range(1, length - 1);
    else start = $urandom_range(SLOT_BITS - length);
    return ((SLOT_BITS'(1) << length) - 1) << start;
  endfunction

  // HOST TASKS
  // Every commit is read back, so that its check bits are compared with the ones the
  // specification gives for the slot as it was staged.
  bit readback = 1'b1;
  int commits_read_back = 0;

  task automatic table_write(input slot_index_t index, input slot_t slot);
    @(negedge clk);
    host_index = index;
    host_slot  = slot;
    host_write = 1'b1;
    @(negedge clk);
    host_write = 1'b0;
    while (!host_done) @(negedge clk);
    writes++;
    if (readback && index.way < 5) begin
      table_read(index);
      commits_read_back++;
    end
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
      count_error(host_rd_slot.check !== want.check &&
                  {host_rd_slot.valid, host_rd_slot.symbol, host_rd_slot.instrument, host_rd_slot.bitmap} ===
                  {want.valid, want.symbol, want.instrument, want.bitmap} ? "check bits of a slot" : "slot read");
      if (errors < 20)
        $display("ERROR read of %h returned %h, expected %h with check bits %h", index, host_rd_slot, want, want.check);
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

  // INTEGRITY CASES
  task automatic lookup_once(input logic [63:0] symbol, input logic [7:0] kind);
    single_symbol  = symbol;
    type_focus     = kind;
    single_request = 1'b1;
    repeat (LOOKUP_LATENCY + 4) @(negedge clk);
  endtask

  // a whole rewrite of both copies with no copy in use is never refused and stores fresh parity
  task automatic repair_type(input logic [7:0] kind);
    types_copy_in_use = 2'b00;
    type_write(kind, 8'($urandom), 16'hFFFF);
    types_copy_in_use = 2'b11;
  endtask

  // Ten probed slots are committed, some of them with the symbol, then up to three get one
  // to four adjacent bits flipped and the type entry a failing copy or two. The lookup
  // follows the table error rule, and a commit of each slot repairs it.
  task automatic probe_case;
    logic [63:0] symbol;
    logic [7:0]  kind;
    slot_t       staged [2][5];
    int          matching;
    symbol   = {$urandom, $urandom};
    matching = $urandom_range(4);
    for (int bank = 0; bank < 2; bank++)
      for (int way = 0; way < 5; way++) begin
        slot_t slot;
        slot.valid      = $urandom_range(9) < 8;
        slot.symbol     = $urandom_range(4) < matching ? symbol : {$urandom, $urandom};
        slot.check      = 4'($urandom);
        slot.instrument = 13'($urandom);
        slot.bitmap     = 8'($urandom);
        staged[bank][way] = slot;
        table_write(home(symbol, 1'(bank), way), slot);
      end
    kind = 8'($urandom);
    repeat ($urandom_range(3))
      flip_slot(home(symbol, 1'($urandom), $urandom_range(4)), adjacent_bits($urandom_range(1, 4)));
    case ($urandom_range(5))
      0: flip_type(kind, $urandom_range(7));
      1: flip_type(kind, 8 + $urandom_range(7));
      2: flip_type(kind, 16 + $urandom_range(1));
      3: begin
        flip_type(kind, $urandom_range(7));
        flip_type(kind, 17);
      end
      default: ;
    endcase
    apply_flips();
    lookup_once(symbol, kind);
    lookup_once({$urandom, $urandom}, kind);

    for (int bank = 0; bank < 2; bank++)
      for (int way = 0; way < 5; way++)
        if (!slot_good(model[bank][bank == 0 ? h0(symbol) : h1(symbol)][way]))
          table_write(home(symbol, 1'(bank), way), staged[bank][way]);
    if (type_bad[kind] != '0) repair_type(kind);
    lookup_once(symbol, kind);
  endtask

  // A write that would change a failing copy that some port uses is refused and carried out as
  // a read. Otherwise each copy is written back, a failing one still failing unless the write
  // rewrites it whole.
  task automatic refusal_case(input logic [1:0] bad, input logic [1:0] in_use, input type_entry_t enable);
    logic [7:0] kind;
    bit         refused;
    kind = 8'($urandom);
    type_set(kind, 16'($urandom));
    for (int c = 0; c < 2; c++)
      if (bad[c]) flip_type(kind, $urandom_range(1) ? 16 + c : 8 * c + $urandom_range(7));
    apply_flips();
    lookup_once(wide[$urandom_range(7)], kind);
    wait_flag_low();
    refused = (changed_copies(enable) & bad & in_use) != '0;
    types_copy_in_use = in_use;
    type_write(kind, 8'($urandom), enable);
    types_copy_in_use = 2'b11;
    repeat (4) @(negedge clk);
    if (refused && types_recent) begin
      count_error("types_recent after a refused write");
      $display("ERROR t=%0t a refused write of type %0d raised types_recent", $time, kind);
    end
    type_read(kind);
    lookup_once(wide[$urandom_range(7)], kind);
    if (type_bad[kind] != '0) repair_type(kind);
    lookup_once(wide[$urandom_range(7)], kind);
  endtask

  // The armed commit is the next one that stores its slot, so a read and a commit of way 5
  // to 7 leave the arm set. The stored check bit makes the slot's lookups table errors until
  // a commit without the arm repairs it.
  task automatic inject_slot_case(input int check_bit);
    logic [63:0] symbol;
    slot_index_t index, ignored;
    slot_t       slot;
    int          taken_before;
    symbol = {$urandom, $urandom};
    index  = home(symbol, 1'($urandom), $urandom_range(4));
    slot   = '{valid: 1'b1, symbol: symbol, check: 4'($urandom), instrument: 13'($urandom),
               bitmap: 8'($urandom_range(1, 255))};
    ignored     = index;
    ignored.way = 3'($urandom_range(5, 7));
    taken_before = slot_taken_seen;
    @(negedge clk);
    inject_bit      = 2'(check_bit);
    inject_slot_arm = 1'b1;
    slot_arm_open   = 1'b1;
    table_read(index);
    table_write(ignored, slot);
    repeat (4) @(negedge clk);
    if (slot_taken_seen != taken_before || !inject_slot_arm) begin
      count_error("slot injection taken early");
      $display("ERROR t=%0t the slot injection was taken by a read or by a commit of way %0d", $time, ignored.way);
    end
    table_write(index, slot);
    repeat (4) @(negedge clk);
    if (slot_taken_seen != taken_before + 1 || inject_slot_arm) begin
      count_error("slot injection taken");
      $display("ERROR t=%0t %0d inject_slot_taken pulses for one armed commit", $time, slot_taken_seen - taken_before);
    end
    inject_slot_arm = 1'b0;
    slot_arm_open   = 1'b0;
    lookup_once(symbol, 8'($urandom));
    table_write(index, slot);
    lookup_once(symbol, 8'($urandom));
  endtask

  // The armed TYPE_PORTS write is the next one that writes its entry back, so a read, a write
  // that enables no bit and a refused write leave the arm set.
  task automatic inject_type_case(input int copy);
    logic [7:0] kind;
    int         taken_before;
    kind = 8'($urandom);
    type_set(kind, 16'($urandom));
    taken_before = type_taken_seen;
    @(negedge clk);
    inject_bit      = 2'($urandom);
    inject_copy     = 1'(copy);
    inject_type_arm = 1'b1;
    type_arm_open   = 1'b1;
    type_read(kind);
    type_write(kind, 8'($urandom), '0);
    flip_type(kind, 16 + (1 - copy));
    apply_flips();
    types_copy_in_use = 2'(1 << (1 - copy));
    type_write(kind, 8'($urandom), 16'hFFFF);
    repeat (4) @(negedge clk);
    if (type_taken_seen != taken_before || !inject_type_arm) begin
      count_error("type injection taken early");
      $display("ERROR t=%0t the type injection was taken by a read, a write of nothing or a refused write", $time);
    end
    types_copy_in_use = 2'b00;
    type_write(kind, 8'($urandom), copy == 0 ? 16'hFF0F : 16'h0FFF);
    repeat (4) @(negedge clk);
    if (type_taken_seen != taken_before + 1 || inject_type_arm) begin
      count_error("type injection taken");
      $display("ERROR t=%0t %0d inject_type_taken pulses for one armed write", $time, type_taken_seen - taken_before);
    end
    inject_type_arm   = 1'b0;
    type_arm_open     = 1'b0;
    types_copy_in_use = 2'b11;
    lookup_once(wide[$urandom_range(7)], kind);
    type_read(kind);
    repair_type(kind);
    lookup_once(wide[$urandom_range(7)], kind);
  endtask

  // Both arms set at once: a TYPE_PORTS write takes only the type arm and a commit only the
  // slot arm, with inject_bit the check bit of the one and inject_copy the copy of the other.
  task automatic inject_both_case(input int check_bit);
    logic [63:0] symbol;
    slot_index_t index;
    slot_t       slot;
    logic [7:0]  kind;
    int          slot_before, type_before;
    symbol = {$urandom, $urandom};
    index  = home(symbol, 1'($urandom), $urandom_range(4));
    slot   = '{valid: 1'b1, symbol: symbol, check: 4'($urandom), instrument: 13'($urandom),
               bitmap: 8'($urandom_range(1, 255))};
    kind   = 8'($urandom);
    type_set(kind, 16'($urandom));
    slot_before = slot_taken_seen;
    type_before = type_taken_seen;
    @(negedge clk);
    inject_bit      = 2'(check_bit);
    inject_copy     = 1'(check_bit / 2);
    inject_slot_arm = 1'b1;
    inject_type_arm = 1'b1;
    slot_arm_open   = 1'b1;
    type_arm_open   = 1'b1;
    types_copy_in_use = 2'b00;
    type_write(kind, 8'($urandom), 16'hFFFF);
    types_copy_in_use = 2'b11;
    repeat (4) @(negedge clk);
    if (type_taken_seen != type_before + 1 || slot_taken_seen != slot_before || !inject_slot_arm) begin
      count_error("injection arms taken together");
      $display("ERROR t=%0t a TYPE_PORTS write with both arms set took %0d type and %0d slot arms", $time,
               type_taken_seen - type_before, slot_taken_seen - slot_before);
    end
    table_write(index, slot);
    repeat (4) @(negedge clk);
    if (slot_taken_seen != slot_before + 1 || type_taken_seen != type_before + 1) begin
      count_error("injection arms taken together");
      $display("ERROR t=%0t a commit after the type arm was taken took %0d slot arms", $time,
               slot_taken_seen - slot_before);
    end
    inject_slot_arm = 1'b0;
    inject_type_arm = 1'b0;
    slot_arm_open   = 1'b0;
    type_arm_open   = 1'b0;
    lookup_once(symbol, kind);
    table_write(index, slot);
    repair_type(kind);
    lookup_once(symbol, kind);
  endtask

  // Every bucket gets a failing slot, some two or three, and every type entry a failing copy
  // or two, so that each scrub read shows in the reports.
  task automatic plant_everywhere;
    for (int bucket = 0; bucket < 1024; bucket++) begin
      flip_slot('{bank: 1'(bucket % 2), bucket: 10'(bucket), way: 3'((bucket / 2) % 5)},
                SLOT_BITS'(1) << ((bucket * 7) % SLOT_BITS));
      if (bucket % 5 == 0)
        flip_slot('{bank: 1'(1 - bucket % 2), bucket: 10'(bucket), way: 3'((bucket / 3) % 5)}, adjacent_bits(4));
      if (bucket % 11 == 0)
        flip_slot('{bank: 1'(bucket % 2), bucket: 10'(bucket), way: 3'((bucket / 2 + 1) % 5)},
                  adjacent_bits($urandom_range(1, 3)));
    end
    for (int t = 0; t < 256; t++)
      case (t % 3)
        0: flip_type(8'(t), t % 8);
        1: flip_type(8'(t), 17);
        default: begin
          flip_type(8'(t), 8 + t % 8);
          flip_type(8'(t), 16);
        end
      endcase
    apply_flips();
  endtask

  task automatic repair_everything;
    for (int bank = 0; bank < 2; bank++)
      for (int bucket = 0; bucket < 1024; bucket++)
        for (int way = 0; way < 5; way++)
          if (!slot_good(model[bank][bucket][way]))
            table_write('{bank: 1'(bank), bucket: 10'(bucket), way: 3'(way)}, model[bank][bucket][way]);
    for (int t = 0; t < 256; t++)
      if (type_bad[t] != '0) repair_type(8'(t));
  endtask

  // One host access of a random kind. A TYPE_PORTS write waits until the scrub is past the
  // type entries, so that no scrub read meets a write of its entry. It rewrites both copies
  // whole, with both copies in use or none, so that it is refused or written back by the
  // state of its entry alone, and this phase varies the steps the scrub yields to rather than
  // the merge rules, which the refused writes cover.
  task automatic scrub_traffic_access;
    slot_index_t index;
    index = '{bank: 1'($urandom), bucket: 10'($urandom), way: 3'($urandom_range(4))};
    types_copy_in_use = $urandom_range(1) ? 2'b11 : 2'b00;
    case ($urandom_range(9))
      0, 1, 2, 3: table_write(index, random_slot({$urandom, $urandom}));
      4, 5:       table_read(index);
      6, 7:       type_read(8'($urandom_range(127)));
      default: begin
        while (scrub_exact && (scrub_index < 300 || scrub_index > 990)) @(negedge clk);
        type_write(8'($urandom_range(127)), 8'($urandom), 16'hFFFF);
      end
    endcase
    types_copy_in_use = 2'b11;
  endtask

  task automatic scrub_phase;
    plant_everywhere();
    repeat (30) @(negedge clk);
    start_recording();
    repeat (40) @(negedge clk);
    lookup_once({$urandom, $urandom}, 8'd200);
    repeat (60) @(negedge clk);
    sync_scrub(last_request_cycle);

    // an idle sweep, then lookups with host accesses, then runs of lookups up to every cycle
    repeat (1100) @(negedge clk);
    type_high      = 1'b1;
    lookup_percent = 40;
    traffic_on     = 1'b1;
    while (record_length < RECORD_CYCLES - 3000) scrub_traffic_access();
    lookup_percent = 100;
    repeat (30) @(negedge clk);
    run_most = 4;
    while (record_length < RECORD_CYCLES - 1500) scrub_traffic_access();
    run_most   = 0;
    traffic_on = 1'b0;
    type_high  = 1'b0;
    repeat (LOOKUP_LATENCY + 60) @(negedge clk);
    check_scrub("scrub");
    if (scrub_type_races != 0) begin
      count_error("bench raced the scrub");
      $display("ERROR %0d scrub reads met a write of their type entry", scrub_type_races);
    end

    // A core reset clears both counters while the failing words stay.
    @(negedge clk) rst = 1'b1;
    repeat (3) @(negedge clk);
    if (scrub_sweeps !== '0 || scrub_errors !== '0) begin
      count_error("scrub counters in a core reset");
      $display("ERROR t=%0t scrub_sweeps %0d and scrub_errors %0d during a core reset", $time, scrub_sweeps,
               scrub_errors);
    end
    rst = 1'b0;
    @(posedge clk);
    #1;
    if (scrub_sweeps !== '0 || scrub_errors !== '0) begin
      count_error("scrub counters after a core reset");
      $display("ERROR t=%0t scrub_sweeps %0d and scrub_errors %0d in the first cycle after a core reset", $time,
               scrub_sweeps, scrub_errors);
    end
    repeat (2) @(negedge clk);
    repair_everything();
    repeat (100) @(negedge clk);
  endtask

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

  bit type_high = 1'b0;                         // lookups take types 128 to 255 only

  function automatic logic [7:0] next_type;
    if (type_high) return 8'h80 | 8'($urandom);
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
    if (no_wait_time[WORD_READ] != 5 || no_wait_time[WORD_QUIET_WRITE] != 5 || no_wait_time[WORD_WRITE] != 7) begin
      count_error("no-wait word time of release 1.2");
      $display("ERROR the no-wait word times differ from the 5, 5 and 7 cycles of release 1.2");
    end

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

    // INTEGRITY
    for (int n = 0; n < 400; n++) probe_case();
    phase_report("integrity, probed slots");

    for (int bad = 1; bad <= 3; bad++)
      for (int in_use = 0; in_use <= 3; in_use++) begin
        refusal_case(2'(bad), 2'(in_use), 16'h00FF);
        refusal_case(2'(bad), 2'(in_use), 16'hFF00);
        refusal_case(2'(bad), 2'(in_use), 16'hFFFF);
        refusal_case(2'(bad), 2'(in_use), 16'h000F);
        refusal_case(2'(bad), 2'(in_use), 16'hF000);
        refusal_case(2'(bad), 2'(in_use), 16'h0F0F);
        refusal_case(2'(bad), 2'(in_use), 16'h0000);
      end
    phase_report("integrity, refused writes");

    for (int k = 0; k < 4; k++) repeat (3) inject_slot_case(k);
    for (int c = 0; c < 2; c++) repeat (3) inject_type_case(c);
    for (int k = 0; k < 4; k++) inject_both_case(k);
    phase_report("integrity, injection");

    scrub_phase();
    phase_report("integrity, scrub");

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
    $display("integrity: %0d commits read back, %0d host accesses timed, %0d stored type entries checked, %0d table errors, %0d refused writes",
             commits_read_back, host_done_checked, parity_checks, table_errors, refused_writes);
    $display("integrity: %0d lookup reports at %0d and %0d cycles, %0d slot flips, %0d slot and %0d type injections taken",
             lookup_reports, symbol_report_latency, type_report_latency, slot_flips_applied, slot_taken_seen,
             type_taken_seen);
    $display("integrity: %0d scrub reads, %0d sweeps and %0d failing words checked to the cycle, %0d scrub reports outside it",
             scrub_reads_checked, scrub_sweeps_checked, scrub_errors_checked, scrub_reports_lenient);
    foreach (errors_by_check[check]) $display("errors in %s: %0d", check, errors_by_check[check]);
    if (errors == 0 && hits > 1000 && double_hits > 50 && type_either_lookups > 1000 && active_checks > 1000 &&
        waited_words > 1000 && commits_read_back > 1000 && table_errors > 100 && refused_writes >= 20 &&
        parity_checks > 1000 && lookup_reports > 500 && slot_taken_seen == slot_taken_expected &&
        type_taken_seen == type_taken_expected && slot_taken_seen == 16 && type_taken_seen == 10 &&
        scrub_reads_checked > 4000 && scrub_sweeps_checked >= 4 && scrub_reports_lenient > 100)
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
