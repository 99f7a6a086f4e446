// A/B line arbiter, gap detector and message copy onto the broadcast bus.
module mdf_arbiter
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  arb_cfg_t              cfg,
  input  logic [1:0]            line_up,

  // parsers
  input  logic [1:0]            desc_valid,
  input  msg_desc_t [1:0]       desc,
  output logic [1:0]            desc_pop,
  output logic [1:0][8:0]       buf_rd_addr,
  input  logic [1:0][31:0]      buf_rd_data,
  output logic [1:0][9:0]       buf_free_ptr,
  input  logic [1:0]            space_low,          // registered in the parser, see HOLD TIMERS

  // lookup, fixed latency LOOKUP_LATENCY
  output logic                  lk_req_valid,
  output logic [63:0]           lk_req_symbol,
  output logic [7:0]            lk_req_type,
  input  logic                  lk_rsp_valid,
  input  logic                  lk_rsp_hit,
  input  logic [7:0]            lk_rsp_bitmap,
  input  logic [1:0][7:0]       lk_rsp_selected,
  input  logic [12:0]           lk_rsp_instr,
  input  logic                  lk_rsp_table_error,
  input  logic [1:0]            lk_rsp_type_bad,

  output bcast_t                bcast,
  output logic [7:0]            path_clear,         // registered with bcast, see PATH CLEAR

  // gap log, 512 words, data two cycles after the address
  input  logic [8:0]            gaplog_rd_addr,
  output logic [31:0]           gaplog_rd_data,

  output logic [31:0]           expected_session,
  output logic [63:0]           expected_seq,
  output logic                  expected_top,       // bit 64, set after number 2^64 - 1
  output logic [1:0][1:0]       line_state,         // 0 down, 1 rejoining, 2 live

  output logic [1:0][3:0][31:0] line_counters,      // TAKEN, DUPLICATES, STALE, FLUSHED
  // GAPS, GAP_MESSAGES, RESYNCS, SESSION_CHANGES, UNMATCHED, GAP_LOG_COUNT, TABLE_ERRORS,
  // TYPE_ERRORS
  output logic [7:0][31:0]      counters,
  output logic                  event_gap,
  output logic                  event_resync,
  output logic                  event_session
);

  // the instrument number goes from the lookup to the statistics unit directly
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{lk_rsp_instr};
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [1:0] DOWN      = 2'd0;
  localparam logic [1:0] REJOINING = 2'd1;
  localparam logic [1:0] LIVE      = 2'd2;

  // SETTINGS
  logic [4:0] gap_limit;

  always_ff @(posedge clk)
    gap_limit <= (cfg.gap_timeout > 16'(GAP_TIMEOUT_CAP)) ? 5'(GAP_TIMEOUT_CAP) : cfg.gap_timeout[4:0];

  // HEADS OF THE PARSER QUEUES
  logic [1:0]       in_valid, in_free, head_load;
  msg_desc_t [1:0]  in_desc;                        // descriptor input stage
  logic [1:0]       head_valid;
  logic [1:0]       head_empty;                     // inverted copy for the compare selects
  logic [1:0][31:0] head_session;
  logic [1:0][63:0] head_seq;
  logic [1:0][63:0] head_next;                      // head_seq + 1
  logic [1:0]       head_top;                       // carry of head_next, head_seq is 2^64 - 1
  logic [1:0][63:0] head_symbol;
  logic [1:0][7:0]  head_type;
  logic [1:0][7:0]  head_length;
  logic [1:0][15:0] head_csum;
  logic [1:0][8:0]  head_addr;
  logic [1:0][8:0]  head_end;                       // first word after the message
  logic [1:0][4:0]  head_last_word;

  // CLASS OF EACH HEAD
  // Registered one cycle after the head, against the expected number of the next cycle.
  // A class bit is clear while its head is empty or just loaded.
  logic [1:0] cls_take;                             // expected
  logic [1:0] cls_behind, cls_stale;                // stale is behind in an older session
  logic [1:0] cls_ahead, cls_session;               // session is ahead in a newer session
  logic       a_low;                                // head A at or below head B

  logic       expected_valid;

  // TIMERS
  logic [1:0][4:0]  gap_timer;
  logic [23:0]      resync_count;
  logic             resync_expired, resync_held;
  logic [1:0]       decided;                        // pop, registered
  logic [1:0]       went_back;                      // a head below the line's previous one since the last clear
  logic [1:0]       flush_low;                      // space_low, registered here

  // COPY ENGINE AND GAP LOG STATUS
  logic       room, room_next;
  logic       release_valid, release_line, unmatched, table_error, type_error;
  logic [8:0] release_end;
  logic [2:0] log_step;
  logic       log_busy;
  logic       count_line;                           // line of the last decision
  logic       count_take, count_dup, count_stale, count_flush;

  // DECISION
  logic [1:0] live, rejoining, down;                // one-hot line state
  logic [1:0] hold_free;                            // other line down or own gap timer out
  logic       hold_room;                            // copy room and gap log idle
  logic [1:0] ahead, settled, ends, flush, resync_now;
  logic [1:0] take_ok, resync_ok, drop_ok;
  logic [1:0] pop;
  logic       update, is_gap, is_resync, is_session, is_dup, is_stale, is_flush;
  logic       any_take, any_resync, any_drop, any_end, both_quiet, hold_end, low_zero;
  logic       x;                                    // line decided this cycle
  logic       x_update;                             // the same line, valid with update only

  // The pops are written out per line from registered terms instead of decoding x,
  // which takes a LUT level off the head_valid enables.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      live[l]       = line_state[l][1];
      rejoining[l]  = line_state[l][0];
      ahead[l]      = cls_ahead[l];
      settled[l]    = ahead[l] || (!head_valid[l] && !in_valid[l]);
      resync_now[l] = live[l] && resync_expired && went_back[l];
      take_ok[l]    = cls_take[l] && room;
      resync_ok[l]  = cls_behind[l] && resync_now[l] && room;
      drop_ok[l]    = cls_behind[l] && !resync_now[l];
      flush[l]      = rejoining[l] && ahead[l] && flush_low[l];
      ends[l]       = live[l] && ahead[l] && (ahead[1-l] || hold_free[l]);
    end

    // Classes exclude each other, and settled heads are all ahead or empty, so the
    // branches below are written flat rather than as one priority chain. The pops also
    // rely on an empty head having no class bit set.
    any_take   = take_ok[0] || take_ok[1];
    any_resync = !any_take && (resync_ok[0] || resync_ok[1]);
    any_drop   = !any_take && !(resync_ok[0] || resync_ok[1]) && (drop_ok[0] || drop_ok[1]);
    any_end    = ends[0] || ends[1];
    both_quiet = settled[0] && settled[1];
    hold_end   = both_quiet && any_end && hold_room;
    is_flush   = both_quiet && !any_end && (flush[0] || flush[1]);
    low_zero   = ahead[0] && (!ahead[1] || a_low);  // a hold ends on line A

    pop[0] = take_ok[0]
          || (!take_ok[1] && (resync_ok[0] || (!resync_ok[1] && drop_ok[0])))
          || (hold_end && low_zero)
          || (is_flush && flush[0]);
    pop[1] = (!take_ok[0] && (take_ok[1] || (!resync_ok[0] && (resync_ok[1]
                                                          || (!drop_ok[0] && drop_ok[1])))))
          || (hold_end && !low_zero)
          || (is_flush && !flush[0]);

    if (any_take)
      x = !take_ok[0];
    else if (resync_ok[0] || resync_ok[1])
      x = !resync_ok[0];
    else if (drop_ok[0] || drop_ok[1])
      x = !drop_ok[0];
    else if (any_end)
      x = !low_zero;
    else
      x = !flush[0];

    // A shorter copy of x for the wide loads of an update, which never needs the drop
    // or flush branches.
    if (any_take)
      x_update = !take_ok[0];
    else if (resync_ok[0] || resync_ok[1])
      x_update = !resync_ok[0];
    else
      x_update = !low_zero;

    update     = any_take || any_resync || hold_end;
    is_resync  = any_resync;
    is_dup     = any_drop && !cls_stale[x];
    is_stale   = any_drop && cls_stale[x];
    is_session = hold_end && cls_session[x];
    is_gap     = hold_end && !cls_session[x];
  end

  // DESCRIPTOR INPUT
  // desc_pop is registered, so the parser still shows a loaded descriptor in the cycle
  // after its load and the stage must not take it twice.
  always_comb
    for (int l = 0; l < 2; l++) begin
      head_load[l] = in_valid[l] && !head_valid[l];
      in_free[l]   = !in_valid[l] || head_load[l];
    end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        in_valid[l] <= 1'b0;
        desc_pop[l] <= 1'b0;
      end else begin
        desc_pop[l] <= in_free[l] && desc_valid[l] && !desc_pop[l];
        if (in_free[l])
          in_valid[l] <= desc_valid[l] && !desc_pop[l];
      end

      if (in_free[l])
        in_desc[l] <= desc[l];
    end
  end

  // HEAD LOAD
  // A head loads only into an empty register, which keeps the load enables off the
  // decision. A line then decides at most every third cycle, well above its rate.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst)
        head_valid[l] <= 1'b0;
      else if (head_load[l])
        head_valid[l] <= 1'b1;
      else if (pop[l])
        head_valid[l] <= 1'b0;

      if (rst)
        head_empty[l] <= 1'b1;
      else if (head_load[l])
        head_empty[l] <= 1'b0;
      else if (pop[l])
        head_empty[l] <= 1'b1;

      // an empty head follows the input stage, so the early compares select on head_empty
      if (!head_valid[l]) begin
        head_session[l]   <= in_desc[l].session;
        head_seq[l]       <= in_desc[l].seq;
        {head_top[l], head_next[l]} <= {1'b0, in_desc[l].seq} + 65'd1;
        head_symbol[l]    <= in_desc[l].symbol;
        head_type[l]      <= in_desc[l].msg_type;
        head_length[l]    <= in_desc[l].length;
        head_csum[l]      <= in_desc[l].csum;
        head_addr[l]      <= in_desc[l].addr;
        head_end[l]       <= in_desc[l].addr + 9'(in_desc[l].length[7:2]) + 9'(in_desc[l].length[1:0] != 2'd0);
        head_last_word[l] <= 5'((in_desc[l].length - 8'd1) >> 2);
      end
    end
  end

  // COMPARE WITH FORWARDING
  // Both heads are compared with the expected number and with the other head plus one.
  // When this cycle takes the other head as expected, the second result is the one that
  // holds next cycle, so takes can follow each other without a bubble. A hold end or a
  // resync instead clears the other class for a cycle, which keeps the slow end of the
  // decision off the class registers.
  //
  // The compares are made a cycle early on the value each head will hold, and registered.
  // After a decision the expected number is the taken head plus one, which is the other
  // compare. That result is stale only when the other head has just loaded, and a head
  // just loaded is never taken or forwarded in the next cycle.
  //
  // The 64-bit sequence compares are registered as two 32-bit halves to halve the carry
  // chains, and the halves are joined after the register. An inverted copy of head_valid
  // drives the selects in front of them, to keep head_valid's own fanout off this path.
  // The high half compares 33 bits, so an expected number of 2^64 (expected_top, or
  // head_top of the other head) puts every head of the session below it without a term
  // after the register.
  //
  // Every equality is taken as neither below nor above, from two carry chains. A LUT tree
  // for 32 bits behind the select is four levels at best, and synthesis stretches it
  // further in the full design, where the chains keep a single LUT level in front of them.
  // The above compare carries one extra bit, so that alumacc cannot fold it into the below
  // compare of the same operands and derive the equality from a LUT tree again.
  logic [1:0]       update_late;
  logic [1:0][31:0] next_session;
  logic [1:0][63:0] next_seq;
  logic [1:0]       early_ses_eq, early_ses_lt, other_ses_eq, other_ses_lt;
  logic [1:0][1:0]  early_half_eq, early_half_lt;   // [line][high half]
  logic [1:0][1:0]  other_half_eq, other_half_lt;
  logic [1:0]       early_ses_below, early_ses_above, other_ses_below, other_ses_above;
  logic [1:0][1:0]  early_half_below, early_half_above, other_half_below, other_half_above;
  logic [1:0]       early_seq_eq, early_seq_lt, other_seq_eq, other_seq_lt;
  logic [1:0]       ses_eq, ses_lt, seq_eq, seq_lt;
  logic             low_ses_lt, low_ses_eq, low_high_lt, low_high_eq, low_low_le;

  always_comb
    for (int l = 0; l < 2; l++) begin
      next_session[l] = head_empty[l] ? in_desc[l].session : head_session[l];
      next_seq[l]     = head_empty[l] ? in_desc[l].seq     : head_seq[l];
    end

  always_comb
    for (int l = 0; l < 2; l++) begin
      early_ses_below[l] = next_session[l] < expected_session;
      early_ses_above[l] = {expected_session, 1'b1} < {next_session[l], 1'b0};
      other_ses_below[l] = next_session[l] < head_session[1-l];
      other_ses_above[l] = {head_session[1-l], 1'b1} < {next_session[l], 1'b0};

      early_half_below[l][0] = next_seq[l][31:0] < expected_seq[31:0];
      early_half_above[l][0] = {expected_seq[31:0], 1'b1} < {next_seq[l][31:0], 1'b0};
      other_half_below[l][0] = next_seq[l][31:0] < head_next[1-l][31:0];
      other_half_above[l][0] = {head_next[1-l][31:0], 1'b1} < {next_seq[l][31:0], 1'b0};

      early_half_below[l][1] = {1'b0, next_seq[l][63:32]} < {expected_top, expected_seq[63:32]};
      early_half_above[l][1] = {expected_top, expected_seq[63:32], 1'b1} < {1'b0, next_seq[l][63:32], 1'b0};
      other_half_below[l][1] = {1'b0, next_seq[l][63:32]} < {head_top[1-l], head_next[1-l][63:32]};
      other_half_above[l][1] = {head_top[1-l], head_next[1-l][63:32], 1'b1} < {1'b0, next_seq[l][63:32], 1'b0};
    end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      early_ses_eq[l]  <= !early_ses_below[l] && !early_ses_above[l];
      early_ses_lt[l]  <= early_ses_below[l];
      other_ses_eq[l]  <= !other_ses_below[l] && !other_ses_above[l];
      other_ses_lt[l]  <= other_ses_below[l];
      early_half_eq[l] <= ~early_half_below[l] & ~early_half_above[l];
      early_half_lt[l] <= early_half_below[l];
      other_half_eq[l] <= ~other_half_below[l] & ~other_half_above[l];
      other_half_lt[l] <= other_half_below[l];
    end
    update_late <= {2{!rst && update}};
  end

  always_comb
    for (int l = 0; l < 2; l++) begin
      early_seq_eq[l] = early_half_eq[l][1] && early_half_eq[l][0];
      early_seq_lt[l] = early_half_lt[l][1] || (early_half_eq[l][1] && early_half_lt[l][0]);
      other_seq_eq[l] = other_half_eq[l][1] && other_half_eq[l][0];
      other_seq_lt[l] = other_half_lt[l][1] || (other_half_eq[l][1] && other_half_lt[l][0]);

      ses_eq[l] = update_late[l] ? other_ses_eq[l] : early_ses_eq[l];
      ses_lt[l] = update_late[l] ? other_ses_lt[l] : early_ses_lt[l];
      seq_eq[l] = update_late[l] ? other_seq_eq[l] : early_seq_eq[l];
      seq_lt[l] = update_late[l] ? other_seq_lt[l] : early_seq_lt[l];
    end

  // HEAD ORDER
  // a_low is needed also for a head just loaded, so the two heads are compared a cycle early
  // on the values they will hold, and the halves are joined in the next cycle.
  logic order_ses_below, order_ses_above, order_high_below, order_high_above, order_low_above;

  always_comb begin
    order_ses_below  = next_session[0] < next_session[1];
    order_ses_above  = {next_session[1], 1'b1} < {next_session[0], 1'b0};
    order_high_below = next_seq[0][63:32] < next_seq[1][63:32];
    order_high_above = {next_seq[1][63:32], 1'b1} < {next_seq[0][63:32], 1'b0};
    order_low_above  = {next_seq[1][31:0], 1'b1} < {next_seq[0][31:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    low_ses_lt  <= order_ses_below;
    low_ses_eq  <= !order_ses_below && !order_ses_above;
    low_high_lt <= order_high_below;
    low_high_eq <= !order_high_below && !order_high_above;
    low_low_le  <= !order_low_above;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic fast, forward, known, valid, s_eq, s_lt, q_eq, q_lt;
      fast    = take_ok[0] || take_ok[1];
      forward = take_ok[0] ? l == 1 : take_ok[1] && l == 0;
      known   = expected_valid || fast;
      s_eq    = forward ? other_ses_eq[l] : ses_eq[l];
      s_lt    = forward ? other_ses_lt[l] : ses_lt[l];
      q_eq    = forward ? other_seq_eq[l] : seq_eq[l];
      q_lt    = forward ? other_seq_lt[l] : seq_lt[l];

      valid   = !rst && head_valid[l] && !pop[l] && !(update && !fast);

      cls_take[l]    <= valid && (!known || (s_eq && q_eq));
      cls_behind[l]  <= valid && known && (s_lt || (s_eq && q_lt));
      cls_stale[l]   <= known && s_lt;
      cls_ahead[l]   <= valid && known && ((!s_lt && !s_eq) || (s_eq && !q_eq && !q_lt));
      cls_session[l] <= known && !s_lt && !s_eq;
    end
    a_low <= low_ses_lt || (low_ses_eq && (low_high_lt || (low_high_eq && low_low_le)));
  end

  // EXPECTED NUMBER
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_valid   <= 1'b0;
      expected_session <= '0;
      expected_seq     <= '0;
      expected_top     <= 1'b0;
    end else if (update) begin
      expected_valid   <= 1'b1;
      expected_session <= head_session[x_update];
      expected_seq     <= head_next[x_update];
      expected_top     <= head_top[x_update];
    end
  end

  // LINE STATES
  // A lost line keeps its state until the messages it handed over are decided. The down
  // flag is a separate register, set under exactly the condition that sets DOWN.
  logic [1:0] down_next;
  logic       rejoin_due;

  always_comb
    for (int l = 0; l < 2; l++)
      down_next[l] = rst || (!line_up[l] && !head_valid[l] && !in_valid[l] && !desc_valid[l]);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      down[l] <= down_next[l];
      if (down_next[l])
        line_state[l] <= DOWN;
      else if (down[l])
        line_state[l] <= live[1-l] ? REJOINING : LIVE;
      else if (rejoining[l] && (down[1-l] || rejoin_due || (pop[l] && !is_flush)))
        line_state[l] <= LIVE;
    end
  end

  // HOLD TIMERS
  // The resync counter restarts on any take or live hold, so it only runs out while
  // the live lines deliver nothing but messages behind the expected number. The count
  // restarts a cycle late, off the decision path, and the expiry flag is held clear
  // for both cycles and for the cycle after a decision, so the decision does not reach
  // the flag register.
  //
  // A resync also needs a line whose own numbers went back, a head below the head before it
  // on the same line, since the clear. Numbers only increase on a line, so a lagging copy
  // never arms it, whatever the lag, and a jump that passed the header CRC does once the
  // true numbers follow it. The previous head is taken a cycle after its decision, while
  // the head register still holds it, and the compare is registered once more. A new head
  // that went back wins over a clear in the same cycle, because it came after the clear's
  // decision.
  //
  // A line that is live alone keeps its mark, so that it resynchronizes on its own behind
  // messages after a jump or restart that only the other line carried before it was lost.
  // A line forgets its previous head while it is down, so that a rejoin behind the other
  // line after a restart does not count as going back.
  logic       resync_clear, resync_hold_clear, resync_clear_late, resync_reach, resync_armed;
  logic [1:0]       previous_valid, head_compared, below_previous;
  logic [1:0][31:0] previous_session;
  logic [1:0][63:0] previous_seq;

  assign resync_hold_clear = (live[0] && ahead[0]) || (live[1] && ahead[1]);
  assign resync_clear      = update || resync_hold_clear;
  assign resync_expired    = !update_late[0] && resync_held;
  assign resync_reach      = resync_count == '1 || resync_count + 24'd1 >= cfg.resync_timeout;
  assign resync_armed      = !resync_hold_clear && !resync_clear_late;

  // The 64-bit order is taken from three 32-bit compares side by side, so that no carry
  // chain runs the full width.
  logic [1:0] high_below, high_above, low_below, seq_below;

  always_comb
    for (int l = 0; l < 2; l++) begin
      high_below[l] = head_seq[l][63:32] < previous_seq[l][63:32];
      high_above[l] = head_seq[l][63:32] > previous_seq[l][63:32];
      low_below[l]  = head_seq[l][31:0] < previous_seq[l][31:0];
      seq_below[l]  = high_below[l] || (!high_above[l] && low_below[l]);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (!rst && previous_valid[l] && seq_below[l] != (head_seq[l] < previous_seq[l]))
        $error("split order of line %0d differs from the 64-bit compare", l);
`endif

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        previous_valid[l] <= 1'b0;
        head_compared[l]  <= 1'b0;
        below_previous[l] <= 1'b0;
        went_back[l]      <= 1'b0;
      end else begin
        if (line_state[l] == DOWN) begin
          previous_valid[l]   <= 1'b0;
        end else if (decided[l]) begin
          previous_valid[l]   <= 1'b1;
          previous_session[l] <= head_session[l];
          previous_seq[l]     <= head_seq[l];
        end
        head_compared[l]  <= head_valid[l] && !decided[l] && previous_valid[l];
        below_previous[l] <= head_valid[l] && !head_compared[l] && !decided[l] && previous_valid[l] &&
                             (head_session[l] < previous_session[l] ||
                              (head_session[l] == previous_session[l] && seq_below[l]));
        went_back[l]      <= below_previous[l] || !live[1-l] || (!resync_clear_late && went_back[l]);
      end
    end

  // REJOIN TIMER
  // A rejoining line with messages queued is made live once the live line has decided
  // nothing for RESYNC_TIMEOUT cycles, and its held head then ends as a live hold. The
  // count restarts while the rejoining line has nothing queued, so it starts no earlier
  // than the line's first held message, and every message the live line still owes before
  // that head arrives within the lag. Flushes do not restart it, or a rejoining line that
  // flushes at full rate would never be taken.
  logic        rejoin_waiting, rejoin_restart;
  logic [23:0] rejoin_count;

  assign rejoin_waiting = (rejoining[0] && (desc_valid[0] || in_valid[0] || head_valid[0])) ||
                          (rejoining[1] && (desc_valid[1] || in_valid[1] || head_valid[1]));
  assign rejoin_restart = !rejoin_waiting || (live[0] && decided[0]) || (live[1] && decided[1]);

  always_ff @(posedge clk)
    if (rst || rejoin_restart) begin
      rejoin_count <= '0;
      rejoin_due   <= 1'b0;
    end else begin
      if (rejoin_count != '1)
        rejoin_count <= rejoin_count + 24'd1;
      rejoin_due <= rejoin_count == '1 || rejoin_count + 24'd1 >= cfg.resync_timeout;
    end

  // The timer may count once more in the cycle its head leaves. The next head is
  // classified two cycles later at the earliest, so it always starts from zero.
  logic [1:0] gap_running, gap_expired_next;

  always_comb
    for (int l = 0; l < 2; l++) begin
      gap_running[l]      = !rst && ahead[l] && live[l];
      gap_expired_next[l] = gap_running[l] && 6'(gap_timer[l]) + 6'd1 >= 6'(gap_limit);
    end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!gap_running[l])
        gap_timer[l] <= '0;
      else if (gap_timer[l] != '1)
        gap_timer[l] <= gap_timer[l] + 5'd1;
      hold_free[l]   <= down_next[1-l] || gap_expired_next[l];
      flush_low[l]   <= !rst && space_low[l];
    end

    if (rst) begin
      resync_count      <= '0;
      resync_clear_late <= 1'b0;
      resync_held       <= 1'b0;
    end else begin
      resync_clear_late <= resync_clear;
      if (resync_clear_late)
        resync_count <= '0;
      else if (resync_count != '1)
        resync_count <= resync_count + 24'd1;
      resync_held       <= resync_armed && resync_reach;
    end
  end

  // COPY ENGINE
  // The message fields follow a push by one cycle and are selected by the registered
  // line. A taken head keeps its fields for that cycle because it reloads a cycle later.
  logic [8:0] read_addr;
  logic [7:0] ports_pending;

  mdf_arb_copy copy (
    .clk            (clk),
    .rst            (rst),
    .push           (update),
    .push_line      (count_line),
    .push_addr      (head_addr[count_line]),
    .push_end       (head_end[count_line]),
    .push_last_word (head_last_word[count_line]),
    .push_length    (head_length[count_line]),
    .push_type      (head_type[count_line]),
    .push_csum      (head_csum[count_line]),
    .push_symbol    (head_symbol[x_update]),
    .room           (room),
    .room_next      (room_next),
    .lk_req_valid   (lk_req_valid),
    .lk_req_symbol  (lk_req_symbol),
    .lk_req_type    (lk_req_type),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_hit     (lk_rsp_hit),
    .lk_rsp_bitmap  (lk_rsp_bitmap),
    .lk_rsp_selected(lk_rsp_selected),
    .lk_rsp_table_error(lk_rsp_table_error),
    .lk_rsp_type_bad (lk_rsp_type_bad),
    .buf_rd_addr    (read_addr),
    .buf_rd_data    (buf_rd_data),
    .bcast          (bcast),
    .release_valid  (release_valid),
    .release_line   (release_line),
    .release_end    (release_end),
    .unmatched      (unmatched),
    .table_error    (table_error),
    .type_error     (type_error),
    .ports_pending  (ports_pending)
  );

  assign buf_rd_addr = {read_addr, read_addr};

  // PATH CLEAR
  // Bit n is set when no message handed over by a parser is undecided, held or waiting for its
  // lookup, and none for port n is queued, being copied or in the bus output register. It is
  // registered beside bcast and follows the bus through the slices, so at a port's input it
  // covers the slice register of that cycle and everything further up as of two cycles before.
  // A descriptor that appears after that reaches the slice output no sooner than 13 cycles
  // later, so a heartbeat started on the vector always comes before it at the port.
  //
  // A rejoining line whose head is held ahead is left out with everything queued behind it.
  // Its head is taken after a message of the live line that the vector counts from its
  // hand-over, so the heartbeat still comes first, or once the line is made live by the rejoin
  // timer or a loss of the live line, when a heartbeat already started can go first. The line
  // is counted again from the timer's expiry flag, a cycle before it turns live, because with
  // a GAP_TIMEOUT of 1 the head is taken in the cycle after. A hold end or a resync clears the
  // class for a cycle, which counts the line again and only defers a heartbeat.
  logic [1:0] handed;
  logic       any_handed;

  always_comb
    for (int l = 0; l < 2; l++)
      handed[l] = (desc_valid[l] || in_valid[l] || head_valid[l]) && !(rejoining[l] && cls_ahead[l] && !rejoin_due);

  assign any_handed = handed != '0;

  always_ff @(posedge clk)
    if (rst) path_clear <= '0;
    else     path_clear <= ~(ports_pending | {8{any_handed}});

  // BUFFER RELEASE
  // Words are freed in queue order. A drop behind a taken message of the same line
  // waits until that copy is done, then the pointer jumps to the latest decided end.
  // Decisions and copy releases are registered first to keep the pointer arithmetic
  // off the decision path. An update pops only the line it takes, so a line decided in
  // the cycle of count_take was taken, and the line select stays off this path.
  logic [1:0][8:0] decided_at;
  logic            copied, copied_line;
  logic [8:0]      copied_end;
  logic [1:0][8:0] decided_end;
  logic [1:0][2:0] pending;
  logic [1:0]      free_move;
  logic [1:0][8:0] free_target;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      decided[l]      <= !rst && pop[l];
      decided_at[l]   <= head_end[l];
    end
    copied      <= !rst && release_valid;
    copied_line <= release_line;
    copied_end  <= release_end;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic       done;
      logic [2:0] pending_next;
      logic [8:0] end_next, target;
      done         = copied && copied_line == 1'(l);
      pending_next = pending[l] + 3'(decided[l] && count_take) - 3'(done);
      end_next     = decided[l] ? decided_at[l] : decided_end[l];
      target       = pending_next == 3'd0 ? end_next : copied_end;

      if (rst) begin
        pending[l]      <= '0;
        decided_end[l]  <= '0;
        free_move[l]    <= 1'b0;
        buf_free_ptr[l] <= '0;
      end else begin
        pending[l]     <= pending_next;
        decided_end[l] <= end_next;
        free_move[l]   <= pending_next == 3'd0 || done;
        if (free_move[l])
          buf_free_ptr[l] <= buf_free_ptr[l] + {1'b0, free_target[l] - buf_free_ptr[l][8:0]};
      end
      free_target[l] <= target;
    end
  end

  // GAP LOG
  logic [31:0] log_session, log_count;
  logic [63:0] log_first, log_to, log_span;
  logic [31:0] log_word;

  // The log starts a cycle after the gap decision, from event_gap, to keep the decision
  // off the log enables. The expected number of the decision cycle is kept until then,
  // and no hold can end in that cycle because every class is clear after it.
  logic log_busy_next;

  assign log_busy_next = !rst && (event_gap || (log_busy && log_step != 3'd4));

  always_ff @(posedge clk) begin
    if (rst)
      log_step <= 3'd0;
    else if (event_gap)
      log_step <= 3'd1;
    else if (log_step == 3'd4)
      log_step <= 3'd0;
    else if (log_busy)
      log_step <= log_step + 3'd1;
    log_busy  <= log_busy_next;
    hold_room <= room_next && !log_busy_next;

    if (!log_busy && !event_gap) begin
      log_session <= expected_session;
      log_first   <= expected_seq;
    end
    if (event_gap)
      log_to <= head_seq[count_line];

    // the count saturates, so a jumped number never logs a small gap
    if (log_step == 3'd1)
      log_span <= log_to - log_first;
    if (log_step == 3'd2)
      log_count <= log_span[63:32] != '0 ? '1 : log_span[31:0];
  end

  // The word is registered a step ahead, so the block RAM's data input comes straight from
  // flip-flops. A log starts only from step 0, because no gap is decided while the log is
  // busy, and the field of each write step holds still in the cycle before it.
  always_ff @(posedge clk)
    case (log_step[1:0])
      2'd0:    log_word <= log_session;
      2'd1:    log_word <= log_first[63:32];
      2'd2:    log_word <= log_first[31:0];
      default: log_word <= log_count;
    endcase

  // The host reads the log through the block RAM's output register, because the RAM's own
  // clock to output uses half the period before the route to the host.
  mdf_dual_clock_ram #(.WIDTH(32), .ADDR_BITS(9)) gap_log (
    .wr_clk  (clk),
    .wr_en   (log_busy),
    .wr_addr ({counters[5][6:0], 2'(log_step - 3'd1)}),
    .wr_data (log_word),
    .rd_clk  (clk),
    .rd_addr (gaplog_rd_addr),
    .rd_data (gaplog_rd_data)
  );

  // COUNTERS AND EVENTS
  // Counted a cycle after the decision to keep the counter enables off its path.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_take    <= 1'b0;
      count_dup     <= 1'b0;
      count_stale   <= 1'b0;
      count_flush   <= 1'b0;
      line_counters <= '0;
      counters      <= '0;
      event_gap     <= 1'b0;
      event_resync  <= 1'b0;
      event_session <= 1'b0;
    end else begin
      count_take    <= update;
      count_dup     <= is_dup;
      count_stale   <= is_stale;
      count_flush   <= is_flush;
      count_line    <= x;
      event_gap     <= is_gap;
      event_resync  <= is_resync;
      event_session <= is_session;

      for (int l = 0; l < 2; l++)
        if (count_line == 1'(l)) begin
          if (count_take)  line_counters[l][0] <= line_counters[l][0] + 32'd1;
          if (count_dup)   line_counters[l][1] <= line_counters[l][1] + 32'd1;
          if (count_stale) line_counters[l][2] <= line_counters[l][2] + 32'd1;
          if (count_flush) line_counters[l][3] <= line_counters[l][3] + 32'd1;
        end
      if (event_gap)        counters[0] <= counters[0] + 32'd1;
      if (log_step == 3'd3) counters[1] <= counters[1] + log_count;
      if (event_resync)     counters[2] <= counters[2] + 32'd1;
      if (event_session)    counters[3] <= counters[3] + 32'd1;
      if (unmatched)        counters[4] <= counters[4] + 32'd1;
      if (log_step == 3'd4) counters[5] <= counters[5] + 32'd1;
      if (table_error)      counters[6] <= counters[6] + 32'd1;
      if (type_error)       counters[7] <= counters[7] + 32'd1;
    end
  end

endmodule
