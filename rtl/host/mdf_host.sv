// Host bus: QSPI slave, register file, table and statistics access, MDIO master.
module mdf_host
  import mdf_pkg::*;
#(
  parameter int FEED_RX_DELAY_RESET = 45
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    sys_rst,          // asynchronous, the only reset of the SCLK domain's toggles and held words
  input  logic                    core_sys_rst,     // sys_rst released in clk, for the handshake and the settings

  input  logic                    qspi_sclk,
  input  logic                    qspi_cs_n,
  input  logic [3:0]              qspi_io_in,
  output logic [3:0]              qspi_io_out,
  output logic [3:0]              qspi_io_tristate, // per pin, high releases it

  output global_cfg_t             global_cfg,
  output arb_cfg_t                arb_cfg,
  output port_cfg_t [7:0]         port_cfg,
  output logic [7:0]              seq_restart,
  output logic [7:0]              apply_ports,
  output logic [3:0]              phy_reset,
  output logic [1:0][6:0]         feed_rx_delay,          // tap count per feed line
  input  logic [1:0]              feed_rx_delay_moving,
  output logic                    irq,

  output logic                    table_write,
  output logic                    table_read,
  output slot_index_t             table_index,
  output slot_t                   table_slot,
  input  logic                    table_done,
  input  slot_t                   table_rd_slot,

  output logic                    types_write,
  output logic                    types_read,
  output logic [7:0]              types_index,
  output logic [7:0]              types_pass,
  output logic [1:0][7:0]         types_enable,
  input  logic                    types_done,
  input  logic [1:0][7:0]         types_rd_entry,
  input  logic                    types_write_refused,
  output logic [1:0]              types_copy_in_use,
  input  logic [7:0]              port_mask_copy,
  input  logic [7:0]              port_apply_busy,

  output logic                    stats_read,
  output logic                    stats_write,
  output logic [12:0]             stats_instr,
  output logic [31:0]             stats_wdata,
  input  logic                    stats_done,
  input  logic [31:0]             stats_rd_data,
  input  logic                    stats_rd_bad,

  output logic [8:0]              gaplog_rd_addr,
  input  logic [31:0]             gaplog_rd_data,

  output logic [1:0]              mdc,
  input  logic [1:0]              mdio_in,
  output logic [1:0]              mdio_out,
  output logic [1:0]              mdio_oe,

  input  logic [1:0][15:0][31:0]  line_counters,    // in register offset order 0x00 to 0x3C
  input  logic [7:0][31:0]        arb_counters,
  input  logic [31:0]             expected_session,
  input  logic [63:0]             expected_seq,
  input  logic                    expected_top,
  input  logic [1:0][1:0]         line_state,
  input  logic [7:0][8:0][31:0]   port_counters,
  input  logic [7:0][63:0]        port_next_seq,
  input  logic [7:0][4:0]         port_status,      // link, speed, duplex, TX in reset
  input  logic [1:0]              line_up,

  output logic                    inject_slot_arm,
  output logic                    inject_type_arm,
  output logic [1:0]              inject_bit,
  output logic                    inject_copy,
  input  logic                    inject_slot_taken,
  input  logic                    inject_type_taken,
  input  integ_report_t           report_symbol,
  input  integ_report_t           report_type,
  input  integ_report_t           report_stats,
  input  integ_report_t [1:0]     report_desc,
  input  integ_report_t [7:0]     report_template,
  input  integ_report_t [7:0]     report_slot,
  input  logic [31:0]             scrub_sweeps,
  input  logic [31:0]             scrub_errors,
  input  logic [1:0][31:0]        desc_errors,

  input  logic                    event_gap,
  input  logic                    event_line_down,
  input  logic                    event_line_up,
  input  logic                    event_resync,
  input  logic                    event_session,
  input  logic                    event_sub_link
);

  // QSPI SLAVE
  logic        request_toggle, not_ready_toggle, dropped_toggle;
  logic        held_write, held_first;
  logic [23:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_toggle;
  logic [31:0] held_rdata;

  mdf_qspi_slave u_qspi (
    .sys_rst          (sys_rst),
    .qspi_sclk        (qspi_sclk),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io_in       (qspi_io_in),
    .qspi_io_out      (qspi_io_out),
    .qspi_io_tristate (qspi_io_tristate),
    .request_toggle   (request_toggle),
    .held_write       (held_write),
    .held_first       (held_first),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .ack_toggle       (ack_toggle),
    .held_rdata       (held_rdata),
    .not_ready_toggle (not_ready_toggle),
    .dropped_toggle   (dropped_toggle)
  );

  // TOGGLE SYNCHRONIZERS
  // These run through a core reset, so a toggle that arrives meanwhile is still seen.
  logic [2:0] toggle_sync_ff1, toggle_sync_ff2;
  logic       request_sync, not_ready_sync, dropped_sync;

  always_ff @(posedge clk or posedge core_sys_rst)
    if (core_sys_rst) begin
      toggle_sync_ff1 <= '0;
      toggle_sync_ff2 <= '0;
    end else begin
      toggle_sync_ff1 <= {dropped_toggle, not_ready_toggle, request_toggle};
      toggle_sync_ff2 <= toggle_sync_ff1;
    end

  assign {dropped_sync, not_ready_sync, request_sync} = toggle_sync_ff2;

  // The core reset is asserted asynchronously, so the handshake sees it through its own
  // synchronizer to keep the acknowledge and the held read word from splitting.
  logic core_reset_sync_ff1, core_reset_sync_ff2;

  always_ff @(posedge clk or posedge core_sys_rst)
    if (core_sys_rst) begin
      core_reset_sync_ff1 <= 1'b1;
      core_reset_sync_ff2 <= 1'b1;
    end else begin
      /* verilator lint_off SYNCASYNCNET */
      core_reset_sync_ff1 <= rst;           // synchronizer input
      /* verilator lint_on SYNCASYNCNET */
      core_reset_sync_ff2 <= core_reset_sync_ff1;
    end

  // HANDSHAKE
  // In core reset the acknowledge follows the request, so an access that meets the reset is
  // closed at once. A read closed this way returns the not-ready pattern, and the access is
  // reported as lost so that the BMC repeats it.
  logic        request_seen, not_ready_seen, dropped_seen;
  logic        busy;
  logic        access_start, access_done;
  logic        access_write, access_first;
  logic [23:0] access_addr;
  logic [31:0] access_wdata, access_rdata;
  logic        error_not_ready, error_lost;

  always_ff @(posedge clk or posedge core_sys_rst)
    if (core_sys_rst) begin
      request_seen    <= 1'b0;
      not_ready_seen  <= 1'b0;
      dropped_seen    <= 1'b0;
      ack_toggle      <= 1'b0;
      held_rdata      <= HOST_READ_NOT_READY;
      busy            <= 1'b0;
      access_start    <= 1'b0;
      error_not_ready <= 1'b0;
      error_lost      <= 1'b0;
    end else begin
      not_ready_seen  <= not_ready_sync;
      dropped_seen    <= dropped_sync;
      error_not_ready <= not_ready_sync != not_ready_seen;
      error_lost      <= dropped_sync != dropped_seen;
      access_start    <= 1'b0;

      if (core_reset_sync_ff2) begin
        request_seen <= request_sync;
        ack_toggle   <= request_sync;
        busy         <= 1'b0;
        if (ack_toggle != request_sync) begin
          held_rdata <= HOST_READ_NOT_READY;
          error_lost <= 1'b1;
        end
      end else if (!busy && request_sync != request_seen) begin
        request_seen <= request_sync;
        busy         <= 1'b1;
        access_start <= 1'b1;
      end else if (access_done) begin
        if (!access_write) held_rdata <= access_rdata;
        ack_toggle <= request_seen;
        busy       <= 1'b0;
      end
    end

  // The held word is stable for eight SCLK periods after its toggle, far longer than the
  // synchronizer delay, so it is sampled here without synchronization.
  always_ff @(posedge clk)
    if (!busy && request_sync != request_seen) begin
      access_write <= held_write;
      access_first <= held_first;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end

  // REGISTER FILE
  logic        mdio_start, mdio_busy, mdio_read, mdio_bus;
  logic [4:0]  mdio_phy_addr, mdio_reg_addr;
  logic [15:0] mdio_wr_data, mdio_rd_data;

  mdf_host_regs #(.FEED_RX_DELAY_RESET(FEED_RX_DELAY_RESET)) u_regs (
    .clk              (clk),
    .rst              (rst),
    .sys_rst          (core_sys_rst),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_first     (access_first),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .error_not_ready  (error_not_ready),
    .error_lost       (error_lost),
    .global_cfg       (global_cfg),
    .arb_cfg          (arb_cfg),
    .port_cfg         (port_cfg),
    .seq_restart      (seq_restart),
    .apply_ports      (apply_ports),
    .phy_reset        (phy_reset),
    .feed_rx_delay    (feed_rx_delay),
    .feed_rx_delay_moving (feed_rx_delay_moving),
    .irq              (irq),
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
    .types_write_refused (types_write_refused),
    .types_copy_in_use (types_copy_in_use),
    .port_mask_copy   (port_mask_copy),
    .port_apply_busy  (port_apply_busy),
    .stats_read       (stats_read),
    .stats_write      (stats_write),
    .stats_instr      (stats_instr),
    .stats_wdata      (stats_wdata),
    .stats_done       (stats_done),
    .stats_rd_data    (stats_rd_data),
    .stats_rd_bad     (stats_rd_bad),
    .gaplog_rd_addr   (gaplog_rd_addr),
    .gaplog_rd_data   (gaplog_rd_data),
    .mdio_start       (mdio_start),
    .mdio_read        (mdio_read),
    .mdio_bus         (mdio_bus),
    .mdio_phy_addr    (mdio_phy_addr),
    .mdio_reg_addr    (mdio_reg_addr),
    .mdio_wr_data     (mdio_wr_data),
    .mdio_busy        (mdio_busy),
    .mdio_rd_data     (mdio_rd_data),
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
    .event_line_down  (event_line_down),
    .event_line_up    (event_line_up),
    .event_resync     (event_resync),
    .event_session    (event_session),
    .event_sub_link   (event_sub_link)
  );

  // MDIO
  mdf_mdio u_mdio (
    .clk        (clk),
    .rst        (rst),
    .start      (mdio_start),
    .read       (mdio_read),
    .bus_select (mdio_bus),
    .phy_addr   (mdio_phy_addr),
    .reg_addr   (mdio_reg_addr),
    .wr_data    (mdio_wr_data),
    .busy       (mdio_busy),
    .rd_data    (mdio_rd_data),
    .mdc        (mdc),
    .mdio_in    (mdio_in),
    .mdio_out   (mdio_out),
    .mdio_oe    (mdio_oe)
  );

endmodule
