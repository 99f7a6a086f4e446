// PLL and the power-on and host resets.
module mdf_clocks #(
  parameter int POR_LOG2  = 10,             // power-on reset of 2^10 ref_clk cycles, 41 us
  parameter int LOCK_LOG2 = 8,              // lock held for 2^8 ref_clk cycles before release
  parameter int CORE_COPIES = 1,
  parameter int TX_COPIES   = 1,
  parameter logic [TX_COPIES-1:0] TX_RIGHT = '0  // copies on the right side of the die
) (
  input  logic ref_clk,
  input  logic host_reset_n,
  output logic core_clk,                    // 100 MHz
  output logic tx_clk,                      // 125 MHz
  output logic tx_clk90,                    // 125 MHz, +90 degrees
  output logic pll_locked,
  output logic sys_rst,                     // power-on or host reset, asynchronous
  output logic core_sys_rst,                // sys_rst alone, released in core_clk
  output logic core_rst,                    // sys_rst or lock loss, released in core_clk
  output logic tx_rst,                      // sys_rst or lock loss, released in tx_clk
  output logic [CORE_COPIES-1:0] core_rst_copy,
  output logic [TX_COPIES-1:0]   tx_rst_copy
);

  // POWER-ON AND HOST RESET
  logic                host_reset_n_seen;
  // No reset exists before this counter, so it starts from the values that configuration loads
  /* verilator lint_off PROCASSINIT */
  logic [POR_LOG2:0]   por_count = '0;
  logic                sys_rst_q = 1'b1;
  /* verilator lint_on PROCASSINIT */

  mdf_sync #(.RESET_VALUE(1'b0)) host_reset_sync (
    .clk(ref_clk), .rst(1'b0), .d(host_reset_n), .q(host_reset_n_seen)
  );

  always_ff @(posedge ref_clk) begin
    if (!host_reset_n_seen)    por_count <= '0;
    else if (!por_count[POR_LOG2]) por_count <= por_count + 1'b1;
    sys_rst_q <= !por_count[POR_LOG2];
  end

  assign sys_rst = sys_rst_q;

  // PLL
  // VCO = 25 MHz / CLKI_DIV x CLKFB_DIV x CLKOP_DIV = 25 / 1 x 5 x 4 = 500 MHz, with CLKOP as feedback.
  // Outputs are VCO / DIV: CLKOP 125 MHz, CLKOS 125 MHz, CLKOS2 100 MHz.
  // CPHASE counts VCO cycles (2 ns) from a reference common to the outputs, so CLKOS at 4 lags
  // CLKOP at 3 by one VCO cycle, 90 degrees of 125 MHz.
  // nextpnr writes zero loop filter settings unless the four attributes are given. The values are
  // those in common use with this PLL, not documented ones.
  logic clkop;
  logic clkos;
  logic clkos2;
  logic pll_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (5),
    .CLKOS2_CPHASE   (4),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) pll (
    .CLKI        (ref_clk),
    .CLKFB       (clkop),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clkop),
    .CLKOS       (clkos),
    .CLKOS2      (clkos2),
    .CLKOS3      (),
    .LOCK        (pll_lock),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_clk   = clkop;
  assign tx_clk90 = clkos;
  assign core_clk = clkos2;

  // LOCK QUALIFICATION
  // LOCK can chatter while the loop settles, so release waits until it has been steady.
  logic                 lock_seen;
  logic [LOCK_LOG2:0]   lock_count;

  mdf_sync lock_sync (.clk(ref_clk), .rst(sys_rst), .d(pll_lock), .q(lock_seen));

  always_ff @(posedge ref_clk or posedge sys_rst)
    if (sys_rst)                      lock_count <= '0;
    else if (!lock_seen)              lock_count <= '0;
    else if (!lock_count[LOCK_LOG2])  lock_count <= lock_count + 1'b1;

  assign pll_locked = lock_count[LOCK_LOG2];

  // DOMAIN RESETS
  // Raw LOCK is in the assert path so that lock loss resets at once, without a ref_clk edge.
  logic clock_fault;

  assign clock_fault = sys_rst || !pll_lock || !pll_locked;

  logic core_rst_sync, tx_rst_sync, tx_rst_sync_right;

  mdf_reset_sync core_reset_sync (.clk(core_clk), .rst_in(clock_fault), .rst_out(core_rst_sync));

  // Ports 4 to 7 have a TX reset synchronizer of their own, which the placer can put nearer to
  // them than the one beside the PLL. Both are written out with "stage" in their names, because
  // synthesis would otherwise merge them into one.
  logic [1:0] tx_reset_left_stage, tx_reset_right_stage;

  always_ff @(posedge tx_clk or posedge clock_fault)
    if (clock_fault) begin
      tx_reset_left_stage  <= 2'b11;
      tx_reset_right_stage <= 2'b11;
    end else begin
      tx_reset_left_stage  <= {tx_reset_left_stage[0], 1'b0};
      tx_reset_right_stage <= {tx_reset_right_stage[0], 1'b0};
    end

  assign tx_rst_sync       = tx_reset_left_stage[1];
  assign tx_rst_sync_right = tx_reset_right_stage[1];

  // The host settings keep through a lock loss, so their reset leaves out the clock fault.
  mdf_reset_sync core_sys_reset_sync (.clk(core_clk), .rst_in(sys_rst), .rst_out(core_sys_rst));

  // RESET COPIES
  // One registered copy per unit keeps every reset net local to its unit. Each copy is set
  // asynchronously by its synchronizer's output, which itself sets at once on clock_fault, so
  // lock loss still resets every unit without a clock edge. The long nets to the copies then
  // start at a flop of their own clock, and only the short nets inside this unit carry LOCK.
  // Each copy is its own flip-flop so that synthesis, which keeps them by their name
  // (rst_copy), cannot fold them into one.
  logic core_rst_copy_ff, tx_rst_copy_ff;

  always_ff @(posedge core_clk or posedge core_rst_sync)
    if (core_rst_sync) core_rst_copy_ff <= 1'b1;
    else               core_rst_copy_ff <= 1'b0;

  logic tx_rst_copy_stage;

  always_ff @(posedge tx_clk or posedge tx_rst_sync)
    if (tx_rst_sync) tx_rst_copy_stage <= 1'b1;
    else             tx_rst_copy_stage <= 1'b0;

  always_ff @(posedge tx_clk or posedge tx_rst_copy_stage)
    if (tx_rst_copy_stage) tx_rst_copy_ff <= 1'b1;
    else                   tx_rst_copy_ff <= 1'b0;

  for (genvar copy = 0; copy < CORE_COPIES; copy++) begin : g_core_copy
    logic rst_copy_ff;

    always_ff @(posedge core_clk or posedge core_rst_sync)
      if (core_rst_sync) rst_copy_ff <= 1'b1;
      else               rst_copy_ff <= 1'b0;

    assign core_rst_copy[copy] = rst_copy_ff;
  end

  // Each TX copy goes through a stage of its own on the way from its side's synchronizer.
  for (genvar copy = 0; copy < TX_COPIES; copy++) begin : g_tx_copy
    logic side_rst, rst_copy_stage, rst_copy_ff;

    assign side_rst = TX_RIGHT[copy] ? tx_rst_sync_right : tx_rst_sync;

    always_ff @(posedge tx_clk or posedge side_rst)
      if (side_rst) rst_copy_stage <= 1'b1;
      else          rst_copy_stage <= 1'b0;

    always_ff @(posedge tx_clk or posedge rst_copy_stage)
      if (rst_copy_stage) rst_copy_ff <= 1'b1;
      else                rst_copy_ff <= 1'b0;

    assign tx_rst_copy[copy] = rst_copy_ff;
  end

  assign core_rst = core_rst_copy_ff;
  assign tx_rst   = tx_rst_copy_ff;

endmodule
