module mlsd_engine
  import mlsd_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  input  logic [4:0]  cmd_base,
  input  logic        cmd_first,
  input  logic [4:0]  cmd_nvalid,
  input  logic [5:0]  cmd_tap,

  output logic        rd_req,
  output logic [8:0]  rd_pos,
  output logic [1:0]  rd_beat_en,
  output logic [1:0]  rd_copy,
  input  logic [63:0] rbus_data0,
  input  logic [63:0] rbus_data1,

  output logic        rec_valid,
  output logic [7:0]  rec_slot,
  output logic [15:0] rec_levels,

  output logic        busy
);
endmodule
