// Frame counter used to test the planted-bug draw.
module demo_counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [7:0] limit,
  output logic       done,
  output logic [7:0] count
);

  logic running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count   <= 8'd0;
    end else if (start && !running) begin
      running <= 1'b1;
      count   <= 8'd0;
    end else if (running) begin
      count <= count + 8'd1;
      if (count == limit - 8'd1) running <= 1'b0;
    end
  end

  assign done = running && (count != limit);

endmodule
