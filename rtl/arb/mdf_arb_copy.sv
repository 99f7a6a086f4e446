// Copy engine: symbol lookup and burst copy of taken messages onto the broadcast bus.
module mdf_arb_copy
  import mdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // taken messages, in decision order, fields one cycle after push
  input  logic              push,
  input  logic              push_line,
  input  logic [8:0]        push_addr,
  input  logic [8:0]        push_end,
  input  logic [4:0]        push_last_word,
  input  logic [7:0]        push_length,
  input  logic [7:0]        push_type,
  input  logic [15:0]       push_csum,
  input  logic [63:0]       push_symbol,
  output logic              room,
  output logic              room_next,         // room of the next cycle

  output logic              lk_req_valid,
  output logic [63:0]       lk_req_symbol,
  output logic [7:0]        lk_req_type,
  input  logic              lk_rsp_valid,
  input  logic              lk_rsp_hit,
  input  logic [7:0]        lk_rsp_bitmap,
  input  logic [1:0][7:0]   lk_rsp_selected,
  input  logic              lk_rsp_table_error, // with rsp_hit 0 and every bitmap bit set
  input  logic [1:0]        lk_rsp_type_bad,

  output logic [8:0]        buf_rd_addr,
  input  logic [1:0][31:0]  buf_rd_data,

  output bcast_t            bcast,

  output logic              release_valid,     // message copied or sent nowhere
  output logic              release_line,
  output logic [8:0]        release_end,
  output logic              unmatched,
  output logic              table_error,       // a taken message was a table error
  output logic              type_error,        // a taken message's type entry had a failing copy
  output logic [7:0]        ports_pending      // a message for port n is queued, copied or on the bus
);

  localparam int DEPTH = 4;

  // An entry is written a cycle after its push, its first word is issued four cycles
  // before it reaches the beat stage, and the registered response arrives
  // LOOKUP_LATENCY + 2 cycles after the push. Issue may therefore start once the
  // countdown below reaches zero.
  localparam int ISSUE_LEAD = LOOKUP_LATENCY - 4;

  typedef logic [2:0] ptr_t;                   // index and wrap bit

  // QUEUE OF TAKEN MESSAGES
  logic [DEPTH-1:0]       entry_line;
  logic [DEPTH-1:0][8:0]  entry_addr;
  logic [DEPTH-1:0][8:0]  entry_end;
  logic [DEPTH-1:0][4:0]  entry_last_word;
  logic [DEPTH-1:0][7:0]  entry_length;
  logic [DEPTH-1:0][7:0]  entry_type;
  logic [DEPTH-1:0][15:0] entry_csum;
  logic [DEPTH-1:0][2:0]  entry_due;           // cycles until issue may start
  logic [DEPTH-1:0]       entry_queued;        // written and not yet issued
  logic [DEPTH-1:0][7:0]  entry_ports;         // ports the entry may still reach
  logic [DEPTH-1:0]       entry_ready;         // queued with its countdown at zero
  logic [DEPTH-1:0]       entry_has_rsp;
  logic [DEPTH-1:0]       entry_hit;
  logic [DEPTH-1:0]       entry_send;          // hit with a bitmap, or a table error
  logic [DEPTH-1:0][7:0]  entry_bitmap;
  logic [DEPTH-1:0][1:0][7:0] entry_selected;
  logic [DEPTH-1:0]       entry_table_error;
  logic [DEPTH-1:0][1:0]  entry_type_bad;

  ptr_t push_ptr, release_ptr, response_ptr, issue_ptr;

  // ENTRY WRITE
  // Entries are written a cycle after the push to keep the decision off the queue.
  // The lookup request still leaves in the cycle after the push.
  logic write;

  always_ff @(posedge clk)
    write <= !rst && push;

  // LOOKUP RESPONSE
  // A table error goes to the bus like a hit, with its bitmap of every port.
  logic       rsp_valid, rsp_hit, rsp_send, rsp_table_error;
  logic [7:0] rsp_bitmap;
  logic [1:0][7:0] rsp_selected;
  logic [1:0] rsp_type_bad;

  always_ff @(posedge clk) begin
    rsp_valid       <= !rst && lk_rsp_valid;
    rsp_hit         <= lk_rsp_hit;
    rsp_bitmap      <= lk_rsp_bitmap;
    rsp_selected    <= lk_rsp_selected;
    rsp_table_error <= lk_rsp_table_error;
    rsp_type_bad    <= lk_rsp_type_bad;
  end

  assign rsp_send = (rsp_hit || rsp_table_error) && rsp_bitmap != 8'd0;

  // ISSUE
  // A message whose lookup has not answered yet is read in full. A miss or an empty
  // bitmap then ends the read early, and its words already read are not sent.
  logic       issue_valid, issue_first, issue_last, issue_kill;
  ptr_t       issue_entry;
  logic [4:0] issue_left;
  logic [8:0] read_addr;

  logic       carry_on, start, start_quiet;
  logic [1:0] s;

  always_comb begin
    s           = issue_ptr[1:0];
    carry_on    = issue_valid && !issue_last && !issue_kill;
    start       = !carry_on && entry_ready[s];
    start_quiet = entry_has_rsp[s] ? !entry_send[s] : rsp_valid && response_ptr == issue_ptr && !rsp_send;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_kill  <= 1'b0;
      issue_ptr   <= '0;
    end else begin
      issue_kill <= carry_on && rsp_valid && response_ptr == issue_entry && !rsp_send;
      if (carry_on) begin
        issue_left  <= issue_left - 1'b1;
        issue_first <= 1'b0;
        issue_last  <= issue_left == 5'd1;
        read_addr   <= read_addr + 1'b1;
      end else if (start) begin
        issue_valid <= 1'b1;
        issue_entry <= issue_ptr;
        issue_first <= 1'b1;
        issue_left  <= entry_last_word[s];
        issue_last  <= entry_last_word[s] == 5'd0 || start_quiet;
        read_addr   <= entry_addr[s];
        issue_ptr   <= issue_ptr + 1'b1;
      end else
        issue_valid <= 1'b0;
    end
  end

  // READ PIPELINE
  // One register on the address out, the parser's block RAM, one register on the data in.
  logic       addr_valid, addr_first, addr_last;
  logic [1:0] addr_entry;
  logic       mem_valid, mem_first, mem_last;
  logic [1:0] mem_entry;
  logic       beat_valid, beat_first, beat_last;
  logic [1:0] beat_entry;
  logic [1:0][31:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
      mem_valid  <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      addr_valid <= issue_valid;
      mem_valid  <= addr_valid;
      beat_valid <= mem_valid;
    end

    buf_rd_addr <= read_addr;
    addr_entry  <= issue_entry[1:0];
    addr_first  <= issue_first;
    addr_last   <= issue_last || issue_kill;

    mem_entry <= addr_entry;
    mem_first <= addr_first;
    mem_last  <= addr_last;

    read_data  <= buf_rd_data;
    beat_entry <= mem_entry;
    beat_first <= mem_first;
    beat_last  <= mem_last;
  end

  // BEAT STAGE
  // Responses come in order and every first beat is at or after its registered
  // response, so a beat entry without a stored response takes the one arriving now.
  logic [1:0] b;
  logic       now_hit, now_send, now_table_error, emit;
  logic [7:0] now_bitmap;
  logic [1:0][7:0] now_selected;
  logic [1:0] now_type_bad;

  always_comb begin
    b               = beat_entry;
    now_hit         = entry_has_rsp[b] ? entry_hit[b]         : rsp_hit;
    now_send        = entry_has_rsp[b] ? entry_send[b]        : rsp_send;
    now_bitmap      = entry_has_rsp[b] ? entry_bitmap[b]      : rsp_bitmap;
    now_selected    = entry_has_rsp[b] ? entry_selected[b]    : rsp_selected;
    now_table_error = entry_has_rsp[b] ? entry_table_error[b] : rsp_table_error;
    now_type_bad    = entry_has_rsp[b] ? entry_type_bad[b]    : rsp_type_bad;
    emit            = beat_valid && now_send;
  end

  assign release_valid = beat_valid && beat_last;
  assign release_line  = entry_line[b];
  assign release_end   = entry_end[b];

  // QUEUE POINTERS AND LOOKUP REQUEST
  // The type follows the push by a cycle, as the queue fields do, so it arrives with the request.
  assign lk_req_type = push_type;

  // room leaves a slot for a push in this cycle, which keeps the decision off it
  assign room_next = rst || (push_ptr - release_ptr) + ptr_t'(write) < ptr_t'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr      <= '0;
      release_ptr   <= '0;
      response_ptr  <= '0;
      room          <= 1'b1;
      lk_req_valid  <= 1'b0;
      entry_has_rsp <= '0;
      entry_ports   <= '0;
      unmatched     <= 1'b0;
      table_error   <= 1'b0;
      type_error    <= 1'b0;
    end else begin
      lk_req_valid <= push;
      push_ptr     <= push_ptr + ptr_t'(write);
      if (write)
        entry_has_rsp[push_ptr[1:0]] <= 1'b0;

      // every port until the lookup answers, then the bitmap if sent, none after release
      if (rsp_valid)
        entry_ports[response_ptr[1:0]] <= rsp_send ? rsp_bitmap : 8'h00;
      if (release_valid)
        entry_ports[release_ptr[1:0]] <= 8'h00;
      if (write)
        entry_ports[push_ptr[1:0]] <= 8'hFF;

      if (rsp_valid) begin
        entry_has_rsp[response_ptr[1:0]] <= 1'b1;
        response_ptr <= response_ptr + 1'b1;
      end

      release_ptr <= release_ptr + ptr_t'(release_valid);
      room        <= room_next;
      unmatched   <= beat_valid && beat_first && !now_hit && !now_table_error;
      table_error <= beat_valid && beat_first && now_table_error;
      type_error  <= beat_valid && beat_first && now_type_bad != 2'b00;
    end
  end

  // QUEUE FIELDS
  // entry_ready stands for a pointer compare and a countdown test, registered to keep
  // them off the issue enables.
  logic [DEPTH-1:0]      queued_next;
  logic [DEPTH-1:0][2:0] due_next;

  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      if (write && push_ptr[1:0] == 2'(i))
        due_next[i] = 3'(ISSUE_LEAD);
      else if (entry_due[i] != 3'd0)
        due_next[i] = entry_due[i] - 1'b1;
      else
        due_next[i] = entry_due[i];
      queued_next[i] = !rst && ((write && push_ptr[1:0] == 2'(i))
                                || (entry_queued[i] && !(start && s == 2'(i))));
    end

  always_ff @(posedge clk) begin
    entry_due    <= due_next;
    entry_queued <= queued_next;
    for (int i = 0; i < DEPTH; i++)
      entry_ready[i] <= queued_next[i] && due_next[i] == 3'd0;

    if (push)
      lk_req_symbol <= push_symbol;

    if (write) begin
      entry_line[push_ptr[1:0]]      <= push_line;
      entry_addr[push_ptr[1:0]]      <= push_addr;
      entry_end[push_ptr[1:0]]       <= push_end;
      entry_last_word[push_ptr[1:0]] <= push_last_word;
      entry_length[push_ptr[1:0]]    <= push_length;
      entry_type[push_ptr[1:0]]      <= push_type;
      entry_csum[push_ptr[1:0]]      <= push_csum;
    end

    if (rsp_valid) begin
      entry_hit[response_ptr[1:0]]    <= rsp_hit;
      entry_send[response_ptr[1:0]]   <= rsp_send;
      entry_bitmap[response_ptr[1:0]] <= rsp_bitmap;
      entry_selected[response_ptr[1:0]] <= rsp_selected;
      entry_table_error[response_ptr[1:0]] <= rsp_table_error;
      entry_type_bad[response_ptr[1:0]] <= rsp_type_bad;
    end
  end

  // BROADCAST BEAT
  logic        out_valid, out_sop, out_eop;
  logic [1:0]  out_tail;
  logic [31:0] out_data;
  logic [7:0]  out_length, out_type, out_bitmap;
  logic [1:0][7:0] out_selected;
  logic        out_table_error;
  logic [1:0]  out_type_bad;
  logic [15:0] out_csum;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= emit;

    out_sop    <= beat_first;
    out_eop    <= beat_last;
    out_tail   <= beat_last ? entry_length[b][1:0] : 2'd0;
    out_data   <= read_data[entry_line[b]];
    out_length <= entry_length[b];
    out_type   <= entry_type[b];
    out_csum   <= entry_csum[b];
    if (beat_first) begin
      out_bitmap      <= now_bitmap;
      out_selected    <= now_selected;
      out_table_error <= now_table_error;
      out_type_bad    <= now_type_bad;
    end
  end

  assign bcast = '{valid: out_valid, sop: out_sop, eop: out_eop, tail: out_tail, data: out_data,
                   length: out_length, msg_type: out_type, bitmap: out_bitmap, selected: out_selected,
                   table_error: out_table_error, type_bad: out_type_bad, csum: out_csum};

  // PORTS PENDING
  // An entry blocks the ports of its bitmap from its write until its last beat leaves the beat
  // stage, and every port while its lookup has not answered. The output register and the entry
  // being written are covered too, so the vector spans everything between push and bus.
  always_comb begin
    ports_pending = (write ? 8'hFF : 8'h00) | (out_valid ? out_bitmap : 8'h00);
    for (int i = 0; i < DEPTH; i++)
      ports_pending = ports_pending | entry_ports[i];
  end

endmodule
