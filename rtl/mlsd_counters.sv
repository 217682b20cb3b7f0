module mlsd_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        prst,

  input  logic        framing_error,
  input  logic        zero_valid,
  input  logic [4:0]  zero_count,
  input  logic        clear,

  output logic [15:0] framing_p,
  output logic [31:0] zero_rel_p
);
endmodule
