// QSPI slave in the SCLK domain, handing words to the core by toggle handshake.
module mdf_qspi_slave
  import mdf_pkg::*;
(
  input  logic        sys_rst,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic [3:0]  qspi_io_tristate,           // per pin, high releases it

  // held request, stable from a request toggle until the next one
  output logic        request_toggle,
  output logic        held_write,
  output logic        held_first,                 // first word asked for in this transfer
  output logic [23:0] held_addr,
  output logic [31:0] held_wdata,

  // held read data, stable from an acknowledge toggle until the next request
  input  logic        ack_toggle,
  input  logic [31:0] held_rdata,

  output logic        not_ready_toggle,           // a read word was not ready in time
  output logic        dropped_toggle              // a word arrived while the last was outstanding
);

  typedef enum logic [1:0] {
    HEADER,
    DUMMY,
    DATA
  } phase_t;

  // ACKNOWLEDGE SYNCHRONIZER
  // Both flops move only on SCLK edges, so a transfer sees the state of the core as of its
  // own first edges, never the idle time before it.
  logic ack_sync_ff1, ack_sync_ff2;

  always_ff @(posedge qspi_sclk or posedge sys_rst)
    if (sys_rst) begin
      ack_sync_ff1 <= 1'b0;
      ack_sync_ff2 <= 1'b0;
    end else begin
      ack_sync_ff1 <= ack_toggle;
      ack_sync_ff2 <= ack_sync_ff1;
    end

  logic outstanding;
  assign outstanding = ack_sync_ff2 != request_toggle;

  // BIT COUNTER AND SHIFT REGISTERS
  // CS_N clears these and nothing else, so a word already handed over survives CS_N.
  logic        transfer_rst;
  phase_t      phase;
  logic [2:0]  nibble;
  logic [27:0] shift_in;
  logic [31:0] shift_out;

  assign transfer_rst = qspi_cs_n || sys_rst;

  logic [7:0]  command;
  logic [23:0] word_addr;
  logic        advance_addr;                // step word_addr past the word a read asked for
  logic        read_failed;
  logic        error_reported;
  logic        asked;                       // a word of this transfer has been asked for

  logic [31:0] word_in;
  logic        is_read, is_write;
  logic        load_edge;
  logic        read_ready;

  assign word_in    = {shift_in, qspi_io_in};
  assign is_read    = command == QSPI_CMD_READ;
  assign is_write   = command == QSPI_CMD_WRITE;
  assign load_edge  = nibble == 3'd7 && is_read && (phase == DUMMY || phase == DATA);
  assign read_ready = !read_failed && !outstanding;

  always_ff @(posedge qspi_sclk or posedge transfer_rst)
    if (transfer_rst) begin
      phase     <= HEADER;
      nibble    <= '0;
      shift_in  <= '0;
      shift_out <= '0;
    end else begin
      nibble   <= nibble + 3'd1;
      shift_in <= word_in[27:0];

      if (nibble == 3'd7) begin
        if (phase == HEADER && is_read) phase <= DUMMY;
        else                            phase <= DATA;
      end

      if (load_edge)
        shift_out <= read_ready ? held_rdata : HOST_READ_NOT_READY;
      else
        shift_out <= {shift_out[27:0], 4'h0};
    end

  // HANDSHAKE
  // One word is outstanding at a time. At 25 MHz the core answers well inside the eight SCLK
  // periods between words, so a dropped word means the core clock or reset stopped it.
  always_ff @(posedge qspi_sclk or posedge sys_rst)
    if (sys_rst) begin
      request_toggle   <= 1'b0;
      held_write       <= 1'b0;
      held_first       <= 1'b0;
      held_addr        <= '0;
      held_wdata       <= '0;
      not_ready_toggle <= 1'b0;
      dropped_toggle   <= 1'b0;
      command          <= '0;
      word_addr        <= '0;
      advance_addr     <= 1'b0;
      read_failed      <= 1'b0;
      error_reported   <= 1'b0;
      asked            <= 1'b0;
    end else if (!qspi_cs_n) begin
      advance_addr <= 1'b0;

      if (phase == HEADER && nibble == 3'd1)
        command <= word_in[7:0];

      // header end: a read asks for its first word at once
      if (phase == HEADER && nibble == 3'd7) begin
        word_addr      <= {word_in[23:2], 2'b00};
        read_failed    <= 1'b0;
        error_reported <= 1'b0;
        asked          <= 1'b0;
        if (is_read) begin
          if (outstanding) read_failed <= 1'b1;
          else begin
            request_toggle <= !request_toggle;
            held_write     <= 1'b0;
            held_first     <= 1'b1;
            held_addr      <= {word_in[23:2], 2'b00};
            advance_addr   <= 1'b1;
            asked          <= 1'b1;
          end
        end
      end

      // The increment waits one SCLK edge, so that no adder sits between the pads and
      // word_addr. The next use of word_addr is seven edges later.
      if (advance_addr) word_addr <= word_addr + 24'd4;

      // write word complete
      if (phase == DATA && nibble == 3'd7 && is_write) begin
        word_addr <= word_addr + 24'd4;
        if (outstanding) dropped_toggle <= !dropped_toggle;
        else begin
          request_toggle <= !request_toggle;
          held_write     <= 1'b1;
          held_first     <= !asked;
          held_addr      <= word_addr;
          held_wdata     <= word_in;
          asked          <= 1'b1;
        end
      end

      // read word loaded: prefetch the next one, or report once and stop asking
      if (load_edge) begin
        if (read_ready) begin
          request_toggle <= !request_toggle;
          held_write     <= 1'b0;
          held_first     <= 1'b0;
          held_addr      <= word_addr;
          word_addr      <= word_addr + 24'd4;
        end else begin
          read_failed    <= 1'b1;
          error_reported <= 1'b1;
          if (!error_reported) not_ready_toggle <= !not_ready_toggle;
        end
      end
    end

  // OUTPUT
  // Data and enable change on the falling edge, half a period ahead of the BMC's rising-edge
  // sample. Both registers are placed in the I/O cell of each pin (syn_useioff), which keeps
  // the fabric route out of the budget, so their outputs must reach the pad with no logic
  // between. The enable is therefore held as the pad buffer's own T, high to release.
  (* syn_useioff *) logic [3:0] read_data_q;

  always_ff @(negedge qspi_sclk or posedge transfer_rst)
    if (transfer_rst) read_data_q <= '0;
    else              read_data_q <= shift_out[31:28];

  assign qspi_io_out = read_data_q;

  // An I/O cell takes a tristate flop only if it drives that one pad, so each pin has its own.
  // The name ends in stage so that the keep rule of syn/synth.tcl holds the four copies apart.
  // CS_N sets them through transfer_rst and releases the bus without an SCLK edge.
  for (genvar pin = 0; pin < 4; pin++) begin : g_tristate
    (* syn_useioff *) logic tristate_stage;

    always_ff @(negedge qspi_sclk or posedge transfer_rst)
      if (transfer_rst) tristate_stage <= 1'b1;
      else              tristate_stage <= !(phase == DATA && is_read);

    assign qspi_io_tristate[pin] = tristate_stage;
  end

endmodule
