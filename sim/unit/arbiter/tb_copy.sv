// Unit testbench of the copy engine's type-read-to-landing time, with the lookup and one port.
module tb_copy;
  import mdf_pkg::*;

  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst = 1'b1;
  logic tx_rst = 1'b1;

  always #5.0 clk = !clk;
  always #4.0 tx_clk = !tx_clk;

  // COPY ENGINE
  logic            push = 1'b0;
  logic            push_line = 1'b0;
  logic [8:0]      push_addr = '0, push_end = '0;
  logic [4:0]      push_last_word = '0;
  logic [7:0]      push_length = '0, push_type = '0;
  logic [15:0]     push_csum = '0;
  logic [63:0]     push_symbol = '0;
  logic            room, room_next;
  logic            lk_req_valid;
  logic [63:0]     lk_req_symbol;
  logic [7:0]      lk_req_type;
  logic            lk_rsp_valid, lk_rsp_hit;
  logic [7:0]      lk_rsp_bitmap;
  logic [1:0][7:0] lk_rsp_selected;
  logic [12:0]     lk_rsp_instr;
  logic            lk_rsp_table_error = 1'b0;
  logic [1:0]      lk_rsp_type_bad = 2'b00;
  logic [8:0]      buf_rd_addr;
  logic [1:0][31:0] buf_rd_data;
  bcast_t          bcast;
  logic            release_valid, release_line, unmatched, table_error, type_error;
  logic [8:0]      release_end;
  logic [7:0]      ports_pending;

  mdf_arb_copy dut (.*);

  // LOOKUP
  logic            host_write = 1'b0, host_read = 1'b0, host_done;
  slot_index_t     host_index = '0;
  slot_t           host_slot = '0, host_rd_slot;
  logic            types_write = 1'b0, types_read = 1'b0, types_done, types_recent;
  logic [7:0]      types_index = '0, types_pass = '0;
  logic [1:0][7:0] types_enable = '0, types_rd_entry;

  mdf_lookup lookup (
    .clk, .rst,
    .req_valid (lk_req_valid), .req_symbol (lk_req_symbol), .req_type (lk_req_type),
    .rsp_valid (lk_rsp_valid), .rsp_hit (lk_rsp_hit), .rsp_bitmap (lk_rsp_bitmap),
    .rsp_selected (lk_rsp_selected), .rsp_instr (lk_rsp_instr),
    .host_write, .host_read, .host_index, .host_slot, .host_done, .host_rd_slot,
    .types_write, .types_read, .types_index, .types_pass, .types_enable, .types_done, .types_rd_entry,
    .types_recent
  );

  // BUS SLICE AND PORT
  // As at the top level, the bus reaches a port through one slice, and the port lands it in its
  // own register.
  bcast_t           bcast_side;
  global_cfg_t      global_cfg;
  port_cfg_t        cfg;
  logic [7:0]       tx_data;
  logic             tx_en, tx_er;
  logic [6:0][31:0] port_counters;
  logic [63:0]      next_seq;
  logic             tx_in_reset, mask_copy, apply_busy;

  mdf_bcast_slice slice (.clk, .rst, .bcast_in (bcast), .path_clear_in ('1), .bcast_out (bcast_side),
                         .path_clear_out ());

  mdf_repack port (
    .clk, .rst, .bcast (bcast_side), .bitmap_bit (bcast_side.bitmap[0]),
    .selected_bits ({bcast_side.selected[1][0], bcast_side.selected[0][0]}),
    .global_cfg, .cfg, .seq_restart (1'b0), .apply (1'b0), .types_recent (1'b0), .link_up (1'b1),
    .tx_clk, .tx_rst, .tx_data, .tx_en, .tx_er, .counters (port_counters), .next_seq, .tx_in_reset,
    .mask_copy, .apply_busy
  );

  // LIMITS FROM THE SPECIFICATION
  // A message takes at most 102 cycles from the read of its type entry to its first-beat
  // decision in a port. The lookup reads the entry in the cycle after the request, and the port
  // decides in the cycle its landing register holds the first beat. The ports see the settle
  // flag 3 cycles after a type table write and hold their switch while it is high, so the switch
  // comes at least TYPES_SETTLE + 2 cycles after the write, and every decision must come sooner.
  localparam int LANDING_BOUND = 102;
  localparam int FLAG_DELAY = 3;
  int settle, switch_hold;

  initial begin
    settle      = lookup.TYPES_SETTLE;
    switch_hold = settle + FLAG_DELAY - 1;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $realtime, text);
  endtask

  // MESSAGE BUFFER
  // Both lines' buffers hold the same words.
  logic [31:0] buffer [512];

  always_ff @(posedge clk)
    buf_rd_data <= {buffer[buf_rd_addr], buffer[buf_rd_addr]};

  function automatic logic [15:0] message_sum(input logic [8:0] addr, input int length);
    logic [31:0] sum = 0;
    for (int i = 0; i < (length + 3) / 4; i++) begin
      logic [31:0] word = buffer[9'(addr + 9'(i))];
      for (int b = 0; b < 4; b++) if (4 * i + b >= length) word[31 - 8*b -: 8] = 8'h00;
      sum += 32'(word[31:16]) + 32'(word[15:0]);
    end
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return sum[15:0];
  endfunction

  // SYMBOLS
  function automatic logic [9:0] bucket_of(input logic [63:0] symbol);
    logic [31:0] crc = '1;
    for (int i = 0; i < 8; i++) begin
      crc ^= {24'h0, symbol[63 - 8*i -: 8]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    crc = ~crc;
    return crc[9:0];
  endfunction

  localparam int SYMBOLS = 4;
  logic [63:0] symbol [SYMBOLS];

  task automatic table_write(input logic [63:0] s, input int way);
    @(negedge clk);
    host_index = '{bank: 1'b0, bucket: bucket_of(s), way: 3'(way)};
    host_slot  = '{valid: 1'b1, symbol: s, check: 4'h0, instrument: 13'(100 + way), bitmap: 8'hFF};
    host_write = 1'b1;
    @(negedge clk);
    host_write = 1'b0;
    while (!host_done) @(negedge clk);
  endtask

  // ADMISSION
  // The arbiter pushes a taken message whenever room is set, and gives its fields a cycle after
  // the push. The bench does the same, with at most run_limit pushes in consecutive cycles when
  // it is set, and a random idle cycle now and then when gap_percent is.
  int          gap_percent = 0;
  int          short_percent = 0;
  int          run_limit = 0;
  int          push_run = 0;
  int          pushes = 0, releases = 0, queue_most = 0;
  logic [8:0]  next_addr = '0;
  logic        fields_due = 1'b0;
  logic [8:0]  due_addr;
  logic [7:0]  due_length;
  bit          admitting = 1'b0;

  always @(negedge clk) begin
    push_line      = 1'b0;
    push_addr      = due_addr;
    push_length    = due_length;
    push_end       = 9'(due_addr + 9'((due_length + 3) / 4));
    push_last_word = 5'((due_length + 3) / 4 - 1);
    push_type      = 8'(due_addr);
    push_csum      = fields_due ? message_sum(due_addr, int'(due_length)) : '0;
    fields_due     = 1'b0;
    push           = 1'b0;
    if (admitting && room && $urandom_range(99) >= gap_percent && (run_limit == 0 || push_run < run_limit)) begin
      push        = 1'b1;
      push_run++;
      push_symbol = symbol[$urandom_range(SYMBOLS - 1)];
      due_addr    = next_addr;
      due_length  = $urandom_range(99) < short_percent ? 8'($urandom_range(24, 127)) : 8'd128;
      next_addr   = 9'(next_addr + 9'(32));
      fields_due  = 1'b1;
    end else begin
      push_run = 0;
    end
  end

  // TYPE READ TO DECISION
  int   core_cycle = 0;
  int   requests [$];
  int   landings [$];
  int   worst = -1, worst_all = -1, landed = 0, unmatched_beats = 0;
  int   queued;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst) begin
      if (lk_rsp_valid) begin
        automatic int requested = requests.size() != 0 ? requests.pop_front() : core_cycle;
        if (lk_rsp_hit && lk_rsp_bitmap != 8'd0) landings.push_back(requested);
      end
      if (lk_req_valid) requests.push_back(core_cycle + 1);
      if (port.bus_stage_valid && port.bus_stage.sop) begin
        if (landings.size() == 0) unmatched_beats++;
        else begin
          automatic int cycles = core_cycle - landings.pop_front();
          landed++;
          if (cycles > worst) worst = cycles;
        end
      end

      // messages pushed and not yet released
      pushes   += int'(push);
      releases += int'(release_valid);
      queued = pushes - releases;
      if (queued > queue_most) queue_most = queued;
    end
  end

  task automatic run_phase(input string name, input int cycles, input int runs, input int gaps, input int shorts);
    worst  = -1;
    landed = 0;
    run_limit     = runs;
    gap_percent   = gaps;
    short_percent = shorts;
    admitting = 1'b1;
    repeat (cycles) @(negedge clk);
    admitting = 1'b0;
    repeat (200) @(negedge clk);
    $display("%-44s %5d messages, type read to decision at most %0d cycles, at most %0d messages queued",
             name, landed, worst, queue_most);
    if (worst < 0) fail($sformatf("%s: no message landed", name));
    if (worst > LANDING_BOUND)
      fail($sformatf("%s: type read to decision %0d cycles, the specification's bound is %0d", name, worst,
                     LANDING_BOUND));
    if (worst >= switch_hold)
      fail($sformatf("%s: type read to decision %0d cycles, not below the switch hold of %0d cycles after a type table write (TYPES_SETTLE %0d)",
                     name, worst, switch_hold, settle));
    if (worst > worst_all) worst_all = worst;
  endtask

  initial begin
    global_cfg = '{unit_mac: 48'h02_00_5E_10_20_30, unit_ip: 32'h0A01_0203, unit_udp_port: 16'd30001,
                   ttl: 8'd64, group_a: '0, group_b: '0, feed_port_a: '0, feed_port_b: '0};
    cfg        = '{enable: 1'b1, mask_copy: 1'b0, dst_mac: 48'h00_1B_21_AA_BB_CC, dst_ip: 32'hC0A8_0105,
                   dst_port: 16'd40000, session: 32'h0000_0007, max_payload: 11'd1456,
                   max_messages: 8'd0, flush_timeout: 24'd1000, heartbeat: 24'd0};
    for (int i = 0; i < 512; i++) buffer[i] = $urandom;
    for (int s = 0; s < SYMBOLS; s++) symbol[s] = {"COPY", 24'($urandom), 8'(s)};

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    tx_rst = 1'b0;
    for (int s = 0; s < SYMBOLS; s++) table_write(symbol[s], s);
    repeat (20) @(negedge clk);

    // 128-byte messages admitted as fast as room allows, then in the arbiter's pairs of
    // consecutive takes, then with idle cycles and shorter messages
    run_phase("128 bytes, every push room allows", 20000, 0, 0, 0);
    run_phase("128 bytes, two pushes in a row at most", 20000, 2, 0, 0);
    run_phase("128 bytes, random idle cycles", 20000, 0, 30, 0);
    run_phase("24 to 128 bytes, random idle cycles", 20000, 0, 20, 50);

    $display("type read to decision: worst %0d cycles, bound %0d, switch hold %0d (TYPES_SETTLE %0d + %0d - 1)",
             worst_all, LANDING_BOUND, switch_hold, settle, FLAG_DELAY);
    if (queue_most != 4)
      fail($sformatf("the admission queued at most %0d messages where the specification allows four", queue_most));
    if (unmatched_beats != 0) fail($sformatf("%0d first beats landed with no lookup to match", unmatched_beats));
    if (errors == 0) $display("PASS");
    else $display("FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL, time-out");
    $finish;
  end

endmodule
