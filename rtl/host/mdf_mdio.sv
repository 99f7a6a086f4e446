// Clause 22 MDIO master for the two PHY management buses.
module mdf_mdio (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic        bus_select,
  input  logic [4:0]  phy_addr,
  input  logic [4:0]  reg_addr,
  input  logic [15:0] wr_data,
  output logic        busy,
  output logic [15:0] rd_data,

  output logic [1:0]  mdc,
  input  logic [1:0]  mdio_in,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_oe
);

  localparam int HALF_PERIOD = 21;                // MDC at core clock / 42, 420 ns
  localparam int FRAME_BITS  = 64;
  localparam int TURNAROUND  = 46;                // first bit the PHY owns on a read

  // INPUT SYNCHRONIZER
  logic [1:0] mdio_sync_ff1, mdio_sync_ff2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mdio_sync_ff1 <= '1;
      mdio_sync_ff2 <= '1;
    end else begin
      mdio_sync_ff1 <= mdio_in;
      mdio_sync_ff2 <= mdio_sync_ff1;
    end

  // FRAME
  logic        read_op;
  logic        bus;
  logic [5:0]  divider;
  logic [5:0]  bit_count;
  logic [63:0] frame;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy      <= 1'b0;
      read_op   <= 1'b0;
      bus       <= 1'b0;
      divider   <= '0;
      bit_count <= '0;
      frame     <= '0;
      rd_data   <= '0;
      mdc       <= '0;
      mdio_out  <= '0;
      mdio_oe   <= '0;
    end else if (!busy) begin
      mdc     <= '0;
      mdio_oe <= '0;
      if (start) begin
        busy      <= 1'b1;
        read_op   <= read;
        bus       <= bus_select;
        divider   <= '0;
        bit_count <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_addr, reg_addr, 2'b10, wr_data};
      end
    end else begin
      divider <= divider == 6'(2*HALF_PERIOD - 1) ? '0 : divider + 6'd1;

      // drive in the middle of the low half
      if (divider == '0) begin
        mdc[bus]      <= 1'b0;
        mdio_out[bus] <= frame[63];
        mdio_oe[bus]  <= !(read_op && bit_count >= 6'(TURNAROUND));
        frame         <= {frame[62:0], 1'b0};
      end

      // The PHY drives read data up to 300 ns after a rising edge. The synchronized input
      // sampled here shows the pin about 20 ns before the next rising edge.
      if (divider == 6'(HALF_PERIOD)) begin
        mdc[bus] <= 1'b1;
        if (read_op && bit_count >= 6'(TURNAROUND + 2))
          rd_data <= {rd_data[14:0], mdio_sync_ff2[bus]};
      end

      if (divider == 6'(2*HALF_PERIOD - 1)) begin
        bit_count <= bit_count + 6'd1;
        if (bit_count == 6'(FRAME_BITS - 1)) begin
          busy         <= 1'b0;
          mdc[bus]     <= 1'b0;
          mdio_oe[bus] <= 1'b0;
        end
      end
    end

endmodule
