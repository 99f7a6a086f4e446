`timescale 1ns / 1ps
`default_nettype none

// Simulation model of the ECP5 EHXPLLL, outputs derived from the measured CLKI period.
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter string  CLKOP_ENABLE     = "ENABLED",
  parameter string  CLKOS_ENABLE     = "DISABLED",
  parameter string  CLKOS2_ENABLE    = "DISABLED",
  parameter string  CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter string  FEEDBK_PATH      = "CLKOP",
  // accepted so that every setting of the real cell elaborates, not modelled
  /* verilator lint_off UNUSEDPARAM */
  parameter string  CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter string  CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter string  OUTDIVIDER_MUXA  = "DIVA",
  parameter string  OUTDIVIDER_MUXB  = "DIVB",
  parameter string  OUTDIVIDER_MUXC  = "DIVC",
  parameter string  OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter string  STDBY_ENABLE     = "DISABLED",
  parameter string  REFIN_RESET      = "DISABLED",
  parameter string  SYNC_ENABLE      = "DISABLED",
  parameter string  INT_LOCK_STICKY  = "ENABLED",
  parameter string  DPHASE_SOURCE    = "DISABLED",
  parameter string  PLLRST_ENA       = "DISABLED",
  parameter string  INTFB_WAKE       = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  CLKI,
  input  wire  CLKFB,
  input  wire  PHASESEL1,
  input  wire  PHASESEL0,
  input  wire  PHASEDIR,
  input  wire  PHASESTEP,
  input  wire  PHASELOADREG,
  input  wire  STDBY,
  input  wire  PLLWAKESYNC,
  input  wire  RST,
  input  wire  ENCLKOP,
  input  wire  ENCLKOS,
  input  wire  ENCLKOS2,
  input  wire  ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output wire  REFCLK,
  output wire  CLKINTFB
);

  // Lock is raised this many CLKI cycles after the outputs start
  localparam integer LOCK_CYCLES = 16;

  // The feedback output divider sets the loop multiplication
  // String parameters are copied to variables first because Icarus cannot fold their comparisons
  function automatic integer feedback_divider();
    string path;
    path = FEEDBK_PATH;
    if (path == "CLKOS")  return CLKOS_DIV;
    if (path == "CLKOS2") return CLKOS2_DIV;
    if (path == "CLKOS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  function automatic integer divider(input integer index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Phase in VCO cycles. Each CPHASE step delays an output by one VCO cycle and each FPHASE
  // step by an eighth, and the loop aligns the feedback output to CLKI, so every output is
  // placed relative to the feedback output's own setting.
  function automatic real phase_setting(input integer index);
    case (index)
      0:       return CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
      1:       return CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0;
      2:       return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic real phase_cycles(input integer index);
    string path;
    integer feedback;
    path = FEEDBK_PATH;
    feedback = path == "CLKOS" ? 1 : path == "CLKOS2" ? 2 : path == "CLKOS3" ? 3 : 0;
    return phase_setting(index) - phase_setting(feedback);
  endfunction

  function automatic bit enabled(input integer index);
    string setting;
    case (index)
      0:       setting = CLKOP_ENABLE;
      1:       setting = CLKOS_ENABLE;
      2:       setting = CLKOS2_ENABLE;
      default: setting = CLKOS3_ENABLE;
    endcase
    return setting == "ENABLED";
  endfunction

  // CONTROL
  // Measure two CLKI edges, start the outputs, raise LOCK, and start again when CLKI stops for
  // three periods or RST is asserted. A locked CLKI period more than an eighth off the measured
  // one is a phase step of the reference: LOCK drops for LOCK_CYCLES CLKI cycles while the
  // outputs keep running.
  realtime    clki_period;
  realtime    vco_period;
  realtime    last_clki;
  realtime    first_edge;
  logic       running;
  logic       phase_step;
  integer     generation;

  initial begin
    clki_period = 0.0;
    vco_period  = 0.0;
    last_clki   = 0.0;
    first_edge  = 0.0;
    running     = 1'b0;
    phase_step  = 1'b0;
    generation  = 0;
    LOCK        = 1'b0;
  end

  // The control loop below also clears phase_step, so it is set with a blocking assignment.
  /* verilator lint_off BLKSEQ */
  always @(posedge CLKI) begin
    if (LOCK && ($realtime - last_clki > 1.125 * clki_period || $realtime - last_clki < 0.875 * clki_period))
      phase_step = 1'b1;
    last_clki <= $realtime;
  end
  /* verilator lint_on BLKSEQ */

  // Every delay below is a positive period or offset, never zero at run time
  /* verilator lint_off ZERODLY */
  initial begin
    forever begin
      LOCK    = 1'b0;
      running = 1'b0;
      while (RST === 1'b1) @(RST);
      @(posedge CLKI);
      first_edge = $realtime;
      @(posedge CLKI);
      clki_period = $realtime - first_edge;
      vco_period  = clki_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
      generation  = generation + 1;
      running     = 1'b1;
      repeat (LOCK_CYCLES) @(posedge CLKI);
      LOCK = 1'b1;
      phase_step = 1'b0;
      while (RST !== 1'b1 && ($realtime - last_clki) < 3 * clki_period) begin
        #(clki_period);
        if (phase_step) begin
          LOCK = 1'b0;
          repeat (LOCK_CYCLES) @(posedge CLKI);
          phase_step = 1'b0;
          LOCK = 1'b1;
        end
      end
    end
  end

  // OUTPUTS
  logic [3:0] outputs;

  for (genvar i = 0; i < 4; i++) begin : output_divider
    initial begin : run
      integer  started;
      realtime half;
      realtime offset;
      outputs[i] = 1'b0;
      forever begin
        wait (running);
        started = generation;
        half    = vco_period * divider(i) / 2.0;
        offset  = vco_period * phase_cycles(i);
        while (offset < 0.0) offset = offset + 2.0 * half;
        if (offset > 0.0) #(offset);
        while (running && generation == started) begin
          outputs[i] = enabled(i);
          #(half);
          outputs[i] = 1'b0;
          #(half);
        end
      end
    end
  end

  /* verilator lint_on ZERODLY */

  assign CLKOP    = outputs[0];
  assign CLKOS    = outputs[1];
  assign CLKOS2   = outputs[2];
  assign CLKOS3   = outputs[3];
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

`default_nettype wire
