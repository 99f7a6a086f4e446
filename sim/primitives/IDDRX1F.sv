`timescale 1ns / 1ps
`default_nettype none

// Simulation model of the ECP5 IDDRX1F: both samples of a cycle appear together after the next rising edge.
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"          // accepted, not modelled
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire  D,
  input  wire  SCLK,
  input  wire  RST,
  output logic Q0,                          // sampled on the rising edge
  output logic Q1                           // sampled on the falling edge after it
);

  logic rising;
  logic falling;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rising <= 1'b0;
      Q0     <= 1'b0;
      Q1     <= 1'b0;
    end else begin
      rising <= D;
      Q0     <= rising;
      Q1     <= falling;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else     falling <= D;

endmodule

`default_nettype wire
