// Copy engine: symbol lookup and burst copy of taken messages onto the broadcast bus.
module mdf_arb_copy
  import mdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // taken messages, in decision order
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

  output logic              lk_req_valid,
  output logic [63:0]       lk_req_symbol,
  input  logic              lk_rsp_valid,
  input  logic              lk_rsp_hit,
  input  logic [7:0]        lk_rsp_bitmap,

  output logic [8:0]        buf_rd_addr,
  input  logic [1:0][31:0]  buf_rd_data,

  output bcast_t            bcast,

  output logic              release_valid,     // message copied or sent nowhere
  output logic              release_line,
  output logic [8:0]        release_end,
  output logic              unmatched
);

  localparam int DEPTH = 4;

  typedef logic [2:0] ptr_t;                   // index and wrap bit

  // QUEUE OF TAKEN MESSAGES
  logic [DEPTH-1:0]       entry_line;
  logic [DEPTH-1:0][8:0]  entry_addr;
  logic [DEPTH-1:0][8:0]  entry_end;
  logic [DEPTH-1:0][4:0]  entry_last_word;
  logic [DEPTH-1:0][7:0]  entry_length;
  logic [DEPTH-1:0][7:0]  entry_type;
  logic [DEPTH-1:0][15:0] entry_csum;
  logic [DEPTH-1:0][2:0]  entry_due;           // cycles until the lookup response
  logic [DEPTH-1:0]       entry_has_rsp;
  logic [DEPTH-1:0]       entry_hit;
  logic [DEPTH-1:0]       entry_send;          // hit with a bitmap
  logic [DEPTH-1:0][7:0]  entry_bitmap;

  ptr_t push_ptr, release_ptr, response_ptr, issue_ptr;

  ptr_t push_next, release_next;

  // ISSUE AND BEAT STAGES
  logic       issue_valid, issue_last;
  ptr_t       issue_entry;
  logic [4:0] issue_word;

  logic       beat_valid, beat_first, beat_last, beat_squash;
  ptr_t       beat_entry;

  logic        out_valid, out_sop, out_eop;
  logic [1:0]  out_tail;
  logic [31:0] out_data;
  logic [7:0]  out_length, out_type, out_bitmap;
  logic [15:0] out_csum;

  // BEAT STAGE
  // Responses come in order and the beat entry is the oldest one held, so a response
  // arriving while the beat entry has none is its own.
  logic [1:0] b;
  logic       rsp_now, rsp_hit, rsp_send, emit, abort, retry;
  logic [7:0] rsp_bitmap;

  always_comb begin
    b = beat_entry[1:0];
    rsp_now    = entry_has_rsp[b] || lk_rsp_valid;
    rsp_hit    = entry_has_rsp[b] ? entry_hit[b]    : lk_rsp_hit;
    rsp_send   = entry_has_rsp[b] ? entry_send[b]   : lk_rsp_hit && lk_rsp_bitmap != 8'd0;
    rsp_bitmap = entry_has_rsp[b] ? entry_bitmap[b] : lk_rsp_bitmap;

    emit  = 1'b0;
    abort = 1'b0;
    retry = 1'b0;
    if (beat_valid && !beat_squash) begin
      if (!beat_first)
        emit = 1'b1;
      else if (!rsp_now) begin
        abort = 1'b1;
        retry = 1'b1;
      end else if (!rsp_send)
        abort = 1'b1;
      else
        emit = 1'b1;
    end
  end

  assign release_valid = (emit && beat_last) || (abort && !retry);
  assign push_next     = push_ptr + ptr_t'(push);
  assign release_next  = release_ptr + ptr_t'(release_valid);
  assign release_line  = entry_line[b];
  assign release_end   = entry_end[b];
  assign unmatched     = abort && !retry && !rsp_hit;

  // NEXT ISSUE
  // The first word is read two cycles before the lookup answers, so that the bitmap
  // and the data meet at the sop beat. A miss then squashes the one word read behind it.
  logic       carry_on, start;
  ptr_t       start_entry;
  logic [1:0] s;

  always_comb begin
    carry_on    = issue_valid && !issue_last && !abort;
    start_entry = retry ? beat_entry : issue_ptr;
    s           = start_entry[1:0];
    start       = !carry_on && start_entry != push_ptr
                  && (entry_has_rsp[s] || entry_due[s] <= 3'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr      <= '0;
      release_ptr   <= '0;
      room          <= 1'b1;
      response_ptr  <= '0;
      issue_ptr     <= '0;
      issue_valid   <= 1'b0;
      beat_valid    <= 1'b0;
      beat_squash   <= 1'b0;
      lk_req_valid  <= 1'b0;
      entry_has_rsp <= '0;
      out_valid     <= 1'b0;
    end else begin

      // push and lookup request
      lk_req_valid <= push;
      push_ptr     <= push_next;
      if (push)
        entry_has_rsp[push_ptr[1:0]] <= 1'b0;

      // lookup response
      if (lk_rsp_valid) begin
        entry_has_rsp[response_ptr[1:0]] <= 1'b1;
        response_ptr <= response_ptr + 1'b1;
      end

      // issue
      if (carry_on) begin
        issue_word <= issue_word + 1'b1;
        issue_last <= issue_word + 1'b1 == entry_last_word[issue_entry[1:0]];
      end else if (start) begin
        issue_valid <= 1'b1;
        issue_entry <= start_entry;
        issue_word  <= '0;
        issue_last  <= 1'b0;
        issue_ptr   <= start_entry + 1'b1;
      end else begin
        issue_valid <= 1'b0;
        issue_ptr   <= start_entry;
      end

      beat_valid  <= issue_valid;
      beat_squash <= abort && issue_valid && issue_entry == beat_entry;

      release_ptr <= release_next;
      // room leaves a slot for a push in this cycle, which keeps the decision off it
      room        <= (push_ptr - release_ptr) < ptr_t'(DEPTH - 1);

      out_valid <= emit;
    end
  end

  // QUEUE FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      if (entry_due[i] != 3'd0)
        entry_due[i] <= entry_due[i] - 1'b1;

    if (push) begin
      entry_line[push_ptr[1:0]]      <= push_line;
      entry_addr[push_ptr[1:0]]      <= push_addr;
      entry_end[push_ptr[1:0]]       <= push_end;
      entry_last_word[push_ptr[1:0]] <= push_last_word;
      entry_length[push_ptr[1:0]]    <= push_length;
      entry_type[push_ptr[1:0]]      <= push_type;
      entry_csum[push_ptr[1:0]]      <= push_csum;
      entry_due[push_ptr[1:0]]       <= 3'(LOOKUP_LATENCY);
      lk_req_symbol                  <= push_symbol;
    end

    if (lk_rsp_valid) begin
      entry_hit[response_ptr[1:0]]    <= lk_rsp_hit;
      entry_send[response_ptr[1:0]]   <= lk_rsp_hit && lk_rsp_bitmap != 8'd0;
      entry_bitmap[response_ptr[1:0]] <= lk_rsp_bitmap;
    end
  end

  // READ ADDRESS
  always_ff @(posedge clk) begin
    if (carry_on)
      buf_rd_addr <= buf_rd_addr + 1'b1;
    else if (start)
      buf_rd_addr <= entry_addr[s];

    beat_entry <= issue_entry;
    beat_first <= issue_word == 5'd0;
    beat_last  <= issue_last;
  end

  // BROADCAST BEAT
  always_ff @(posedge clk) begin
    out_sop    <= beat_first;
    out_eop    <= beat_last;
    out_tail   <= beat_last ? entry_length[b][1:0] : 2'd0;
    out_data   <= buf_rd_data[entry_line[b]];
    out_length <= entry_length[b];
    out_type   <= entry_type[b];
    out_csum   <= entry_csum[b];
    if (emit && beat_first)
      out_bitmap <= rsp_bitmap;
  end

  assign bcast = '{valid: out_valid, sop: out_sop, eop: out_eop, tail: out_tail, data: out_data,
                   length: out_length, msg_type: out_type, bitmap: out_bitmap, csum: out_csum};

endmodule
