// Random reads and writes on the RTL and the netlist of the same memories.
module tb_rams;
  logic clk = 0;
  always #5 clk = ~clk;
  logic we_a, we_b, we_w, we_n;
  logic [9:0] addr_a, addr_b; logic [17:0] wd_a, wd_b;
  logic [8:0] addr_w, addr_r; logic [35:0] wd_w;
  logic [11:0] addr_n; logic [3:0] wd_n;
  logic [10:0] addr_9w, addr_9r; logic [8:0] wd_9;
  wire [17:0] rd_a0, rd_b0, rd_a1, rd_b1; wire [35:0] rd_r0, rd_r1; wire [3:0] rd_n0, rd_n1; wire [8:0] rd_90, rd_91;
  rams     ref_ram (clk, clk, we_a, we_b, addr_a, addr_b, wd_a, wd_b, rd_a0, rd_b0, we_w, addr_w, addr_r, wd_w, rd_r0, addr_n, wd_n, we_n, rd_n0, addr_9w, addr_9r, wd_9, rd_90);
  rams_net net_ram (clk, clk, we_a, we_b, addr_a, addr_b, wd_a, wd_b, rd_a1, rd_b1, we_w, addr_w, addr_r, wd_w, rd_r1, addr_n, wd_n, we_n, rd_n1, addr_9w, addr_9r, wd_9, rd_91);
  integer errors = 0, cycle, known = 0;
  initial begin
    for (cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      if (!$isunknown({rd_a0, rd_b0, rd_r0, rd_n0, rd_90})) known++;
      if (cycle > 2 && ((!$isunknown(rd_a0) && rd_a0 !== rd_a1) || (!$isunknown(rd_b0) && rd_b0 !== rd_b1) ||
                        (!$isunknown(rd_r0) && rd_r0 !== rd_r1) || (!$isunknown(rd_n0) && rd_n0 !== rd_n1) ||
                        (!$isunknown(rd_90) && rd_90 !== rd_91))) begin
        errors++;
        if (errors < 10) $display("cycle %0d: a %h/%h b %h/%h r %h/%h n %h/%h 9 %h/%h", cycle, rd_a0, rd_a1, rd_b0, rd_b1, rd_r0, rd_r1, rd_n0, rd_n1, rd_90, rd_91);
      end
      we_a = $urandom % 2; we_b = $urandom % 2; we_w = $urandom % 2; we_n = $urandom % 2;
      addr_a = $urandom % 64; addr_b = $urandom % 64; if (addr_b == addr_a) addr_b = addr_a ^ 1;
      wd_a = $urandom; wd_b = $urandom; wd_w = {$urandom, $urandom};
      addr_w = $urandom % 32; addr_r = $urandom % 32; if (addr_r == addr_w) addr_r = addr_w ^ 1;
      addr_n = $urandom % 256; wd_n = $urandom;
      addr_9w = $urandom % 64; addr_9r = $urandom % 64; if (addr_9r == addr_9w) addr_9r = addr_9w ^ 1; wd_9 = $urandom;
    end
    $display("dp16kd: %s, %0d mismatches in %0d cycles with known data", errors == 0 && known > 1000 ? "PASS" : "FAIL", errors, known);
    $finish;
  end
endmodule
