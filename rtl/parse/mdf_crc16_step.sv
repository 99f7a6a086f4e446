// CRC-16/CCITT-FALSE over one 32-bit word, with the CRC held as the XOR of two registered halves.
module mdf_crc16_step
  import mdf_pkg::*;
(
  input  logic [15:0] state,                    // the CRC before the word is state ^ data_part
  input  logic [15:0] data_part,
  input  logic [31:0] data,                     // first byte in [31:24]
  input  logic [3:0]  lanes,                    // lane 0 is [31:24], a cleared lane counts as zero
  input  logic [3:0]  check_lanes,
  output logic [15:0] next_state,               // the CRC after the word is next_state ^ next_data
  output logic [15:0] next_data,
  output logic [15:0] residue                   // zero exactly when the CRC after check_lanes is zero
);

  // The CRC after a word is M(crc) ^ D(word), where M runs four zero bytes and D runs the word
  // from a zero state. next_state takes M over both halves and next_data takes D over the lanes,
  // so the word only passes the D tree before its register. The residue is crc ^ M^-1 D(word),
  // which is M^-1 of the CRC after the word. M^-1 D needs at most nine word bits per output bit,
  // against seventeen for D, and the residue is zero exactly when that CRC is zero.
  function automatic logic [15:0] unstep(input logic [15:0] crc);
    logic [15:0] c;
    c = crc;
    for (int i = 0; i < 32; i++)
      c = {c[0], c[15:1] ^ (c[0] ? 15'h0810 : 15'h0000)};
    return c;
  endfunction

  function automatic logic [31:0] data_taps(input logic [3:0] bit_index);
    logic [31:0] mask;
    logic [15:0] unit;
    for (int i = 0; i < 32; i++) begin
      unit    = crc16_word(16'd0, 32'd1 << i, 3'd4);
      mask[i] = unit[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [31:0] check_taps(input logic [3:0] bit_index);
    logic [31:0] mask;
    logic [15:0] unit;
    for (int i = 0; i < 32; i++) begin
      unit    = unstep(crc16_word(16'd0, 32'd1 << i, 3'd4));
      mask[i] = unit[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [15:0] state_taps(input logic [3:0] bit_index);
    logic [15:0] mask;
    logic [15:0] unit;
    for (int j = 0; j < 16; j++) begin
      unit    = crc16_word(16'd1 << j, 32'd0, 3'd4);
      mask[j] = unit[bit_index];
    end
    return mask;
  endfunction

  // Bits tapped in one lane, in chunks of three from the top of the lane.
  function automatic logic [31:0] lane_chunk(input logic [31:0] taps, input int lane, input int index);
    logic [31:0] mask;
    int          count;
    mask  = '0;
    count = 0;
    for (int i = 8*(3-lane) + 7; i >= 8*(3-lane); i--)
      if (taps[i]) begin
        if (count / 3 == index) mask[i] = 1'b1;
        count++;
      end
    return mask;
  endfunction

  // State bits tapped, in pairs from the bottom.
  function automatic logic [15:0] state_pair(input logic [15:0] taps, input int index);
    logic [15:0] mask;
    int          count;
    mask  = '0;
    count = 0;
    for (int j = 0; j < 16; j++)
      if (taps[j]) begin
        if (count / 2 == index) mask[j] = 1'b1;
        count++;
      end
    return mask;
  endfunction

  // Every part fits one LUT: up to three tapped bits of one lane and that lane's enable, or two
  // tapped bits of each state half. The first check part also takes the state bit, because lanes
  // 0 and 1 together tap at most one word bit of each residue bit.
  for (genvar b = 0; b < 16; b++) begin : g_bit
    localparam logic [31:0] DATA_TAPS  = data_taps(4'(b));
    localparam logic [31:0] CHECK_TAPS = check_taps(4'(b));
    localparam logic [15:0] STATE_TAPS = state_taps(4'(b));

    logic [11:0] data_parts;
    logic [11:0] check_parts;
    logic [7:0]  state_parts;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar index = 0; index < 3; index++) begin : g_chunk
        localparam logic [31:0] DATA_MASK  = lane_chunk(DATA_TAPS, lane, index);
        localparam logic [31:0] CHECK_MASK = lane_chunk(CHECK_TAPS, lane, index);

        assign data_parts[3*lane + index] = lanes[lane] && ^(data & DATA_MASK);
        if (lane == 0 && index == 0) begin : g_first
          assign check_parts[0] = state[b] ^ data_part[b]
                                  ^ (check_lanes[0] && ^(data & CHECK_MASK))
                                  ^ (check_lanes[1] && ^(data & lane_chunk(CHECK_TAPS, 1, 0)));
        end else if (lane == 1 && index == 0) begin : g_merged
          assign check_parts[3] = 1'b0;
        end else begin : g_other
          assign check_parts[3*lane + index] = check_lanes[lane] && ^(data & CHECK_MASK);
        end
      end
    end

    for (genvar index = 0; index < 8; index++) begin : g_state
      localparam logic [15:0] STATE_MASK = state_pair(STATE_TAPS, index);

      assign state_parts[index] = ^(state & STATE_MASK) ^ ^(data_part & STATE_MASK);
    end

    assign next_data[b]  = ^data_parts;
    assign next_state[b] = ^state_parts;
    assign residue[b]    = ^check_parts;
  end

endmodule
