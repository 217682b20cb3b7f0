module mlsd_event
  import mlsd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    beat_valid,
  input  logic [63:0]             beat_samples,
  input  logic [15:0]             beat_levels,
  input  logic                    beat_start,
  input  logic                    beat_tag,
  input  logic                    beat_first,
  input  logic                    beat_last,

  input  logic [5:0]              tap0,
  input  logic [5:0]              tap1,
  input  logic [1:0]              clip0,
  input  logic [1:0]              clip1,
  input  logic [8*NUM_EVENTS-1:0] events0,
  input  logic [8*NUM_EVENTS-1:0] events1,

  // ratings towards mlsd_reliability: interface chosen by the event stage's author

  output logic                    busy
);
endmodule
