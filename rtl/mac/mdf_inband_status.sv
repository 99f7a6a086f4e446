// RGMII in-band link status, taken between frames.
module mdf_inband_status (
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [7:0] rx_data,
  input  logic       rx_dv,
  input  logic       rx_er,
  output logic       link_up,
  output logic [1:0] speed,
  output logic       duplex
);

  // INPUT REGISTERS
  // The capture cells sit in the I/O ring, so the status logic starts one register away from them
  logic [7:0] in_data;
  logic       in_dv;
  logic       in_er;

  always_ff @(posedge rx_clk) begin
    in_data <= rx_data;
    in_dv   <= rx_dv;
    in_er   <= rx_er;
  end

  // STATUS
  // Status is taken only from the second of two equal idle cycles with equal nibbles on both
  // edges, so the cycle at a frame boundary never updates it.
  logic       idle;
  logic       idle_last;
  logic [3:0] nibble_last;

  assign idle = !in_dv && !in_er && (in_data[3:0] == in_data[7:4]);

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      idle_last   <= 1'b0;
      nibble_last <= '0;
      link_up     <= 1'b0;
      speed       <= '0;
      duplex      <= 1'b0;
    end else begin
      idle_last   <= idle;
      nibble_last <= in_data[3:0];
      if (idle && idle_last && in_data[3:0] == nibble_last)
        {duplex, speed, link_up} <= in_data[3:0];
    end

endmodule
