// PLL and the power-on and host resets.
module mdf_clocks (
  input  logic ref_clk,
  input  logic host_reset_n,
  output logic core_clk,                    // 100 MHz
  output logic tx_clk,                      // 125 MHz
  output logic tx_clk90,                    // 125 MHz, +90 degrees
  output logic pll_locked,
  output logic sys_rst,                     // power-on or host reset, asynchronous
  output logic core_rst,                    // sys_rst or lock loss, released in core_clk
  output logic tx_rst                       // sys_rst or lock loss, released in tx_clk
);
endmodule
