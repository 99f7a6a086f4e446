// Market-data fanout unit, top level on the board pins.
module mdf_top
  import mdf_pkg::*;
#(
  parameter int FEED_RX_DELAY_TAPS = 45,  // reset tap count, from the RGMII receive budget
  parameter int SUB_RX_DELAY_TAPS  = 0,   // status only, no timing need
  parameter int PHY_HOLD_LOG2      = PHY_RESET_LOG2  // shortened in simulation only
) (
  input  logic        ref_clk,
  input  logic        host_reset_n,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq,

  input  logic [1:0]  feed_rxc,
  input  logic [1:0]  feed_rx_ctl,
  input  logic [7:0]  feed_rxd,
  output logic [1:0]  feed_txc,
  output logic [1:0]  feed_tx_ctl,
  output logic [7:0]  feed_txd,
  output logic [1:0]  feed_phy_reset_n,

  input  logic [7:0]  sub_rxc,
  input  logic [7:0]  sub_rx_ctl,
  input  logic [31:0] sub_rxd,
  output logic [7:0]  sub_txc,
  output logic [7:0]  sub_tx_ctl,
  output logic [31:0] sub_txd,
  output logic [1:0]  sub_phy_reset_n,

  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio
);

  // CLOCKS AND RESETS
  logic core_clk, tx_clk, tx_clk90;
  /* verilator lint_off UNUSEDSIGNAL */
  logic pll_locked;                       // lock loss already resets the core and transmit domains
  /* verilator lint_on UNUSEDSIGNAL */
  logic sys_rst, core_sys_rst;
  // the units take the reset copies, and core_rst and tx_rst are left for the testbench to observe
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_rst, tx_rst;
  /* verilator lint_on UNUSEDSIGNAL */

  // one reset copy per unit, indexed as below
  localparam int RST_PARSER  = 0;         // and 1
  localparam int RST_ARBITER = 2;
  localparam int RST_LOOKUP  = 3;
  localparam int RST_STATS   = 4;
  localparam int RST_SLICE   = 5;         // and 6
  localparam int RST_PORT    = 7;         // to 14
  localparam int RST_MONITOR = 15;
  localparam int RST_HOST    = 16;
  localparam int RST_FEED_TX = 8;         // transmit copies 0 to 7 are the ports

  /* verilator lint_off SYNCASYNCNET */
  logic [16:0] core_rst_copy;
  /* verilator lint_on SYNCASYNCNET */
  logic [8:0]  tx_rst_copy;

  // TX reset copies of ports 4 to 7 come from the right side's synchronizer
  mdf_clocks #(.CORE_COPIES(17), .TX_COPIES(9), .TX_RIGHT(9'h0F0)) u_clocks (
    .ref_clk      (ref_clk),
    .host_reset_n (host_reset_n),
    .core_clk     (core_clk),
    .tx_clk       (tx_clk),
    .tx_clk90     (tx_clk90),
    .pll_locked   (pll_locked),
    .sys_rst      (sys_rst),
    .core_sys_rst  (core_sys_rst),
    .core_rst      (core_rst),
    .tx_rst        (tx_rst),
    .core_rst_copy (core_rst_copy),
    .tx_rst_copy   (tx_rst_copy)
  );

  // HOST SETTINGS
  global_cfg_t      global_cfg;
  arb_cfg_t         arb_cfg;
  port_cfg_t [7:0]  port_cfg;
  logic [7:0]       seq_restart;
  logic [7:0]       apply_ports;
  logic [3:0]       phy_reset;
  logic [1:0][6:0]  feed_rx_delay;
  logic [1:0]       feed_rx_delay_moving;

  // FEED RECEIVE
  logic [1:0]        feed_rx_clk;
  logic [1:0][7:0]   feed_rx_data;
  logic [1:0]        feed_rx_dv, feed_rx_er;
  logic [1:0]        feed_rx_rst;
  logic [1:0]        feed_link_up;
  logic [1:0]        line_reset, line_up;

  logic [1:0]        fifo_valid, fifo_ready;
  rx_word_t [1:0]    fifo_word;

  logic [1:0]        desc_valid, desc_pop;
  msg_desc_t [1:0]   desc;
  logic [1:0][8:0]   buf_rd_addr;
  logic [1:0][31:0]  buf_rd_data;
  logic [1:0][9:0]   buf_free_ptr;
  logic [1:0]        space_low;
  logic [1:0][10:0][31:0] parser_counters;
  integ_report_t [1:0]    report_desc;
  logic [1:0][31:0]       desc_errors;

  for (genvar line = 0; line < 2; line++) begin : g_feed
    // feed speed and duplex are not checked, link status alone qualifies a line
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] feed_speed;
    logic       feed_duplex;
    /* verilator lint_on UNUSEDSIGNAL */

    // The taps keep their count over a core reset, so the control takes the settings reset.
    logic delay_loadn, delay_move, delay_direction;

    mdf_rx_delay_control #(.RESET_TAPS(FEED_RX_DELAY_TAPS)) u_rx_delay (
      .clk       (core_clk),
      .rst       (core_sys_rst),
      .target    (feed_rx_delay[line]),
      .loadn     (delay_loadn),
      .move      (delay_move),
      .direction (delay_direction),
      .moving    (feed_rx_delay_moving[line])
    );

    mdf_rgmii_rx #(.DELAY_TAPS(FEED_RX_DELAY_TAPS), .DYNAMIC(1'b1)) u_rx_io (
      .rxc             (feed_rxc[line]),
      .rx_ctl          (feed_rx_ctl[line]),
      .rxd             (feed_rxd[4*line +: 4]),
      .delay_loadn     (delay_loadn),
      .delay_move      (delay_move),
      .delay_direction (delay_direction),
      .rx_clk          (feed_rx_clk[line]),
      .rx_data         (feed_rx_data[line]),
      .rx_dv           (feed_rx_dv[line]),
      .rx_er           (feed_rx_er[line])
    );

    // Line reset copies, asserted at once and released a cycle after the monitor's. The nets
    // are kept because the flattened netlist otherwise names the flops after the unit's ports.
    (* keep *) logic line_reset_stage_mac;
    (* keep *) logic line_reset_stage_parser;

    always_ff @(posedge core_clk or posedge line_reset[line])
      if (line_reset[line]) begin
        line_reset_stage_mac    <= 1'b1;
        line_reset_stage_parser <= 1'b1;
      end else begin
        line_reset_stage_mac    <= 1'b0;
        line_reset_stage_parser <= 1'b0;
      end

    mdf_rx_mac u_rx_mac (
      .rx_clk     (feed_rx_clk[line]),
      .rx_rst     (feed_rx_rst[line]),
      .rx_data    (feed_rx_data[line]),
      .rx_dv      (feed_rx_dv[line]),
      .rx_er      (feed_rx_er[line]),
      .link_up    (feed_link_up[line]),
      .speed      (feed_speed),
      .duplex     (feed_duplex),
      .clk        (core_clk),
      .line_reset (line_reset_stage_mac),
      .fifo_valid (fifo_valid[line]),
      .fifo_word  (fifo_word[line]),
      .fifo_ready (fifo_ready[line])
    );

    integ_report_t desc_report;

    mdf_parser u_parser (
      .clk          (core_clk),
      .rst          (core_rst_copy[RST_PARSER + line]),
      .line_reset   (line_reset_stage_parser),
      .fifo_valid   (fifo_valid[line]),
      .fifo_word    (fifo_word[line]),
      .fifo_ready   (fifo_ready[line]),
      .group        (line == 0 ? global_cfg.group_a : global_cfg.group_b),
      .udp_port     (line == 0 ? global_cfg.feed_port_a : global_cfg.feed_port_b),
      .desc_valid   (desc_valid[line]),
      .desc         (desc[line]),
      .desc_pop     (desc_pop[line]),
      .buf_rd_addr  (buf_rd_addr[line]),
      .buf_rd_data  (buf_rd_data[line]),
      .buf_free_ptr (buf_free_ptr[line]),
      .space_low    (space_low[line]),
      .counters     (parser_counters[line]),
      .desc_report  (desc_report),
      .desc_errors  (desc_errors[line])
    );

    // the parser does not know its own line
    assign report_desc[line] = '{valid: desc_report.valid, memory: desc_report.memory, scrub: desc_report.scrub,
                                 address: {desc_report.address[13:9], 1'(line), desc_report.address[7:0]}};

    // feed PHYs transmit nothing
    mdf_rgmii_tx u_tx_io (
      .tx_clk   (tx_clk),
      .tx_clk90 (tx_clk90),
      .tx_rst   (tx_rst_copy[RST_FEED_TX]),
      .tx_data  (8'h00),
      .tx_en    (1'b0),
      .tx_er    (1'b0),
      .txc      (feed_txc[line]),
      .tx_ctl   (feed_tx_ctl[line]),
      .txd      (feed_txd[4*line +: 4])
    );
  end

  // ARBITER, LOOKUP, STATISTICS
  logic              lk_req_valid, lk_rsp_valid, lk_rsp_hit, lk_rsp_table_error;
  logic [1:0]        lk_rsp_type_bad;
  logic [63:0]       lk_req_symbol;
  logic [7:0]        lk_rsp_bitmap;
  logic [7:0]        lk_req_type;
  logic [1:0][7:0]   lk_rsp_selected;
  logic [12:0]       lk_rsp_instr;
  bcast_t            bcast;
  logic [7:0]        path_clear;
  logic [8:0]        gaplog_rd_addr;
  logic [31:0]       gaplog_rd_data;
  logic [31:0]       expected_session;
  logic [63:0]       expected_seq;
  logic              expected_top;
  logic [1:0][1:0]   line_state;
  logic [1:0][3:0][31:0] arb_line_counters;
  logic [7:0][31:0]  arb_counters;
  logic              event_gap, event_resync, event_session;
  logic [1:0]        line_up_stage_arbiter;

  always_ff @(posedge core_clk) line_up_stage_arbiter <= line_up;

  mdf_arbiter u_arbiter (
    .clk              (core_clk),
    .rst              (core_rst_copy[RST_ARBITER]),
    .cfg              (arb_cfg),
    .line_up          (line_up_stage_arbiter),
    .desc_valid       (desc_valid),
    .desc             (desc),
    .desc_pop         (desc_pop),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .buf_free_ptr     (buf_free_ptr),
    .space_low        (space_low),
    .lk_req_valid     (lk_req_valid),
    .lk_req_symbol    (lk_req_symbol),
    .lk_req_type      (lk_req_type),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_hit       (lk_rsp_hit),
    .lk_rsp_bitmap    (lk_rsp_bitmap),
    .lk_rsp_selected  (lk_rsp_selected),
    .lk_rsp_instr     (lk_rsp_instr),
    .lk_rsp_table_error (lk_rsp_table_error),
    .lk_rsp_type_bad  (lk_rsp_type_bad),
    .bcast            (bcast),
    .path_clear       (path_clear),
    .gaplog_rd_addr   (gaplog_rd_addr),
    .gaplog_rd_data   (gaplog_rd_data),
    .expected_session (expected_session),
    .expected_seq     (expected_seq),
    .expected_top     (expected_top),
    .line_state       (line_state),
    .line_counters    (arb_line_counters),
    .counters         (arb_counters),
    .event_gap        (event_gap),
    .event_resync     (event_resync),
    .event_session    (event_session)
  );

  logic        table_write, table_read, table_done;
  slot_index_t table_index;
  slot_t       table_slot, table_rd_slot;
  logic        types_write, types_read, types_done, types_recent;
  logic [7:0]  types_index, types_pass;
  logic [1:0][7:0] types_enable, types_rd_entry;
  logic [1:0]      types_copy_in_use;
  logic            types_refused;
  logic            inject_slot_arm, inject_type_arm, inject_slot_taken, inject_type_taken;
  logic [1:0]      inject_bit;
  logic            inject_copy;
  integ_report_t   report_symbol, report_type;
  logic [31:0]     scrub_sweeps, scrub_errors;

  mdf_lookup u_lookup (
    .clk          (core_clk),
    .rst          (core_rst_copy[RST_LOOKUP]),
    .req_valid    (lk_req_valid),
    .req_symbol   (lk_req_symbol),
    .req_type     (lk_req_type),
    .rsp_valid    (lk_rsp_valid),
    .rsp_hit      (lk_rsp_hit),
    .rsp_bitmap   (lk_rsp_bitmap),
    .rsp_selected (lk_rsp_selected),
    .rsp_instr    (lk_rsp_instr),
    .rsp_table_error (lk_rsp_table_error),
    .rsp_type_bad (lk_rsp_type_bad),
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
    .types_rd_entry (types_rd_entry),
    .types_recent   (types_recent),
    .types_copy_in_use (types_copy_in_use),
    .types_refused  (types_refused),
    .inject_slot_arm   (inject_slot_arm),
    .inject_type_arm   (inject_type_arm),
    .inject_bit        (inject_bit),
    .inject_copy       (inject_copy),
    .inject_slot_taken (inject_slot_taken),
    .inject_type_taken (inject_type_taken),
    .report_symbol  (report_symbol),
    .report_type    (report_type),
    .scrub_sweeps   (scrub_sweeps),
    .scrub_errors   (scrub_errors)
  );

  logic          stats_read, stats_write, stats_done, stats_rd_bad;
  logic [12:0]   stats_instr;
  logic [31:0]   stats_wdata, stats_rd_data;
  integ_report_t report_stats;

  mdf_stats u_stats (
    .clk          (core_clk),
    .rst          (core_rst_copy[RST_STATS]),
    .hit_valid    (lk_rsp_valid && lk_rsp_hit),
    .hit_instr    (lk_rsp_instr),
    .host_read    (stats_read),
    .host_write   (stats_write),
    .host_instr   (stats_instr),
    .host_wdata   (stats_wdata),
    .host_done    (stats_done),
    .host_rd_data (stats_rd_data),
    .host_rd_bad  (stats_rd_bad),
    .report       (report_stats)
  );

  // BROADCAST BUS
  // one registered copy per die side, ports 0 to 3 on the left and 4 to 7 on the right
  bcast_t [1:0]      bcast_side;
  logic [1:0][7:0]   path_clear_side;

  for (genvar side = 0; side < 2; side++) begin : g_side
    mdf_bcast_slice u_slice (
      .clk (core_clk),
      .rst (core_rst_copy[RST_SLICE + side]),
      .bcast_in       (bcast),
      .path_clear_in  (path_clear),
      .bcast_out      (bcast_side[side]),
      .path_clear_out (path_clear_side[side])
    );
  end

  // SUBSCRIBER PORTS
  logic [7:0]        sub_rx_clk, sub_rx_dv, sub_rx_er, sub_rx_rst;
  logic [7:0][7:0]   sub_rx_data;
  logic [7:0]        sub_link_up, sub_duplex;
  logic [7:0][1:0]   sub_speed;
  logic [7:0]        port_link_up, port_duplex;
  logic [7:0][1:0]   port_speed;
  logic [7:0][8:0][31:0] port_counters;
  integ_report_t [7:0]   report_template, report_slot;
  logic [7:0]        path_clear_port;
  logic [7:0]        port_mask_copy, port_apply_busy;
  logic [7:0]        port_mask_copy_stage_host, port_apply_busy_stage_host;
  logic [7:0][63:0]  port_next_seq;
  logic [7:0]        port_tx_in_reset;
  logic [7:0][4:0]   port_status;
  logic [7:0][3:0]   port_status_stage_host;     // link monitor bits, registered at the host

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [7:0] tx_data;
    logic       tx_en, tx_er;
    logic       link_up_stage_repack;

    logic       types_recent_stage_repack;
    integ_report_t template_report, slot_report;

    always_ff @(posedge core_clk) begin
      link_up_stage_repack      <= port_link_up[port];
      types_recent_stage_repack <= types_recent;
    end

    mdf_repack u_repack (
      .clk         (core_clk),
      .rst         (core_rst_copy[RST_PORT + port]),
      .bcast       (bcast_side[port / 4]),
      .bitmap_bit  (bcast_side[port / 4].bitmap[port]),
      .selected_bits ({bcast_side[port / 4].selected[1][port], bcast_side[port / 4].selected[0][port]}),
      .path_clear  (path_clear_port[port]),
      .global_cfg  (global_cfg),
      .cfg         (port_cfg[port]),
      .seq_restart (seq_restart[port]),
      .apply       (apply_ports[port]),
      .types_recent (types_recent_stage_repack),
      .link_up     (link_up_stage_repack),
      .tx_clk      (tx_clk),
      .tx_rst      (tx_rst_copy[port]),
      .tx_data     (tx_data),
      .tx_en       (tx_en),
      .tx_er       (tx_er),
      .counters    (port_counters[port]),
      .next_seq    (port_next_seq[port]),
      .tx_in_reset (port_tx_in_reset[port]),
      .mask_copy   (port_mask_copy[port]),
      .apply_busy  (port_apply_busy[port]),
      .template_report (template_report),
      .slot_report (slot_report)
    );

    // the port does not know its own number
    assign report_template[port] = '{valid: template_report.valid, memory: template_report.memory,
                                     scrub: template_report.scrub,
                                     address: {template_report.address[13], 3'(port), template_report.address[9:0]}};
    assign report_slot[port] = '{valid: slot_report.valid, memory: slot_report.memory, scrub: slot_report.scrub,
                                 address: {slot_report.address[13], 3'(port), slot_report.address[9:0]}};


    mdf_rgmii_tx u_tx_io (
      .tx_clk   (tx_clk),
      .tx_clk90 (tx_clk90),
      .tx_rst   (tx_rst_copy[port]),
      .tx_data  (tx_data),
      .tx_en    (tx_en),
      .tx_er    (tx_er),
      .txc      (sub_txc[port]),
      .tx_ctl   (sub_tx_ctl[port]),
      .txd      (sub_txd[4*port +: 4])
    );

    mdf_rgmii_rx #(.DELAY_TAPS(SUB_RX_DELAY_TAPS)) u_rx_io (
      .rxc     (sub_rxc[port]),
      .rx_ctl  (sub_rx_ctl[port]),
      .rxd     (sub_rxd[4*port +: 4]),
      .rx_clk  (sub_rx_clk[port]),
      .rx_data (sub_rx_data[port]),
      .rx_dv   (sub_rx_dv[port]),
      .rx_er   (sub_rx_er[port])
    );

    mdf_inband_status u_status (
      .rx_clk  (sub_rx_clk[port]),
      .rx_rst  (sub_rx_rst[port]),
      .rx_data (sub_rx_data[port]),
      .rx_dv   (sub_rx_dv[port]),
      .rx_er   (sub_rx_er[port]),
      .link_up (sub_link_up[port]),
      .speed   (sub_speed[port]),
      .duplex  (sub_duplex[port])
    );

    assign port_status[port] = {port_tx_in_reset[port], port_status_stage_host[port]};

    // in step with bcast_side, so the port's landing register sees it with the beat
    assign path_clear_port[port] = path_clear_side[port / 4][port];
  end

  // LINK MONITOR
  logic [1:0][31:0] line_down_count;
  logic             event_line_down, event_line_up, event_sub_link;

  mdf_link_monitor u_monitor (
    .ref_clk         (ref_clk),
    .sys_rst         (sys_rst),
    .clk             (core_clk),
    .rst             (core_rst_copy[RST_MONITOR]),
    .feed_rx_clk     (feed_rx_clk),
    .feed_link_up    (feed_link_up),
    .feed_rx_rst     (feed_rx_rst),
    .line_reset      (line_reset),
    .line_up         (line_up),
    .sub_rx_clk      (sub_rx_clk),
    .sub_link_up     (sub_link_up),
    .sub_speed       (sub_speed),
    .sub_duplex      (sub_duplex),
    .sub_rx_rst      (sub_rx_rst),
    .port_link_up    (port_link_up),
    .port_speed      (port_speed),
    .port_duplex     (port_duplex),
    .line_down_count (line_down_count),
    .event_line_down (event_line_down),
    .event_line_up   (event_line_up),
    .event_sub_link  (event_sub_link)
  );

  // Every monitor output is registered again beside the unit that reads it, because the
  // monitor's flops are spread towards the ports and feeds.
  logic [1:0]       line_up_stage_host;
  logic [1:0][31:0] line_down_count_stage;
  logic [2:0]       event_stage;

  always_ff @(posedge core_clk) begin
    line_up_stage_host    <= line_up;
    line_down_count_stage <= line_down_count;
    event_stage           <= {event_sub_link, event_line_up, event_line_down};
    for (int port = 0; port < 8; port++)
      port_status_stage_host[port] <= {port_duplex[port], port_speed[port], port_link_up[port]};
  end

  // The ports' mask state crosses the die to the host registers.
  always_ff @(posedge core_clk) begin
    port_mask_copy_stage_host  <= port_mask_copy;
    port_apply_busy_stage_host <= port_apply_busy;
  end

  // HOST BUS
  logic [3:0] qspi_io_in, qspi_io_out, qspi_io_tristate;
  logic [1:0] mdio_out, mdio_oe;
  logic [1:0][15:0][31:0] line_counters;

  for (genvar line = 0; line < 2; line++) begin : g_line_counters
    assign line_counters[line][9:0] = parser_counters[line][9:0];
    assign line_counters[line][12:10] = arb_line_counters[line][2:0];
    assign line_counters[line][13] = line_down_count_stage[line];
    assign line_counters[line][14] = parser_counters[line][10];
    assign line_counters[line][15] = arb_line_counters[line][3];
  end

  mdf_host #(.FEED_RX_DELAY_RESET(FEED_RX_DELAY_TAPS)) u_host (
    .clk              (core_clk),
    .rst              (core_rst_copy[RST_HOST]),
    .sys_rst          (sys_rst),
    .core_sys_rst     (core_sys_rst),
    .qspi_sclk        (qspi_sclk),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io_in       (qspi_io_in),
    .qspi_io_out      (qspi_io_out),
    .qspi_io_tristate (qspi_io_tristate),
    .global_cfg       (global_cfg),
    .arb_cfg          (arb_cfg),
    .port_cfg         (port_cfg),
    .seq_restart      (seq_restart),
    .apply_ports      (apply_ports),
    .phy_reset        (phy_reset),
    .feed_rx_delay    (feed_rx_delay),
    .feed_rx_delay_moving (feed_rx_delay_moving),
    .irq              (host_irq),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_index      (table_index),
    .table_slot       (table_slot),
    .table_done       (table_done),
    .table_rd_slot    (table_rd_slot),
    .types_write      (types_write),
    .types_read       (types_read),
    .types_index      (types_index),
    .types_pass       (types_pass),
    .types_enable     (types_enable),
    .types_done       (types_done),
    .types_rd_entry   (types_rd_entry),
    .types_write_refused (types_refused),
    .types_copy_in_use (types_copy_in_use),
    .port_mask_copy   (port_mask_copy_stage_host),
    .port_apply_busy  (port_apply_busy_stage_host),
    .stats_read       (stats_read),
    .stats_write      (stats_write),
    .stats_instr      (stats_instr),
    .stats_wdata      (stats_wdata),
    .stats_done       (stats_done),
    .stats_rd_data    (stats_rd_data),
    .stats_rd_bad     (stats_rd_bad),
    .gaplog_rd_addr   (gaplog_rd_addr),
    .gaplog_rd_data   (gaplog_rd_data),
    .mdc              (mdc),
    .mdio_in          (mdio),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .line_counters    (line_counters),
    .arb_counters     (arb_counters),
    .expected_session (expected_session),
    .expected_seq     (expected_seq),
    .expected_top     (expected_top),
    .line_state       (line_state),
    .port_counters    (port_counters),
    .port_next_seq    (port_next_seq),
    .port_status      (port_status),
    .line_up          (line_up_stage_host),
    .inject_slot_arm  (inject_slot_arm),
    .inject_type_arm  (inject_type_arm),
    .inject_bit       (inject_bit),
    .inject_copy      (inject_copy),
    .inject_slot_taken (inject_slot_taken),
    .inject_type_taken (inject_type_taken),
    .report_symbol    (report_symbol),
    .report_type      (report_type),
    .report_stats     (report_stats),
    .report_desc      (report_desc),
    .report_template  (report_template),
    .report_slot      (report_slot),
    .scrub_sweeps     (scrub_sweeps),
    .scrub_errors     (scrub_errors),
    .desc_errors      (desc_errors),
    .event_gap        (event_gap),
    .event_line_down  (event_stage[0]),
    .event_line_up    (event_stage[1]),
    .event_resync     (event_resync),
    .event_session    (event_session),
    .event_sub_link   (event_stage[2])
  );

  // QSPI PADS
  // The buffers are instantiated so that the slave's tristate flops drive T directly, where
  // the packer can place them in the I/O cell. An inferred buffer would add an inverter.
  // BBPD keeps the pull-down that an inferred buffer gets by default. Simulation uses the
  // equivalent assignment, because the installed cell library, which the netlist runs read,
  // already declares BBPD.
  for (genvar pin = 0; pin < 4; pin++) begin : g_qspi_pad
`ifdef SYNTHESIS
    BBPD u_pad (
      .I (qspi_io_out[pin]),
      .T (qspi_io_tristate[pin]),
      .O (qspi_io_in[pin]),
      .B (qspi_io[pin])
    );
`else
    assign qspi_io[pin]    = qspi_io_tristate[pin] ? 1'bz : qspi_io_out[pin];
    assign qspi_io_in[pin] = qspi_io[pin];
`endif
  end

  for (genvar bus = 0; bus < 2; bus++) begin : g_mdio
    assign mdio[bus] = mdio_oe[bus] ? mdio_out[bus] : 1'bz;
  end

  // PHY RESETS
  // The PHYs are held from configuration, through every sys_rst and for 2^PHY_HOLD_LOG2 ref_clk
  // cycles after it, and otherwise follow PHY_RESET. The flops run on ref_clk so that a PLL lock
  // loss never reaches them, and take their values from configuration because no clock or reset
  // has arrived yet at that time.
  /* verilator lint_off PROCASSINIT */
  logic [PHY_HOLD_LOG2:0] phy_hold_count = '0;
  logic [3:0]             phy_reset_q = '1;
  /* verilator lint_on PROCASSINIT */
  logic [3:0]             phy_reset_seen;
  logic                   phy_hold;

  mdf_sync #(.WIDTH(4)) phy_reset_sync (.clk(ref_clk), .rst(sys_rst), .d(phy_reset), .q(phy_reset_seen));

  assign phy_hold = !phy_hold_count[PHY_HOLD_LOG2];

  always_ff @(posedge ref_clk or posedge sys_rst)
    if (sys_rst)       phy_hold_count <= '0;
    else if (phy_hold) phy_hold_count <= phy_hold_count + 1'b1;

  always_ff @(posedge ref_clk or posedge sys_rst)
    if (sys_rst) phy_reset_q <= '1;
    else         phy_reset_q <= {4{phy_hold}} | phy_reset_seen;

  assign feed_phy_reset_n = ~phy_reset_q[1:0];
  assign sub_phy_reset_n  = ~phy_reset_q[3:2];

endmodule
