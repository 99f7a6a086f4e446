module mdf_top (
  input  logic       ref_clk,
  input  logic       feed_rxc [2]
);
endmodule
