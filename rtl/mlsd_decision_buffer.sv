module mlsd_decision_buffer
  import mlsd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [1:0]                rbus_valid,
  input  logic [1:0]                rbus_copy,
  input  logic [8:0]                rbus_pos0,
  input  logic [8:0]                rbus_pos1,
  input  logic [63:0]               rbus_data0,
  input  logic [63:0]               rbus_data1,

  input  logic [NUM_ENGINES-1:0]    rec_valid,
  input  logic [NUM_ENGINES*8-1:0]  rec_slot,
  input  logic [NUM_ENGINES*16-1:0] rec_levels,

  input  logic                      desc_valid,
  input  logic [3:0]                desc_base,
  input  logic [4:0]                desc_ncore,
  input  logic                      desc_first,
  input  logic                      desc_last,
  input  logic [15:0]               desc_start_mask,
  input  logic                      desc_tag,

  output logic                      beat_valid,
  output logic [63:0]               beat_samples,
  output logic [15:0]               beat_levels,
  output logic                      beat_start,
  output logic                      beat_tag,
  output logic                      beat_first,
  output logic                      beat_last,

  output logic                      busy
);
endmodule
