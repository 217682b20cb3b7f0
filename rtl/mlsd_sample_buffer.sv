module mlsd_sample_buffer
  import mlsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     wr_valid,
  input  logic [8:0]               wr_pos,
  input  logic [63:0]              wr_data,

  input  logic [NUM_ENGINES-1:0]   rd_req,
  input  logic [NUM_ENGINES*9-1:0] rd_pos,
  input  logic [NUM_ENGINES*2-1:0] rd_beat_en,
  input  logic [NUM_ENGINES*2-1:0] rd_copy,

  output logic [1:0]               rbus_valid,
  output logic [1:0]               rbus_copy,
  output logic [8:0]               rbus_pos0,
  output logic [8:0]               rbus_pos1,
  output logic [63:0]              rbus_data0,
  output logic [63:0]              rbus_data1
);
endmodule
