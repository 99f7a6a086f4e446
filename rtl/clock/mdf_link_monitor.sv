// Receive clock and link monitor for the feeds and subscriber ports.
module mdf_link_monitor (
  input  logic            ref_clk,
  input  logic            sys_rst,
  input  logic            clk,
  input  logic            rst,

  input  logic [1:0]      feed_rx_clk,
  input  logic [1:0]      feed_link_up,     // in-band status, own rx_clk domain
  output logic [1:0]      feed_rx_rst,      // asynchronous assert, held until the clock is in tolerance for 100 us
  output logic [1:0]      line_reset,       // feed_rx_rst seen in the core domain
  output logic [1:0]      line_up,          // core domain

  input  logic [7:0]      sub_rx_clk,
  input  logic [7:0]      sub_link_up,      // in-band status, own rx clock domain
  input  logic [7:0][1:0] sub_speed,
  input  logic [7:0]      sub_duplex,
  output logic [7:0]      sub_rx_rst,
  output logic [7:0]      port_link_up,     // core domain
  output logic [7:0][1:0] port_speed,
  output logic [7:0]      port_duplex,

  output logic [1:0][31:0] line_down_count,
  output logic            event_line_down,
  output logic            event_line_up,
  output logic            event_sub_link
);
endmodule
