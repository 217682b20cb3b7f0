module mlsd_idle
  import mlsd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   idle_en,
  input  logic [NUM_ENGINES-1:0] engine_schedule,
  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic                   stream_active,
  input  logic                   queue_empty,
  input  logic                   dbuf_busy,
  input  logic                   event_busy,

  output logic [NUM_ENGINES-1:0] engine_gate_en,
  output logic                   event_gate_en,
  output logic                   drained
);
endmodule
