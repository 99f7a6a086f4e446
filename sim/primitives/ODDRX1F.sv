`timescale 1ns / 1ps
`default_nettype none

// Simulation model of the ECP5 ODDRX1F: D0 drives the high half of SCLK and D1 the low half.
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"          // accepted, not modelled
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire  SCLK,
  input  wire  RST,
  input  wire  D0,
  input  wire  D1,
  output wire  Q
);

  logic first;
  logic second;
  logic second_low;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  // Retime the second half on the falling edge so that Q never glitches at the rising edge
  always @(negedge SCLK or posedge RST)
    if (RST) second_low <= 1'b0;
    else     second_low <= second;

  assign Q = SCLK ? first : second_low;

endmodule

`default_nettype wire
