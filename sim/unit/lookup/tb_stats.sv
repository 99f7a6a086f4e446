// Unit testbench of the message counters with dense hits on few instruments.
module tb_stats;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic        hit_valid = 1'b0;
  logic [12:0] hit_instr = '0;
  logic        host_read = 1'b0;
  logic [12:0] host_instr = '0;
  logic        host_done;
  logic [31:0] host_rd_data;

  mdf_stats dut (.*);

  int unsigned model [8192];
  int unsigned read_expected [$];
  int errors = 0, hits = 0, reads = 0;

  // the model counts a hit when it enters, and a read sees every hit that entered before it
  always @(posedge clk)
    if (!rst) begin
      if (dut.host_issue) read_expected.push_back(model[host_instr]);
      if (hit_valid) begin
        model[hit_instr]++;
        hits++;
      end
      if (host_done) begin
        int unsigned want;
        want = read_expected.pop_front();
        reads++;
        if (host_rd_data !== want) begin
          errors++;
          if (errors < 10) $display("ERROR t=%0t read %0d, expected %0d", $time, host_rd_data, want);
        end
      end
    end

  // STIMULUS
  int hit_percent = 50;
  int spread = 4;
  bit traffic_on = 1'b0;

  always @(negedge clk)
    if (traffic_on && $urandom_range(99) < hit_percent) begin
      hit_valid = 1'b1;
      hit_instr = 13'($urandom_range(spread - 1));
    end else
      hit_valid = 1'b0;

  task automatic read_counter(input logic [12:0] instr);
    @(negedge clk);
    host_instr = instr;
    host_read  = 1'b1;
    @(negedge clk);
    host_read = 1'b0;
    while (!host_done) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    traffic_on = 1'b1;

    // every-cycle, every-other-cycle and random hits on a few counters, reads in between
    for (int phase = 0; phase < 6; phase++) begin
      hit_percent = phase inside {0, 3} ? 100 : phase inside {1, 4} ? 50 : 80;
      spread      = phase < 3 ? 1 : phase == 5 ? 8192 : 3;
      for (int n = 0; n < 300; n++) begin
        if (hit_percent == 100) begin
          fork
            read_counter(13'($urandom_range(spread - 1)));
            begin
              repeat ($urandom_range(20)) @(negedge clk);
              hit_percent = 0;
            end
          join
          hit_percent = 100;
        end else
          read_counter(13'($urandom_range(spread - 1)));
      end
    end

    traffic_on = 1'b0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 16; i++) read_counter(13'(i));
    repeat (4) @(negedge clk);

    $display("%0d hits, %0d reads", hits, reads);
    if (errors == 0 && read_expected.size() == 0 && reads > 1000) $display("PASS");
    else $display("FAIL, %0d errors", errors);
    $finish;
  end

endmodule
