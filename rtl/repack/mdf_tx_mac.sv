// Transmit MAC of one subscriber port.
module mdf_tx_mac (
  input  logic        tx_clk,
  input  logic        tx_rst,

  // core side, in core_clk
  input  logic        core_reset,
  input  logic        core_ack,                 // core side has emptied its queues
  input  logic [5:0]  slot_write_gray,          // frames queued
  output logic        flush_request,            // asks the core side to empty its queues
  output logic [5:0]  slot_read_gray,           // frames whose header has been read
  output logic [13:0] ring_read_gray,           // payload bytes read
  output logic        template_fault_toggle,    // a header was sent with failing template words
  output logic [14:0] template_fault_words,     // those words, held until the next toggle
  output logic [5:0]  template_fault_area,      // header RAM row of their template area
  output logic        slot_fault_toggle,        // a header slot failed its check and was not sent
  output logic [4:0]  slot_fault_slot,          // that slot, held until the next toggle
  output logic        sending,                  // a frame is on tx_en, from its preamble to its last FCS byte

  output logic [9:0]  header_addr,
  input  logic [35:0] header_data,              // two cycles after header_addr
  output logic [10:0] ring_addr,
  input  logic [31:0] ring_data,                // byte lanes 0 to 3, lane 0 in [31:24], two cycles after ring_addr

  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er
);

  localparam int PREAMBLE_BYTES  = 8;
  localparam int HEADER_BYTES    = 58;
  localparam int PAD_BYTES       = 2;           // a heartbeat's pad to the 60-byte minimum
  localparam int FCS_BYTES       = 4;
  localparam int GAP_BYTES       = 12;
  localparam int HEADER_OVERHEAD = 44;          // IPv4 total length less the message bytes
  localparam int SLOT_STOP       = 6;           // cycles from a failing slot to the flush request

  function automatic logic [5:0] slot_pointer_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [13:0] ring_pointer_gray(input logic [13:0] value);
    return value ^ (value >> 1);
  endfunction

  // Ethernet CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  // CROSSINGS FROM THE CORE SIDE
  logic       core_reset_seen;
  logic       core_ack_seen;
  logic [5:0] slot_write_seen;

  mdf_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk(tx_clk), .rst(tx_rst), .d(core_reset), .q(core_reset_seen)
  );

  mdf_sync #(.WIDTH(1)) core_ack_sync (
    .clk(tx_clk), .rst(tx_rst), .d(core_ack), .q(core_ack_seen)
  );

  mdf_sync #(.WIDTH(6)) slot_write_sync (
    .clk(tx_clk), .rst(tx_rst), .d(slot_write_gray), .q(slot_write_seen)
  );

  // QUEUE FLUSH HANDSHAKE
  // Both sides restart their pointers from zero after a reset of either side. The request
  // is raised only once the previous acknowledge has dropped, so a stale acknowledge can
  // never release the transmit side before the core side has emptied its queues.
  typedef enum logic [1:0] {FLUSH_DONE, FLUSH_WAIT, FLUSH_ASK} flush_state_t;

  flush_state_t flush_state;
  logic         running;
  logic         slot_stop_end;                  // the last cycle held after a failing slot

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      flush_state   <= FLUSH_WAIT;
      flush_request <= 1'b1;
    end else begin
      case (flush_state)
        FLUSH_DONE: if (core_reset_seen || slot_stop_end)  flush_state <= FLUSH_WAIT;
        FLUSH_WAIT: if (!core_ack_seen)                    flush_state <= FLUSH_ASK;
        default:    if (core_ack_seen && !core_reset_seen) flush_state <= FLUSH_DONE;
      endcase
      flush_request <= (flush_state == FLUSH_ASK) ||
                       (flush_state == FLUSH_WAIT && !core_ack_seen);
    end

  assign running = (flush_state == FLUSH_DONE);

  // FRAME SEQUENCER
  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} phase_t;

  phase_t      phase;
  logic [10:0] count;
  logic [5:0]  slot_read;
  logic [13:0] ring_read;
  logic [10:0] payload_end;                     // message bytes less two
  logic        no_payload;                      // a heartbeat, padded instead
  logic        frame_ready;
  logic [5:0]  template_area;                   // from slot words 2 and 3
  logic [15:0] ip_length;                       // from slot word 2
  logic        slot_bad;                        // the slot read in this preamble failed its check
  logic        slot_halt;                       // and nothing is sent until the flush
  logic [2:0]  slot_stop;

  assign frame_ready = running && (slot_write_seen != slot_read_gray);

  // The end of each phase is decoded a cycle early, to keep the count compare off the state update.
  logic [10:0] end_count;
  logic        phase_end;

  always_comb
    case (phase)
      PREAMBLE: end_count = 11'(PREAMBLE_BYTES - 2);
      HEADER:   end_count = 11'(HEADER_BYTES - 2);
      PAYLOAD:  end_count = payload_end;
      PAD:      end_count = 11'(PAD_BYTES - 2);
      FCS:      end_count = 11'(FCS_BYTES - 2);
      default:  end_count = 11'(GAP_BYTES - 2);
    endcase

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      phase          <= IDLE;
      phase_end      <= 1'b0;
      count          <= '0;
      slot_read      <= '0;
      slot_read_gray <= '0;
      ring_read      <= '0;
      ring_read_gray <= '0;
    end else if (!running) begin
      phase          <= IDLE;
      phase_end      <= 1'b0;
      count          <= '0;
      slot_read      <= '0;
      slot_read_gray <= '0;
      ring_read      <= '0;
      ring_read_gray <= '0;
    end else begin
      count     <= count + 11'd1;
      phase_end <= !phase_end && count == end_count;

      if (phase == PAYLOAD) begin
        ring_read      <= ring_read + 14'd1;
        ring_read_gray <= ring_pointer_gray(ring_read + 14'd1);
      end

      if (phase == HEADER && phase_end) begin
        slot_read      <= slot_read + 6'd1;
        slot_read_gray <= slot_pointer_gray(slot_read + 6'd1);
      end

      if (phase == IDLE) begin
        count     <= '0;
        phase_end <= 1'b0;
        if (frame_ready) phase <= PREAMBLE;
      end else if (phase_end) begin
        count <= '0;
        case (phase)
          PREAMBLE: phase <= HEADER;
          HEADER:   phase <= no_payload ? PAD : PAYLOAD;
          PAYLOAD:  phase <= FCS;
          PAD:      phase <= FCS;
          FCS:      phase <= GAP;
          default:  phase <= frame_ready ? PREAMBLE : IDLE;
        endcase
      end
    end

  // MEMORY READS
  // The slot words are read in the first four preamble cycles and the template words
  // during the header, so the one read port of the header RAM is never contended.
  always_comb begin
    header_addr = {3'b000, slot_read[4:0], count[1:0]};
    if (phase == HEADER)
      header_addr = {template_area, count[5:2]};
  end

  assign ring_addr = ring_read[12:2];

  // MEMORY OUTPUT REGISTERS
  // The RAM read data come from the block RAM output registers, two cycles after the address,
  // and the stage registers below keep the phase, index and lane in step with them.
  phase_t      read_phase;
  logic [5:0]  read_index;
  logic [1:0]  read_lane;
  logic [35:0] header_word;
  logic [31:0] ring_word;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)        read_phase <= IDLE;
    else if (!running) read_phase <= IDLE;
    else               read_phase <= phase;

  always_ff @(posedge tx_clk) begin
    read_index <= count[5:0];
    read_lane  <= ring_read[1:0];
  end

  assign header_word = header_data;
  assign ring_word   = ring_data;

  // BYTE SELECT
  phase_t      select_phase;
  logic [5:0]  select_index;
  logic [1:0]  select_lane;
  logic [7:0]  select_byte;
  logic [7:0]  field_byte;
  logic [15:0] udp_length;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)        select_phase <= IDLE;
    else if (!running) select_phase <= IDLE;
    else               select_phase <= read_phase;

  // phase decoded beside select_phase, to keep the compare off the byte select
  logic select_preamble;
  logic select_sfd;
  logic select_header;
  logic select_pad;

  always_ff @(posedge tx_clk) begin
    select_preamble <= read_phase == PREAMBLE;
    select_sfd      <= read_index == 6'(PREAMBLE_BYTES - 1);
    select_header   <= read_phase == HEADER;
    select_pad      <= read_phase == PAD;
  end

  always_ff @(posedge tx_clk) begin
    select_index <= read_index;
    select_lane  <= read_lane;
  end

  // slot words arrive at preamble bytes 0 to 3, and the lengths settle by byte 5
  logic [3:0] select_slot;
  logic       select_lengths;

  always_ff @(posedge tx_clk) begin
    for (int word = 0; word < 4; word++) select_slot[word] <= read_phase == PREAMBLE && read_index == 6'(word);
    select_lengths <= read_phase == PREAMBLE && read_index == 6'd5;
  end

  // HEADER SLOT CHECK
  // Word 3 bits 3 and 2 are the even parity of the IPv4 total length and of the area. A failing
  // slot cuts the frame within its preamble, before the SFD, so nothing of it is received, and
  // the port then flushes its queues, because the ring read pointer can no longer be trusted.
  // The flush request waits SLOT_STOP cycles so that the report toggle reaches the core side
  // well before the flush, which discards toggles. The sequencer runs on meanwhile, with the
  // output held low, and in those cycles reaches neither the end of the header nor the payload,
  // so no pointer moves and no template fault is handed over.
  logic length_parity;                          // over word 2 [19:4]
  logic area_parity;                            // over word 2 [3:0]
  logic slot_fails;

  assign slot_fails = select_slot[3] && ((length_parity ^ header_word[3]) || (area_parity ^ (^header_word[2:0])));

  always_ff @(posedge tx_clk)
    if (select_slot[2]) begin
      ip_length          <= header_word[19:4];
      template_area[5:2] <= header_word[3:0];
      length_parity      <= ^header_word[19:4];
      area_parity        <= ^header_word[3:0];
    end else if (select_slot[3]) begin
      template_area[1:0] <= header_word[1:0];
    end

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      slot_bad          <= 1'b0;
      slot_halt         <= 1'b0;
      slot_stop         <= '0;
      slot_stop_end     <= 1'b0;
      slot_fault_toggle <= 1'b0;
      slot_fault_slot   <= '0;
    end else if (!running) begin
      slot_bad      <= 1'b0;
      slot_halt     <= 1'b0;
      slot_stop     <= '0;
      slot_stop_end <= 1'b0;
    end else begin
      slot_bad      <= slot_fails;
      slot_halt     <= slot_fails || slot_halt;
      slot_stop_end <= slot_stop == 3'd2;
      if (slot_bad)              slot_stop <= 3'(SLOT_STOP);
      else if (slot_stop != '0)  slot_stop <= slot_stop - 3'd1;
      if (slot_bad) begin
        slot_fault_toggle <= !slot_fault_toggle;
        slot_fault_slot   <= slot_read[4:0];
      end
    end

  // TEMPLATE WORD CHECK
  // Each template word is checked once, when its first byte is selected, and the failing words
  // of a header go to the core side together, after its last word. Whether any of words 0 to 13
  // failed is kept in a flag of its own, so the handover enable sees no 14-input OR.
  logic [3:0]  check_odd;                       // byte k and check bit k have odd parity
  logic        check_due;
  logic [3:0]  check_word;
  logic        check_first;                     // check_word is 0
  logic        check_last;                      // check_word is 14
  logic [13:0] check_faults;                    // words 0 to 13 of the header being sent
  logic        check_failed;                    // any of them
  logic        check_last_bad;

  always_ff @(posedge tx_clk) begin
    for (int k = 0; k < 4; k++) check_odd[k] <= ^{header_word[32 + k], header_word[8*k +: 8]};
    check_word  <= select_index[5:2];
    check_first <= select_index[5:2] == 4'd0;
    check_last  <= select_index[5:2] == 4'd14;
  end

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)        check_due <= 1'b0;
    else if (!running) check_due <= 1'b0;
    else               check_due <= select_header && select_index[1:0] == 2'd0;

  always_ff @(posedge tx_clk) begin
    for (int word = 0; word < 14; word++)
      if (check_due && check_word == 4'(word)) check_faults[word] <= check_odd != '0;
    if (check_due && !check_last) check_failed <= (check_failed && !check_first) || check_odd != '0;
  end

  assign check_last_bad = check_odd != '0;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      template_fault_toggle <= 1'b0;
      template_fault_words  <= '0;
      template_fault_area   <= '0;
    end else if (check_due && check_last && (check_last_bad || check_failed)) begin
      template_fault_toggle <= !template_fault_toggle;
      template_fault_words  <= {check_last_bad, check_faults};
      template_fault_area   <= template_area;
    end

  // A heartbeat's IPv4 length is the overhead alone, and its payload end would wrap.
  always_ff @(posedge tx_clk) begin
    udp_length   <= ip_length - 16'd20;
    payload_end  <= 11'(ip_length - 16'(HEADER_OVERHEAD + 2));
    no_payload   <= ip_length <= 16'(HEADER_OVERHEAD);
  end

  // FRAME FIELDS
  // The header bytes that vary per frame are loaded into a byte shift register as the slot words
  // arrive and shifted out one byte at each field position, so no field select sits in front of
  // field_byte. Byte 0 goes out first, and the order is IPv4 total length, IPv4 checksum, UDP
  // length, UDP checksum, sequence number, message count and CRC.
  logic             field_next;                 // the read stage is at a field byte
  logic [18:0][7:0] field_shift;

  always_ff @(posedge tx_clk)
    if (phase != HEADER) field_next <= 1'b0;
    else
      case (count[5:0])
        6'd16, 6'd17, 6'd24, 6'd25, 6'd38, 6'd39, 6'd40, 6'd41,
        6'd46, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51, 6'd52, 6'd53,
        6'd55, 6'd56, 6'd57: field_next <= 1'b1;
        default:             field_next <= 1'b0;
      endcase

  always_ff @(posedge tx_clk)
    if (field_next) begin
      field_shift <= {8'h00, field_shift[18:1]};
    end else begin
      if (select_slot[0]) begin
        field_shift[8]       <= header_word[35:28];
        field_shift[9]       <= header_word[27:20];
        field_shift[10]      <= header_word[19:12];
        field_shift[11]      <= header_word[11:4];
        field_shift[12][7:4] <= header_word[3:0];
      end
      if (select_slot[1]) begin
        field_shift[12][3:0] <= header_word[35:32];
        field_shift[13]      <= header_word[31:24];
        field_shift[14]      <= header_word[23:16];
        field_shift[15]      <= header_word[15:8];
        field_shift[16]      <= header_word[7:0];
      end
      if (select_slot[2]) begin
        field_shift[0]  <= header_word[19:12];
        field_shift[1]  <= header_word[11:4];
        field_shift[17] <= header_word[35:28];
        field_shift[18] <= header_word[27:20];
      end
      if (select_slot[3]) begin
        field_shift[2] <= header_word[35:28];
        field_shift[3] <= header_word[27:20];
        field_shift[6] <= header_word[19:12];
        field_shift[7] <= header_word[11:4];
      end
      if (select_lengths) begin
        field_shift[4] <= udp_length[15:8];
        field_shift[5] <= udp_length[7:0];
      end
    end

  always_ff @(posedge tx_clk)
    field_byte <= field_next ? field_shift[0] : 8'h00;

  // Outside PREAMBLE, HEADER, PAYLOAD and PAD the byte is neither sent nor added to the FCS.
  always_comb
    if (select_preamble)    select_byte = select_sfd ? 8'hD5 : 8'h55;
    else if (select_header) select_byte = header_word[31 - 8*select_index[1:0] -: 8] | field_byte;
    else                    select_byte = ring_word[31 - 8*select_lane -: 8] & {8{!select_pad}};

  // FCS AND OUTPUT
  phase_t      send_phase;
  logic [1:0]  send_index;
  logic [7:0]  send_byte;
  logic [31:0] crc;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)        send_phase <= IDLE;
    else if (!running) send_phase <= IDLE;
    else               send_phase <= select_phase;

  always_ff @(posedge tx_clk) begin
    send_index <= select_index[1:0];
    send_byte  <= select_byte;
  end

  always_ff @(posedge tx_clk) begin
    case (send_phase)
      PREAMBLE:             crc <= '1;
      HEADER, PAYLOAD, PAD: crc <= crc32_byte(crc, send_byte);
      default:              crc <= crc;
    endcase
  end

  // A frame whose header met a failing template word is sent with its FCS not inverted, so the
  // subscriber drops it whichever byte failed. The source MAC bytes are covered by no other check.
  logic header_poisoned;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)                       header_poisoned <= 1'b0;
    else if (send_phase == PREAMBLE)  header_poisoned <= 1'b0;
    else if (check_due && check_last) header_poisoned <= check_failed || check_last_bad;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      tx_data <= '0;
      tx_en   <= 1'b0;
    end else if (!running || slot_halt) begin
      tx_data <= '0;
      tx_en   <= 1'b0;
    end else begin
      tx_en   <= (send_phase != IDLE) && (send_phase != GAP);
      tx_data <= (send_phase == FCS)                      ? {8{!header_poisoned}} ^ crc[8*send_index +: 8] :
                 (send_phase == IDLE || send_phase == GAP) ? 8'h00 : send_byte;
    end

  // A flop of its own, beside tx_en, carries the frame on the wire to the core side.
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) sending <= 1'b0;
    else        sending <= send_phase != IDLE && send_phase != GAP;

  assign tx_er = 1'b0;

endmodule
