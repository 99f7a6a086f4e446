`timescale 1ns / 1ps

// Unit testbench of the PLL model, the power-on reset and the domain resets.
module tb_clocks;

  logic ref_clk = 1'b0;
  logic ref_running = 1'b1;
  logic host_reset_n = 1'b1;
  logic core_clk;
  logic tx_clk;
  logic tx_clk90;
  logic pll_locked;
  logic sys_rst;
  logic core_sys_rst;
  logic core_rst;
  logic tx_rst;
  logic core_rst_copy, tx_rst_copy;
  integer errors = 0;

  realtime ref_late = 0.0;                // delays the next reference edge once

  always begin
    #20.0;
    if (ref_late > 0.0) begin
      /* verilator lint_off ZERODLY */
      #(ref_late);
      /* verilator lint_on ZERODLY */
      ref_late = 0.0;
    end
    if (ref_running) ref_clk = !ref_clk;
  end

  mdf_clocks clocks (
    .ref_clk(ref_clk), .host_reset_n(host_reset_n),
    .core_clk(core_clk), .tx_clk(tx_clk), .tx_clk90(tx_clk90), .pll_locked(pll_locked),
    .sys_rst(sys_rst), .core_sys_rst(core_sys_rst), .core_rst(core_rst), .tx_rst(tx_rst),
    .core_rst_copy(core_rst_copy), .tx_rst_copy(tx_rst_copy)
  );

  // EDGE TIMES
  realtime core_rise = 0.0;
  realtime core_period = 0.0;
  realtime tx_rise = 0.0;
  realtime tx_period = 0.0;
  realtime tx90_rise = 0.0;

  always @(posedge core_clk) begin
    core_period = $realtime - core_rise;
    core_rise   = $realtime;
  end
  always @(posedge tx_clk) begin
    tx_period = $realtime - tx_rise;
    tx_rise   = $realtime;
  end
  always @(posedge tx_clk90) tx90_rise = $realtime;

  task fail(input [8*64-1:0] message);
    begin
      errors = errors + 1;
      $display("%t ERROR %0s", $realtime, message);
    end
  endtask

  // RESET COPIES
  // a unit's copy must equal the reference reset at every edge of its clock
  always @(negedge core_clk) if (core_rst_copy !== core_rst) fail("core reset copy differs");
  always @(negedge tx_clk)   if (tx_rst_copy !== tx_rst)     fail("transmit reset copy differs");

  // SETTINGS RESET
  // core_sys_rst follows sys_rst alone, so a lock loss leaves it low, and it is released
  // within three core_clk edges after sys_rst
  always @(posedge core_sys_rst) if (!sys_rst) fail("settings reset without sys_rst");
  always @(negedge core_sys_rst) if (sys_rst)  fail("settings reset released during sys_rst");

  always @(negedge sys_rst) begin
    repeat (3) @(posedge core_clk);
    #0.001;
    if (core_sys_rst) fail("settings reset held three core_clk edges after sys_rst");
  end

  task check_clocks;
    begin
      @(posedge tx_clk90);
      #0.001;
      if (tx_period < 7.999 || tx_period > 8.001) fail("tx_clk period");
      if (core_period < 9.999 || core_period > 10.001) fail("core_clk period");
      if (tx90_rise - tx_rise < 1.999 || tx90_rise - tx_rise > 2.001) fail("tx_clk90 not 2 ns after tx_clk");
    end
  endtask

  initial begin
    // power-on: sys_rst held for the counter, then core and transmit resets follow lock
    #1000;
    if (!sys_rst || !core_rst || !tx_rst) fail("resets released too early");
    wait (!sys_rst);
    if ($realtime < 40_000.0) fail("power-on reset shorter than 40 us");
    wait (!core_rst && !tx_rst);
    if (!pll_locked) fail("domain resets released before lock");
    repeat (5) check_clocks;

    // tx_clk and core_clk rise together every 40 ns
    @(posedge tx_clk);
    #0.001;
    if ((tx_rise - core_rise) > 0.001 && (tx_rise - core_rise) < 39.999 &&
        (tx_rise - core_rise) != 2.0 && (tx_rise - core_rise) != 4.0 && (tx_rise - core_rise) != 6.0 &&
        (tx_rise - core_rise) != 8.0)
      fail("tx_clk and core_clk edges off the 2 ns grid");

    // host reset: every domain resets, and comes back
    host_reset_n = 1'b0;
    #200;
    if (!sys_rst || !core_sys_rst || !core_rst || !tx_rst) fail("host reset did not reset every domain");
    host_reset_n = 1'b1;
    wait (!core_rst && !tx_rst);

    // reference lost: lock drops, core and transmit resets assert at once
    ref_running = 1'b0;
    #400;
    if (pll_locked && !core_rst) fail("no reset after the reference stopped");
    wait (core_rst && tx_rst);
    ref_running = 1'b1;
    wait (!core_rst && !tx_rst);
    repeat (5) check_clocks;

    // reference phase step: lock drops while the clocks run on, so the core and transmit
    // domains reset and the settings reset stays low
    ref_late = 12.0;
    #200;
    if (!core_rst || !tx_rst) fail("no reset after a reference phase step");
    begin
      realtime seen;
      seen = core_rise;
      #50;
      if (core_rise == seen) fail("core_clk stopped on a reference phase step");
    end
    wait (!core_rst && !tx_rst);
    repeat (5) check_clocks;

    if (errors == 0) $display("1 passed, 0 failed");
    else             $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
