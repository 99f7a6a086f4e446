// Unit testbench of the host bus through its QSPI pins, with the real table and counters.
`timescale 1ns / 1ps
module tb_host;
  import mdf_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic sys_rst = 1'b1;
  logic rst = 1'b1;

  // sys_rst released in clk, as the clock unit does
  logic [1:0] core_sys_reset_sync = '1;
  logic       core_sys_rst;

  always_ff @(posedge clk or posedge sys_rst)
    if (sys_rst) core_sys_reset_sync <= '1;
    else         core_sys_reset_sync <= {core_sys_reset_sync[0], 1'b0};

  assign core_sys_rst = core_sys_reset_sync[1];

  // QSPI BUS
  logic       qspi_sclk = 1'b0;
  logic       qspi_cs_n = 1'b1;
  logic [3:0] master_out = '0;
  logic       master_oe = 1'b0;
  logic [3:0] qspi_io_out;
  logic [3:0] qspi_io_tristate;
  wire  [3:0] qspi_io;

  for (genvar pin = 0; pin < 4; pin++) begin : g_pin
    assign qspi_io[pin] = master_oe ? master_out[pin] : !qspi_io_tristate[pin] ? qspi_io_out[pin] : 1'bz;
  end

  // DEVICE SIDE
  global_cfg_t            global_cfg;
  arb_cfg_t               arb_cfg;
  port_cfg_t [7:0]        port_cfg;
  logic [7:0]             seq_restart;
  logic [7:0]             apply_ports;
  logic [3:0]             phy_reset;
  logic [1:0][6:0]        feed_rx_delay;
  logic [1:0]             feed_rx_delay_moving = 2'b00;
  logic                   irq;
  logic                   table_write, table_read, table_done;
  slot_index_t            table_index;
  slot_t                  table_slot, table_rd_slot;
  logic                   stats_read, stats_done;
  logic [12:0]            stats_instr;
  logic [31:0]            stats_rd_data;
  logic [8:0]             gaplog_rd_addr;
  logic [31:0]            gaplog_rd_data;
  logic [1:0]             mdc, mdio_out, mdio_oe;
  logic [1:0]             mdio_in;
  logic [1:0][15:0][31:0] line_counters;
  logic [7:0][31:0]       arb_counters;
  logic [31:0]            expected_session;
  logic [63:0]            expected_seq;
  logic                   expected_top;
  logic [1:0][1:0]        line_state;
  logic [7:0][8:0][31:0]  port_counters;
  logic [7:0][63:0]       port_next_seq;
  logic [7:0][4:0]        port_status;
  logic [1:0]             line_up;
  logic                   event_gap = 1'b0, event_line_down = 1'b0, event_line_up = 1'b0;
  logic                   event_resync = 1'b0, event_session = 1'b0, event_sub_link = 1'b0;
  logic                   types_write, types_read, types_done;
  logic [7:0]             types_index, types_pass;
  logic [1:0][7:0]        types_enable, types_rd_entry;
  logic [7:0]             port_mask_copy = '0;          // copy each port uses, as its repack reports it
  logic [7:0]             port_apply_busy = '0;         // ports whose APPLY has not reached its boundary

  // integrity ports, idle here
  logic                   types_write_refused = 1'b0;
  logic [1:0]             types_copy_in_use;
  logic                   stats_write;
  logic [31:0]            stats_wdata;
  logic                   stats_rd_bad = 1'b0;
  logic                   inject_slot_arm, inject_type_arm;
  logic [1:0]             inject_bit;
  logic                   inject_copy;
  logic                   inject_slot_taken = 1'b0, inject_type_taken = 1'b0;
  integ_report_t          report_symbol = '0, report_type = '0, report_stats = '0;
  integ_report_t [1:0]    report_desc = '0;
  integ_report_t [7:0]    report_template = '0, report_slot = '0;
  logic [31:0]            scrub_sweeps = '0, scrub_errors = '0;
  logic [1:0][31:0]       desc_errors = '0;

  mdf_host dut (
    .qspi_io_in (qspi_io),
    .*
  );

  logic            lk_req_valid = 1'b0;
  logic [63:0]     lk_req_symbol = '0;
  logic [7:0]      lk_req_type = '0;
  logic            lk_rsp_valid, lk_rsp_hit;
  logic [7:0]      lk_rsp_bitmap;
  logic [1:0][7:0] lk_rsp_selected;
  logic [12:0]     lk_rsp_instr;

  mdf_lookup u_lookup (
    .clk          (clk),
    .rst          (rst),
    .req_valid    (lk_req_valid),
    .req_symbol   (lk_req_symbol),
    .req_type     (lk_req_type),
    .rsp_valid    (lk_rsp_valid),
    .rsp_hit      (lk_rsp_hit),
    .rsp_bitmap   (lk_rsp_bitmap),
    .rsp_selected (lk_rsp_selected),
    .rsp_instr    (lk_rsp_instr),
    .host_write   (table_write),
    .host_read    (table_read),
    .host_index   (table_index),
    .host_slot    (table_slot),
    .host_done    (table_done),
    .host_rd_slot (table_rd_slot),
    .types_write    (types_write),
    .types_read     (types_read),
    .types_index    (types_index),
    .types_pass     (types_pass),
    .types_enable   (types_enable),
    .types_done     (types_done),
    .types_rd_entry (types_rd_entry)
  );

  mdf_stats u_stats (
    .clk          (clk),
    .rst          (rst),
    .hit_valid    (lk_rsp_valid && lk_rsp_hit),
    .hit_instr    (lk_rsp_instr),
    .host_read    (stats_read),
    .host_instr   (stats_instr),
    .host_done    (stats_done),
    .host_rd_data (stats_rd_data)
  );

  // gap log, data two cycles after the address
  logic [31:0] gaplog [512];
  logic [31:0] gaplog_ram_q;
  always_ff @(posedge clk) begin
    gaplog_ram_q   <= gaplog[gaplog_rd_addr];
    gaplog_rd_data <= gaplog_ram_q;
  end

  // STATUS INPUTS
  initial begin
    for (int line = 0; line < 2; line++)
      for (int i = 0; i < 16; i++) line_counters[line][i] = 32'h1100_0000 + 32'(line << 16) + 32'(i);
    for (int i = 0; i < 8; i++) arb_counters[i] = 32'h2200_0000 + 32'(i);
    for (int port = 0; port < 8; port++) begin
      for (int i = 0; i < 9; i++) port_counters[port][i] = 32'h3300_0000 + 32'(port << 8) + 32'(i);
      port_next_seq[port] = 64'h4400_0000_0000_0000 + 64'(port);
      port_status[port] = 5'(port + 3);
    end
    for (int i = 0; i < 512; i++) gaplog[i] = 32'h5500_0000 + 32'(i);
    expected_session = 32'h6600_0001;
    expected_seq = 64'h7700_0000_0000_0010;
    line_state = 4'b1001;
    expected_top = 1'b0;
    line_up = 2'b01;
  end

  // CHECKS
  int errors = 0, checks = 0;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %h, expected %h (t=%0t)", what, got, want, $time);
    end
  endtask

  // no two drivers on the QSPI data lines
  always @(qspi_io_tristate, master_oe)
    if (qspi_io_tristate != 4'hF && master_oe) begin
      errors++;
      $display("ERROR bus contention at t=%0t", $time);
    end

  // QSPI MASTER
  realtime half_period = 20.0;                      // 25 MHz

  task automatic clock_nibble_out(input logic [3:0] nibble);
    master_out = nibble;
    #(half_period);
    qspi_sclk = 1'b1;
    #(half_period);
    qspi_sclk = 1'b0;
  endtask

  task automatic clock_nibble_in(output logic [3:0] nibble);
    #(half_period);
    nibble = qspi_io;
    qspi_sclk = 1'b1;
    #(half_period);
    qspi_sclk = 1'b0;
  endtask

  task automatic header(input logic [7:0] command, input logic [23:0] address);
    logic [31:0] bits;
    bits = {command, address};
    qspi_cs_n = 1'b0;
    master_oe = 1'b1;
    for (int i = 7; i >= 0; i--) clock_nibble_out(bits[4*i +: 4]);
  endtask

  // CS_N rises at the falling edge after the last rising edge, the earliest legal time
  task automatic end_transfer;
    master_oe = 1'b0;
    qspi_cs_n = 1'b1;
    #(2 * half_period);
  endtask

  task automatic qspi_write(input logic [23:0] address, input logic [31:0] words [$]);
    header(QSPI_CMD_WRITE, address);
    foreach (words[w])
      for (int i = 7; i >= 0; i--) clock_nibble_out(words[w][4*i +: 4]);
    end_transfer();
  endtask

  task automatic qspi_read(input logic [23:0] address, input int count, output logic [31:0] words [$]);
    logic [3:0] nibble;
    logic [31:0] word;
    header(QSPI_CMD_READ, address);
    master_oe = 1'b0;
    repeat (8) clock_nibble_in(nibble);
    words = {};
    repeat (count) begin
      for (int i = 7; i >= 0; i--) begin
        clock_nibble_in(nibble);
        word[4*i +: 4] = nibble;
      end
      words.push_back(word);
    end
    end_transfer();
  endtask

  // a read burst cut by CS_N after `nibbles` nibbles of the word after its last whole word
  task automatic qspi_read_cut(input logic [23:0] address, input int count, input int nibbles,
                               output logic [31:0] words [$]);
    logic [3:0]  nibble;
    logic [31:0] word;
    header(QSPI_CMD_READ, address);
    master_oe = 1'b0;
    repeat (8) clock_nibble_in(nibble);
    words = {};
    repeat (count) begin
      for (int i = 7; i >= 0; i--) begin
        clock_nibble_in(nibble);
        word[4*i +: 4] = nibble;
      end
      words.push_back(word);
    end
    repeat (nibbles) clock_nibble_in(nibble);
    end_transfer();
  endtask

  task automatic write_word(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] words [$];
    words = {data};
    qspi_write(address, words);
  endtask

  task automatic read_word(input logic [23:0] address, output logic [31:0] data);
    logic [31:0] words [$];
    qspi_read(address, 1, words);
    data = words[0];
  endtask

  task automatic check_word(input string what, input logic [23:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_word(address, data);
    expect_equal(what, data, want);
  endtask

  // MDIO PHY MODEL
  // answers reads with {phy, register} repeated and records writes
  logic [1:0] mdio_phy_out = '1;
  logic [1:0] mdio_phy_oe = '0;
  logic [31:0] mdio_last_write [2];

  assign mdio_in[0] = mdio_oe[0] ? mdio_out[0] : mdio_phy_oe[0] ? mdio_phy_out[0] : 1'b1;
  assign mdio_in[1] = mdio_oe[1] ? mdio_out[1] : mdio_phy_oe[1] ? mdio_phy_out[1] : 1'b1;

  for (genvar bus = 0; bus < 2; bus++) begin : g_phy
    initial begin
      logic [63:0] frame;
      forever begin
        int ones;
        ones = 0;
        while (ones < 32) begin
          @(posedge mdc[bus]);
          ones = mdio_in[bus] ? ones + 1 : 0;
        end
        frame = '1;
        do begin
          @(posedge mdc[bus]);
          frame = {frame[62:0], mdio_in[bus]};
        end while (frame[1:0] != 2'b01);
        repeat (12) begin
          @(posedge mdc[bus]);
          frame = {frame[62:0], mdio_in[bus]};
        end
        if (frame[11:10] == 2'b10) begin
          logic [15:0] value;
          value = {3'b101, frame[9:5], 3'b011, frame[4:0]};
          @(posedge mdc[bus]);                      // first turnaround bit
          #150 mdio_phy_oe[bus] = 1'b1;
          mdio_phy_out[bus] = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc[bus]);
            #150 mdio_phy_out[bus] = value[i];
          end
          @(posedge mdc[bus]);
          #150 mdio_phy_oe[bus] = 1'b0;
        end else begin
          repeat (18) begin
            @(posedge mdc[bus]);
            frame = {frame[62:0], mdio_in[bus]};
          end
          mdio_last_write[bus] = frame[31:0];
        end
      end
    end
  end

  // LOOKUP PORT
  task automatic lookup(input logic [63:0] symbol, output logic hit, output logic [12:0] instr);
    @(negedge clk);
    lk_req_valid = 1'b1;
    lk_req_symbol = symbol;
    @(negedge clk);
    lk_req_valid = 1'b0;
    while (!lk_rsp_valid) @(negedge clk);
    hit = lk_rsp_hit;
    instr = lk_rsp_instr;
  endtask

  // TYPE TABLE
  // The bench keeps every entry, the copy it has applied to each port and the enables that
  // each TYPE_PORTS write must put on the lookup's port.
  typedef logic [1:0][7:0] type_entry_t;

  type_entry_t type_expected [256];
  logic [7:0]  applied_copy = '0;                // PORT_CONTROL bit 1 as last applied
  logic [7:0]  shadow_copy = '0;                 // PORT_CONTROL bit 1 as written
  logic [7:0]  shadow_enable = 8'h20;            // PORT_CONTROL bit 0, port 5 set by the port test
  int          type_writes_checked = 0, type_refusals = 0;

  typedef struct packed {
    logic [7:0]  index;
    logic [7:0]  pass;
    type_entry_t enable;
  } type_strobe_t;

  type_strobe_t type_strobes [$];

  always @(posedge clk)
    if (types_write) type_strobes.push_back('{index: types_index, pass: types_pass, enable: types_enable});

  function automatic type_entry_t expected_enable(input logic [7:0] select);
    type_entry_t enable;
    for (int n = 0; n < 8; n++)
      for (int c = 0; c < 2; c++)
        enable[c][n] = select[n] && applied_copy[n] != 1'(c) && applied_copy[n] == port_mask_copy[n] &&
                       !port_apply_busy[n];
    return enable;
  endfunction

  function automatic logic [7:0] waiting_ports;
    return (applied_copy ^ port_mask_copy) | port_apply_busy;
  endfunction

  function automatic logic [31:0] type_word(input int t);
    return {port_apply_busy, port_mask_copy, type_expected[t][1], type_expected[t][0]};
  endfunction

  // one TYPE_PORTS write, its strobe, its entry and HOST_ERROR bit 3 checked
  task automatic type_ports_write(input int t, input logic [7:0] select, input logic [7:0] pass);
    type_entry_t  enable;
    type_strobe_t strobe;
    logic [7:0]   refused;
    logic [31:0]  error;
    enable  = expected_enable(select);
    refused = select & waiting_ports();
    type_strobes.delete();
    write_word(24'h000C00 + 24'(4 * t), {16'h0, select, pass});
    #400;
    if (type_strobes.size() > 1 || (type_strobes.size() == 0 && enable != '0)) begin
      errors++;
      $display("ERROR TYPE_PORTS[%0d] write gave %0d strobes (t=%0t)", t, type_strobes.size(), $time);
    end else if (type_strobes.size() == 1) begin
      strobe = type_strobes[0];
      expect_equal($sformatf("TYPE_PORTS[%0d] strobe index", t), 32'(strobe.index), 32'(t));
      expect_equal($sformatf("TYPE_PORTS[%0d] enables", t), 32'(strobe.enable), 32'(enable));
      expect_equal($sformatf("TYPE_PORTS[%0d] enabled pass bits", t),
                   32'({strobe.pass & enable[1], strobe.pass & enable[0]}), 32'({pass & enable[1], pass & enable[0]}));
    end
    for (int c = 0; c < 2; c++)
      type_expected[t][c] = (type_expected[t][c] & ~enable[c]) | (pass & enable[c]);
    read_word(24'h00000C, error);
    expect_equal($sformatf("HOST_ERROR after TYPE_PORTS[%0d] with select %h", t, select), error,
                 {28'h0, refused != 0, 3'b000});
    if (refused != 0) begin
      type_refusals++;
      write_word(24'h00000C, 32'h8);
      check_word("HOST_ERROR bit 3 cleared", 24'h00000C, 32'h0);
    end
    check_word($sformatf("TYPE_PORTS[%0d]", t), 24'h000C00 + 24'(4 * t), type_word(t));
    type_writes_checked++;
  endtask

  task automatic check_type_table(input string what);
    logic [31:0] words [$];
    qspi_read(24'h000C00, 256, words);
    for (int t = 0; t < 256; t++) expect_equal($sformatf("%s, TYPE_PORTS[%0d]", what, t), words[t], type_word(t));
  endtask

  // PORT_CONTROL of port n with its enable set, then APPLY of that port alone
  task automatic apply_mask_copy(input int n, input logic copy);
    write_word(24'h001000 + 24'(256 * n), {30'h0, copy, 1'b1});
    shadow_copy[n] = copy;
    shadow_enable[n] = 1'b1;
    check_word($sformatf("PORT_CONTROL %0d", n), 24'h001000 + 24'(256 * n), {30'h0, copy, 1'b1});
    expect_equal($sformatf("port %0d mask copy before APPLY", n), 32'(port_cfg[n].mask_copy), 32'(applied_copy[n]));
    write_word(24'h000018, 32'(1 << n));
    #200;
    applied_copy[n] = copy;
    expect_equal($sformatf("port %0d mask copy after APPLY", n), 32'(port_cfg[n].mask_copy), 32'(copy));
  endtask

  task automatic check_applied_copies(input string what);
    for (int n = 0; n < 8; n++)
      expect_equal($sformatf("%s, port %0d mask copy", what, n), 32'(port_cfg[n].mask_copy), 32'(applied_copy[n]));
  endtask

  task automatic lookup_selected(input logic [63:0] symbol, input logic [7:0] type_value,
                                 input logic [7:0] bitmap);
    @(negedge clk);
    lk_req_valid  = 1'b1;
    lk_req_symbol = symbol;
    lk_req_type   = type_value;
    @(negedge clk);
    lk_req_valid = 1'b0;
    while (!lk_rsp_valid) @(negedge clk);
    expect_equal($sformatf("selected vectors of type %0d", type_value), 32'(lk_rsp_selected),
                 32'({bitmap & type_expected[type_value][1], bitmap & type_expected[type_value][0]}));
  endtask

  function automatic logic [9:0] hash0(input logic [63:0] symbol);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < 8; i++) begin
      crc ^= {24'h0, symbol[63 - 8*i -: 8]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    crc = ~crc;
    return crc[9:0];
  endfunction

  // APPLY HOLD
  // A second register file is driven through its access port, since two QSPI transfers are
  // too far apart to put a TYPE_PORTS write inside the hold after an APPLY.
  logic            hold_start = 1'b0, hold_write = 1'b0;
  logic [23:0]     hold_addr = '0;
  logic [31:0]     hold_wdata = '0;
  logic            hold_done;
  logic [31:0]     hold_rdata;
  logic            hold_types_write, hold_types_read, hold_types_done;
  logic [7:0]      hold_types_index, hold_types_pass;
  logic [1:0][7:0] hold_types_enable, hold_types_rd_entry;
  logic [7:0]      hold_busy = '0;               // busy flags as the ports return them

  mdf_host_regs u_hold_regs (
    .clk              (clk),
    .rst              (rst),
    .sys_rst          (core_sys_rst),
    .access_start     (hold_start),
    .access_write     (hold_write),
    .access_addr      (hold_addr),
    .access_wdata     (hold_wdata),
    .access_done      (hold_done),
    .access_rdata     (hold_rdata),
    .error_not_ready  (1'b0),
    .error_lost       (1'b0),
    .global_cfg       (),
    .arb_cfg          (),
    .port_cfg         (),
    .seq_restart      (),
    .apply_ports      (),
    .phy_reset        (),
    .feed_rx_delay    (),
    .feed_rx_delay_moving (2'b00),
    .irq              (),
    .table_write      (),
    .table_read       (),
    .table_index      (),
    .table_slot       (),
    .table_done       (1'b0),
    .table_rd_slot    ('0),
    .types_write      (hold_types_write),
    .types_read       (hold_types_read),
    .types_index      (hold_types_index),
    .types_pass       (hold_types_pass),
    .types_enable     (hold_types_enable),
    .types_done       (hold_types_done),
    .types_rd_entry   (hold_types_rd_entry),
    .types_write_refused (1'b0),
    .types_copy_in_use (),
    .port_mask_copy   (8'h00),
    .port_apply_busy  (hold_busy),
    .stats_read       (),
    .stats_write      (),
    .stats_instr      (),
    .stats_wdata      (),
    .stats_done       (1'b0),
    .stats_rd_data    ('0),
    .stats_rd_bad     (1'b0),
    .gaplog_rd_addr   (),
    .gaplog_rd_data   ('0),
    .mdio_start       (),
    .mdio_read        (),
    .mdio_bus         (),
    .mdio_phy_addr    (),
    .mdio_reg_addr    (),
    .mdio_wr_data     (),
    .mdio_busy        (1'b0),
    .mdio_rd_data     ('0),
    .line_counters    (line_counters),
    .arb_counters     (arb_counters),
    .expected_session (expected_session),
    .expected_seq     (expected_seq),
    .expected_top     (expected_top),
    .line_state       (line_state),
    .port_counters    (port_counters),
    .port_next_seq    (port_next_seq),
    .port_status      (port_status),
    .line_up          (line_up),
    .inject_slot_arm  (),
    .inject_type_arm  (),
    .inject_bit       (),
    .inject_copy      (),
    .inject_slot_taken (1'b0),
    .inject_type_taken (1'b0),
    .report_symbol    ('0),
    .report_type      ('0),
    .report_stats     ('0),
    .report_desc      ('0),
    .report_template  ('0),
    .report_slot      ('0),
    .scrub_sweeps     ('0),
    .scrub_errors     ('0),
    .desc_errors      ('0),
    .event_gap        (1'b0),
    .event_line_down  (1'b0),
    .event_line_up    (1'b0),
    .event_resync     (1'b0),
    .event_session    (1'b0),
    .event_sub_link   (1'b0)
  );

  mdf_lookup u_hold_lookup (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (1'b0),
    .req_symbol     ('0),
    .req_type       ('0),
    .rsp_valid      (),
    .rsp_hit        (),
    .rsp_bitmap     (),
    .rsp_selected   (),
    .rsp_instr      (),
    .host_write     (1'b0),
    .host_read      (1'b0),
    .host_index     ('0),
    .host_slot      ('0),
    .host_done      (),
    .host_rd_slot   (),
    .types_write    (hold_types_write),
    .types_read     (hold_types_read),
    .types_index    (hold_types_index),
    .types_pass     (hold_types_pass),
    .types_enable   (hold_types_enable),
    .types_done     (hold_types_done),
    .types_rd_entry (hold_types_rd_entry),
    .types_recent   ()
  );

  int          hold_cycle = 0;
  int          hold_apply_cycle = -1, hold_strobe_cycle = -1;
  int          hold_strobes = 0, hold_dones = 0;
  type_entry_t hold_strobe_enable;

  always @(posedge clk) begin
    hold_cycle++;
    if (hold_done) hold_dones++;
    if (u_hold_regs.apply_write) hold_apply_cycle = hold_cycle;
    if (hold_types_write) begin
      hold_strobes++;
      hold_strobe_cycle = hold_cycle;
      hold_strobe_enable = hold_types_enable;
    end
  end

  task automatic hold_access(input logic write, input logic [23:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(negedge clk);
    hold_start = 1'b1;
    hold_write = write;
    hold_addr  = address;
    hold_wdata = wdata;
    @(negedge clk);
    hold_start = 1'b0;
    while (!hold_done) @(negedge clk);
    rdata = hold_rdata;
  endtask

  // An APPLY of HOLD_PORT and a TYPE_PORTS word selecting it and HOLD_OTHER, decoded `offset`
  // cycles after the APPLY write, with the busy flag high from `rise` to `drop` cycles after it.
  // The hold is loaded by the APPLY pulse in cycle 1, so it covers cycles 2 to 8.
  localparam int HOLD_PORT = 3;
  localparam int HOLD_OTHER = 6;
  localparam int HOLD_CYCLES = 7;
  localparam int HOLD_FIRST = 2;
  localparam int HOLD_LAST = HOLD_FIRST + HOLD_CYCLES - 1;

  type_entry_t hold_entries [256];
  int          hold_trials = 0, hold_refusals = 0;

  task automatic hold_trial(input int offset, input int rise, input int drop, output bit refused);
    logic [7:0]  index, pass;
    logic [31:0] rdata;
    type_entry_t old_entry;
    bit          flag_at_write, want_refused;
    int          start_cycle;

    index = 8'(hold_trials);
    old_entry = hold_entries[index];
    pass = ~old_entry[1];
    flag_at_write = offset >= rise && offset < drop;
    want_refused = (offset >= HOLD_FIRST && offset <= HOLD_LAST) || flag_at_write;

    // quiet start, every earlier hold and flag over
    hold_busy = '0;
    repeat (2 * HOLD_CYCLES) @(negedge clk);
    hold_strobes = 0;
    hold_dones = 0;

    // APPLY issued in cycle 0 and written in cycle 2, the TYPE_PORTS word issued in cycle offset
    start_cycle = hold_cycle + 1;
    for (int c = 0; c <= drop + 4 || c <= offset + 4; c++) begin
      hold_busy[HOLD_PORT] = c - 2 >= rise && c - 2 < drop;
      hold_start = c == 0 || c == offset;
      hold_write = 1'b1;
      hold_addr  = c < offset ? 24'h000018 : 24'h000C00 + 24'(4 * index);
      hold_wdata = c < offset ? 32'(1 << HOLD_PORT) : {16'h0, 8'(1 << HOLD_PORT | 1 << HOLD_OTHER), pass};
      @(negedge clk);
    end
    hold_start = 1'b0;
    hold_busy = '0;
    while (hold_dones < 2) @(negedge clk);
    expect_equal("APPLY write cycle from its access", 32'(hold_apply_cycle - start_cycle), 32'd2);
    expect_equal("TYPE_PORTS strobe from the APPLY write", 32'(hold_strobe_cycle - hold_apply_cycle), 32'(offset + 1));

    // strobe enables, then HOST_ERROR and the entry as read back
    refused = hold_strobes == 1 && !hold_strobe_enable[1][HOLD_PORT];
    expect_equal($sformatf("strobes of a TYPE_PORTS write %0d cycles after APPLY", offset), 32'(hold_strobes), 32'd1);
    expect_equal($sformatf("port %0d enable %0d cycles after APPLY, flag %0d to %0d", HOLD_OTHER, offset, rise, drop),
                 32'(hold_strobe_enable[1][HOLD_OTHER]), 32'd1);
    hold_access(1'b0, 24'h00000C, '0, rdata);
    expect_equal($sformatf("HOST_ERROR bit 3, TYPE_PORTS write %0d cycles after APPLY, flag %0d to %0d",
                           offset, rise, drop), 32'(rdata[3]), 32'(want_refused));
    expect_equal($sformatf("port %0d refused %0d cycles after APPLY, flag %0d to %0d", HOLD_PORT, offset, rise, drop),
                 32'(refused), 32'(want_refused));
    hold_access(1'b1, 24'h00000C, 32'hF, rdata);
    hold_entries[index][1][HOLD_OTHER] = pass[HOLD_OTHER];
    if (!want_refused) hold_entries[index][1][HOLD_PORT] = pass[HOLD_PORT];
    hold_access(1'b0, 24'h000C00 + 24'(4 * index), '0, rdata);
    expect_equal($sformatf("TYPE_PORTS[%0d] after a write %0d cycles after APPLY, flag %0d to %0d",
                           index, offset, rise, drop), rdata, {16'h0, hold_entries[index][1], hold_entries[index][0]});
    hold_trials++;
    if (refused) hold_refusals++;
  endtask

  // offsets from the first reachable one, three cycles after the APPLY write, to past the hold
  // and the flag
  task automatic hold_sweep(input int rise, input int drop);
    string outcome, expected, flag;
    bit    refused;
    int    last;
    outcome = "";
    expected = "";
    last = drop + 3 > HOLD_LAST + 3 ? drop + 3 : HOLD_LAST + 3;
    for (int offset = 3; offset <= last; offset++) begin
      hold_trial(offset, rise, drop, refused);
      outcome = {outcome, refused ? "R" : "w"};
      expected = {expected, (offset >= HOLD_FIRST && offset <= HOLD_LAST) || (offset >= rise && offset < drop)
                            ? "R" : "w"};
    end
    flag = rise < drop ? $sformatf("%0d to %0d", rise, drop) : "low";
    $display("APPLY hold, busy flag %-9s writes 3 to %0d cycles after APPLY refused (R) or written (w): %s",
             flag, last, outcome);

    checks++;
    if (outcome != expected) begin
      errors++;
      $display("ERROR APPLY hold, busy flag %s: got %s, expected %s", flag, outcome, expected);
    end
  endtask

  // READ PREFETCH
  // A burst prefetches the word after its last one. A _HI register latches its _LO half only
  // when the _HI word has been sent, so every case below reads the _LO half of the last _HI
  // word that reached the BMC.
  function automatic logic [63:0] pair_value(input bit port_pair);
    return port_pair ? port_next_seq[3] : expected_seq;
  endfunction

  task automatic set_pair(input bit port_pair, input logic [63:0] value);
    @(negedge clk);
    if (port_pair) port_next_seq[3] = value;
    else           expected_seq = value;
  endtask

  task automatic prefetch_cases(input string name, input logic [23:0] high, input bit port_pair);
    logic [31:0] got [$];
    logic [31:0] data;
    logic [63:0] sent;
    logic [63:0] base;
    base = port_pair ? 64'h4403_0000_0000_0000 : 64'h7703_0000_0000_0000;

    // _HI read alone latches
    set_pair(port_pair, base + 64'h1_0000_0001);
    read_word(high, data);
    sent = pair_value(port_pair);
    expect_equal($sformatf("%s: _HI alone", name), data, sent[63:32]);

    // burst ending with the word before the _HI
    set_pair(port_pair, base + 64'h2_0000_0002);
    qspi_read(high - 24'd16, 4, got);
    set_pair(port_pair, base + 64'h3_0000_0003);
    check_word($sformatf("%s: _LO after a burst ending before the _HI", name), high + 24'd4, sent[31:0]);

    // single word before the _HI, then the _LO in its own transfer
    set_pair(port_pair, base + 64'h4_0000_0004);
    read_word(high - 24'd4, data);
    set_pair(port_pair, base + 64'h5_0000_0005);
    check_word($sformatf("%s: _LO after a single read of the word before the _HI", name), high + 24'd4, sent[31:0]);

    // the _HI word cut by CS_N after half of its nibbles was not sent
    for (int nibbles = 1; nibbles < 8; nibbles += 3) begin
      set_pair(port_pair, base + 64'h6_0000_0006 + 64'(nibbles));
      qspi_read_cut(high - 24'd4, 1, nibbles, got);
      set_pair(port_pair, base + 64'h7_0000_0007);
      check_word($sformatf("%s: _LO after the _HI word cut after %0d nibbles", name, nibbles), high + 24'd4,
                 sent[31:0]);
    end

    // _HI as the last word of a burst was sent, so it latches
    set_pair(port_pair, base + 64'h8_0000_0008);
    qspi_read(high - 24'd4, 2, got);
    expect_equal($sformatf("%s: _HI last in a burst", name), got[1], 32'(base[63:32] + 32'h8));
    sent = base + 64'h8_0000_0008;
    set_pair(port_pair, base + 64'h9_0000_0009);
    check_word($sformatf("%s: _LO after a burst ending with the _HI", name), high + 24'd4, sent[31:0]);

    // pair in two transfers with a change between them
    read_word(high, data);
    sent = base + 64'h9_0000_0009;
    set_pair(port_pair, base + 64'hA_0000_000A);
    check_word($sformatf("%s: _LO in a second transfer", name), high + 24'd4, sent[31:0]);
    check_word($sformatf("%s: _HI of the new value", name), high, 32'(base[63:32] + 32'hA));
    check_word($sformatf("%s: _LO of the new value", name), high + 24'd4, 32'(base[31:0] + 32'hA));
  endtask

  // The value changes at every core cycle of a burst through the pair, which runs from the
  // word before the _HI to the word after the _LO. Both halves must come from one value, and
  // some changes must fall between the fetch of the _HI and that of the _LO.
  int pair_trials = 0, pair_split = 0;

  task automatic pair_sweep(input string name, input logic [23:0] high, input bit port_pair);
    logic [31:0] got [$];
    logic [63:0] old_value, new_value, pair;
    int          split;
    split = 0;
    for (int delay = 0; delay < 150; delay += 2) begin
      old_value = {32'h1000_0000 + 32'(delay), 32'h2000_0000 + 32'(delay)};
      new_value = {32'h3000_0000 + 32'(delay), 32'h4000_0000 + 32'(delay)};
      set_pair(port_pair, old_value);
      fork
        qspi_read(high - 24'd4, 4, got);
        begin
          repeat (delay) @(negedge clk);
          set_pair(port_pair, new_value);
        end
      join
      pair = {got[1], got[2]};
      pair_trials++;
      checks++;
      if (pair != old_value && pair != new_value) begin
        errors++;
        $display("ERROR %s: pair %h read in one burst, value changed %0d cycles after CS_N fell from %h to %h",
                 name, pair, delay, old_value, new_value);
      end
      if (got[1] == old_value[63:32] && pair_value(port_pair) == new_value && delay > 0) split++;
      // and the _LO read alone after the burst is still the one of the _HI sent
      check_word($sformatf("%s: _LO after a burst through the pair", name), high + 24'd4, got[2]);
    end
    pair_split += split;
    $display("%s pair in one burst: 75 changes, %0d of them after the _HI was fetched", name, split);
    checks++;
    if (split == 0) begin
      errors++;
      $display("ERROR %s: no change fell after the _HI fetch", name);
    end
  endtask

  // TESTS
  logic [31:0] data;
  logic [31:0] words [$];
  logic [31:0] got [$];
  logic        hit;
  logic [12:0] instr;
  logic [31:0] slot_word;
  int          restarts = 0;
  int          applies = 0;
  logic [7:0]  applied_ports = '0;
  bit          restart_alone = 1'b0;          // a restart without its port's APPLY pulse

  always @(posedge clk) begin
    if (|seq_restart) restarts++;
    if (|apply_ports) applies++;
    applied_ports |= apply_ports;
    if ((seq_restart & ~apply_ports) != '0) restart_alone = 1'b1;
  end

  initial begin
    #33;
    sys_rst = 1'b0;
    #40;
    @(posedge clk);
    rst = 1'b0;

    // access in the first cycle after the resets end
    check_word("ID", 24'h000000, 32'h4D44_4631);
    check_word("VERSION", 24'h000004, 32'h0001_0003);
    check_word("UNIT_UDP reset", 24'h00002C, 32'h0040_0000);
    check_word("GAP_TIMEOUT reset", 24'h000040, 32'(GAP_TIMEOUT_CAP));
    check_word("RESYNC_TIMEOUT reset", 24'h000044, 32'd100000);
    check_word("MAX_PAYLOAD reset", 24'h001318, 32'd1456);
    check_word("FLUSH_TIMEOUT reset", 24'h001720, 32'd1400);
    for (int n = 0; n < 8; n++) begin
      check_word($sformatf("HEARTBEAT %0d reset", n), 24'h001024 + 24'(256 * n), 32'h0);
      expect_equal($sformatf("port %0d HEARTBEAT applied at reset", n), 32'(port_cfg[n].heartbeat), 32'h0);
    end
    check_word("FEED_RX_DELAY reset", 24'h000048, 32'h0000_2D2D);
    check_word("unmapped", 24'h000050, 32'h0);
    check_word("STATUS", 24'h000008, {15'h0, 1'b0, 8'b0101_0101, 6'h0, 2'b01});

    // feed receive taps, both lines in one word, moving flags read back
    write_word(24'h000048, 32'hFFFF_0A7F);
    check_word("FEED_RX_DELAY", 24'h000048, 32'h0000_0A7F);
    expect_equal("FEED_RX_DELAY taps", {17'h0, feed_rx_delay[1], 1'b0, feed_rx_delay[0]}, 32'h0000_0A7F);
    feed_rx_delay_moving = 2'b10;
    check_word("FEED_RX_DELAY moving", 24'h000048, 32'h0000_8A7F);
    feed_rx_delay_moving = 2'b00;

    // one-word and three-word writes with CS_N raised at once, read back
    write_word(24'h000014, 32'hFFFF_FFFF);
    check_word("IRQ_ENABLE", 24'h000014, 32'h0000_007F);
    words = {32'h0000_A1B2, 32'hC3D4_E5F6, 32'h0A00_0001};
    qspi_write(24'h000020, words);
    qspi_read(24'h000020, 3, got);
    expect_equal("UNIT_MAC_HI burst", got[0], 32'h0000_A1B2);
    expect_equal("UNIT_MAC_LO burst", got[1], 32'hC3D4_E5F6);
    expect_equal("UNIT_IP burst", got[2], 32'h0A00_0001);
    expect_equal("global_cfg before APPLY", 32'(global_cfg.unit_ip), 32'h0);

    // counters in one long burst
    qspi_read(24'h000100, 32, got);
    for (int i = 0; i < 16; i++) begin
      expect_equal("line A counter", got[i], line_counters[0][i]);
      expect_equal("line B counter", got[16 + i], line_counters[1][i]);
    end
    qspi_read(24'h000180, 10, got);
    for (int i = 0; i < 5; i++) expect_equal("arbiter counter", got[i], arb_counters[i]);
    expect_equal("EXPECTED_SESSION", got[5], expected_session);
    expect_equal("EXPECTED_SEQ_HI", got[6], expected_seq[63:32]);
    expect_equal("EXPECTED_SEQ_LO", got[7], expected_seq[31:0]);
    expect_equal("GAP_LOG_COUNT", got[8], arb_counters[5]);
    expect_equal("LINE_STATE", got[9], 32'h9);
    expected_top = 1'b1;
    check_word("LINE_STATE with bit 64 of the expected number", 24'h0001A4, 32'h19);
    expected_top = 1'b0;

    // the low word is the one latched by the high word
    read_word(24'h000198, data);
    expected_seq = 64'h7700_0001_0000_0020;
    check_word("EXPECTED_SEQ_LO latched", 24'h00019C, 32'h0000_0010);
    check_word("EXPECTED_SEQ_HI", 24'h000198, 32'h7700_0001);
    check_word("EXPECTED_SEQ_LO relatched", 24'h00019C, 32'h0000_0020);

    // READ PREFETCH AND THE _LO LATCH
    prefetch_cases("NEXT_SEQ of port 3", 24'h001358, 1'b1);
    prefetch_cases("EXPECTED_SEQ", 24'h000198, 1'b0);
    pair_sweep("NEXT_SEQ of port 3", 24'h001358, 1'b1);
    pair_sweep("EXPECTED_SEQ", 24'h000198, 1'b0);

    // port registers, clamp, APPLY and restart
    write_word(24'h001518, 32'd5);
    check_word("MAX_PAYLOAD low clamp", 24'h001518, 32'd24);
    write_word(24'h001518, 32'd2000);
    check_word("MAX_PAYLOAD high clamp", 24'h001518, 32'd1456);
    write_word(24'h001518, 32'd5000);
    check_word("MAX_PAYLOAD 5000 taken as 904", 24'h001518, 32'd904);

    // bits above [10:0] take no part in the clamp and read 0
    write_word(24'h001518, 32'hFFFF_F864);
    check_word("MAX_PAYLOAD 100 under set upper bits", 24'h001518, 32'd100);
    write_word(24'h001518, 32'h0000_0805);
    check_word("MAX_PAYLOAD 5 under bit 11", 24'h001518, 32'd24);
    write_word(24'h001518, 32'hFFFF_F800);
    check_word("MAX_PAYLOAD 0 under set upper bits", 24'h001518, 32'd24);
    write_word(24'h001518, 32'h8000_07FF);
    check_word("MAX_PAYLOAD 2047 under bit 31", 24'h001518, 32'd1456);
    write_word(24'h001518, 32'h0001_05B0);
    check_word("MAX_PAYLOAD 1456 under bit 16", 24'h001518, 32'd1456);
    words = {32'h1, 32'h0000_0200, 32'h0304_0506, 32'hC0A8_0105, 32'h0000_4E21, 32'h0000_0007,
             32'd200, 32'd4, 32'd5000, 32'hA512_3456};
    qspi_write(24'h001500, words);
    qspi_read(24'h001500, 10, got);
    foreach (words[i])
      expect_equal("port 5 shadow", got[i], i == 6 ? 32'd200 : i == 9 ? 32'h0012_3456 : words[i]);
    expect_equal("port_cfg before APPLY", 32'(port_cfg[5].max_payload), 32'd1456);
    expect_equal("port 5 HEARTBEAT before APPLY", 32'(port_cfg[5].heartbeat), 32'h0);
    write_word(24'h000018, 32'h0001_2020);
    #200;
    expect_equal("port 5 applied", 32'(port_cfg[5].max_payload), 32'd200);
    expect_equal("port 5 enable", 32'(port_cfg[5].enable), 32'd1);
    expect_equal("port 5 address", port_cfg[5].dst_ip, 32'hC0A8_0105);
    expect_equal("port 5 HEARTBEAT applied", 32'(port_cfg[5].heartbeat), 32'h0012_3456);
    expect_equal("port 4 untouched", 32'(port_cfg[4].enable), 32'd0);
    expect_equal("global applied", global_cfg.unit_ip, 32'h0A00_0001);
    expect_equal("sequence restarts", 32'(restarts), 32'd1);
    expect_equal("APPLY pulses", 32'(applies), 32'd1);
    expect_equal("ports reached by the global APPLY", 32'(applied_ports), 32'hFF);
    expect_equal("restart with its APPLY pulse", 32'(restart_alone), 32'd0);
    qspi_read(24'h001540, 11, got);
    for (int i = 0; i < 6; i++) expect_equal("port counter", got[i], port_counters[5][i]);
    expect_equal("TYPE_FILTERED", got[9], port_counters[5][6]);
    expect_equal("HEARTBEATS", got[10], port_counters[5][7]);
    expect_equal("NEXT_SEQ_HI", got[6], port_next_seq[5][63:32]);
    expect_equal("NEXT_SEQ_LO", got[7], port_next_seq[5][31:0]);
    expect_equal("PORT_STATUS", got[8], 32'(port_status[5]));

    // HEARTBEAT of each port moves through its own APPLY alone
    for (int n = 0; n < 8; n++) begin
      logic [23:0] applied [8];
      for (int m = 0; m < 8; m++) applied[m] = port_cfg[m].heartbeat;
      write_word(24'h001024 + 24'(256 * n), {8'(n + 1), 24'(32'h0A0B00 + n)});
      check_word($sformatf("HEARTBEAT %0d shadow", n), 24'h001024 + 24'(256 * n), 32'h000A_0B00 + 32'(n));
      write_word(24'h000018, 32'h0001_0000 | 32'(1 << (8 + (n + 1) % 8)));
      #200;
      for (int m = 0; m < 8; m++)
        expect_equal($sformatf("port %0d HEARTBEAT after an APPLY without its bit", m), 32'(port_cfg[m].heartbeat),
                     32'(applied[m]));
      write_word(24'h000018, 32'(1 << n));
      #200;
      for (int m = 0; m < 8; m++)
        expect_equal($sformatf("port %0d HEARTBEAT after APPLY of port %0d", m, n), 32'(port_cfg[m].heartbeat),
                     m == n ? 32'h000A_0B00 + 32'(n) : 32'(applied[m]));
    end

    // MAX_PAYLOAD followed at once by APPLY, clamped and not
    write_word(24'h001218, 32'd3);
    write_word(24'h000018, 32'h0000_0004);
    #200;
    expect_equal("port 2 clamp applied at once", 32'(port_cfg[2].max_payload), 32'd24);
    write_word(24'h001218, 32'd700);
    write_word(24'h000018, 32'h0000_0004);
    #200;
    expect_equal("port 2 payload applied at once", 32'(port_cfg[2].max_payload), 32'd700);
    write_word(24'h001218, 32'hFFFF_F864);
    write_word(24'h000018, 32'h0000_0004);
    #200;
    expect_equal("port 2 payload under set upper bits applied", 32'(port_cfg[2].max_payload), 32'd100);

    // table: one burst stages and commits a slot, which a lookup then finds
    slot_word = {18'h0, 1'b0, hash0("AAPL    "), 3'd2};
    words = {"AAPL", "    ", 32'h8123_0542, slot_word};
    qspi_write(24'h000800, words);
    #200;
    lookup("AAPL    ", hit, instr);
    expect_equal("lookup after commit", {hit, 19'h0, instr}, {1'b1, 19'h0, 13'h0123});
    write_word(24'h000810, slot_word);
    qspi_read(24'h000814, 3, got);
    expect_equal("TABLE_RD_KEY_HI", got[0], "AAPL");
    expect_equal("TABLE_RD_KEY_LO", got[1], "    ");
    expect_equal("TABLE_RD_ENTRY", got[2], {20'h8123_0, table_rd_slot.check, 8'h42});
    write_word(24'h00080C, 32'h0000_0007);
    check_word("bad slot index", 24'h00000C, 32'h4);
    write_word(24'h00000C, 32'h4);
    check_word("HOST_ERROR cleared", 24'h00000C, 32'h0);

    // statistics of the instrument found above
    repeat (5) lookup("AAPL    ", hit, instr);
    qspi_read(24'h100000 + 24'(4 * 'h123), 2, got);
    expect_equal("statistics", got[0], 32'd6);
    expect_equal("statistics next", got[1], 32'd0);

    // gap log
    qspi_read(24'h020000 + 24'h7F0, 4, got);
    for (int i = 0; i < 4; i++) expect_equal("gap log", got[i], gaplog[508 + i]);

    // interrupts
    @(negedge clk) event_gap = 1'b1;
    @(negedge clk) event_gap = 1'b0;
    repeat (3) @(negedge clk);
    expect_equal("irq", 32'(irq), 32'd1);
    check_word("IRQ_STATUS", 24'h000010, 32'h1);
    write_word(24'h000010, 32'h1);
    #200;
    expect_equal("irq cleared", 32'(irq), 32'd0);

    // MDIO write and read on both buses
    write_word(24'h000900, {1'b0, 2'b00, 1'b1, 2'b00, 5'd3, 5'd9, 16'hBEEF});
    do read_word(24'h000904, data); while (data[31]);
    expect_equal("MDIO write frame", mdio_last_write[1], {2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'hBEEF});
    write_word(24'h000900, {1'b1, 2'b00, 1'b0, 2'b00, 5'd6, 5'd2, 16'h0});
    do read_word(24'h000904, data); while (data[31]);
    expect_equal("MDIO read", data, {16'h0, 3'b101, 5'd6, 3'b011, 5'd2});

    // a word cut short by CS_N is dropped, and the next transfer is whole
    header(QSPI_CMD_WRITE, 24'h000014);
    for (int i = 7; i >= 3; i--) clock_nibble_out(4'h0);
    end_transfer();
    check_word("cut word dropped", 24'h000014, 32'h7F);

    // a read faster than the core can answer returns the pattern and sets HOST_ERROR bit 0
    half_period = 4.0;
    read_word(24'h100000, data);
    half_period = 20.0;
    expect_equal("not ready pattern", data, HOST_READ_NOT_READY);
    check_word("HOST_ERROR not ready", 24'h00000C, 32'h1);
    write_word(24'h00000C, 32'h1);

    // core reset with a write pending: not performed, reported lost, next access works
    write_word(24'h00001C, 32'h5);
    header(QSPI_CMD_WRITE, 24'h00001C);
    for (int i = 7; i >= 0; i--) clock_nibble_out(4'(i == 0 ? 4'hA : 0));
    rst = 1'b1;
    end_transfer();
    repeat (10) @(posedge clk);
    rst = 1'b0;
    check_word("write lost to core reset", 24'h00001C, 32'h5);
    check_word("HOST_ERROR lost", 24'h00000C, 32'h2);
    write_word(24'h00000C, 32'h2);

    // core reset with a read pending: the pattern and a lost access
    header(QSPI_CMD_READ, 24'h000000);
    master_oe = 1'b0;
    fork
      begin
        rst = 1'b1;
        #200;
        rst = 1'b0;
      end
      begin
        logic [3:0] nibble;
        repeat (8) clock_nibble_in(nibble);
        for (int i = 7; i >= 0; i--) begin
          clock_nibble_in(nibble);
          data[4*i +: 4] = nibble;
        end
      end
    join
    end_transfer();
    expect_equal("read across core reset", data, HOST_READ_NOT_READY);
    read_word(24'h00000C, data);
    expect_equal("HOST_ERROR after read across reset", data & 32'h2, 32'h2);
    write_word(24'h00000C, 32'h3);
    check_word("settings kept through core reset", 24'h001518, 32'd200);
    check_word("HEARTBEAT kept through core reset", 24'h001524, 32'h000A_0B05);
    expect_equal("port 5 HEARTBEAT kept through core reset", 32'(port_cfg[5].heartbeat), 32'h000A_0B05);
    check_word("FEED_RX_DELAY kept through core reset", 24'h000048, 32'h0000_0A7F);

    // access whose request reaches the core in the first cycle after its reset
    rst = 1'b1;
    header(QSPI_CMD_READ, 24'h000004);
    master_oe = 1'b0;
    @(posedge clk);
    rst = 1'b0;
    begin
      logic [3:0] nibble;
      repeat (8) clock_nibble_in(nibble);
      for (int i = 7; i >= 0; i--) begin
        clock_nibble_in(nibble);
        data[4*i +: 4] = nibble;
      end
    end
    end_transfer();
    // either outcome is legal here, but a lost read must be reported
    if (data == HOST_READ_NOT_READY) check_word("lost read reported", 24'h00000C, 32'h2);
    else expect_equal("read in first cycles after core reset", data, 32'h0001_0003);
    write_word(24'h00000C, 32'h3);
    check_word("access after core reset", 24'h000004, 32'h0001_0003);

    // MESSAGE-TYPE MASK
    // configuration content, every address of the region in one burst
    foreach (type_expected[t]) type_expected[t] = '1;
    check_applied_copies("after configuration");
    check_type_table("configuration");

    // every port on copy 0: a write of every type reaches copy 1 only
    words = {};
    for (int t = 0; t < 256; t++) begin
      words.push_back({16'h0, 8'hFF, 8'(t * 37 + 5)});
      type_expected[t][1] = 8'(t * 37 + 5);
    end
    type_strobes.delete();
    qspi_write(24'h000C00, words);
    #400;
    expect_equal("strobes of a 256-word TYPE_PORTS burst", 32'(type_strobes.size()), 32'd256);
    foreach (type_strobes[i])
      expect_equal("burst strobe", 32'(type_strobes[i]), 32'({8'(i), 8'(i * 37 + 5), 8'hFF, 8'h00}));
    check_type_table("after a burst into copy 1");
    check_word("HOST_ERROR after the burst", 24'h00000C, 32'h0);

    // words just outside the region do not touch the table
    type_strobes.delete();
    write_word(24'h000BFC, 32'h0000_FF00);
    write_word(24'h001000, 32'h0000_FF00);
    #400;
    expect_equal("strobes outside the region", 32'(type_strobes.size()), 32'd0);
    check_word("TYPE_PORTS[0] after a write below the region", 24'h000C00, type_word(0));
    check_word("TYPE_PORTS[255] after a write above the region", 24'h000FFC, type_word(255));
    write_word(24'h001000, 32'h0);

    // PORT_CONTROL bit 1 takes effect only through APPLY, and the other ports keep theirs
    write_word(24'h001200, 32'h3);
    check_word("PORT_CONTROL 2 shadow", 24'h001200, 32'h3);
    #200;
    expect_equal("port 2 mask copy before APPLY", 32'(port_cfg[2].mask_copy), 32'd0);
    write_word(24'h000018, 32'h0000_0004);
    #200;
    applied_copy[2] = 1'b1;
    shadow_copy[2] = 1'b1;
    shadow_enable[2] = 1'b1;
    check_applied_copies("after APPLY of port 2");

    // port 2 has not reached its boundary: its bits are refused, port 5's are written
    type_ports_write(9, 8'h24, 8'h00);
    type_ports_write(10, 8'h20, 8'h20);
    type_ports_write(11, 8'h04, 8'h04);
    type_ports_write(12, 8'h00, 8'hFF);
    lookup_selected("AAPL    ", 8'd9, 8'h42);

    // port 2 has switched copies but still reports its APPLY busy
    port_mask_copy[2] = 1'b1;
    port_apply_busy[2] = 1'b1;
    type_ports_write(9, 8'h24, 8'h00);

    // port 2 reaches its boundary: copy 0 is now its inactive copy
    port_apply_busy[2] = 1'b0;
    type_ports_write(9, 8'h24, 8'h00);
    type_ports_write(13, 8'hFF, 8'h5A);
    lookup_selected("AAPL    ", 8'd9, 8'h42);
    lookup_selected("AAPL    ", 8'd13, 8'h42);

    // an APPLY that keeps the copy still holds the port's bits until its boundary
    port_apply_busy[6] = 1'b1;
    type_ports_write(14, 8'h41, 8'h41);
    type_ports_write(14, 8'h01, 8'h01);
    port_apply_busy[6] = 1'b0;
    type_ports_write(14, 8'h40, 8'h40);

    // random copies, boundaries reached or not, and random writes
    for (int round = 0; round < 12; round++) begin
      for (int n = 0; n < 8; n++) begin
        if ($urandom_range(2) == 0) begin
          apply_mask_copy(n, 1'($urandom));
          if ($urandom_range(3) != 0) port_mask_copy[n] = applied_copy[n];
        end else if ($urandom_range(3) == 0) port_mask_copy[n] = applied_copy[n];
        port_apply_busy[n] = $urandom_range(4) == 0;
      end
      for (int i = 0; i < 10; i++) type_ports_write($urandom_range(255), 8'($urandom), 8'($urandom));
    end
    lookup_selected("AAPL    ", 8'd13, 8'h42);
    check_type_table("after random writes");

    // TYPE_FILTERED of every port
    for (int n = 0; n < 8; n++)
      check_word($sformatf("TYPE_FILTERED %0d", n), 24'h001064 + 24'(256 * n), port_counters[n][6]);

    // a TYPE_PORTS write cut by a core reset leaves the entry whole, old or new
    for (int n = 0; n < 8; n++) port_mask_copy[n] = applied_copy[n];
    port_apply_busy = '0;
    begin
      type_entry_t old_entry, after, enable;
      logic [7:0]  pass, select;
      logic [31:0] word;
      select = 8'hFF;
      pass   = 8'($urandom);
      enable = expected_enable(select);
      old_entry = type_expected[77];
      for (int c = 0; c < 2; c++) after[c] = (old_entry[c] & ~enable[c]) | (pass & enable[c]);
      word = {16'h0, select, pass};
      header(QSPI_CMD_WRITE, 24'h000C00 + 24'(4 * 77));
      for (int i = 7; i >= 0; i--) clock_nibble_out(word[4*i +: 4]);
      rst = 1'b1;
      end_transfer();
      repeat (10) @(posedge clk);
      rst = 1'b0;
      read_word(24'h000C00 + 24'(4 * 77), data);
      if (data == {port_apply_busy, port_mask_copy, after[1], after[0]}) type_expected[77] = after;
      else expect_equal("TYPE_PORTS write cut by a core reset", data, type_word(77));
      $display("TYPE_PORTS write cut by a core reset: the entry reads %s", type_expected[77] == after ? "new" : "old");
      read_word(24'h00000C, data);
      expect_equal("HOST_ERROR after a TYPE_PORTS write cut by a core reset", data & 32'h8, 32'h0);
      write_word(24'h00000C, 32'hF);
    end
    check_type_table("after a core reset");
    check_applied_copies("after a core reset");
    for (int n = 0; n < 8; n++)
      check_word($sformatf("PORT_CONTROL %0d after a core reset", n), 24'h001000 + 24'(256 * n),
                 {30'h0, shadow_copy[n], shadow_enable[n]});

    // system reset in mid-transfer, then the first transfer after it
    header(QSPI_CMD_WRITE, 24'h000014);
    clock_nibble_out(4'h0);
    sys_rst = 1'b1;
    rst = 1'b1;
    end_transfer();
    #50;
    sys_rst = 1'b0;
    #30;
    @(posedge clk);
    rst = 1'b0;
    check_word("IRQ_ENABLE after system reset", 24'h000014, 32'h0);
    check_word("MAX_PAYLOAD after system reset", 24'h001518, 32'd1456);
    check_word("HEARTBEAT after system reset", 24'h001524, 32'h0);
    expect_equal("port 5 HEARTBEAT after system reset", 32'(port_cfg[5].heartbeat), 32'h0);
    check_word("FEED_RX_DELAY after system reset", 24'h000048, 32'h0000_2D2D);
    write_word(24'h000014, 32'h2A);
    check_word("write after system reset", 24'h000014, 32'h2A);

    // the system reset returns every mask copy bit to 0 and keeps the table
    applied_copy = '0;
    for (int n = 0; n < 8; n++) check_word($sformatf("PORT_CONTROL %0d after system reset", n),
                                           24'h001000 + 24'(256 * n), 32'h0);
    check_applied_copies("after system reset");
    check_type_table("after system reset");
    $display("%0d TYPE_PORTS writes checked, %0d of them refused for a port", type_writes_checked, type_refusals);

    // a port counts as waiting in cycles 2 to 8 after the APPLY write, and then for as long as
    // its busy flag is high
    foreach (hold_entries[t]) hold_entries[t] = '1;
    hold_sweep(0, 0);

    // flag high only inside the hold
    hold_sweep(4, 6);
    hold_sweep(3, 8);

    // flag ending with the hold or past it
    hold_sweep(4, 9);
    hold_sweep(7, 9);
    hold_sweep(2, 12);
    hold_sweep(7, 14);

    // flag high only after the hold
    hold_sweep(9, 11);
    hold_sweep(10, 13);
    $display("APPLY hold: %0d TYPE_PORTS writes, %0d of them refused for port %0d", hold_trials, hold_refusals,
             HOLD_PORT);

    // back-to-back bursts of writes and reads at 25 MHz with no idle time
    for (int n = 0; n < 20; n++) begin
      logic [31:0] mask [8] = '{32'hFFFF, '1, '1, 32'hFF_FFFF, '1, '1, '1, 32'h0};
      words = {};
      for (int i = 0; i < 8; i++) words.push_back($urandom);
      qspi_write(24'h000020, words);
      qspi_read(24'h000020, 8, got);
      foreach (words[i]) expect_equal("burst", got[i], words[i] & mask[i]);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL, time-out");
    $finish;
  end

endmodule
