// Two-flop synchronizer, one chain per bit
module mlsd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // The first stage has no reset, so that its D pin sees the foreign
  // signal alone and it keeps tracking the other domain through a reset.
  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
