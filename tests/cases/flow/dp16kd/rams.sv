// Block RAM shapes that Yosys maps to DP16KD, compared against their own RTL.
module rams (
  input  logic        clk_a, clk_b,
  input  logic        we_a, we_b,
  input  logic [9:0]  addr_a, addr_b,
  input  logic [17:0] wd_a, wd_b,
  output logic [17:0] rd_a, rd_b,
  input  logic        we_w,
  input  logic [8:0]  addr_w, addr_r,
  input  logic [35:0] wd_w,
  output logic [35:0] rd_r,
  input  logic [11:0] addr_n,
  input  logic [3:0]  wd_n,
  input  logic        we_n,
  output logic [3:0]  rd_n,
  input  logic [10:0] addr_9w, addr_9r,
  input  logic [8:0]  wd_9,
  output logic [8:0]  rd_9
);
  logic [17:0] tdp [1024];
  always_ff @(posedge clk_a) begin
    if (we_a) tdp[addr_a] <= wd_a;
    rd_a <= tdp[addr_a];
  end
  always_ff @(posedge clk_b) begin
    if (we_b) tdp[addr_b] <= wd_b;
    rd_b <= tdp[addr_b];
  end
  logic [35:0] pdp [512];
  always_ff @(posedge clk_a) if (we_w) pdp[addr_w] <= wd_w;
  always_ff @(posedge clk_b) rd_r <= pdp[addr_r];
  logic [3:0] narrow [4096];
  always_ff @(posedge clk_a) begin
    if (we_n) narrow[addr_n] <= wd_n;
    else rd_n <= narrow[addr_n];
  end
  logic [8:0] nine [2048];
  always_ff @(posedge clk_a) if (we_n) nine[addr_9w] <= wd_9;
  always_ff @(posedge clk_b) rd_9 <= nine[addr_9r];
endmodule
