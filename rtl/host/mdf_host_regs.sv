// Register file, table and statistics access behind the host bus.
module mdf_host_regs
  import mdf_pkg::*;
#(
  parameter int FEED_RX_DELAY_RESET = 45  // DEL_VALUE of the feed DELAYF cells
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    sys_rst,          // settings, errors and interrupts keep through a core reset

  input  logic                    access_start,
  input  logic                    access_write,
  input  logic                    access_first,     // first word of its QSPI transfer
  input  logic [23:0]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata,

  input  logic                    error_not_ready,
  input  logic                    error_lost,

  output global_cfg_t             global_cfg,
  output arb_cfg_t                arb_cfg,
  output port_cfg_t [7:0]         port_cfg,
  output logic [7:0]              seq_restart,
  output logic [7:0]              apply_ports,          // any APPLY bit that reaches port n
  output logic [3:0]              phy_reset,
  output logic [1:0][6:0]         feed_rx_delay,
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
  input  logic                    types_write_refused,  // with types_done, the entry has a failing copy in use
  output logic [1:0]              types_copy_in_use,    // copy c is some port's active copy
  input  logic [7:0]              port_mask_copy,       // copy in use in each port
  input  logic [7:0]              port_apply_busy,      // APPLY not yet at the port's boundary

  output logic                    stats_read,
  output logic                    stats_write,
  output logic [12:0]             stats_instr,
  output logic [31:0]             stats_wdata,
  input  logic                    stats_done,
  input  logic [31:0]             stats_rd_data,
  input  logic                    stats_rd_bad,         // with stats_done after a read

  output logic [8:0]              gaplog_rd_addr,
  input  logic [31:0]             gaplog_rd_data,

  output logic                    mdio_start,
  output logic                    mdio_read,
  output logic                    mdio_bus,
  output logic [4:0]              mdio_phy_addr,
  output logic [4:0]              mdio_reg_addr,
  output logic [15:0]             mdio_wr_data,
  input  logic                    mdio_busy,
  input  logic [15:0]             mdio_rd_data,

  input  logic [1:0][15:0][31:0]  line_counters,
  input  logic [7:0][31:0]        arb_counters,
  input  logic [31:0]             expected_session,
  input  logic [63:0]             expected_seq,
  input  logic                    expected_top,       // LINE_STATE bit 4
  input  logic [1:0][1:0]         line_state,
  input  logic [7:0][8:0][31:0]   port_counters,
  input  logic [7:0][63:0]        port_next_seq,
  input  logic [7:0][4:0]         port_status,
  input  logic [1:0]              line_up,

  output logic                    inject_slot_arm,
  output logic                    inject_type_arm,
  output logic [1:0]              inject_bit,
  output logic                    inject_copy,
  input  logic                    inject_slot_taken,
  input  logic                    inject_type_taken,
  input  integ_report_t           report_symbol,
  input  integ_report_t           report_type,
  input  integ_report_t           report_stats,         // an increment of a failing counter
  input  integ_report_t [1:0]     report_desc,          // line in address bit 8
  input  integ_report_t [7:0]     report_template,      // port in address bits [12:10]
  input  integ_report_t [7:0]     report_slot,          // port in address bits [12:10]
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

  localparam logic [31:0] ID_VALUE      = 32'h4D44_4631;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0003;

  // reset values in field order of the package types
  localparam global_cfg_t GLOBAL_RESET = {48'h0, 32'h0, 16'h0, 8'd64, 32'h0, 32'h0, 16'h0, 16'h0};
  localparam port_cfg_t   PORT_RESET   = {1'b0, 1'b0, 48'h0, 32'h0, 16'h0, 32'h0, 11'(MAX_PAYLOAD), 8'h0,
                                          24'd1400, 24'd0};
  localparam arb_cfg_t    ARB_RESET    = {16'(GAP_TIMEOUT_CAP), 24'd100000};

  // ACCESS STATE
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    DECODE,
    READ_OUT,
    WAIT_GAPLOG,
    WAIT_TABLE,
    WAIT_STATS,
    WAIT_TYPES
  } state_t;

  state_t      state;
  logic        write_q;
  logic [14:2] addr_q;
  logic [31:0] wdata_q;

  // slot check and read addresses
  logic slot_ok;

  // type table write
  logic [7:0]      types_select;
  logic [7:0]      types_blocked;
  logic [7:0][2:0] apply_hold;
  logic            types_refused;

  assign slot_ok        = wdata_q[2:0] < 3'(TABLE_WAYS);
  assign gaplog_rd_addr = addr_q[10:2];
  assign stats_instr    = addr_q[14:2];
  assign stats_wdata    = wdata_q;

  // settings
  global_cfg_t       global_shadow;
  port_cfg_t [7:0]   port_shadow;
  logic [6:0]        irq_status, irq_enable;
  logic [4:0]        host_error;
  logic [63:0]       table_key;
  logic [31:0]       table_entry;
  logic [31:0]       expected_seq_lo;
  logic [7:0][31:0]  next_seq_lo;
  logic [31:0]       expected_seq_capture;
  logic [7:0][31:0]  next_seq_capture;

  // integrity state
  logic [6:0]        integrity_status;
  integ_report_t     first_bad;

  // REGISTER READ
  // Every readable word is listed once and the read is an OR of the word whose address
  // matches. This keeps the wide counter inputs in a flat AND-OR tree.
  localparam int PORT_WORDS      = 28;              // offsets 0x00 to 0x6C
  localparam int GLOBAL_WORDS    = 106;             // 0x000 to 0x1A4
  localparam int GLOBAL_BASE     = NUM_PORTS * PORT_WORDS;
  localparam int TABLE_BASE      = GLOBAL_BASE + GLOBAL_WORDS;
  localparam int MDIO_WORD       = TABLE_BASE + 8;
  localparam int INTEGRITY_BASE  = MDIO_WORD + 1;
  localparam int INTEGRITY_WORDS = 9;               // 0xA00 to 0xA20
  localparam int READ_WORDS      = INTEGRITY_BASE + INTEGRITY_WORDS;

  logic [READ_WORDS-1:0][31:0] read_word;
  logic [READ_WORDS-1:0]       word_select;

  // port registers
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_word
    localparam int BASE = PORT_WORDS * port;

    assign read_word[BASE + 0]  = {30'h0, port_shadow[port].mask_copy, port_shadow[port].enable};
    assign read_word[BASE + 1]  = {16'h0, port_shadow[port].dst_mac[47:32]};
    assign read_word[BASE + 2]  = port_shadow[port].dst_mac[31:0];
    assign read_word[BASE + 3]  = port_shadow[port].dst_ip;
    assign read_word[BASE + 4]  = {16'h0, port_shadow[port].dst_port};
    assign read_word[BASE + 5]  = port_shadow[port].session;
    assign read_word[BASE + 6]  = {21'h0, port_shadow[port].max_payload};
    assign read_word[BASE + 7]  = {24'h0, port_shadow[port].max_messages};
    assign read_word[BASE + 8]  = {8'h0, port_shadow[port].flush_timeout};
    assign read_word[BASE + 9]  = {8'h0, port_shadow[port].heartbeat};
    assign read_word[BASE + 15 : BASE + 10] = '0;
    assign read_word[BASE + 21 : BASE + 16] = port_counters[port][5:0];
    assign read_word[BASE + 22] = port_next_seq[port][63:32];
    assign read_word[BASE + 23] = next_seq_lo[port];
    assign read_word[BASE + 24] = {27'h0, port_status[port]};
    assign read_word[BASE + 25] = port_counters[port][6];
    assign read_word[BASE + 26] = port_counters[port][7];
    assign read_word[BASE + 27] = port_counters[port][8];
  end

  // global registers, line and arbiter counters
  localparam int G = GLOBAL_BASE;

  assign read_word[G + 0]  = ID_VALUE;
  assign read_word[G + 1]  = VERSION_VALUE;
  assign read_word[G + 2]  = {15'h0, host_error != '0, port_status[7][0], port_status[6][0],
                              port_status[5][0], port_status[4][0], port_status[3][0],
                              port_status[2][0], port_status[1][0], port_status[0][0],
                              6'h0, line_up[1], line_up[0]};
  assign read_word[G + 3]  = {27'h0, host_error};
  assign read_word[G + 4]  = {25'h0, irq_status};
  assign read_word[G + 5]  = {25'h0, irq_enable};
  assign read_word[G + 6]  = '0;
  assign read_word[G + 7]  = {28'h0, phy_reset};
  assign read_word[G + 8]  = {16'h0, global_shadow.unit_mac[47:32]};
  assign read_word[G + 9]  = global_shadow.unit_mac[31:0];
  assign read_word[G + 10] = global_shadow.unit_ip;
  assign read_word[G + 11] = {8'h0, global_shadow.ttl, global_shadow.unit_udp_port};
  assign read_word[G + 12] = global_shadow.group_a;
  assign read_word[G + 13] = global_shadow.group_b;
  assign read_word[G + 14] = {global_shadow.feed_port_b, global_shadow.feed_port_a};
  assign read_word[G + 15] = '0;
  assign read_word[G + 16] = {16'h0, arb_cfg.gap_timeout};
  assign read_word[G + 17] = {8'h0, arb_cfg.resync_timeout};
  assign read_word[G + 18] = {16'h0, feed_rx_delay_moving[1], feed_rx_delay[1],
                              feed_rx_delay_moving[0], feed_rx_delay[0]};
  assign read_word[G + 63 : G + 19] = '0;
  assign read_word[G + 79 : G + 64] = line_counters[0];
  assign read_word[G + 95 : G + 80] = line_counters[1];
  assign read_word[G + 100 : G + 96] = arb_counters[4:0];
  assign read_word[G + 101] = expected_session;
  assign read_word[G + 102] = expected_seq[63:32];
  assign read_word[G + 103] = expected_seq_lo;
  assign read_word[G + 104] = arb_counters[5];
  assign read_word[G + 105] = {27'h0, expected_top, line_state[1], line_state[0]};

  // symbol table and MDIO
  assign read_word[TABLE_BASE + 0] = table_key[63:32];
  assign read_word[TABLE_BASE + 1] = table_key[31:0];
  assign read_word[TABLE_BASE + 2] = table_entry;
  assign read_word[TABLE_BASE + 4 : TABLE_BASE + 3] = '0;
  assign read_word[TABLE_BASE + 5] = table_rd_slot.symbol[63:32];
  assign read_word[TABLE_BASE + 6] = table_rd_slot.symbol[31:0];
  assign read_word[TABLE_BASE + 7] = {table_rd_slot.valid, 2'b00, table_rd_slot.instrument, 4'h0,
                                      table_rd_slot.check, table_rd_slot.bitmap};
  assign read_word[MDIO_WORD] = {mdio_busy, 15'h0, mdio_rd_data};

  // integrity
  localparam int I = INTEGRITY_BASE;

  assign read_word[I + 0] = {25'h0, integrity_status};
  assign read_word[I + 1] = {first_bad.valid, first_bad.memory, 3'h0, first_bad.scrub, 10'h0, first_bad.address};
  assign read_word[I + 2] = {23'h0, inject_copy, 2'b00, inject_bit, 2'b00, inject_type_arm, inject_slot_arm};
  assign read_word[I + 3] = scrub_sweeps;
  assign read_word[I + 4] = scrub_errors;
  assign read_word[I + 5] = arb_counters[6];
  assign read_word[I + 6] = arb_counters[7];
  assign read_word[I + 7] = desc_errors[0];
  assign read_word[I + 8] = desc_errors[1];

  // ADDRESS DECODE
  // The first step compares access_addr in the cycle that loads addr_q, so it adds no cycle to
  // an access. Every word select is then an AND of two of its flags.
  localparam int GLOBAL_ROWS = (GLOBAL_WORDS + 15) / 16;

  logic [NUM_PORTS-1:0]   port_hit;
  logic [PORT_WORDS-1:0]  port_offset_hit;
  logic [GLOBAL_ROWS-1:0] global_row_hit;
  logic [15:0]            global_column_hit;
  logic [7:0]             table_hit;
  logic [INTEGRITY_WORDS-1:0] integrity_hit;
  logic                   mdio_status_hit, command_hit, stats_hit, gaplog_hit, types_hit;

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++)
      port_hit[port] <= access_addr[23:11] == 13'h0002 && access_addr[10:8] == 3'(port);
    for (int offset = 0; offset < PORT_WORDS; offset++)
      port_offset_hit[offset] <= access_addr[7:0] == 8'(4 * offset);
    for (int row = 0; row < GLOBAL_ROWS; row++)
      global_row_hit[row] <= access_addr[23:9] == '0 && access_addr[8:6] == 3'(row) &&
                             access_addr[1:0] == 2'b00;
    for (int column = 0; column < 16; column++)
      global_column_hit[column] <= access_addr[5:2] == 4'(column);
    for (int word = 0; word < 8; word++)
      table_hit[word] <= access_addr[23:5] == 19'h00040 && access_addr[4:2] == 3'(word);
    for (int word = 0; word < INTEGRITY_WORDS; word++)
      integrity_hit[word] <= access_addr[23:6] == 18'h00028 && access_addr[5:2] == 4'(word);
    mdio_status_hit <= access_addr == 24'h000904;
    command_hit     <= access_addr == 24'h000900;
    stats_hit       <= access_addr[23:15] == 9'h020;
    gaplog_hit      <= access_addr[23:11] == 13'h0040;
    types_hit       <= access_addr[23:10] == 14'h0003;
  end

  logic [READ_WORDS-1:0] select_next;

  always_comb
    for (int word = 0; word < READ_WORDS; word++)
      if (word < GLOBAL_BASE)
        select_next[word] = port_hit[word / PORT_WORDS] && port_offset_hit[word % PORT_WORDS];
      else if (word < TABLE_BASE)
        select_next[word] = global_row_hit[(word - GLOBAL_BASE) / 16] &&
                            global_column_hit[(word - GLOBAL_BASE) % 16];
      else if (word < MDIO_WORD)
        select_next[word] = table_hit[word - TABLE_BASE];
      else if (word == MDIO_WORD)
        select_next[word] = mdio_status_hit;
      else
        select_next[word] = integrity_hit[word - INTEGRITY_BASE];

  // The read multiplexer, the register writes and the _LO latches have separate select
  // registers, so each can be placed next to the logic it enables, even in a far unit.
  logic                  write_cycle, read_cycle;
  logic [READ_WORDS-1:0] write_select;      // bits of read-only words are removed in synthesis
  logic [NUM_PORTS-1:0]  sequence_latch;
  logic                  expected_latch;
  logic                  command_write;

  assign write_cycle = state == SELECT && write_q;
  assign read_cycle  = state == SELECT && !write_q;

  always_ff @(posedge clk)
    word_select <= select_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_select   <= '0;
      sequence_latch <= '0;
      expected_latch <= 1'b0;
      command_write  <= 1'b0;
    end else begin
      write_select   <= {READ_WORDS{write_cycle}} & select_next;
      for (int port = 0; port < NUM_PORTS; port++)
        sequence_latch[port] <= read_cycle && select_next[PORT_WORDS * port + 22];
      expected_latch <= read_cycle && select_next[G + 102];
      command_write  <= write_cycle && command_hit;
    end

  logic [31:0] read_value;
  // The OR runs over two cycles, first in groups of 32 words and then across the groups.
  localparam int READ_GROUPS = (READ_WORDS + 31) / 32;

  logic [READ_GROUPS-1:0][31:0] read_partial;

  always_ff @(posedge clk)
    for (int group = 0; group < READ_GROUPS; group++) begin
      logic [31:0] value;
      value = '0;
      for (int word = 0; word < 32; word++)
        if (32 * group + word < READ_WORDS)
          value = value | (read_word[32 * group + word] & {32{word_select[32 * group + word]}});
      read_partial[group] <= value;
    end

  always_comb begin
    read_value = '0;
    for (int group = 0; group < READ_GROUPS; group++)
      read_value = read_value | read_partial[group];
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= IDLE;
      access_done  <= 1'b0;
      table_write  <= 1'b0;
      table_read   <= 1'b0;
      stats_read   <= 1'b0;
      stats_write  <= 1'b0;
      types_write  <= 1'b0;
      types_read   <= 1'b0;
      write_q      <= 1'b0;
      addr_q       <= '0;
      wdata_q      <= '0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      table_write <= 1'b0;
      table_read  <= 1'b0;
      stats_read  <= 1'b0;
      stats_write <= 1'b0;
      types_write <= 1'b0;
      types_read  <= 1'b0;

      case (state)
        IDLE:
          if (access_start) begin
            write_q <= access_write;
            addr_q  <= access_addr[14:2];
            wdata_q <= access_wdata;
            state   <= SELECT;
          end

        SELECT:
          state <= DECODE;

        DECODE:
          if (types_hit) begin
            types_write <= write_q;
            types_read  <= !write_q;
            state       <= WAIT_TYPES;
          end else if (write_q) begin
            if (table_hit[3] && slot_ok) begin
              table_write <= 1'b1;
              state       <= WAIT_TABLE;
            end else if (table_hit[4] && slot_ok) begin
              table_read <= 1'b1;
              state      <= WAIT_TABLE;
            end else if (stats_hit) begin
              stats_write <= 1'b1;
              state       <= WAIT_STATS;
            end else begin
              access_done <= 1'b1;
              state       <= IDLE;
            end
          end else if (stats_hit) begin
            stats_read <= 1'b1;
            state      <= WAIT_STATS;
          end else if (gaplog_hit) begin
            state <= WAIT_GAPLOG;
          end else begin
            state <= READ_OUT;
          end

        READ_OUT: begin
          access_rdata <= read_value;
          access_done  <= 1'b1;
          state        <= IDLE;
        end

        // The gap log address is steady from SELECT on, so the two-cycle read of the log is
        // ready here with no cycle to spare.
        WAIT_GAPLOG: begin
          access_rdata <= gaplog_rd_data;
          access_done  <= 1'b1;
          state        <= IDLE;
        end

        WAIT_TABLE:
          if (table_done) begin
            access_done <= 1'b1;
            state       <= IDLE;
          end

        WAIT_STATS:
          if (stats_done) begin
            access_rdata <= stats_rd_data;
            access_done  <= 1'b1;
            state        <= IDLE;
          end

        WAIT_TYPES:
          if (types_done) begin
            access_rdata <= {port_apply_busy, port_mask_copy, types_rd_entry};
            access_done  <= 1'b1;
            state        <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // TABLE STAGING
  always_comb begin
    table_index = slot_index_t'(wdata_q[13:0]);
    table_slot.valid      = table_entry[31];
    table_slot.symbol     = table_key;
    table_slot.check      = 4'h0;               // computed by the lookup
    table_slot.instrument = table_entry[28:16];
    table_slot.bitmap     = table_entry[7:0];
  end

  // LATCHES OF THE 64-BIT READ PAIRS
  // A _HI read may be a prefetch that the BMC never receives, so it only captures its _LO half.
  // The slave asks for each word as the one before it is loaded, so the next request of the
  // transfer swaps capture and latch for a _LO read in the same burst, and the request after it
  // shows that the _HI word went out in full. A new transfer before that swaps them back.
  typedef enum logic [1:0] {
    PAIR_IDLE,
    PAIR_CAPTURED,                                  // _HI asked for
    PAIR_SWAPPED                                    // _LO asked for, _HI not yet shown sent
  } pair_state_t;

  logic access_taken;

  assign access_taken = state == IDLE && access_start;

  function automatic pair_state_t pair_next(input pair_state_t pair, input logic capture,
                                            input logic taken, input logic first);
    if (capture)                                       return PAIR_CAPTURED;
    else if (taken && !first && pair == PAIR_CAPTURED) return PAIR_SWAPPED;
    else if (taken)                                    return PAIR_IDLE;
    else                                               return pair;
  endfunction

  function automatic logic pair_swap(input pair_state_t pair, input logic taken, input logic first);
    return taken && ((!first && pair == PAIR_CAPTURED) || (first && pair == PAIR_SWAPPED));
  endfunction

  pair_state_t                 expected_pair;
  logic                        expected_swap;
  pair_state_t [NUM_PORTS-1:0] sequence_pair;
  logic [NUM_PORTS-1:0]        sequence_swap;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expected_pair        <= PAIR_IDLE;
      expected_swap        <= 1'b0;
      expected_seq_lo      <= '0;
      expected_seq_capture <= '0;
    end else begin
      expected_pair <= pair_next(expected_pair, expected_latch, access_taken, access_first);
      expected_swap <= pair_swap(expected_pair, access_taken, access_first);
      if (expected_latch)
        expected_seq_capture <= expected_seq[31:0];
      else if (expected_swap) begin
        expected_seq_capture <= expected_seq_lo;
        expected_seq_lo      <= expected_seq_capture;
      end
    end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_next_seq
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        sequence_pair[port]    <= PAIR_IDLE;
        sequence_swap[port]    <= 1'b0;
        next_seq_lo[port]      <= '0;
        next_seq_capture[port] <= '0;
      end else begin
        sequence_pair[port] <= pair_next(sequence_pair[port], sequence_latch[port], access_taken, access_first);
        sequence_swap[port] <= pair_swap(sequence_pair[port], access_taken, access_first);
        if (sequence_latch[port])
          next_seq_capture[port] <= port_next_seq[port][31:0];
        else if (sequence_swap[port]) begin
          next_seq_capture[port] <= next_seq_lo[port];
          next_seq_lo[port]      <= next_seq_capture[port];
        end
      end
  end

  // STATISTICS READ REPORT
  // A failing counter is reported only when its word has reached the BMC in full, which the
  // second request after it in the same transfer shows, as for the _HI latches. A burst that
  // ends inside the word, or whose next word is not ready, reports nothing.
  logic          stats_fetched_bad, stats_loaded_bad;
  logic [12:0]   stats_fetched_instr, stats_loaded_instr;
  integ_report_t stats_sent_report;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stats_fetched_bad <= 1'b0;
      stats_loaded_bad  <= 1'b0;
    end else if (access_taken) begin
      stats_fetched_bad <= 1'b0;
      stats_loaded_bad  <= stats_fetched_bad && !access_first;
    end else if (state == WAIT_STATS && stats_done && !write_q) begin
      stats_fetched_bad <= stats_rd_bad;
    end

  always_ff @(posedge clk) begin
    if (state == WAIT_STATS && stats_done) stats_fetched_instr <= stats_instr;
    if (access_taken)                      stats_loaded_instr  <= stats_fetched_instr;
  end

  assign stats_sent_report = '{valid: access_taken && !access_first && stats_loaded_bad, memory: INTEG_STATS,
                               scrub: 1'b0, address: {1'b0, stats_loaded_instr}};

  // INTEGRITY REPORTS
  // Every source is registered here first, since the ports' reports cross the die. Sources are
  // listed by memory number, so the lowest valid index is the report that FIRST_BAD takes. The
  // choice is made in blocks of up to three sources, then across the blocks of each group and then
  // across the three groups, one register apart. The first two steps gather sources from the whole
  // die, so each step is a priority of at most three and needs no more than two LUT levels. The
  // status and IRQ events pass the same number of registers, so they are set in the cycle that
  // FIRST_BAD latches.
  localparam int         REPORTS     = 22;         // symbol, type, stats x2, descriptor x2, template x8, slot x8
  localparam int         BLOCKS      = 8;
  localparam int         GROUPS      = 3;
  localparam logic [2:0] MEMORY_SLOT = INTEG_SLOT;

  function automatic logic [2:0] source_memory(input int source);
    if (source < 2)       return 3'(source);
    else if (source < 4)  return INTEG_STATS;
    else if (source < 6)  return INTEG_DESC;
    else if (source < 14) return INTEG_TEMPLATE;
    else                  return MEMORY_SLOT;
  endfunction

  // groups of 6, 8 and 8 sources in blocks of 3 3, 3 3 2 and 3 3 2
  function automatic int block_of(input int source);
    return source < 6 ? source / 3 : source < 14 ? 2 + (source - 6) / 3 : 5 + (source - 14) / 3;
  endfunction

  function automatic int group_of(input int block);
    return block < 2 ? 0 : block < 5 ? 1 : 2;
  endfunction

  integ_report_t [REPORTS-1:0] report_arrival;
  logic [REPORTS-1:0]          arrival_valid;
  integ_report_t [BLOCKS-1:0]  block_next, block_report;
  logic [6:0]                  event_stage, integrity_events;
  integ_report_t [GROUPS-1:0]  group_next, group_report;
  integ_report_t               first_report;

  always_ff @(posedge clk or posedge rst)
    if (rst) report_arrival <= '0;
    else     report_arrival <= {report_slot, report_template, report_desc, stats_sent_report, report_stats,
                                report_type, report_symbol};

  // block priority
  always_comb begin
    for (int source = 0; source < REPORTS; source++)
      arrival_valid[source] = report_arrival[source].valid;

    block_next = '0;
    for (int source = REPORTS - 1; source >= 0; source--)
      if (arrival_valid[source])
        block_next[block_of(source)] = '{valid: 1'b1, memory: source_memory(source),
                                          scrub: report_arrival[source].scrub, address: report_arrival[source].address};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_report <= '0;
      event_stage  <= '0;
    end else begin
      block_report <= block_next;
      event_stage  <= {|arrival_valid[21:14], |arrival_valid[13:6], arrival_valid[5], arrival_valid[4],
                       |arrival_valid[3:2], arrival_valid[1], arrival_valid[0]};
    end

  // group priority
  always_comb begin
    group_next = '0;
    for (int block = BLOCKS - 1; block >= 0; block--)
      if (block_report[block].valid) group_next[group_of(block)] = block_report[block];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) group_report <= '0;
    else     group_report <= group_next;

  always_comb
    if (group_report[0].valid)      first_report = group_report[0];
    else if (group_report[1].valid) first_report = group_report[1];
    else                            first_report = group_report[2];

  always_ff @(posedge clk or posedge rst)
    if (rst) integrity_events <= '0;
    else     integrity_events <= event_stage;

  // first bad word, cleared by a core reset
  logic first_bad_clear;
  assign first_bad_clear = write_select[I + 1] && wdata_q[31];

  always_ff @(posedge clk or posedge rst)
    if (rst)                                      first_bad <= '0;
    else if (!first_bad.valid || first_bad_clear) first_bad <= first_report;

  // INTEGRITY_STATUS keeps through a core reset, as IRQ_STATUS does
  always_ff @(posedge clk or posedge sys_rst)
    if (sys_rst) integrity_status <= '0;
    else         integrity_status <= (write_select[I + 0] ? integrity_status & ~wdata_q[6:0] : integrity_status) |
                                     integrity_events;

  // injection arms, cleared by the write that stores the inverted bit
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inject_slot_arm <= 1'b0;
      inject_type_arm <= 1'b0;
      inject_bit      <= '0;
      inject_copy     <= 1'b0;
    end else begin
      if (write_select[I + 2]) begin
        inject_slot_arm <= wdata_q[0];
        inject_type_arm <= wdata_q[1];
        inject_bit      <= wdata_q[5:4];
        inject_copy     <= wdata_q[8];
      end
      if (inject_slot_taken) inject_slot_arm <= 1'b0;
      if (inject_type_taken) inject_type_arm <= 1'b0;
    end

  // REGISTER WRITE
  // These registers are reset only by the system reset, so a core reset keeps the settings.
  // Nothing writes them while the core is in reset, so their inputs equal their outputs when
  // the system reset is released at any time relative to the core clock.
  //
  // The MAX_PAYLOAD clamp is taken from access_wdata as wdata_q loads, so its compares sit
  // beside the host and only a register reaches each port's copy, which still loads in the
  // select cycle.
  logic [10:0] clamped_payload;

  always_ff @(posedge clk)
    if (state == IDLE && access_start)
      clamped_payload <= access_wdata[10:0] < 11'(MSG_MIN_BYTES) ? 11'(MSG_MIN_BYTES) :
                         access_wdata[10:0] > 11'(MAX_PAYLOAD)   ? 11'(MAX_PAYLOAD)   : access_wdata[10:0];

  logic [6:0] irq_events;
  assign irq_events = {integrity_events != '0, event_sub_link, event_session, event_resync, event_line_up,
                       event_line_down, event_gap};

  function automatic logic global_hit(input logic [READ_WORDS-1:0] select, input int address);
    return select[GLOBAL_BASE + address / 4];
  endfunction

  logic apply_write;
  assign apply_write = global_hit(write_select, 'h18);

  // Each port takes its own copy of the write word and the clamped payload, loaded in the
  // select cycle and so valid with write_select. The names carry "stage" so that synthesis
  // keeps the copies apart instead of merging them.
  logic [NUM_PORTS-1:0][31:0] port_wdata_stage;
  logic [NUM_PORTS-1:0][10:0] port_payload_stage;
  logic [NUM_PORTS-1:0]       port_apply;
  logic                       global_apply;

  always_ff @(posedge clk)
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_wdata_stage[port]   <= wdata_q;
      port_payload_stage[port] <= clamped_payload;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_apply   <= '0;
      global_apply <= 1'b0;
    end else begin
      port_apply   <= {NUM_PORTS{write_cycle && global_hit(select_next, 'h18)}} & wdata_q[7:0];
      global_apply <= write_cycle && global_hit(select_next, 'h18) && wdata_q[16];
    end

  // port shadows and their applied copies
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    localparam int BASE = PORT_WORDS * port;

    always_ff @(posedge clk or posedge sys_rst)
      if (sys_rst) port_shadow[port] <= PORT_RESET;
      else begin
        if (write_select[BASE + 0])
          {port_shadow[port].mask_copy, port_shadow[port].enable} <= port_wdata_stage[port][1:0];
        if (write_select[BASE + 1]) port_shadow[port].dst_mac[47:32] <= port_wdata_stage[port][15:0];
        if (write_select[BASE + 2]) port_shadow[port].dst_mac[31:0]  <= port_wdata_stage[port];
        if (write_select[BASE + 3]) port_shadow[port].dst_ip         <= port_wdata_stage[port];
        if (write_select[BASE + 4]) port_shadow[port].dst_port       <= port_wdata_stage[port][15:0];
        if (write_select[BASE + 5]) port_shadow[port].session        <= port_wdata_stage[port];
        if (write_select[BASE + 6]) port_shadow[port].max_payload    <= port_payload_stage[port];
        if (write_select[BASE + 7]) port_shadow[port].max_messages   <= port_wdata_stage[port][7:0];
        if (write_select[BASE + 8]) port_shadow[port].flush_timeout  <= port_wdata_stage[port][23:0];
        if (write_select[BASE + 9]) port_shadow[port].heartbeat      <= port_wdata_stage[port][23:0];
      end

    always_ff @(posedge clk or posedge sys_rst)
      if (sys_rst)               port_cfg[port] <= PORT_RESET;
      else if (port_apply[port]) port_cfg[port] <= port_shadow[port];
  end

  // global settings
  always_ff @(posedge clk or posedge sys_rst)
    if (sys_rst) begin
      global_shadow <= GLOBAL_RESET;
      arb_cfg       <= ARB_RESET;
      irq_enable    <= '0;
      phy_reset     <= '0;
      feed_rx_delay <= {7'(FEED_RX_DELAY_RESET), 7'(FEED_RX_DELAY_RESET)};
    end else begin
      if (global_hit(write_select, 'h14)) irq_enable                    <= wdata_q[6:0];
      if (global_hit(write_select, 'h1C)) phy_reset                     <= wdata_q[3:0];
      if (global_hit(write_select, 'h20)) global_shadow.unit_mac[47:32] <= wdata_q[15:0];
      if (global_hit(write_select, 'h24)) global_shadow.unit_mac[31:0]  <= wdata_q;
      if (global_hit(write_select, 'h28)) global_shadow.unit_ip         <= wdata_q;
      if (global_hit(write_select, 'h2C)) {global_shadow.ttl, global_shadow.unit_udp_port} <= wdata_q[23:0];
      if (global_hit(write_select, 'h30)) global_shadow.group_a         <= wdata_q;
      if (global_hit(write_select, 'h34)) global_shadow.group_b         <= wdata_q;
      if (global_hit(write_select, 'h38)) {global_shadow.feed_port_b, global_shadow.feed_port_a} <= wdata_q;
      if (global_hit(write_select, 'h40)) arb_cfg.gap_timeout           <= wdata_q[15:0];
      if (global_hit(write_select, 'h44)) arb_cfg.resync_timeout        <= wdata_q[23:0];
      if (global_hit(write_select, 'h48)) feed_rx_delay                 <= {wdata_q[14:8], wdata_q[6:0]};
    end

  always_ff @(posedge clk or posedge sys_rst)
    if (sys_rst)           global_cfg <= GLOBAL_RESET;
    else if (global_apply) global_cfg <= global_shadow;

  // table staging
  always_ff @(posedge clk or posedge sys_rst)
    if (sys_rst) begin
      table_key   <= '0;
      table_entry <= '0;
    end else begin
      if (write_select[TABLE_BASE + 0]) table_key[63:32] <= wdata_q;
      if (write_select[TABLE_BASE + 1]) table_key[31:0]  <= wdata_q;
      if (write_select[TABLE_BASE + 2]) table_entry      <= wdata_q & 32'h9FFF_00FF;
    end

  // errors and interrupts, a new event wins over a clear in the same cycle
  logic bad_slot;
  assign bad_slot = !slot_ok && (write_select[TABLE_BASE + 3] || write_select[TABLE_BASE + 4]);

  always_ff @(posedge clk or posedge sys_rst)
    if (sys_rst) begin
      host_error <= '0;
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);

      if (global_hit(write_select, 'h0C)) host_error <= host_error & ~wdata_q[4:0];
      if (global_hit(write_select, 'h10)) irq_status <= irq_status & ~wdata_q[6:0];

      if (error_not_ready) host_error[0] <= 1'b1;
      if (error_lost)      host_error[1] <= 1'b1;
      if (bad_slot)        host_error[2] <= 1'b1;
      if (types_refused)   host_error[3] <= 1'b1;
      if (types_write_refused) host_error[4] <= 1'b1;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        if (irq_events[bit_index]) irq_status[bit_index] <= 1'b1;
    end

  // TYPE TABLE WRITE
  // A port takes the write in its inactive copy only when its applied copy is the one in use
  // and no APPLY is on its way. The hold covers the cycles before an APPLY shows as busy.
  assign types_index  = addr_q[9:2];
  assign types_pass   = wdata_q[7:0];
  assign types_select = wdata_q[15:8];

  always_comb
    for (int port = 0; port < NUM_PORTS; port++)
      types_blocked[port] = port_cfg[port].mask_copy != port_mask_copy[port] || port_apply_busy[port] ||
                            apply_hold[port] != 3'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      apply_hold    <= '0;
      types_enable  <= '0;
      types_refused <= 1'b0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++)
        if (apply_ports[port])              apply_hold[port] <= 3'd7;
        else if (apply_hold[port] != 3'd0)  apply_hold[port] <= apply_hold[port] - 3'd1;

      types_refused <= state == DECODE && types_hit && write_q && (types_select & types_blocked) != '0;
      if (state == DECODE)
        for (int port = 0; port < NUM_PORTS; port++) begin
          types_enable[0][port] <= types_select[port] && !types_blocked[port] && port_cfg[port].mask_copy;
          types_enable[1][port] <= types_select[port] && !types_blocked[port] && !port_cfg[port].mask_copy;
        end
    end

  // A write back that would give a failing copy fresh parity is refused while a port uses it.
  always_ff @(posedge clk)
    types_copy_in_use <= {port_mask_copy != '0, port_mask_copy != '1};

  // SEQUENCE RESTART AND MDIO
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seq_restart  <= '0;
      apply_ports  <= '0;
      mdio_start    <= 1'b0;
      mdio_read     <= 1'b0;
      mdio_bus      <= 1'b0;
      mdio_phy_addr <= '0;
      mdio_reg_addr <= '0;
      mdio_wr_data  <= '0;
    end else begin
      seq_restart <= apply_write ? wdata_q[15:8] : '0;
      apply_ports <= apply_write ? wdata_q[7:0] | wdata_q[15:8] | {8{wdata_q[16]}} : '0;
      mdio_start  <= command_write && !mdio_busy;
      if (command_write && !mdio_busy) begin
        mdio_read     <= wdata_q[31];
        mdio_bus      <= wdata_q[28];
        mdio_phy_addr <= wdata_q[25:21];
        mdio_reg_addr <= wdata_q[20:16];
        mdio_wr_data  <= wdata_q[15:0];
      end
    end

endmodule
