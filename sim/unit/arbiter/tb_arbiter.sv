// Unit testbench of the A/B arbiter with parser, buffer and lookup models.
module tb_arbiter;
  import mdf_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  arb_cfg_t              cfg;
  logic [1:0]            line_up;
  logic [1:0]            desc_valid;
  msg_desc_t [1:0]       desc;
  logic [1:0]            desc_pop;
  logic [1:0][8:0]       buf_rd_addr;
  logic [1:0][31:0]      buf_rd_data;
  logic [1:0][9:0]       buf_free_ptr;
  logic [1:0]            space_low;
  logic                  lk_req_valid;
  logic [63:0]           lk_req_symbol;
  logic                  lk_rsp_valid;
  logic                  lk_rsp_hit;
  logic [7:0]            lk_rsp_bitmap;
  logic [7:0]            lk_req_type;
  logic [1:0][7:0]       lk_rsp_selected;        // bitmap AND copy c of the type's entry
  logic [12:0]           lk_rsp_instr;
  logic                  lk_rsp_table_error = 1'b0;
  logic [1:0]            lk_rsp_type_bad = 2'b00;
  bcast_t                bcast;
  logic [7:0]            path_clear;
  logic [8:0]            gaplog_rd_addr;
  logic [31:0]           gaplog_rd_data;
  logic [31:0]           expected_session;
  logic [63:0]           expected_seq;
  logic                  expected_top;
  logic [1:0][1:0]       line_state;
  logic [1:0][3:0][31:0] line_counters;
  logic [7:0][31:0]      counters;
  logic                  event_gap, event_resync, event_session;

  mdf_arbiter dut (.*);

  // MESSAGE CONTENTS
  // Both copies of (session, seq) carry the same words, so the bus can be checked
  // without knowing which line was taken. The type follows the low byte of the number, which
  // the symbol also carries, so the lookup model can check the type of each request.
  function automatic logic [7:0] type_of(input logic [7:0] seq_low);
    return seq_low * 8'd29 + 8'h5A;
  endfunction

  // Types whose low three bits are 0 are removed by both copies.
  function automatic logic [1:0][7:0] type_entry(input logic [7:0] msg_type);
    if (msg_type[2:0] == 3'd0) return '0;
    return {msg_type * 8'h6D ^ 8'h1C, msg_type * 8'h3B ^ 8'hA5};
  endfunction

  function automatic logic [31:0] content(input logic [31:0] session, input logic [63:0] seq,
                                          input logic [7:0] length, input int word);
    case (word)
      0:       return {8'h00, length, type_of(seq[7:0]), 8'h00};
      1:       return session;
      2:       return seq[63:32];
      3:       return seq[31:0];
      default: return seq[31:0] ^ session ^ (32'h9E37_79B9 * word);
    endcase
  endfunction

  // PARSER MODELS
  typedef struct {
    int          ready;                      // cycle the descriptor becomes valid
    msg_desc_t   d;
  } entry_t;

  entry_t      queue_of [2][$];
  logic [31:0] buffer   [2][512];
  int          write_ptr [2];                // words, with wrap in bit 9
  int          cycle;
  int          next_ready [2];

  task automatic send(input int line, input int at, input logic [31:0] session,
                      input logic [63:0] seq, input logic [7:0] length = 8'd24,
                      input logic [7:0] mark = 8'h53);
    entry_t e;
    int words;
    words = (int'(length) + 3) / 4;
    if (((write_ptr[line] - int'(buf_free_ptr[line])) & 1023) + words > 512)
      $fatal(1, "scenario overruns the line %0d buffer", line);
    e.ready        = at;
    e.d.session    = session;
    e.d.seq        = seq;
    e.d.symbol     = {mark, seq[55:0]};
    e.d.msg_type   = type_of(seq[7:0]);
    e.d.length     = length;
    e.d.csum       = 16'(seq) ^ 16'(session) ^ 16'h5A5A;
    e.d.addr       = 9'(write_ptr[line]);
    for (int w = 0; w < words; w++)
      buffer[line][(write_ptr[line] + w) & 511] = content(session, seq, length, w);
    write_ptr[line] = (write_ptr[line] + words) & 1023;
    queue_of[line].push_back(e);
  endtask

  always_comb
    for (int l = 0; l < 2; l++) begin
      desc_valid[l] = queue_of[l].size() != 0 && queue_of[l][0].ready <= cycle;
      desc[l]       = desc_valid[l] ? queue_of[l][0].d : '0;
    end

  // Space is low when a line holds more than space_limit descriptors, its queue and the
  // arbiter's input stage and head together, registered as in the parser.
  int space_limit;
  int clear_cycles;                              // cycles with path_clear all set

  always_ff @(posedge clk)
    if (path_clear == 8'hFF) clear_cycles++;

  function automatic int handed(input int line);
    int n = int'(dut.in_valid[line]) + int'(dut.head_valid[line]);
    foreach (queue_of[line][i]) if (queue_of[line][i].ready <= cycle) n++;
    return n;
  endfunction

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      space_low[l] <= !rst && handed(l) > space_limit;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      buf_rd_data[l] <= buffer[l][buf_rd_addr[l]];
      if (desc_pop[l]) begin
        if (!desc_valid[l]) $fatal(1, "desc_pop without desc_valid on line %0d", l);
        void'(queue_of[l].pop_front());
      end
    end
    cycle <= cycle + 1;
  end

  // LOOKUP MODEL
  // Symbols starting with 0xEE miss and those starting with 0xEF have an empty bitmap.
  logic [LOOKUP_LATENCY-1:0]       req_pipe;
  logic [LOOKUP_LATENCY-1:0][63:0] sym_pipe;
  logic [LOOKUP_LATENCY-1:0][7:0]  type_pipe;
  int last_request;
  int requests_checked;
  int request_run, request_run_longest;          // consecutive cycles with lk_req_valid

  always_ff @(posedge clk) begin
    req_pipe  <= {req_pipe[LOOKUP_LATENCY-2:0], lk_req_valid && !rst};
    sym_pipe  <= {sym_pipe[LOOKUP_LATENCY-2:0], lk_req_symbol};
    type_pipe <= {type_pipe[LOOKUP_LATENCY-2:0], lk_req_type};
    if (lk_req_valid) begin
      if (last_request == cycle - 1) requests_back_to_back++;
      last_request <= cycle;
    end
    request_run = lk_req_valid && !rst ? request_run + 1 : 0;
    if (request_run > request_run_longest) request_run_longest = request_run;
    if (lk_req_valid && !rst) begin
      requests_checked++;
      if (lk_req_type !== type_of(lk_req_symbol[7:0]))
        fail($sformatf("lookup request for number %0d with type %h, expected %h", lk_req_symbol[55:0],
                       lk_req_type, type_of(lk_req_symbol[7:0])));
    end
  end

  assign lk_rsp_valid  = req_pipe[LOOKUP_LATENCY-1];
  assign lk_rsp_hit    = sym_pipe[LOOKUP_LATENCY-1][63:56] != 8'hEE;
  assign lk_rsp_bitmap = sym_pipe[LOOKUP_LATENCY-1][63:56] == 8'hEF ? 8'h00
                                                                    : sym_pipe[LOOKUP_LATENCY-1][7:0] | 8'h01;
  assign lk_rsp_instr  = 13'd0;

  logic [1:0][7:0] rsp_entry;
  assign rsp_entry       = type_entry(type_pipe[LOOKUP_LATENCY-1]);
  assign lk_rsp_selected = {lk_rsp_bitmap & rsp_entry[1], lk_rsp_bitmap & rsp_entry[0]};

  // BUS CHECKER
  typedef struct {
    logic [31:0] session;
    logic [63:0] seq;
    int          sop_cycle;
    int          clear_low;                  // least path_clear low run of its ports at sop
  } seen_t;

  seen_t       seen [$];
  logic        in_message;
  logic [7:0]  message_length;
  int          message_word;
  logic [31:0] message_session;
  logic [63:0] message_seq;
  logic [31:0] first_word;
  logic [15:0] sop_csum;
  logic [7:0]  sop_bitmap, sop_type;
  logic [1:0][7:0] sop_selected;
  int          selected_checked, selected_empty;
  int          sop_cycle;
  int          errors;
  int          requests_back_to_back;

  task automatic fail(input string text);
    errors++;
    $display("  ERROR at cycle %0d: %s", cycle, text);
  endtask

  always_ff @(posedge clk) begin
    if (rst)
      in_message <= 1'b0;
    else if (bcast.valid) begin
      int w;
      w = bcast.sop ? 0 : message_word + 1;
      if (bcast.sop) begin
        if (in_message) fail("sop inside a message");
        message_length <= bcast.length;
        sop_cycle      <= cycle;
        first_word     <= bcast.data;
        if (bcast.bitmap == 8'd0) fail("message sent with an empty bitmap");
        sop_csum       <= bcast.csum;
        sop_bitmap     <= bcast.bitmap;
        sop_selected   <= bcast.selected;
        sop_type       <= bcast.msg_type;
      end else if (!in_message)
        fail("beat outside a message");
      if (w == 1) message_session <= bcast.data;
      if (w == 2) message_seq[63:32] <= bcast.data;
      if (w == 3) message_seq[31:0] <= bcast.data;
      if (w >= 4 && bcast.data != content(message_session, message_seq, message_length, w))
        fail($sformatf("word %0d of (%0d, %0d) is wrong", w, message_session, message_seq));
      if (bcast.eop) begin
        seen_t s;
        if (w != (int'(message_length) + 3) / 4 - 1) fail("eop at the wrong word");
        if (bcast.tail != message_length[1:0]) fail("wrong tail on eop");
        if (first_word != content(message_session, message_seq, message_length, 0)) fail("wrong first word");
        if (sop_csum != (16'(message_seq) ^ 16'(message_session) ^ 16'h5A5A)) fail("wrong csum on sop");
        begin
          logic [7:0]      want_bitmap;
          logic [1:0][7:0] entry;
          want_bitmap = message_seq[7:0] | 8'h01;
          entry = type_entry(type_of(message_seq[7:0]));
          if (sop_type != type_of(message_seq[7:0])) fail($sformatf("type %h on sop of %0d", sop_type, message_seq));
          if (sop_bitmap != want_bitmap) fail($sformatf("bitmap %h on sop of %0d", sop_bitmap, message_seq));
          if (sop_selected != {want_bitmap & entry[1], want_bitmap & entry[0]})
            fail($sformatf("selected %h on sop of %0d, expected %h", sop_selected, message_seq,
                           {want_bitmap & entry[1], want_bitmap & entry[0]}));
          selected_checked++;
          if (sop_selected == '0) selected_empty++;
        end
        s.session   = message_session;
        s.seq       = message_seq;
        s.sop_cycle = sop_cycle;
        s.clear_low = sop_clear_low;
        seen.push_back(s);
        if (trace) $display("  %0d: seen (%0d, %0d) sop %0d", cycle, s.session, s.seq, s.sop_cycle);
      end
      message_word <= w;
      in_message   <= !bcast.eop;
    end else if (in_message)
      fail("gap in the middle of a message");
  end

  // PATH CLEAR AHEAD OF EVERY FIRST BEAT
  // A heartbeat starts on the vector at most 2 cycles late at the port, and a message reaches
  // the port 2 cycles after the bus, so the vector of each port a message selects must have
  // been low for the 10 cycles before its first beat. A held message of a rejoining line is
  // left out of the vector until the cycle it is taken, and is covered by the live line's
  // message that released it.
  int clear_low_run [8];
  int clear_low_least;
  int sop_clear_low;                             // of the message on the bus

  always_ff @(posedge clk)
    if (rst) begin
      for (int n = 0; n < 8; n++) clear_low_run[n] <= 0;
    end else begin
      if (bcast.valid && bcast.sop) begin
        int least;
        least = 1000;
        for (int n = 0; n < 8; n++)
          if (bcast.bitmap[n] && clear_low_run[n] < least) least = clear_low_run[n];
        sop_clear_low <= least;
      end
      if (bcast.valid && bcast.sop)
        for (int n = 0; n < 8; n++)
          if (bcast.bitmap[n]) begin
            if (clear_low_run[n] < clear_low_least) clear_low_least = clear_low_run[n];
            if (clear_low_run[n] < 10)
              fail($sformatf("first beat for port %0d after only %0d cycles of path_clear low", n,
                             clear_low_run[n]));
          end
      for (int n = 0; n < 8; n++) clear_low_run[n] <= path_clear[n] ? 0 : clear_low_run[n] + 1;
    end

  // RESPONSE BEFORE THE FIRST BEAT
  always_ff @(posedge clk)
    if (!rst && dut.copy.beat_valid && dut.copy.beat_first
        && !dut.copy.entry_has_rsp[dut.copy.beat_entry] && !dut.copy.rsp_valid)
      fail("first beat ahead of its lookup response");

  // EARLY COMPARES AGAINST LIVE ONES
  always_ff @(posedge clk)
    if (!rst)
      for (int l = 0; l < 2; l++) begin
        if (dut.head_valid[l] && dut.expected_valid
            && (dut.ses_eq[l] != (dut.head_session[l] == expected_session)
                || dut.ses_lt[l] != (dut.head_session[l] < expected_session)
                || dut.seq_eq[l] != ({1'b0, dut.head_seq[l]} == {expected_top, expected_seq})
                || dut.seq_lt[l] != ({1'b0, dut.head_seq[l]} < {expected_top, expected_seq})))
          fail($sformatf("early compare of line %0d against the expected number", l));
        if (dut.head_valid[l] && dut.take_ok[1-l]
            && (dut.other_ses_eq[l] != (dut.head_session[l] == dut.head_session[1-l])
                || dut.other_ses_lt[l] != (dut.head_session[l] < dut.head_session[1-l])
                || dut.other_seq_eq[l] != ({1'b0, dut.head_seq[l]} == {1'b0, dut.head_seq[1-l]} + 65'd1)
                || dut.other_seq_lt[l] != ({1'b0, dut.head_seq[l]} < {1'b0, dut.head_seq[1-l]} + 65'd1)))
          fail($sformatf("early compare of line %0d against the other head", l));
      end

  // CLASS BITS
  // The pop logic is written flat on the promise that a line has at most one class bit, and
  // none on an empty head. Checked every cycle, reset included.
  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++) begin
      if (int'(dut.cls_take[l]) + int'(dut.cls_behind[l]) + int'(dut.cls_ahead[l]) > 1)
        fail($sformatf("line %0d has class bits take %b behind %b ahead %b", l, dut.cls_take[l],
                       dut.cls_behind[l], dut.cls_ahead[l]));
      if ((dut.cls_take[l] || dut.cls_behind[l] || dut.cls_ahead[l]) && !dut.head_valid[l])
        fail($sformatf("line %0d has a class bit on an empty head", l));
    end

  // TAKE AND RESYNC IN ONE DECISION
  int take_with_resync;                          // cycles with a take and a line that may resync

  always_ff @(posedge clk)
    if (!rst && (dut.take_ok[0] || dut.take_ok[1]) && (dut.resync_ok[0] || dut.resync_ok[1]))
      take_with_resync++;

  // SHORT COPY OF THE DECIDED LINE
  always_ff @(posedge clk)
    if (!rst && dut.update && dut.x_update != dut.x)
      fail("x_update differs from x on an update");

  // REJOIN TIMER MONITOR
  // A decision is seen at the ports two cycles later in its line's TAKEN, DUPLICATES or STALE,
  // and a gap take one cycle later on event_gap. Both offsets are checked against the pops.
  int              rejoin_handover [2];          // first cycle with desc_valid while rejoining
  int              rejoin_live [2];              // first cycle live after rejoining
  int              last_decision [2];
  int              gap_take;                     // decision cycle of the last gap
  int              last_flush [2];
  longint          decision_total [2];
  logic [1:0][1:0] previous_state;
  logic [1:0][1:0] pop_history;                  // [line][cycles ago - 1]
  logic            gap_history;
  int              decision_cycles [2][$];
  int              held_clear_cycles;            // path all clear while B waits with a hand-over

  always_ff @(posedge clk)
    if (rst) begin
      for (int l = 0; l < 2; l++) begin
        rejoin_handover[l] <= -1;
        rejoin_live[l]     <= -1;
        last_decision[l]   <= -1;
        last_flush[l]      <= -1;
        decision_total[l]  <= 0;
      end
      gap_take          <= -1;
      held_clear_cycles <= 0;
      previous_state    <= '0;
      pop_history       <= '0;
      gap_history       <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        longint total;
        total = longint'(line_counters[l][0]) + longint'(line_counters[l][1]) + longint'(line_counters[l][2]);
        if (total != decision_total[l]) begin
          last_decision[l] <= cycle - 2;
          decision_cycles[l].push_back(cycle - 2);
          if (!pop_history[l][1]) fail($sformatf("line %0d counted a decision that did not pop two cycles before", l));
        end
        decision_total[l] <= total;

        if (line_state[l] == 2'd1 && previous_state[l] != 2'd1) begin
          rejoin_handover[l] <= desc_valid[l] ? cycle : -1;
          rejoin_live[l]     <= -1;
        end else if (line_state[l] == 2'd1 && desc_valid[l] && rejoin_handover[l] < 0)
          rejoin_handover[l] <= cycle;
        if (line_state[l] == 2'd2 && previous_state[l] == 2'd1)
          rejoin_live[l] <= cycle;
        previous_state[l] <= line_state[l];
        pop_history[l]    <= {pop_history[l][0], dut.pop[l] && !dut.is_flush};
        if (dut.pop[l] && dut.is_flush) last_flush[l] <= cycle;
      end

      if (event_gap) begin
        gap_take <= cycle - 1;
        if (!gap_history) fail("event_gap without a gap decision the cycle before");
      end
      gap_history <= dut.is_gap;
      if (line_state[1] == 2'd1 && rejoin_handover[1] >= 0 && path_clear == 8'hFF)
        held_clear_cycles <= held_clear_cycles + 1;
    end

  // TRACE
  bit trace;
  initial trace = $test$plusargs("trace");

  always_ff @(posedge clk)
    if (trace && !rst && (dut.update || dut.pop != 0 || bcast.valid && bcast.sop || lk_rsp_valid))
      $display("  %0d: pop %b upd %b x %0d gap %b ses %b flush %b head %0d/%0d cls A %b%b%b B %b%b%b st %0d %0d exp %0d.%0d rsp %b sop %b room %b",
               cycle, dut.pop, dut.update, dut.x, dut.is_gap, dut.is_session, dut.is_flush,
               dut.head_seq[0], dut.head_seq[1],
               dut.cls_take[0], dut.cls_behind[0], dut.cls_ahead[0], dut.cls_take[1], dut.cls_behind[1], dut.cls_ahead[1],
               line_state[0], line_state[1], expected_session, expected_seq, lk_rsp_valid, bcast.valid && bcast.sop, dut.room);

  // SCENARIO HELPERS
  task automatic reset_all();
    rst = 1'b1;
    for (int l = 0; l < 2; l++) begin
      queue_of[l].delete();
      decision_cycles[l].delete();
      write_ptr[l] = 0;
    end
    seen.delete();
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic expect_equal(input string name, input longint got, input longint want);
    if (got != want) fail($sformatf("%s is %0d, expected %0d", name, got, want));
  endtask

  // every number at most once and in increasing order, then all buffer words released
  task automatic check_stream(input bit allow_resync = 0);
    for (int i = 1; i < seen.size(); i++)
      if (!allow_resync && {seen[i].session, seen[i].seq} <= {seen[i-1].session, seen[i-1].seq})
        fail($sformatf("(%0d, %0d) sent after (%0d, %0d)", seen[i].session, seen[i].seq,
                       seen[i-1].session, seen[i-1].seq));
    for (int l = 0; l < 2; l++) begin
      if (queue_of[l].size() != 0) fail($sformatf("line %0d still has %0d descriptors", l, queue_of[l].size()));
      expect_equal($sformatf("line %0d free pointer", l), buf_free_ptr[l], write_ptr[l]);
    end
  endtask

  // no number sent twice, for streams that resynchronize
  task automatic check_sent_once();
    for (int i = 1; i < seen.size(); i++)
      for (int j = 0; j < i; j++)
        if (seen[i].session == seen[j].session && seen[i].seq == seen[j].seq)
          fail($sformatf("(%0d, %0d) sent twice", seen[i].session, seen[i].seq));
  endtask

  function automatic int sent(input logic [31:0] session, input logic [63:0] seq);
    foreach (seen[i]) if (seen[i].session == session && seen[i].seq == seq) return i;
    return -1;
  endfunction

  task automatic start(input string name);
    $display("%s", name);
    reset_all();
    line_up = 2'b11;
    run(4);
  endtask

  int scenario_errors;
  int passed, failed;

  task automatic finish();
    if (errors == scenario_errors) passed++; else failed++;
    scenario_errors = errors;
  endtask

  // REJOIN TIMER HELPERS
  int resync_cycles, gap_cycles;                 // as the arbiter applies them

  function automatic string span(input int least, input int most);
    return most < least ? "none" : $sformatf("%0d to %0d", least, most);
  endfunction

  task automatic set_timeouts(input int resync, input int gap);
    cfg = '{gap_timeout: 16'(gap), resync_timeout: 24'(resync)};
    resync_cycles = resync == 0 ? 1 : resync;
    gap_cycles    = gap == 0 ? 1 : gap > GAP_TIMEOUT_CAP ? GAP_TIMEOUT_CAP : gap;
  endtask

  // Both lines carry 0 to 4, then B is lost for a moment and comes back rejoining beside A.
  task automatic rejoin_b();
    reset_all();
    line_up = 2'b11;
    run(4);
    for (int i = 0; i < 5; i++) begin
      send(0, cycle + 20 * i, 32'd1, 64'(i));
      send(1, cycle + 20 * i + 3, 32'd1, 64'(i));
    end
    run(140);
    line_up[1] = 1'b0;
    run(4);
    line_up[1] = 1'b1;
    run(2);
    expect_equal("B state after it comes back", line_state[1], 1);
  endtask

  task automatic check_gap_log(input int entry, input logic [31:0] session, input logic [63:0] first,
                               input logic [31:0] count);
    logic [31:0] words [4];
    for (int w = 0; w < 4; w++) begin
      gaplog_rd_addr = 9'(4 * entry + w);
      run(2);
      words[w] = gaplog_rd_data;
    end
    expect_equal("gap log session", words[0], session);
    expect_equal("gap log first missing", {words[1], words[2]}, first);
    expect_equal("gap log count", words[3], count);
  endtask

  // The reference is the later of A's last decision and B's first hand-over, and B's held head
  // must be taken as a gap within RESYNC_TIMEOUT + GAP_TIMEOUT + slack of it. The slack is 3,
  // or 5 for a line that flushes, because a flush just before B turns live costs 2 cycles to
  // load and classify the next head. B must also stay rejoining for RESYNC_TIMEOUT cycles after
  // the hand-over and after every decision of A before B turned live. A decision of A in the
  // two cycles before B turns live comes too late to restart the count, so only decisions
  // before those count there.
  task automatic check_timed_release(input int slack, output int measured, output bit from_decision);
    int reference, quiet_from;
    from_decision = last_decision[0] > rejoin_handover[1];
    reference     = from_decision ? last_decision[0] : rejoin_handover[1];
    measured      = gap_take - reference;
    quiet_from    = rejoin_handover[1];
    foreach (decision_cycles[0][i])
      if (decision_cycles[0][i] < rejoin_live[1] - 2 && decision_cycles[0][i] > quiet_from)
        quiet_from = decision_cycles[0][i];
    if (rejoin_handover[1] < 0) fail("B handed nothing over while rejoining");
    if (rejoin_live[1] < 0)
      fail("B never turned live");
    else if (rejoin_live[1] - quiet_from < resync_cycles)
      fail($sformatf("B live %0d cycles after the count started, RESYNC_TIMEOUT %0d", rejoin_live[1] - quiet_from,
                     resync_cycles));
    if (gap_take < 0)
      fail("held head not taken as a gap");
    else if (measured > resync_cycles + gap_cycles + slack)
      fail($sformatf("held head taken %0d cycles after the reference, bound %0d", measured,
                     resync_cycles + gap_cycles + slack));
  endtask

  // B rejoins holding 10 to 12 while A delivers 5 to 7 and then stays up but silent. B's 10 is
  // handed over offset cycles after A's 7.
  task automatic silent_live_line(input int resync, input int gap, input int offset, input int spacing,
                                  output int measured, output bit from_decision);
    int base, errors_before;
    errors_before = errors;
    set_timeouts(resync, gap);
    rejoin_b();
    base = cycle + 10 + (offset < 0 ? -offset : 0);
    for (int i = 5; i < 8; i++) send(0, base + 20 * (i - 5), 32'd1, 64'(i));
    for (int i = 10; i < 13; i++) send(1, base + 40 + offset + spacing * (i - 10), 32'd1, 64'(i));
    run(base - cycle + 140 + (offset > 0 ? offset : 0) + resync_cycles + gap_cycles);
    check_stream();
    expect_equal("B first hand-over", rejoin_handover[1], base + 40 + offset);
    check_timed_release(3, measured, from_decision);
    expect_equal("messages sent", seen.size(), 11);
    if (sent(1, 7) != 7 || sent(1, 10) != 8) fail("10 is not sent right after 7");
    expect_equal("gaps", counters[0], 1);
    expect_equal("gap messages", counters[1], 2);
    expect_equal("gap log entries", counters[5], 1);
    expect_equal("B taken", line_counters[1][0], 3);
    expect_equal("A state", line_state[0], 2);
    expect_equal("B state", line_state[1], 2);
    check_gap_log(0, 32'd1, 64'd8, 32'd2);
    if (errors != errors_before)
      $display("  in RESYNC_TIMEOUT %0d, GAP_TIMEOUT %0d, B's 10 %0d cycles after A's 7", resync, gap, offset);
  endtask

  // B holds 30 to 35 while A delivers 5 to 29, one every period cycles, so B must wait for
  // A's 29 and turn live on its own 30.
  task automatic live_line_every(input int resync, input int period);
    int base, errors_before, widest;
    errors_before = errors;
    set_timeouts(resync, 20);
    rejoin_b();
    base = cycle + 10;
    for (int i = 5; i < 30; i++) send(0, base + period * (i - 5), 32'd1, 64'(i));
    for (int i = 30; i < 36; i++) send(1, base + 1 + i - 30, 32'd1, 64'(i));
    run(period * 25 + 200);
    check_stream();
    expect_equal("messages sent", seen.size(), 36);
    expect_equal("gaps", counters[0], 0);
    expect_equal("A taken", line_counters[0][0], 30);
    expect_equal("B taken", line_counters[1][0], 6);
    expect_equal("B state", line_state[1], 2);
    if (rejoin_live[1] <= last_decision[0]) fail("B turned live before A's 29 was decided");
    widest = 0;
    for (int i = 1; i < decision_cycles[0].size(); i++) begin
      int from;
      from = decision_cycles[0][i - 1] > rejoin_handover[1] ? decision_cycles[0][i - 1] : rejoin_handover[1];
      if (decision_cycles[0][i] > rejoin_handover[1] && decision_cycles[0][i] - from > widest)
        widest = decision_cycles[0][i] - from;
    end
    $display("  RESYNC_TIMEOUT %0d, A every %0d cycles: at most %0d cycles without a decision of A while B waits, B live %0d cycles after A's 29",
             resync, period, widest, rejoin_live[1] - last_decision[0]);
    if (errors != errors_before) $display("  in RESYNC_TIMEOUT %0d, A every %0d cycles", resync, period);
  endtask

  // B holds 10 to 12 while A takes 5 to 7 and then drops count duplicates below 8, one every
  // period cycles. The drops must end before the resync count runs out, because A is live alone
  // and would resynchronize on the next one. B must wait RESYNC_TIMEOUT after the last drop and
  // its 10 then ends as a gap of two.
  task automatic live_line_drops(input int resync, input int period, input int count);
    int base, errors_before, widest, measured;
    bit from_decision;
    errors_before = errors;
    set_timeouts(resync, 20);
    rejoin_b();
    base = cycle + 10;
    for (int i = 5; i < 8; i++) send(0, base + 20 * (i - 5), 32'd1, 64'(i));
    for (int i = 10; i < 13; i++) send(1, base + 30 + 20 * (i - 10), 32'd1, 64'(i));
    for (int k = 1; k <= count; k++) send(0, base + 40 + period * k, 32'd1, 64'(k % 8));
    run(base - cycle + 40 + period * count + resync_cycles + gap_cycles + 200);
    check_stream();
    check_timed_release(3, measured, from_decision);
    if (!from_decision) fail("B's hand-over came after A's last drop");
    if (rejoin_live[1] <= last_decision[0]) fail("B turned live while A was still dropping");
    expect_equal("resyncs", counters[2], 0);
    expect_equal("A duplicates", line_counters[0][1], count);
    expect_equal("A taken", line_counters[0][0], 8);
    expect_equal("B taken", line_counters[1][0], 3);
    expect_equal("messages sent", seen.size(), 11);
    expect_equal("gaps", counters[0], 1);
    expect_equal("gap messages", counters[1], 2);
    if (sent(1, 7) != 7 || sent(1, 10) != 8) fail("10 is not sent right after 7");

    widest = 0;
    for (int i = 1; i < decision_cycles[0].size(); i++) begin
      int from;
      from = decision_cycles[0][i - 1] > rejoin_handover[1] ? decision_cycles[0][i - 1] : rejoin_handover[1];
      if (decision_cycles[0][i] > rejoin_handover[1] && decision_cycles[0][i] - from > widest)
        widest = decision_cycles[0][i] - from;
    end
    $display("  RESYNC_TIMEOUT %0d, A drops %0d every %0d cycles: at most %0d cycles without a decision of A while B waits, B live %0d and 10 taken %0d cycles after A's last drop, bound %0d",
             resync, count, period, widest, rejoin_live[1] - last_decision[0], measured,
             resync_cycles + gap_cycles + 3);
    if (errors != errors_before) $display("  in RESYNC_TIMEOUT %0d, A drops every %0d cycles", resync, period);
  endtask

  // B rejoins and receives 10 to 89, one every 10 cycles, with space low above 5 held, so it
  // flushes its oldest held message at each arrival. A delivers 5 to 7 from a_start cycles after
  // B's 10, then stays silent. The head that B holds when the timer makes it live ends its hold
  // as a gap from 8, and B's later messages are all taken.
  task automatic flushing_rejoin(input int resync, input int gap, input int a_start,
                                 output int measured, output bit from_decision, output int flush_lead);
    int base, errors_before, first;
    errors_before = errors;
    set_timeouts(resync, gap);
    rejoin_b();
    space_limit = 5;
    base = cycle + 10 + (a_start < 0 ? -a_start : 0);
    for (int i = 5; i < 8; i++) send(0, base + a_start + 20 * (i - 5), 32'd1, 64'(i));
    for (int i = 10; i < 90; i++) send(1, base + 10 * (i - 10), 32'd1, 64'(i));
    run(base - cycle + 1000);
    check_stream();
    space_limit = 1000;
    check_timed_release(5, measured, from_decision);
    flush_lead = rejoin_live[1] - last_flush[1];
    if (sent(1, 7) != 7) fail("7 is not the eighth message sent");
    expect_equal("gaps", counters[0], 1);
    expect_equal("B state", line_state[1], 2);
    if (seen.size() <= 8)
      fail("nothing of B sent");
    else begin
      first = int'(seen[8].seq);
      if (first <= 10) fail($sformatf("B released %0d before it flushed anything", first));
      expect_equal("messages sent", seen.size(), 8 + 90 - first);
      expect_equal("B flushed", line_counters[1][3], first - 10);
      expect_equal("gap messages", counters[1], first - 8);
      check_gap_log(0, 32'd1, 64'd8, 32'(first - 8));
    end
    if (errors != errors_before)
      $display("  in RESYNC_TIMEOUT %0d, GAP_TIMEOUT %0d, A's 5 %0d cycles after B's 10", resync, gap, a_start);
  endtask

  // SCENARIOS
  initial begin
    cfg = '{gap_timeout: 16'd20, resync_timeout: 24'd400};
    space_limit = 1000;
    clear_low_least = 1000;
    line_up = 2'b00;
    gaplog_rd_addr = '0;
    cycle = 0;
    errors = 0;
    scenario_errors = 0;
    passed = 0;
    failed = 0;

    // Both lines at full rate with 24-byte messages, B 7 cycles behind.
    begin
      int worst, base;
      start("full rate, B lags 7 cycles");
      base = cycle;
      for (int i = 0; i < 200; i++) begin
        send(0, base + 20 * i, 32'd1, 64'(1000 + i));
        send(1, base + 20 * i + 7, 32'd1, 64'(1000 + i));
        run(20);
      end
      run(100);
      check_stream();
      expect_equal("messages sent", seen.size(), 200);
      expect_equal("B duplicates", line_counters[1][1], 200);
      expect_equal("gaps", counters[0], 0);
      worst = 0;
      foreach (seen[i]) if (seen[i].sop_cycle - (base + 20 * i) > worst) worst = seen[i].sop_cycle - (base + 20 * i);
      $display("  worst desc_valid to sop %0d cycles", worst);
      if (worst > 12) fail("latency above 12 cycles");
      finish();
    end

    // Back-to-back decisions: A and B alternate consecutive numbers every cycle.
    start("alternating numbers every cycle");
    for (int i = 0; i < 40; i++) send(i % 2, cycle + i / 2, 32'd1, 64'(i));
    run(600);
    check_stream();
    expect_equal("messages sent", seen.size(), 40);
    expect_equal("gaps", counters[0], 0);
    expect_equal("duplicates", line_counters[0][1] + line_counters[1][1], 0);
    finish();

    // Both copies reach the heads in the same cycle.
    start("lines aligned to the cycle");
    for (int i = 0; i < 30; i++) begin
      send(0, cycle + 8 * i, 32'd1, 64'(i));
      send(1, cycle + 8 * i, 32'd1, 64'(i));
    end
    run(400);
    check_stream();
    expect_equal("messages sent", seen.size(), 30);
    expect_equal("duplicates", line_counters[0][1] + line_counters[1][1], 30);
    finish();

    // A loses three messages, B fills them from 15 cycles behind.
    start("gap on A filled by B within the timeout");
    for (int i = 0; i < 20; i++) begin
      if (i < 5 || i > 7) send(0, cycle + 20 * i, 32'd1, 64'(i));
      send(1, cycle + 20 * i + 15, 32'd1, 64'(i));
    end
    run(600);
    check_stream();
    expect_equal("messages sent", seen.size(), 20);
    expect_equal("gaps", counters[0], 0);
    finish();

    // The same loss with B 100 cycles behind is a gap of three.
    start("gap on A with B beyond the timeout");
    for (int i = 0; i < 20; i++) begin
      if (i < 5 || i > 7) send(0, cycle + 20 * i, 32'd1, 64'(i));
      send(1, cycle + 20 * i + 100, 32'd1, 64'(i));
    end
    run(800);
    check_stream();
    expect_equal("messages sent", seen.size(), 17);
    expect_equal("gaps", counters[0], 1);
    expect_equal("gap messages", counters[1], 3);
    expect_equal("gap log entries", counters[5], 1);
    gaplog_rd_addr = 9'd2;
    run(2);
    expect_equal("gap log first missing", gaplog_rd_data, 5);
    gaplog_rd_addr = 9'd3;
    run(2);
    expect_equal("gap log count", gaplog_rd_data, 3);
    finish();

    // Both lines lose 7: both heads are ahead and the gap is declared without waiting.
    begin
      int i8, base;
      start("both lines lose the same message");
      base = cycle;
      for (int i = 0; i < 12; i++)
        if (i != 7) begin
          send(0, base + 20 * i, 32'd1, 64'(i));
          send(1, base + 20 * i + 3, 32'd1, 64'(i));
        end
      run(400);
      check_stream();
      expect_equal("gaps", counters[0], 1);
      i8 = sent(1, 8);
      if (i8 < 0) fail("8 not sent");
      else if (seen[i8].sop_cycle - (base + 20 * 8 + 3) > 14) fail("gap waited for the timer");
      finish();
    end

    // Session rollover with B 12 cycles behind and A losing the last two of session 1.
    start("session rollover, A loses the old session's tail");
    for (int i = 0; i < 10; i++) begin
      if (i != 6 && i != 7) send(0, cycle + 20 * i, i < 8 ? 32'd1 : 32'd2, i < 8 ? 64'(100 + i) : 64'(i - 8));
      send(1, cycle + 20 * i + 12, i < 8 ? 32'd1 : 32'd2, i < 8 ? 64'(100 + i) : 64'(i - 8));
    end
    run(500);
    check_stream();
    expect_equal("messages sent", seen.size(), 10);
    expect_equal("session changes", counters[3], 1);
    expect_equal("gaps", counters[0], 0);
    expect_equal("stale", line_counters[0][2] + line_counters[1][2], 0);
    finish();

    // B is lost, then rejoins 120 cycles ahead of A. Its messages are held until A reaches
    // them, B's first copy is taken after A's 15, and B is live from then on.
    begin
      int i16, i17;
      start("B rejoins ahead of A");
      for (int i = 0; i < 10; i++) begin
        send(0, cycle + 20 * i, 32'd1, 64'(i));
        send(1, cycle + 20 * i + 3, 32'd1, 64'(i));
      end
      run(220);
      line_up[1] = 1'b0;
      run(50);
      expect_equal("B state while lost", line_state[1], 0);
      line_up[1] = 1'b1;
      for (int i = 10; i < 40; i++) begin
        send(0, cycle + 20 * (i - 10), 32'd1, 64'(i));
        if (i >= 16) send(1, cycle + 20 * (i - 16) + 5, 32'd1, 64'(i));
      end
      clear_cycles = 0;
      run(100);
      expect_equal("B state while it leads", line_state[1], 1);
      if (clear_cycles == 0) fail("path never clear while B's held messages wait");
      run(900);
      check_stream();
      expect_equal("messages sent", seen.size(), 40);
      expect_equal("gaps", counters[0], 0);
      expect_equal("B flushed", line_counters[1][3], 0);
      expect_equal("B taken", line_counters[1][0], 24);
      expect_equal("B state", line_state[1], 2);
      finish();
    end

    // The same rejoin with A losing every sixth message: B's copies fill them, so nothing
    // is lost and B turns live at the first one it holds.
    start("B rejoins ahead of a lossy A");
    send(0, cycle, 32'd1, 64'd0);
    run(40);
    line_up[1] = 1'b0;
    run(4);
    line_up[1] = 1'b1;
    run(2);
    for (int i = 1; i < 40; i++) begin
      if (i % 6 != 5) send(0, cycle + 20 * i + 120, 32'd1, 64'(i));
      if (i >= 3) send(1, cycle + 20 * i, 32'd1, 64'(i));
    end
    run(1200);
    check_stream();
    expect_equal("messages sent", seen.size(), 40);
    expect_equal("gaps", counters[0], 0);
    expect_equal("B flushed", line_counters[1][3], 0);
    expect_equal("B state", line_state[1], 2);
    finish();

    // B leads by 12 messages and its space is low above 5: it flushes its oldest held
    // message as new ones arrive and takes nothing while both streams run. Once B's stream
    // ends, A reaches B's last held messages, which are taken. A loses nothing it delivers.
    start("B leads beyond its space and flushes");
    space_limit = 5;
    send(0, cycle, 32'd1, 64'd0);
    run(40);
    line_up[1] = 1'b0;
    run(4);
    line_up[1] = 1'b1;
    run(2);
    for (int i = 1; i < 60; i++) begin
      send(0, cycle + 20 * i + 240, 32'd1, 64'(i));
      if (i >= 2) send(1, cycle + 20 * i, 32'd1, 64'(i));
    end
    run(1000);
    expect_equal("B state while it flushes", line_state[1], 1);
    if (handed(1) > space_limit + 2) fail($sformatf("B holds %0d messages", handed(1)));
    run(600);
    check_stream();
    space_limit = 1000;
    expect_equal("messages sent", seen.size(), 60);
    expect_equal("gaps", counters[0], 0);
    if (line_counters[1][0] > 7) fail($sformatf("B took %0d before A's stream ended", line_counters[1][0]));
    if (line_counters[1][3] < 40) fail($sformatf("B flushed only %0d", line_counters[1][3]));
    expect_equal("B taken, flushed and duplicates", line_counters[1][0] + line_counters[1][3]
                 + line_counters[1][1], 58);
    finish();

    // The messages held on B are released in a burst when A's copy of the one before them
    // is taken. Each first beat follows the one before by that message's copy, 6 cycles.
    begin
      int first, worst;
      start("held messages released back to back");
      send(0, cycle, 32'd1, 64'd0);
      run(40);
      line_up[1] = 1'b0;
      run(4);
      line_up[1] = 1'b1;
      run(2);
      for (int i = 1; i < 30; i++) begin
        send(0, cycle + 20 * i + 400, 32'd1, 64'(i));
        if (i >= 4) send(1, cycle + 20 * i, 32'd1, 64'(i));
      end
      run(1200);
      check_stream();
      expect_equal("messages sent", seen.size(), 30);
      expect_equal("B flushed", line_counters[1][3], 0);
      first = sent(1, 4);
      worst = 0;
      for (int i = first + 1; i < first + 18 && i < seen.size(); i++)
        if (seen[i].sop_cycle - seen[i - 1].sop_cycle > worst) worst = seen[i].sop_cycle - seen[i - 1].sop_cycle;
      $display("  trigger to first held sop %0d cycles, widest step in the release %0d cycles",
               seen[first].sop_cycle - seen[first - 1].sop_cycle, worst);
      if (worst > 6) fail("a held message waited longer than the copy ahead of it");
      finish();
    end

    // A is lost mid-stream with two messages queued: they are still decided, then B
    // (behind) carries on without a gap.
    start("A lost with messages queued");
    for (int i = 0; i < 6; i++) begin
      send(0, cycle + 20 * i, 32'd1, 64'(i));
      send(1, cycle + 20 * i + 40, 32'd1, 64'(i));
    end
    for (int i = 6; i < 12; i++) send(1, cycle + 20 * i + 40, 32'd1, 64'(i));
    run(95);
    line_up[0] = 1'b0;
    run(500);
    check_stream();
    expect_equal("messages sent", seen.size(), 12);
    expect_equal("gaps", counters[0], 0);
    expect_equal("A state", line_state[0], 0);
    expect_equal("B state", line_state[1], 2);
    finish();

    // B down: a jumped number on A is taken as a gap, then A's real messages are all
    // behind until RESYNC_TIMEOUT, when the next one is taken.
    start("jumped number and resynchronization");
    line_up[1] = 1'b0;
    run(4);
    for (int i = 0; i < 40; i++)
      send(0, cycle + 20 * i, 32'd1, i == 5 ? 64'h0000_0100_0000_0005 : 64'(i));
    run(1000);
    check_stream(1);
    expect_equal("gaps", counters[0], 1);
    expect_equal("gap messages (saturated)", counters[1], 32'hFFFF_FFFF);
    expect_equal("resyncs", counters[2], 1);
    if (sent(1, 26) < 0 && sent(1, 27) < 0) fail("stream did not resume after the resync");
    finish();

    // B down: a jumped session number with a valid CRC is a session change, and the
    // real messages after it are stale until RESYNC_TIMEOUT.
    start("jumped session and resynchronization");
    line_up[1] = 1'b0;
    run(4);
    for (int i = 0; i < 40; i++)
      send(0, cycle + 20 * i, i == 5 ? 32'd6 : 32'd1, 64'(i));
    run(1000);
    check_stream(1);
    expect_equal("session changes", counters[3], 1);
    expect_equal("resyncs", counters[2], 1);
    expect_equal("expected session", expected_session, 1);
    if (line_counters[0][2] == 0) fail("no stale drops");
    finish();

    // Both lines lose 10 and A also loses 11. A holds 12 when B's 11 arrives 25 cycles
    // behind, and the lower head 11 is taken at once.
    begin
      int base;
      start("both heads ahead, the lower one is taken");
      base = cycle;
      for (int i = 8; i < 14; i++) begin
        if (i != 10 && i != 11) send(0, base + 20 * (i - 8), 32'd1, 64'(i));
        if (i != 10) send(1, base + 20 * (i - 8) + 25, 32'd1, 64'(i));
      end
      run(300);
      check_stream();
      expect_equal("messages sent", seen.size(), 5);
      expect_equal("gaps", counters[0], 1);
      expect_equal("gap messages", counters[1], 1);
      if (sent(1, 11) < 0) fail("11 not sent");
      else if (seen[sent(1, 11)].sop_cycle - (base + 85) > 14) fail("lower head waited for the timer");
      finish();
    end

    // Misses and empty bitmaps send nothing but still release the buffer.
    start("lookup miss and empty bitmap");
    for (int i = 0; i < 12; i++)
      send(0, cycle + 10 * i, 32'd1, 64'(i), 8'd24, (i % 3 == 1) ? 8'hEE : (i % 3 == 2) ? 8'hEF : 8'h53);
    run(300);
    check_stream();
    expect_equal("messages sent", seen.size(), 4);
    expect_equal("unmatched", counters[4], 4);
    expect_equal("taken", line_counters[0][0], 12);
    finish();

    // Model case: A holds 2 after losing 1 while B, just rejoined and empty, delivers 1
    // shortly before the timer ends. 1 must be taken, not skipped.
    start("model case: expected message on a rejoining line");
    line_up[1] = 1'b0;
    run(4);
    line_up[1] = 1'b1;
    run(2);
    expect_equal("B state", line_state[1], 1);
    send(0, cycle, 32'd1, 64'd0);
    send(0, cycle + 2, 32'd1, 64'd2);
    send(1, cycle + 18, 32'd1, 64'd1);
    send(1, cycle + 22, 32'd1, 64'd2);
    run(200);
    check_stream();
    expect_equal("messages sent", seen.size(), 3);
    expect_equal("gaps", counters[0], 0);
    expect_equal("B state", line_state[1], 2);
    finish();

    // A jump on A is taken as a gap, B then delivers only duplicates, and RESYNC_TIMEOUT
    // passes in silence. An expected message on B and a duplicate on A then arrive in the
    // same cycle. The take restarts the timer, so the duplicate is dropped and no
    // resynchronization is counted.
    begin
      int base;
      start("take and duplicate together after the resync timeout");
      base = cycle;
      for (int i = 0; i < 3; i++) send(0, base + 20 * i, 32'd1, 64'(i));
      send(0, base + 60, 32'd1, 64'd1000);
      for (int i = 3; i < 10; i++) send(1, base + 100 + 20 * i, 32'd1, 64'(i));
      send(1, base + 900, 32'd1, 64'd1001);
      send(0, base + 900, 32'd1, 64'd3);
      run(1100);
      check_stream();
      expect_equal("resyncs", counters[2], 0);
      expect_equal("gaps", counters[0], 1);
      expect_equal("expected sequence", expected_seq, 1002);
      expect_equal("messages sent", seen.size(), 5);
      finish();
    end

    // As above, but A first sends 3, which went back from its 1000 and is dropped, and marks A.
    // B's 1001 and A's 4 then meet in one decision on a line that may resync. The take wins
    // and restarts the count, so 4 is dropped and no resynchronization is counted.
    begin
      int base;
      start("take and went-back duplicate together after the resync timeout");
      base = cycle;
      take_with_resync = 0;
      for (int i = 0; i < 3; i++) send(0, base + 20 * i, 32'd1, 64'(i));
      send(0, base + 60, 32'd1, 64'd1000);
      for (int i = 3; i < 10; i++) send(1, base + 100 + 20 * i, 32'd1, 64'(i));
      send(0, base + 800, 32'd1, 64'd3);
      send(1, base + 900, 32'd1, 64'd1001);
      send(0, base + 900, 32'd1, 64'd4);
      run(1100);
      check_stream();
      if (take_with_resync == 0) fail("the take never met a line that may resync");
      expect_equal("resyncs", counters[2], 0);
      expect_equal("gaps", counters[0], 1);
      expect_equal("expected sequence", expected_seq, 1002);
      expect_equal("messages sent", seen.size(), 5);
      expect_equal("A duplicates", line_counters[0][1], 2);
      expect_equal("B duplicates", line_counters[1][1], 7);
      finish();
    end

    // B carries every message 300 cycles after A, longer than RESYNC_TIMEOUT, with 580
    // quiet cycles between messages. A drops nothing behind, so B's copies stay duplicates.
    start("lagging copies after a silence longer than the resync timeout");
    cfg.resync_timeout = 24'd200;
    for (int i = 0; i < 6; i++) begin
      send(0, cycle + 580 * i, 32'd1, 64'(i));
      send(1, cycle + 580 * i + 300, 32'd1, 64'(i));
    end
    run(3800);
    check_stream();
    cfg.resync_timeout = 24'd400;
    expect_equal("messages sent", seen.size(), 6);
    expect_equal("resyncs", counters[2], 0);
    expect_equal("B duplicates", line_counters[1][1], 6);
    finish();

    // A jumps 1000 ahead of B, which lags by 40 cycles, and goes on from the jumped number. A is
    // lost after 1007, and B's true numbers are behind and never go back. B is live alone, so
    // its 8 and 9 are dropped while the count runs and its 10 resynchronizes.
    begin
      int base;
      start("jump kept on A, then A lost");
      cfg.resync_timeout = 24'd300;
      base = cycle;
      for (int i = 0; i < 20; i++) begin
        if (i < 8) send(0, base + 100 * i, 32'd1, i < 4 ? 64'(i) : 64'(i + 1000));
        send(1, base + 100 * i + 40, 32'd1, 64'(i));
      end
      run(710);
      line_up[0] = 1'b0;
      run(1500);
      check_stream(1);
      check_sent_once();
      cfg.resync_timeout = 24'd400;
      expect_equal("gaps", counters[0], 1);
      expect_equal("gap messages", counters[1], 1000);
      expect_equal("resyncs", counters[2], 1);
      expect_equal("messages sent", seen.size(), 18);
      expect_equal("B taken", line_counters[1][0], 10);
      expect_equal("B duplicates", line_counters[1][1], 10);
      expect_equal("expected sequence", expected_seq, 20);
      if (sent(1, 10) != 8) fail("B's 10 is not the first message after A's 1007");
      expect_equal("A state", line_state[0], 0);
      finish();
    end

    // As above with a jump of 30, but A comes back at once and is rejoining, which leaves B live
    // alone. B resynchronizes at its 10, and A's jumped 44 to 49, held ahead, are taken once B
    // reaches them.
    begin
      int base;
      start("live alone beside a rejoining line");
      cfg.resync_timeout = 24'd300;
      base = cycle;
      for (int i = 0; i < 56; i++) begin
        if (i < 8 || (i >= 14 && i < 20)) send(0, base + 100 * i, 32'd1, i < 4 ? 64'(i) : 64'(i + 30));
        send(1, base + 100 * i + 40, 32'd1, 64'(i));
      end
      run(710);
      line_up[0] = 1'b0;
      run(50);
      line_up[0] = 1'b1;
      run(20);
      expect_equal("A state after it comes back", line_state[0], 1);
      run(5100);
      check_stream(1);
      cfg.resync_timeout = 24'd400;
      expect_equal("gaps", counters[0], 1);
      expect_equal("gap messages", counters[1], 30);
      expect_equal("resyncs", counters[2], 1);
      expect_equal("messages sent", seen.size(), 54);
      expect_equal("A taken", line_counters[0][0], 14);
      expect_equal("B taken", line_counters[1][0], 40);
      expect_equal("B duplicates", line_counters[1][1], 16);
      expect_equal("A flushed", line_counters[0][3], 0);
      expect_equal("expected sequence", expected_seq, 56);
      if (sent(1, 10) != 8) fail("B's 10 is not the first message after A's 37");
      expect_equal("A state", line_state[0], 2);
      finish();
    end

    // Packets of four, 20 cycles apart, every 600 cycles, with B leading A by 300 cycles, more
    // than RESYNC_TIMEOUT. A is lost after 1019, the feed restarts at 1, and B, alone,
    // resynchronizes at its first restarted message. A comes back behind B with 9: below 1019, but
    // A forgot that head while it was down, so its copies stay duplicates.
    begin
      int base;
      start("rejoin behind after a restart");
      cfg.resync_timeout = 24'd200;
      base = cycle;
      for (int p = 0; p < 10; p++)
        for (int j = 0; j < 4; j++) begin
          logic [63:0] number;
          number = p < 5 ? 64'(1000 + 4 * p + j) : 64'(1 + 4 * (p - 5) + j);
          send(1, base + 600 * p + 20 * j, 32'd1, number);
          if (p < 5 || p >= 7) send(0, base + 600 * p + 20 * j + 300, 32'd1, number);
        end
      run(2800);
      line_up[0] = 1'b0;
      run(1200);
      expect_equal("A state while lost", line_state[0], 0);
      line_up[0] = 1'b1;
      run(1800);
      check_stream(1);
      check_sent_once();
      cfg.resync_timeout = 24'd400;
      expect_equal("resyncs", counters[2], 1);
      expect_equal("gaps", counters[0], 0);
      expect_equal("messages sent", seen.size(), 40);
      expect_equal("B taken", line_counters[1][0], 40);
      expect_equal("A duplicates", line_counters[0][1], 32);
      if (sent(1, 1) != 20) fail("restart not resynchronized at 1");
      expect_equal("A state", line_state[0], 2);
      finish();
    end

    // The expected number goes past 2^64 - 1 without wrapping: B's late copies of the last
    // numbers are duplicates, and session 2 is a session change from 2^64.
    start("expected number past 2^64 - 1");
    for (int i = 0; i < 4; i++) begin
      send(0, cycle + 20 * i, 32'd1, 64'hFFFF_FFFF_FFFF_FFFC + 64'(i));
      send(1, cycle + 20 * i + 50, 32'd1, 64'hFFFF_FFFF_FFFF_FFFC + 64'(i));
    end
    run(200);
    expect_equal("expected bit 64", expected_top, 1);
    expect_equal("expected sequence [63:0]", expected_seq, 0);
    for (int i = 0; i < 2; i++) begin
      send(0, cycle + 20 * i, 32'd2, 64'(i));
      send(1, cycle + 20 * i + 50, 32'd2, 64'(i));
    end
    run(200);
    check_stream();
    expect_equal("messages sent", seen.size(), 6);
    expect_equal("gaps", counters[0], 0);
    expect_equal("session changes", counters[3], 1);
    expect_equal("B duplicates", line_counters[1][1], 6);
    expect_equal("expected bit 64", expected_top, 0);
    expect_equal("expected sequence", expected_seq, 2);
    finish();

    // Mixed lengths back to back from both lines, with the copy queue filling up.
    start("128-byte messages back to back");
    for (int i = 0; i < 30; i++) begin
      send(0, cycle, 32'd1, 64'(i), 8'(24 + (i * 13) % 105));
      send(1, cycle + 1, 32'd1, 64'(i), 8'(24 + (i * 13) % 105));
      if (i >= 8) run(30);
    end
    run(500);
    check_stream();
    expect_equal("messages sent", seen.size(), 30);
    finish();

    // A stays up but silent while B rejoins ahead. The rejoin timer makes B live and its held 10
    // ends as a gap of two. B's 10 is handed over at offsets around A's 7, from long after it
    // (counted from the hand-over) to the largest lead that RESYNC_TIMEOUT allows (counted from
    // A's last decision). 0 acts as 1.
    $display("rejoin timer releases the held head of a silent live line");
    begin
      int resync_values [4] = '{0, 1, 40, 300};
      int gap_values [2]    = '{1, 20};
      foreach (resync_values[r])
        foreach (gap_values[g]) begin
          int offsets [10];
          int least [2], most [2];
          least = '{1000000, 1000000};
          most  = '{-1000000, -1000000};
          set_timeouts(resync_values[r], gap_values[g]);
          offsets = '{5 * resync_cycles + 100, 7, 3, 2, 1, 0, -1, -2, -3, 1 - resync_cycles};
          foreach (offsets[k])
            if (offsets[k] >= 1 - resync_cycles && (k < 9 || offsets[k] < -3)) begin
              int measured;
              bit from_decision;
              silent_live_line(resync_values[r], gap_values[g], offsets[k], 20, measured, from_decision);
              if (measured < least[from_decision]) least[from_decision] = measured;
              if (measured > most[from_decision]) most[from_decision] = measured;
            end
          $display("  RESYNC_TIMEOUT %0d, GAP_TIMEOUT %0d: take %s cycles after B's hand-over, %s after A's last decision, bound %0d",
                   resync_values[r], gap_values[g], span(least[0], most[0]), span(least[1], most[1]),
                   resync_cycles + gap_cycles + 3);
        end
    end
    set_timeouts(400, 20);
    finish();

    // A falls silent long before B's first message. The count starts at B's hand-over, so B
    // still waits RESYNC_TIMEOUT cycles from it.
    $display("rejoin timer counts from the first hand-over");
    begin
      int measured;
      bit from_decision;
      silent_live_line(300, 20, 4000, 20, measured, from_decision);
      if (from_decision) fail("A decided after B's hand-over");
      $display("  RESYNC_TIMEOUT 300, A silent 4000 cycles: B live %0d cycles and 10 taken %0d cycles after B's hand-over",
               rejoin_live[1] - rejoin_handover[1], measured);
      silent_live_line(40, 20, 2000, 20, measured, from_decision);
      if (from_decision) fail("A decided after B's hand-over");
      $display("  RESYNC_TIMEOUT 40, A silent 2000 cycles: B live %0d cycles and 10 taken %0d cycles after B's hand-over",
               rejoin_live[1] - rejoin_handover[1], measured);
    end
    set_timeouts(400, 20);
    finish();

    // A decides one message every RESYNC_TIMEOUT - 1 or RESYNC_TIMEOUT cycles while B holds 30 to
    // 35, so A is never quiet for RESYNC_TIMEOUT cycles. Every decision restarts the count, so the
    // timer never fires and nothing of A is skipped.
    $display("rejoin timer restarts on every decision of the live line");
    live_line_every(40, 39);
    live_line_every(40, 40);
    live_line_every(300, 299);
    live_line_every(300, 300);
    set_timeouts(400, 20);
    finish();

    // Drops of the live line restart the timer as takes do.
    $display("rejoin timer restarts on drops of the live line");
    live_line_drops(300, 20, 13);
    live_line_drops(300, 90, 3);
    live_line_drops(300, 250, 1);
    live_line_drops(40, 6, 3);
    set_timeouts(400, 20);
    finish();

    // A stalls after 7 while B holds 10 to 12, and the timer releases 10 as a gap of two. B's 13
    // to 15 follow, and the feed is then quiet for longer than RESYNC_TIMEOUT. A's mark from its
    // time alone ends with the live hold of the release, so its backlog 8 to 15 is all dropped
    // and nothing resynchronizes. Both lines then carry 16 to 19 as usual.
    $display("backlog of a stalled live line after a release by the rejoin timer");
    begin
      int base, measured;
      bit from_decision;
      set_timeouts(300, 20);
      rejoin_b();
      base = cycle + 10;
      for (int i = 5; i < 8; i++) send(0, base + 20 * (i - 5), 32'd1, 64'(i));
      for (int i = 10; i < 13; i++) send(1, base + 60 + 20 * (i - 10), 32'd1, 64'(i));
      for (int i = 13; i < 16; i++) send(1, base + 500 + 20 * (i - 13), 32'd1, 64'(i));
      for (int i = 8; i < 16; i++) send(0, base + 1000 + 20 * (i - 8), 32'd1, 64'(i));
      for (int i = 16; i < 20; i++) begin
        send(0, base + 1300 + 20 * (i - 16), 32'd1, 64'(i));
        send(1, base + 1305 + 20 * (i - 16), 32'd1, 64'(i));
      end

      run(base - cycle + 150);
      expect_equal("B state while it holds 10", line_state[1], 1);
      if (!dut.went_back[0]) fail("A carries no mark while B rejoins");

      run(base - cycle + 990);
      check_timed_release(3, measured, from_decision);
      expect_equal("B taken before the backlog", line_counters[1][0], 6);
      if (!dut.resync_expired) fail("resync count still running when A's backlog arrives");
      if (from_decision) fail("A decided after B's hand-over");
      $display("  10 taken %0d cycles after B's hand-over, bound %0d, resync count %0d when A's backlog arrives",
               measured, resync_cycles + gap_cycles + 3, dut.resync_count);

      run(600);
      check_stream();
      check_sent_once();
      expect_equal("resyncs", counters[2], 0);
      expect_equal("A duplicates", line_counters[0][1], 8);
      expect_equal("A taken", line_counters[0][0], 12);
      expect_equal("B taken", line_counters[1][0], 6);
      expect_equal("B duplicates", line_counters[1][1], 9);
      expect_equal("gaps", counters[0], 1);
      expect_equal("gap messages", counters[1], 2);
      expect_equal("messages sent", seen.size(), 18);
      expect_equal("expected sequence", expected_seq, 20);
      check_gap_log(0, 32'd1, 64'd8, 32'd2);
      for (int i = 8; i < 10; i++)
        if (sent(1, i) >= 0) fail($sformatf("%0d of the declared gap sent", i));
    end
    set_timeouts(400, 20);
    finish();

    // B flushes for space while it waits. Flushes do not restart the count, so the timer still
    // releases B, and the gap takes in the flushed messages. RESYNC_TIMEOUT is swept over a
    // flush period against the hand-over, and A's last decision over one against the timer.
    // The runs beyond + 3 are listed with the cycles from B's last flush to its live state.
    $display("rejoin timer runs through flushes");
    begin
      int gap_values [2] = '{1, 20};
      foreach (gap_values[g]) begin
        int least [2], most [2];
        int beyond, lead_least, lead_most;
        least      = '{1000000, 1000000};
        most       = '{-1000000, -1000000};
        beyond     = 0;
        lead_least = 1000000;
        lead_most  = -1000000;
        for (int step = 0; step < 10; step++)
          for (int sweep = 0; sweep < 2; sweep++) begin
            int measured, flush_lead;
            bit from_decision;
            if (sweep == 0)
              flushing_rejoin(300 + step, gap_values[g], -100, measured, from_decision, flush_lead);
            else
              flushing_rejoin(300, gap_values[g], 200 + step, measured, from_decision, flush_lead);
            if (measured - resync_cycles < least[from_decision]) least[from_decision] = measured - resync_cycles;
            if (measured - resync_cycles > most[from_decision]) most[from_decision] = measured - resync_cycles;
            if (measured > resync_cycles + gap_cycles + 3) begin
              beyond++;
              if (flush_lead < lead_least) lead_least = flush_lead;
              if (flush_lead > lead_most) lead_most = flush_lead;
            end
          end
        $display("  GAP_TIMEOUT %0d: take RESYNC_TIMEOUT + %s cycles after B's hand-over, + %s after A's last decision, bound + %0d",
                 gap_values[g], span(least[0], most[0]), span(least[1], most[1]), gap_cycles + 5);
        $display("  GAP_TIMEOUT %0d: %0d of 20 runs beyond + %0d, B's last flush %s cycles before it turned live",
                 gap_values[g], beyond, gap_cycles + 3, span(lead_least, lead_most));
      end
    end
    set_timeouts(400, 20);
    finish();

    // With GAP_TIMEOUT 1 the held run leaves soonest after B turns live. The path must be
    // seen clear while B waits, and low for 10 cycles before each released first beat.
    $display("path clear ahead of messages released by the rejoin timer");
    begin
      int measured;
      bit from_decision;
      silent_live_line(40, 1, 300, 1, measured, from_decision);
      if (held_clear_cycles == 0) fail("path never clear while B's held messages wait");
      for (int i = 10; i < 13; i++)
        if (sent(1, i) >= 0) begin
          $display("  %0d: path_clear low %0d cycles before its first beat", i, seen[sent(1, i)].clear_low);
          if (seen[sent(1, i)].clear_low < 10) fail($sformatf("%0d released after %0d cycles of path_clear low", i,
                                                              seen[sent(1, i)].clear_low));
        end
    end
    set_timeouts(400, 20);
    finish();

    $display("path_clear low before a first beat: at least %0d cycles", clear_low_least);
    $display("lookup requests in consecutive cycles: %0d, longest run %0d cycles", requests_back_to_back,
             request_run_longest);
    $display("lookup request types checked: %0d, selected vectors checked: %0d, %0d of them empty",
             requests_checked, selected_checked, selected_empty);
    if (requests_checked == 0 || selected_checked == 0 || selected_empty == 0) begin
      $display("  ERROR the type and selected checks saw too little");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "arbiter unit test failed");
    $finish;
  end

endmodule
