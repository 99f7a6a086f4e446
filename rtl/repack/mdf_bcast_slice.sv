// Registered pipeline stage of the broadcast bus.
module mdf_bcast_slice
  import mdf_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic       clk,
  input  logic       rst,
  input  bcast_t     bcast_in,
  input  logic [7:0] path_clear_in,
  output bcast_t     bcast_out,
  output logic [7:0] path_clear_out
);

  bcast_t [STAGES-1:0]      stage;
  logic   [STAGES-1:0]      valid;
  logic   [STAGES-1:0][7:0] clear_stage;     // "stage" keeps each side its own copy

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '0;
      clear_stage <= '0;
    end else begin
      valid[0] <= bcast_in.valid;
      clear_stage[0] <= path_clear_in;
      for (int i = 1; i < STAGES; i++) begin
        valid[i] <= valid[i-1];
        clear_stage[i] <= clear_stage[i-1];
      end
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

  assign path_clear_out = clear_stage[STAGES-1];

endmodule
