// Drain detection and the enables of the root clock gates.
// An engine's gate opens from the flop that samples its schedule pulse at
// slot phase 14, two cycles before the command, and stays open until the
// engine has been idle for two cycles. The event gate follows the decision
// buffer and the event stage the same way. With idle enable low, or in
// reset, every gate is open.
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

  // Engines
  logic [NUM_ENGINES-1:0] scheduled;
  logic [NUM_ENGINES-1:0] engine_active;
  logic [NUM_ENGINES-1:0] engine_active_1;
  logic [NUM_ENGINES-1:0] engine_active_2;

  // An engine raises busy only from its command on, so the schedule is
  // held until busy is seen, across the two cycles in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      scheduled <= '0;
    end else begin
      scheduled <= engine_schedule | (scheduled & ~engine_busy);
    end
  end

  assign engine_active = engine_schedule | scheduled | engine_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active_1 <= '0;
      engine_active_2 <= '0;
    end else begin
      engine_active_1 <= engine_active;
      engine_active_2 <= engine_active_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !idle_en) begin
      engine_gate_en <= '1;
    end else begin
      engine_gate_en <= engine_active | engine_active_1 | engine_active_2;
    end
  end

  // Event stage and reliability
  logic event_active;
  logic event_active_1;
  logic event_active_2;

  assign event_active = dbuf_busy | event_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_active_1 <= 1'b0;
      event_active_2 <= 1'b0;
    end else begin
      event_active_1 <= event_active;
      event_active_2 <= event_active_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !idle_en) begin
      event_gate_en <= 1'b1;
    end else begin
      event_gate_en <= event_active | event_active_1 | event_active_2;
    end
  end

  // Drained block
  // Quiet must hold for two cycles, so that a one-cycle gap between the end
  // of a stream and the queueing of its last sub-blocks never reads as
  // drained.
  logic quiet;
  logic quiet_last;

  assign quiet = !stream_active && queue_empty && !(|engine_active) && !dbuf_busy && !event_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_last <= 1'b0;
      drained <= 1'b0;
    end else begin
      quiet_last <= quiet;
      drained <= quiet && quiet_last;
    end
  end

endmodule
