// Registered pipeline stage of the broadcast bus.
module mdf_bcast_slice
  import mdf_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic   clk,
  input  logic   rst,
  input  bcast_t bcast_in,
  output bcast_t bcast_out
);

  bcast_t [STAGES-1:0] stage;
  logic   [STAGES-1:0] valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '0;
    end else begin
      valid[0] <= bcast_in.valid;
      for (int i = 1; i < STAGES; i++)
        valid[i] <= valid[i-1];
    end

  always_ff @(posedge clk) begin
    stage[0] <= bcast_in;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  always_comb begin
    bcast_out       = stage[STAGES-1];
    bcast_out.valid = valid[STAGES-1];
  end

endmodule
