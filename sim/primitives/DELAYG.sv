`timescale 1ns / 1ps
`default_nettype none

// Simulation model of the ECP5 DELAYG in its static user-defined mode.
module DELAYG #(
  parameter string  DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire  A,
  output logic Z
);

  // Tap delay assumed for simulation, to be replaced by the figure in the I/O budget
  localparam realtime TAP_NS = 0.025;
  localparam realtime DELAY  = DEL_VALUE * TAP_NS;

  initial begin : check
    string mode;
    mode = DEL_MODE;
    if (mode != "USER_DEFINED") $fatal(1, "DELAYG model supports only DEL_MODE USER_DEFINED");
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $fatal(1, "DELAYG DEL_VALUE %0d outside 0 to 127", DEL_VALUE);
  end

  // transport delay, so that no pulse shorter than the delay is swallowed
  always @(A) Z <= #(DELAY) A;

endmodule

`default_nettype wire
