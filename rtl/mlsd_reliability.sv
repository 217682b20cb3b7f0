module mlsd_reliability
  import mlsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ratings from mlsd_event: interface chosen by the event stage's author

  output logic        out_valid,
  output logic        out_start,
  output logic [15:0] out_hard,
  output logic [63:0] out_rel,
  output logic        out_tag,
  output logic [4:0]  zero_count,

  output logic        busy
);
endmodule
