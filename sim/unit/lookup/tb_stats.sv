// Unit testbench of the message counters with dense hits on few instruments.
module tb_stats;
  import mdf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic          hit_valid = 1'b0;
  logic [12:0]   hit_instr = '0;
  logic          host_read = 1'b0;
  logic          host_write = 1'b0;
  logic [12:0]   host_instr = '0;
  logic [31:0]   host_wdata = '0;
  logic          host_done;
  logic [31:0]   host_rd_data;
  logic          host_rd_bad;
  integ_report_t report;

  mdf_stats dut (.*);

  // MODEL
  // A hit goes first, and a host access takes the first cycle without a hit. The model counts
  // a hit when it enters, and an access sees every hit that entered before it.
  int unsigned model [8192];
  logic [3:0]  syndrome [8192];                 // failing check groups of a word that was flipped
  bit          failing [8192];

  typedef struct {
    bit          write;
    int unsigned count;
    bit          bad;
    logic [12:0] instr;
  } access_t;

  access_t     access_expected [$];
  int errors = 0, hits = 0, reads = 0, host_writes = 0, bad_reads = 0;
  longint cycle = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR t=%0t %s", $time, text);
  endfunction

  logic host_waiting = 1'b0;
  logic host_issue;
  bit   access_write;

  assign host_issue = (host_waiting || host_read || host_write) && !hit_valid;

  // REPORTS
  // Every increment of a failing word is reported. The first report sets the latency from the
  // hit, and every later one is held to it.
  typedef struct {
    logic [12:0] instr;
    longint      cycle;
  } report_expect_t;

  report_expect_t report_expected [$];
  int             report_latency = -1;
  int             reports = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      host_waiting = 1'b0;
    end else begin
      if (host_read || host_write) access_write = host_write;
      if (host_issue) begin
        access_t a;
        a.write = access_write;
        a.instr = host_instr;
        a.count = model[host_instr];
        a.bad   = failing[host_instr];
        access_expected.push_back(a);
        if (access_write) begin
          model[host_instr]    = host_wdata;
          failing[host_instr]  = 1'b0;
          syndrome[host_instr] = '0;
          host_writes++;
        end
      end
      host_waiting = (host_waiting || host_read || host_write) && hit_valid;

      if (hit_valid) begin
        model[hit_instr]++;
        hits++;
        if (failing[hit_instr]) report_expected.push_back('{instr: hit_instr, cycle: cycle});
      end

      if (host_done) begin
        access_t a;
        if (access_expected.size() == 0) fail("host_done without an access");
        else begin
          a = access_expected.pop_front();
          if (!a.write) begin
            reads++;
            if (host_rd_data !== a.count)
              fail($sformatf("read of %0d gave %0d, expected %0d", a.instr, host_rd_data, a.count));
            if (host_rd_bad !== a.bad)
              fail($sformatf("read of %0d gave host_rd_bad %b, expected %b", a.instr, host_rd_bad, a.bad));
            if (a.bad) bad_reads++;
          end
        end
      end

      if (report.valid) begin
        report_expect_t r;
        if (report_expected.size() == 0)
          fail($sformatf("report of instrument %0d with no increment of a failing word", report.address));
        else begin
          r = report_expected.pop_front();
          if (report_latency < 0) report_latency = int'(cycle - r.cycle);
          if (report.memory !== INTEG_STATS || report.scrub !== 1'b0 || report.address !== 14'(r.instr))
            fail($sformatf("report memory %0d scrub %b address %0d, expected memory 2 address %0d",
                           report.memory, report.scrub, report.address, r.instr));
          if (int'(cycle - r.cycle) != report_latency)
            fail($sformatf("report of instrument %0d %0d cycles after its hit, the first came after %0d",
                           r.instr, cycle - r.cycle, report_latency));
          reports++;
        end
      end
      if (report_expected.size() != 0 && cycle - report_expected[0].cycle > 20) begin
        fail($sformatf("no report for an increment of failing instrument %0d", report_expected[0].instr));
        void'(report_expected.pop_front());
      end
    end
  end

  // STIMULUS
  // Planned steps, one per cycle, go before the random hits, so that a host strobe and the hits
  // around it land on the cycles the case needs.
  typedef struct packed {
    logic        write;
    logic        read;
    logic        hit;
    logic [12:0] instr;
  } step_t;

  step_t steps [$];
  int    hit_percent = 50;
  int    spread = 4;
  bit    traffic_on = 1'b0;

  always @(negedge clk)
    if (steps.size() != 0) begin
      step_t s;
      s = steps.pop_front();
      host_write = s.write;
      host_read  = s.read;
      hit_valid  = s.hit;
      hit_instr  = s.instr;
    end else if (traffic_on && $urandom_range(99) < hit_percent) begin
      hit_valid = 1'b1;
      hit_instr = 13'($urandom_range(spread - 1));
    end else
      hit_valid = 1'b0;

  task automatic wait_done(input string what);
    int waited = 0;
    while (!host_done && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!host_done) fail($sformatf("no host_done for the %s", what));
  endtask

  task automatic read_counter(input logic [12:0] instr);
    @(negedge clk);
    host_instr = instr;
    host_read  = 1'b1;
    @(negedge clk);
    host_read = 1'b0;
    wait_done("read");
  endtask

  task automatic write_counter(input logic [12:0] instr, input logic [31:0] value);
    @(negedge clk);
    host_instr = instr;
    host_wdata = value;
    host_write = 1'b1;
    @(negedge clk);
    host_write = 1'b0;
    wait_done("write");
    host_wdata = 32'($urandom);
  endtask

  int dones = 0;
  always @(posedge clk) if (!rst && host_done) dones++;

  task automatic run_steps;
    while (steps.size() != 0) @(negedge clk);
  endtask

  task automatic quiet(input int cycles);
    traffic_on = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // A flip lands between edges on a counter with no increment in flight, which the caller
  // makes sure of by a quiet stretch.
  task automatic flip(input logic [12:0] instr, input int position);
    @(negedge clk);
    #1;
    dut.ram[instr][position] = !dut.ram[instr][position];
    if (position < 32) model[instr] ^= 32'(1) << position;
    syndrome[instr] ^= 4'(1) << (position < 32 ? position % 4 : position - 32);
    failing[instr] = syndrome[instr] != '0;
  endtask

  // `count` hits on one counter with `gap` idle cycles between them
  task automatic hit_train(input logic [12:0] instr, input int count, input int gap);
    for (int k = 0; k < count; k++) begin
      steps.push_back('{write: 1'b0, read: 1'b0, hit: 1'b1, instr: instr});
      repeat (gap) steps.push_back('0);
    end
    run_steps();
  endtask

  // A write with hits of the same counter placed at the given offsets from its strobe,
  // negative ones before it. Offset 0 is left free so that the write takes its strobe cycle.
  task automatic write_among_hits(input logic [12:0] instr, input logic [31:0] value, input int offsets[$]);
    int first = 0, last = 0;
    int dones_before;
    foreach (offsets[k]) begin
      if (offsets[k] < first) first = offsets[k];
      if (offsets[k] > last) last = offsets[k];
    end
    @(negedge clk);
    host_instr   = instr;
    host_wdata   = value;
    dones_before = dones;
    for (int offset = first; offset <= last + 1; offset++) begin
      step_t s = '0;
      s.write = offset == 0;
      s.instr = instr;
      foreach (offsets[k]) if (offsets[k] == offset && offset != 0) s.hit = 1'b1;
      steps.push_back(s);
    end
    run_steps();
    for (int waited = 0; dones == dones_before && waited < 200; waited++) @(negedge clk);
    if (dones == dones_before) fail("no host_done for the write among hits");
    host_wdata = 32'($urandom);
  endtask

  initial begin
    foreach (syndrome[i]) syndrome[i] = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    traffic_on = 1'b1;

    // every-cycle, every-other-cycle and random hits on a few counters, reads in between
    for (int phase = 0; phase < 6; phase++) begin
      hit_percent = phase inside {0, 3} ? 100 : phase inside {1, 4} ? 50 : 80;
      spread      = phase < 3 ? 1 : phase == 5 ? 8192 : 3;
      for (int n = 0; n < 300; n++) begin
        if (hit_percent == 100) begin
          fork
            read_counter(13'($urandom_range(spread - 1)));
            begin
              repeat ($urandom_range(20)) @(negedge clk);
              hit_percent = 0;
            end
          join
          hit_percent = 100;
        end else
          read_counter(13'($urandom_range(spread - 1)));
      end
    end

    traffic_on = 1'b0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 16; i++) read_counter(13'(i));
    repeat (4) @(negedge clk);

    // FAILING COUNTERS
    // Increments of a flipped word back to back and 1 or 2 cycles apart must each be reported
    // and leave the word failing, since the check state travels with the forwarded count.
    for (int gap = 0; gap <= 2; gap++)
      for (int k = 0; k < 6; k++) begin
        logic [12:0] instr;
        instr = 13'(1000 + 16 * gap + k);
        quiet(8);
        flip(instr, k == 0 ? 32 + gap : $urandom_range(35));
        hit_train(instr, 2 + k, gap);
        quiet(8);
        read_counter(instr);
        read_counter(instr);
        hit_train(instr, 3, 2 - gap);
        quiet(8);
        read_counter(instr);
      end

    // Two failing counters interleaved, each hit every other cycle
    quiet(8);
    flip(13'd2000, 5);
    flip(13'd2001, 34);
    for (int k = 0; k < 8; k++) begin
      steps.push_back('{write: 1'b0, read: 1'b0, hit: 1'b1, instr: 13'd2000});
      steps.push_back('{write: 1'b0, read: 1'b0, hit: 1'b1, instr: 13'd2001});
    end
    run_steps();
    quiet(8);
    read_counter(13'd2000);
    read_counter(13'd2001);

    // A write clears a failing word, and hits 1 or 2 cycles after it count from the written
    // value with good check bits. Hits just before the write are overwritten.
    // Each case is a set of offsets from the strobe, bit 3 + offset set for a hit.
    begin
      int cases [9] = '{9'b000010000, 9'b000100000, 9'b000110000, 9'b011110000, 9'b001100000,
                        9'b000010100, 9'b000110110, 9'b000000100, 9'b000000111};
      foreach (cases[c])
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          logic [12:0] instr;
          int          offsets [$];
          offsets = {};
          for (int b = 0; b < 9; b++) if (cases[c][b]) offsets.push_back(b - 3);
          instr = 13'(3000 + 8 * c + repeat_count);
          quiet(8);
          flip(instr, $urandom_range(35));
          hit_train(instr, 2, 0);
          quiet(8);
          read_counter(instr);
          write_among_hits(instr, repeat_count == 0 ? 32'd0 : 32'($urandom), offsets);
          quiet(8);
          read_counter(instr);
          hit_train(instr, 3, repeat_count);
          quiet(8);
          read_counter(instr);
        end
    end

    // Writes among dense hits on few counters, some of them failing, and no increment lost
    spread = 6;
    for (int round = 0; round < 20; round++) begin
      logic [12:0] target;
      quiet(8);
      target = 13'($urandom_range(spread - 1));
      if (!failing[target]) flip(target, $urandom_range(35));
      traffic_on  = 1'b1;
      hit_percent = round % 2 == 0 ? 90 : 50;
      for (int n = 0; n < 40; n++)
        case ($urandom_range(2))
          0:       write_counter(13'($urandom_range(spread - 1)), 32'($urandom_range(1000)));
          default: read_counter(13'($urandom_range(spread - 1)));
        endcase
    end
    quiet(8);
    for (int i = 0; i < spread; i++) read_counter(13'(i));
    for (int i = 1000; i < 1048; i++) read_counter(13'(i));
    repeat (24) @(negedge clk);

    $display("%0d hits, %0d reads, %0d of them failing, %0d writes, %0d reports %0d cycles after their hits",
             hits, reads, bad_reads, host_writes, reports, report_latency);
    if (errors == 0 && access_expected.size() == 0 && report_expected.size() == 0 && reads > 1000 &&
        bad_reads > 50 && reports > 100)
      $display("PASS");
    else $display("FAIL, %0d errors", errors);
    $finish;
  end

endmodule
