`timescale 1ns / 1ps

// Pin-level harness around mdf_top for the C++ driver.
module tb_top (
  input  logic        ref_clk,
  input  logic        host_reset_n,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_drive,
  input  logic        qspi_drive_en,
  output logic [3:0]  qspi_sense,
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
  input  logic [1:0]  mdio_drive_low,
  output logic [1:0]  mdio_sense,

  // PROBES
  // reset and line state, used only to time stimulus and to frame the model
  output logic        probe_sys_rst,
  output logic        probe_core_rst,
  output logic        probe_tx_rst,
  output logic [1:0]  probe_feed_rx_rst,
  output logic [1:0]  probe_line_up,
  output logic [15:0] probe_stats_spacing,
  output logic [4:0]  probe_phy_hold_log2,    // PHY reset hold of the unit, 2^n ref_clk cycles
  output logic [31:0] probe_lock_loss_cycles, // core_clk edges while LOCK was low after first lock
  output logic        probe_apply_boundary, // the ports' apply_boundary pulses are reported
  output logic        probe_mask_timing,  // lookup landing and type table write timing are reported
  output logic        probe_upsets,       // the checked memories can be flipped through tb_flip

  // feed receive taps as the DELAYF models hold them, and the testbench assertions below
  output logic        probe_internal,     // the nets below exist, which a netlist lacks
  output logic [13:0] probe_feed_taps,    // line B in [13:7]
  output logic [7:0]  probe_check
);

  wire [3:0] qspi_io;
  wire [1:0] mdio;

  // pull-ups, so that a read the unit does not drive returns all ones
  assign qspi_io = qspi_drive_en ? qspi_drive : 4'bzzzz;
  assign qspi_sense = qspi_io;
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_qspi_pullup
    pullup (qspi_io[bit_index]);
  end

  // open-drain PHY side of MDIO with the board pull-up
  for (genvar bus = 0; bus < 2; bus++) begin : g_mdio
    assign mdio[bus] = mdio_drive_low[bus] ? 1'b0 : 1'bz;
    pullup (mdio[bus]);
  end
  assign mdio_sense = mdio;

  // The PHY reset hold is shortened to 2^10 ref_clk cycles (41 us), so the PHYs leave reset
  // before configuration ends. A netlist keeps the hold it was synthesized with.
`ifdef TB_NETLIST
  localparam int PHY_HOLD_LOG2 = mdf_pkg::PHY_RESET_LOG2;

  mdf_top dut (
`else
  localparam int PHY_HOLD_LOG2 = 10;

  mdf_top #(.PHY_HOLD_LOG2(PHY_HOLD_LOG2)) dut (
`endif
    .ref_clk          (ref_clk),
    .host_reset_n     (host_reset_n),
    .qspi_sclk        (qspi_sclk),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io          (qspi_io),
    .host_irq         (host_irq),
    .feed_rxc         (feed_rxc),
    .feed_rx_ctl      (feed_rx_ctl),
    .feed_rxd         (feed_rxd),
    .feed_txc         (feed_txc),
    .feed_tx_ctl      (feed_tx_ctl),
    .feed_txd         (feed_txd),
    .feed_phy_reset_n (feed_phy_reset_n),
    .sub_rxc          (sub_rxc),
    .sub_rx_ctl       (sub_rx_ctl),
    .sub_rxd          (sub_rxd),
    .sub_txc          (sub_txc),
    .sub_tx_ctl       (sub_tx_ctl),
    .sub_txd          (sub_txd),
    .sub_phy_reset_n  (sub_phy_reset_n),
    .mdc              (mdc),
    .mdio             (mdio)
  );

  assign probe_sys_rst       = dut.sys_rst;
  assign probe_phy_hold_log2 = 5'(PHY_HOLD_LOG2);

`ifdef TB_NETLIST
  // Synthesis removes core_rst and tx_rst, which only the testbench reads, and keeps the units'
  // reset copies. The host's copy follows core_rst exactly. Both resets come from the same
  // clock fault, and the smoke case has no reset after start-up.
  assign probe_core_rst    = dut.core_rst_copy[16];
  assign probe_tx_rst      = dut.core_rst_copy[16];

  // The netlist keeps no name for the line state, so both lines count as up 220 us after
  // the core reset ends, which is later than the receive clock qualification.
  logic [12:0] settle = '0;

  always @(posedge ref_clk)
    if (probe_core_rst)         settle <= '0;
    else if (settle != 13'd5500) settle <= settle + 13'd1;

  assign probe_feed_rx_rst = {2{dut.sys_rst}};
  assign probe_line_up     = settle == 13'd5500 ? 2'b11 : 2'b00;

  assign probe_internal         = 1'b0;
  assign probe_feed_taps        = '0;
  assign probe_check            = '0;
  assign probe_lock_loss_cycles = '0;
`else
  assign probe_core_rst    = dut.core_rst;
  assign probe_tx_rst      = dut.tx_rst;
  assign probe_feed_rx_rst = dut.feed_rx_rst;
  assign probe_line_up     = dut.line_up;
  assign probe_internal    = 1'b1;

  // core clock edges while the PLL has lost lock, to show that a case kept core_clk running
  logic        locked_once = 1'b0;
  logic [31:0] lock_loss_cycles = '0;

  always @(posedge dut.core_clk) begin
    if (dut.u_clocks.pll_lock) locked_once <= 1'b1;
    else if (locked_once)      lock_loss_cycles <= lock_loss_cycles + 1;
  end

  assign probe_lock_loss_cycles = lock_loss_cycles;

  // ASSERTIONS
  // Every bit of probe_check is sticky and stands for one rule, which the driver names:
  //   0  more than one arbiter class bit on a line
  //   1  an arbiter class bit on an empty head
  //   2  the DELAYF cells of a line disagree
  //   3  a tap step of the wrong size, direction or spacing, or with no change of count
  //   4  a tap move late, first step beyond 14 cycles or n steps beyond 8n + 6
  //   5  FEED_RX_DELAY moving bit wrong
  //   6  taps or register moved by a core reset, or not at 45 after a system reset
  localparam int RESET_TAPS = 45;
  localparam int IN_FLIGHT  = 8;          // cycles a step begun before a write may still land

  logic [7:0] failed = '0;
  int unsigned cycle = 0;

  assign probe_check = failed;

  task automatic flag(input int rule, input string text);
    if (!failed[rule]) $display("[%0t] ASSERTION %0d: %s", $time, rule, text);
    failed[rule] = 1'b1;
  endtask

  // arbiter classes
  always @(posedge dut.core_clk) begin
    cycle <= cycle + 1;
    for (int line = 0; line < 2; line++) begin
      logic take, behind, ahead;
      take   = dut.u_arbiter.cls_take[line];
      behind = dut.u_arbiter.cls_behind[line];
      ahead  = dut.u_arbiter.cls_ahead[line];
      if (int'(take) + int'(behind) + int'(ahead) > 1)
        flag(0, $sformatf("line %0d classes take %b behind %b ahead %b", line, take, behind, ahead));
      if ((take || behind || ahead) && !dut.u_arbiter.head_valid[line])
        flag(1, $sformatf("line %0d class bit set on an empty head", line));
    end
  end

  // feed receive taps
  logic [1:0][4:0][6:0] cell_taps;

  for (genvar line = 0; line < 2; line++) begin : g_taps
    for (genvar pin = 0; pin < 5; pin++) begin : g_pin
      assign cell_taps[line][pin] = dut.g_feed[line].u_rx_io.capture[pin].variable.delay.taps;
    end
  end

  assign probe_feed_taps = {cell_taps[1][0], cell_taps[0][0]};

  // A move starts at a register change or at the end of a reset, and its step count n is
  // taken then. A count written while the line moves has no bound, and the step that is
  // already under way may still go the old way.
  logic [1:0]      was_reset = '1;
  logic [1:0]      system_reset = '1;
  logic [1:0][6:0] last_taps, last_target;
  logic [1:0][6:0] kept_taps, kept_target; // as a core reset found them
  logic [1:0]      turning = '0;
  logic [1:0]      stepped = '0;
  int unsigned     move_start [2];
  int unsigned     move_steps [2];
  int unsigned     last_step [2];
  int unsigned     moving_at_count [2] = '{0, 0};

  always @(posedge dut.core_clk) begin
    for (int line = 0; line < 2; line++) begin
      logic [6:0]  taps, target;
      logic        moving;
      int          delta, toward;
      int unsigned since;
      taps   = cell_taps[line][0];
      target = dut.feed_rx_delay[line];
      moving = dut.feed_rx_delay_moving[line];

      for (int pin = 1; pin < 5; pin++)
        if (cell_taps[line][pin] != taps)
          flag(2, $sformatf("line %0d pin %0d at %0d taps, pin 0 at %0d", line, pin, cell_taps[line][pin], taps));

      if (dut.sys_rst) system_reset[line] = 1'b1;

      // A core reset alone keeps the count and moves no tap, but lets a move under way go on.
      if (dut.core_rst && !system_reset[line]) begin
        if (!was_reset[line]) begin
          kept_taps[line]   = last_taps[line];
          kept_target[line] = last_target[line];
        end
        if (target != kept_target[line])
          flag(6, $sformatf("line %0d register changed from %0d to %0d in a core reset", line, kept_target[line],
                            target));
        delta = int'(taps) - int'(last_taps[line]);
        if (delta != 0 && (kept_taps[line] == kept_target[line] || (delta != 1 && delta != -1) ||
                           (delta > 0) != (kept_target[line] > last_taps[line])))
          flag(6, $sformatf("line %0d moved from %0d to %0d taps in a core reset, count %0d", line, last_taps[line],
                            taps, target));
      end

      if (dut.core_rst || dut.sys_rst) begin
        turning[line]         = 1'b0;
        moving_at_count[line] = 0;
      end else begin
        // reset end, or a new count from the host
        if (was_reset[line]) begin
          if (system_reset[line] && last_taps[line] != 7'(RESET_TAPS))
            flag(6, $sformatf("line %0d at %0d taps when the system reset ended", line, last_taps[line]));
          if (system_reset[line] && target != 7'(RESET_TAPS))
            flag(6, $sformatf("line %0d register at %0d after a system reset", line, target));
          system_reset[line] = 1'b0;
        end
        if (was_reset[line] || target != last_target[line]) begin
          turning[line]    = !was_reset[line] && last_taps[line] != last_target[line];
          move_start[line] = cycle;
          move_steps[line] = taps > target ? int'(taps - target) : int'(target - taps);
          stepped[line]    = 1'b0;
        end
        since = cycle - move_start[line];

        // each step
        if (taps != last_taps[line] && !was_reset[line]) begin
          delta  = int'(taps) - int'(last_taps[line]);
          toward = target > last_taps[line] ? 1 : target < last_taps[line] ? -1 : 0;
          if (delta != 1 && delta != -1)
            flag(3, $sformatf("line %0d stepped from %0d to %0d taps", line, last_taps[line], taps));
          else if (turning[line] && since <= IN_FLIGHT)
            ;
          else if (toward == 0)
            flag(3, $sformatf("line %0d stepped to %0d taps at its count", line, taps));
          else if (delta != toward)
            flag(3, $sformatf("line %0d stepped to %0d taps, away from %0d", line, taps, target));
          else if (stepped[line] && !turning[line] && cycle - last_step[line] != 8)
            flag(3, $sformatf("line %0d steps %0d cycles apart", line, cycle - last_step[line]));
          stepped[line]   = 1'b1;
          last_step[line] = cycle;
        end

        // deadlines of a move from rest
        if (!turning[line] && move_steps[line] != 0) begin
          if (!stepped[line] && since > 14)
            flag(4, $sformatf("line %0d no step 14 cycles after the count changed to %0d", line, target));
          if (taps != target && since > 8 * move_steps[line] + 6)
            flag(4, $sformatf("line %0d at %0d taps %0d cycles after a change of %0d taps to %0d", line, taps,
                              since, move_steps[line], target));
        end
        if (taps == target && since > IN_FLIGHT) turning[line] = 1'b0;

        // moving bit
        if (taps != target && !moving)
          flag(5, $sformatf("line %0d moving bit clear at %0d taps, count %0d", line, taps, target));
        moving_at_count[line] = taps == target && moving ? moving_at_count[line] + 1 : 0;
        if (moving_at_count[line] > IN_FLIGHT)
          flag(5, $sformatf("line %0d moving bit set at its count %0d", line, target));
      end

      was_reset[line]   = dut.core_rst || dut.sys_rst;
      last_taps[line]   = taps;
      last_target[line] = target;
    end
  end
`endif

  // STATISTICS UPDATE SPACING
  // closest two updates of one counter, in core cycles, all ones if none
`ifdef TB_NETLIST
  assign probe_stats_spacing = '1;
`else
  int unsigned core_cycle = 0;
  int unsigned last_update [8192];
  bit          updated [8192];
  logic [15:0] spacing = '1;

  always @(posedge dut.core_clk) begin
    core_cycle <= core_cycle + 1;
    if (dut.u_stats.hit_valid) begin
      if (updated[dut.u_stats.hit_instr] && core_cycle - last_update[dut.u_stats.hit_instr] < 32'(spacing))
        spacing <= 16'(core_cycle - last_update[dut.u_stats.hit_instr]);
      updated[dut.u_stats.hit_instr]     <= 1'b1;
      last_update[dut.u_stats.hit_instr] <= core_cycle;
    end
  end

  assign probe_stats_spacing = spacing;
`endif

  // APPLY BOUNDARIES
  // Every APPLY write is reported with its core cycle and the closed frames queued in each port,
  // and every apply_boundary pulse of a port with its core cycle, for the driver to pair them.
`ifdef TB_NETLIST
  assign probe_apply_boundary = 1'b0;
`else
  import "DPI-C" function void tb_apply_write(input int unsigned cycle, input int unsigned word,
                                              input longint unsigned queued);
  import "DPI-C" function void tb_apply_boundary(input int unsigned port, input int unsigned cycle);

  logic [7:0][7:0] queued;                // closed frames whose header has not been read

  for (genvar port = 0; port < 8; port++) begin : g_queue
    assign queued[port] = 8'(6'(dut.g_port[port].u_repack.slot_write - dut.g_port[port].u_repack.slot_read));
  end

  always @(posedge dut.core_clk)
    if (!dut.core_rst && dut.u_host.u_regs.apply_write)
      tb_apply_write(core_cycle, {15'd0, dut.u_host.u_regs.wdata_q[16:0]}, queued);

`ifdef TB_APPLY_BOUNDARY
  assign probe_apply_boundary = 1'b1;

  for (genvar port = 0; port < 8; port++) begin : g_boundary
    always @(posedge dut.core_clk)
      if (!dut.core_rst && dut.g_port[port].u_repack.apply_boundary) tb_apply_boundary(port, core_cycle);
  end
`else
  assign probe_apply_boundary = 1'b0;
`endif
`endif

  // MASK DECISION TIMING
  // The longest time from a lookup request to the message's first beat in a port's landing
  // register, and the shortest from a type table write to the next apply_boundary of any port
  // after an APPLY write that followed it. Lookups are matched to beats in order, and a miss or
  // an empty bitmap sends no beat.
`ifdef TB_NETLIST
  assign probe_mask_timing = 1'b0;
`elsif TB_MASK_PROBES
  import "DPI-C" function void tb_mask_timing(input int unsigned lookup_cycles, input int unsigned write_cycles,
                                              input int unsigned unmatched);

  assign probe_mask_timing = 1'b1;

  import "DPI-C" function void tb_lookup_latency(input int unsigned least, input int unsigned most);

  logic [7:0] landed, boundary;
  logic       table_write;
  logic       table_error;                // a table error is copied like a hit with every bitmap bit set

`ifdef TB_INTEGRITY
  assign table_error = dut.lk_rsp_table_error;
`else
  assign table_error = 1'b0;
`endif

  for (genvar port = 0; port < 8; port++) begin : g_landing
    assign landed[port]   = dut.g_port[port].u_repack.bus_stage_valid && dut.g_port[port].u_repack.bus_stage.sop;
    assign boundary[port] = dut.g_port[port].u_repack.apply_boundary;
  end

  assign table_write = dut.u_lookup.types_we;

  int unsigned lookups [$];
  int unsigned landings [8][$];
  int unsigned lookup_worst = '1;         // all ones until measured
  int unsigned write_least = '1;
  int unsigned unmatched_beats = 0;
  int unsigned latency_least = '1;        // lookup request to response, core cycles
  int unsigned latency_most = '1;
  int unsigned latency_reported [2] = '{0, 0};
  int unsigned table_write_cycle;
  int unsigned armed_cycle;
  bit          table_written = 1'b0;
  bit          armed = 1'b0;

  always @(posedge dut.core_clk) begin
    automatic bit changed = 1'b0;
    if (dut.core_rst) begin
      lookups.delete();
      for (int port = 0; port < 8; port++) landings[port].delete();
      table_written = 1'b0;
      armed = 1'b0;
    end else begin
      // lookup, response, landing
      if (dut.lk_rsp_valid) begin
        int unsigned requested;
        requested = lookups.size() != 0 ? lookups.pop_front() : core_cycle;
        if (core_cycle - requested < latency_least) latency_least = core_cycle - requested;
        if (latency_most == '1 || core_cycle - requested > latency_most) latency_most = core_cycle - requested;
        if ((dut.lk_rsp_hit && dut.lk_rsp_bitmap != 8'd0) || table_error)
          for (int port = 0; port < 8; port++) landings[port].push_back(requested);
        if (latency_least != latency_reported[0] || latency_most != latency_reported[1]) begin
          tb_lookup_latency(latency_least, latency_most);
          latency_reported = '{latency_least, latency_most};
        end
      end
      if (dut.lk_req_valid) lookups.push_back(core_cycle);
      for (int port = 0; port < 8; port++)
        if (landed[port]) begin
          if (landings[port].size() == 0) begin
            unmatched_beats++;
            changed = 1'b1;
          end else begin
            int unsigned cycles;
            cycles = core_cycle - landings[port].pop_front();
            if (lookup_worst == '1 || cycles > lookup_worst) begin
              lookup_worst = cycles;
              changed = 1'b1;
            end
          end
        end

      // type table write, APPLY write, boundary
      if (armed && |boundary) begin
        if (core_cycle - armed_cycle < write_least) write_least = core_cycle - armed_cycle;
        armed = 1'b0;
        changed = 1'b1;
      end
      if (table_write) begin
        table_write_cycle = core_cycle;
        table_written = 1'b1;
      end
      if (dut.u_host.u_regs.apply_write && table_written) begin
        armed_cycle = table_write_cycle;
        armed = 1'b1;
        table_written = 1'b0;
      end
    end
    if (changed) tb_mask_timing(lookup_worst, write_least, unmatched_beats);
  end

  // TYPE_PORTS WORD TIME
  // A word is timed from the core cycle in which its last rising SCLK edge toggles the request,
  // the cycle that the first synchronizer flop closes, through the cycle that toggles the
  // acknowledge. The lookup's waits are the cycles in which its read or write step meets a
  // lookup request, and a run of requests that meets a word counts from its first cycle. A write
  // is carried out as a read when the lookup raises no types_we for it.
  import "DPI-C" function void tb_type_word_start();
  import "DPI-C" function void tb_type_word(input int unsigned kind, input bit write, input int unsigned index,
                                            input int unsigned start, input int unsigned cycles,
                                            input int unsigned waits, input int unsigned run);

  localparam int WORD_WRITTEN   = 0;      // written back
  localparam int WORD_UNCHANGED = 1;      // carried out as a read
  localparam int WORD_READ      = 2;
  localparam int WORD_CUT       = 3;      // met a core reset
  localparam int WORD_UNSEEN    = 4;      // acknowledged with no strobe to the type table
  localparam int WORD_OVERTAKEN = 5;      // the next word handed over before this one was acknowledged

  logic        request_last = 1'b0;
  logic        acknowledge_last = 1'b0;
  bit          word_open = 1'b0;
  bit          word_write, word_strobed, word_written, word_cut;
  int unsigned word_index, word_start, word_waits, word_run;
  int unsigned run_length = 0;

  always @(posedge dut.core_clk) begin
    automatic logic request = dut.u_host.toggle_sync_ff1[0];
    automatic logic acknowledge = dut.u_host.ack_toggle;
    automatic bit   in_reset = dut.core_rst || dut.u_host.rst || dut.u_host.core_sys_rst ||
                               dut.u_host.core_reset_sync_ff2 || dut.u_lookup.rst;
    automatic bit   step_waits = (dut.u_lookup.types_state.name() == "TYPES_READ" ||
                                  dut.u_lookup.types_state.name() == "TYPES_WRITE") && dut.lk_req_valid;

    // word done
    if (word_open && acknowledge != acknowledge_last) begin
      int unsigned kind;
      kind = word_cut ? WORD_CUT : !word_strobed ? WORD_UNSEEN : !word_write ? WORD_READ :
             word_written ? WORD_WRITTEN : WORD_UNCHANGED;
      tb_type_word(kind, word_write, word_index, word_start, core_cycle - word_start, word_waits, word_run);
      word_open = 1'b0;
    end

    // next word before the acknowledge
    if (word_open && request != request_last) begin
      tb_type_word(word_cut || in_reset ? WORD_CUT : WORD_OVERTAKEN, word_write, word_index, word_start,
                   core_cycle - word_start, word_waits, word_run);
      word_open = 1'b0;
    end

    // word handed over, its first cycle being the one before this edge
    if (request != request_last && dut.u_host.held_addr[23:10] == 14'h0003) begin
      word_open    = 1'b1;
      word_write   = dut.u_host.held_write;
      word_index   = dut.u_host.held_addr[9:2];
      word_strobed = 1'b0;
      word_written = 1'b0;
      word_cut     = in_reset;
      word_start   = core_cycle - 1;
      word_waits   = 0;
      word_run     = run_length;
      tb_type_word_start();
    end

    // this cycle
    if (word_open) begin
      if (in_reset) word_cut = 1'b1;
      if (dut.u_lookup.types_write || dut.u_lookup.types_read) word_strobed = 1'b1;
      if (dut.u_lookup.types_we) word_written = 1'b1;
      if (step_waits) word_waits++;
    end
    run_length = dut.lk_req_valid ? run_length + 1 : 0;
    if (word_open && run_length > word_run) word_run = run_length;

    request_last     = request;
    acknowledge_last = acknowledge;
  end
`else
  assign probe_mask_timing = 1'b0;
`endif

  // UPSETS
  // tb_flip inverts one stored bit of a checked memory, between clock edges as an upset would.
  // memory 0 is the symbol table (unit 5 x bank + way, address the bucket, bit the slot bit), 1 the
  // type table, 2 the statistics RAM, 3 a descriptor queue (unit the line) and 4 a header RAM
  // (unit the port). It returns 0 for a unit, address or bit the memory does not have.
`ifdef TB_NETLIST
  assign probe_upsets = 1'b0;
`elsif TB_INTEGRITY
  assign probe_upsets = 1'b1;

  export "DPI-C" function tb_flip;

  // word widths and rows of the checked memories
  localparam int TYPE_BITS   = 18;
  localparam int STATS_BITS  = 36;
  localparam int QUEUE_BITS  = 72;
  localparam int QUEUE_ROWS  = 256;
  localparam int HEADER_BITS = 36;
  localparam int HEADER_ROWS = 1024;

`define TB_FLIP_SLICE(b, w, s) \
    if (unit == 5 * b + w && bit_index / 18 == s) \
      dut.u_lookup.g_bank[b].g_way[w].g_slice[s].ram[address][bit_index % 18] ^= 1'b1;
`define TB_FLIP_WAY(b, w) \
    `TB_FLIP_SLICE(b, w, 0) `TB_FLIP_SLICE(b, w, 1) `TB_FLIP_SLICE(b, w, 2) \
    `TB_FLIP_SLICE(b, w, 3) `TB_FLIP_SLICE(b, w, 4)
`define TB_FLIP_PORT(p) \
    if (unit == p) dut.g_port[p].u_repack.header_ram.mem[address][bit_index] ^= 1'b1;

  function automatic int tb_flip(input int unsigned memory, input int unsigned unit, input int unsigned address,
                                 input int unsigned bit_index);
    case (memory)
      0: begin
        if (unit >= 10 || address >= 1024 || bit_index >= 90) return 0;
        `TB_FLIP_WAY(0, 0) `TB_FLIP_WAY(0, 1) `TB_FLIP_WAY(0, 2) `TB_FLIP_WAY(0, 3) `TB_FLIP_WAY(0, 4)
        `TB_FLIP_WAY(1, 0) `TB_FLIP_WAY(1, 1) `TB_FLIP_WAY(1, 2) `TB_FLIP_WAY(1, 3) `TB_FLIP_WAY(1, 4)
      end
      1: begin
        if (address >= 256 || bit_index >= TYPE_BITS) return 0;
        dut.u_lookup.types[address][bit_index] ^= 1'b1;
      end
      2: begin
        if (address >= 8192 || bit_index >= STATS_BITS) return 0;
        dut.u_stats.ram[address][bit_index] ^= 1'b1;
      end
      3: begin
        if (unit >= 2 || address >= QUEUE_ROWS || bit_index >= QUEUE_BITS) return 0;
        if (unit == 0) dut.g_feed[0].u_parser.queue_mem[address][bit_index] ^= 1'b1;
        else           dut.g_feed[1].u_parser.queue_mem[address][bit_index] ^= 1'b1;
      end
      4: begin
        if (unit >= 8 || address >= HEADER_ROWS || bit_index >= HEADER_BITS) return 0;
        `TB_FLIP_PORT(0) `TB_FLIP_PORT(1) `TB_FLIP_PORT(2) `TB_FLIP_PORT(3)
        `TB_FLIP_PORT(4) `TB_FLIP_PORT(5) `TB_FLIP_PORT(6) `TB_FLIP_PORT(7)
      end
      default: return 0;
    endcase
    return 1;
  endfunction

`undef TB_FLIP_SLICE
`undef TB_FLIP_WAY
`undef TB_FLIP_PORT

  // QUEUES AND SCRUB AT AN UPSET
  // tb_slot_queue gives a port's header slot pointers on the core side, slot_write in [13:8] and
  // slot_read in [5:0], so the driver knows which slots hold a queued frame at a slot upset.
  // tb_scrub_bucket gives the bucket that the scrub reads next. tb_queue_state gives a line's
  // descriptors queued now in [7:0], one being fetched in [8] and the most queued at once since
  // the core reset in [23:16].
  export "DPI-C" function tb_slot_queue;
  export "DPI-C" function tb_scrub_bucket;
  export "DPI-C" function tb_queue_state;

  logic [5:0] slot_write_now [8];
  logic [5:0] slot_read_now [8];
  logic [6:0] queue_depth [2];
  logic       queue_fetching [2];
  logic [7:0] queue_peak [2] = '{8'd0, 8'd0};

  for (genvar port = 0; port < 8; port++) begin : g_slot_pointers
    assign slot_write_now[port] = dut.g_port[port].u_repack.slot_write;
    assign slot_read_now[port]  = dut.g_port[port].u_repack.slot_read;
  end

  for (genvar line = 0; line < 2; line++) begin : g_queue_depth
    assign queue_depth[line]    = 7'(dut.g_feed[line].u_parser.queue_wr - dut.g_feed[line].u_parser.queue_rd);
    assign queue_fetching[line] = dut.g_feed[line].u_parser.fetching;

    always @(posedge dut.core_clk)
      if (dut.core_rst) queue_peak[line] <= 8'd0;
      else if (8'(queue_depth[line]) > queue_peak[line]) queue_peak[line] <= 8'(queue_depth[line]);
  end

  function automatic int unsigned tb_slot_queue(input int unsigned port);
    if (port >= 8) return '1;
    return {18'd0, slot_write_now[port], 2'd0, slot_read_now[port]};
  endfunction

  function automatic int unsigned tb_scrub_bucket();
    return {22'd0, dut.u_lookup.scrub_bucket};
  endfunction

  function automatic int unsigned tb_queue_state(input int unsigned line);
    if (line >= 2) return '1;
    return {8'd0, queue_peak[line], 7'd0, queue_fetching[line], 1'b0, queue_depth[line]};
  endfunction
`else
  assign probe_upsets = 1'b0;
`endif

endmodule
