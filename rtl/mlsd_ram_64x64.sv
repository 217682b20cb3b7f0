// 64x64 1R1W register file, one kit macro with both ports on clk
module mlsd_ram_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

  // The macro gives no defined result for a read and a write of one word
  // at the same edge, so the units must never issue them together. The check
  // starts at the first reset, since from a random start the ports mean
  // nothing until then.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(wen && ren && waddr == raddr))
        else $error("mlsd_ram_64x64: read and write of word %0d in one cycle", waddr);
    end
  end
`endif

endmodule
