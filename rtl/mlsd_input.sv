module mlsd_input
  import mlsd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_start,
  input  logic [63:0]            in_data,

  input  logic [7:0]             timeout,
  input  logic                   cfg_tag,
  input  logic                   cfg_pending,
  output logic                   cfg_apply,
  input  logic [5:0]             tap0,
  input  logic [5:0]             tap1,

  output logic                   wr_valid,
  output logic [8:0]             wr_pos,
  output logic [63:0]            wr_data,

  output logic [NUM_ENGINES-1:0] engine_schedule,
  output logic [NUM_ENGINES-1:0] cmd_valid,
  output logic [4:0]             cmd_base,
  output logic                   cmd_first,
  output logic [4:0]             cmd_nvalid,
  output logic [4:0]             cmd_ncore,
  output logic                   cmd_last,
  output logic [15:0]            cmd_start_mask,
  output logic                   cmd_tag,
  output logic [5:0]             cmd_tap,

  output logic                   framing_error,
  output logic                   stream_active,
  output logic                   queue_empty
);
endmodule
