// Viterbi engine for one sub-block at a time. A dispatch at cycle t0 starts a 160-symbol
// window, which is fetched in ten pairs of beats into a two-pair prefetch buffer and fed one
// sample a cycle through two branch-metric stages, so window symbol u is in the ACS at
// t0 + 16 + u. The next window can follow at t0 + 160 while the last records still drain.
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

  // Cycles of the pipeline, counted from the dispatch
  localparam int SELECT_CYCLE = 13;
  localparam int ACS_CYCLE = SELECT_CYCLE + 3;
  localparam int RECORD_CYCLE = ENGINE_RECORD_DELAY - 1;
  localparam int WINDOW_CYCLES = 160;
  localparam int PAIRS = 10;

  // Window symbol 23, the last of core beat 0, is decided 16 symbols after it enters the ACS
  // and reaches the record register two cycles after that, so ENGINE_RECORD_DELAY must be
  // ACS_CYCLE + 41.

  // Cycle counter, held at its top value when idle
  logic [7:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '1;
    end else if (cmd_valid) begin
      cycle <= 8'd1;
    end else if (cycle != '1) begin
      cycle <= cycle + 8'd1;
    end
  end

  // Window of the current dispatch
  logic [3:0] window_base;
  logic       window_first;
  logic [4:0] window_nvalid;
  logic [5:0] window_tap;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      window_base <= cmd_base[3:0];
      window_first <= cmd_first;
      window_nvalid <= cmd_nvalid;
      window_tap <= cmd_tap;
    end
  end

  // Pair requests at t0 + 16 j + INDEX + 1
  logic       fetch_active;
  logic [3:0] fetch_pair;
  logic [8:0] fetch_pos;
  logic       fetch_turn;

  assign fetch_turn = fetch_active && cycle[3:0] == 4'(INDEX + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (cmd_valid) begin
      fetch_active <= 1'b1;
    end else if (fetch_turn && fetch_pair == 4'(PAIRS - 1)) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      fetch_pair <= '0;
      fetch_pos <= {cmd_base, 4'd0} - 9'd2;
    end else if (fetch_turn) begin
      fetch_pair <= fetch_pair + 4'd1;
      fetch_pos <= fetch_pos + 9'd2;
    end
  end

  // Beats of the pair that exist, and the core beats among them
  logic [1:0] pair_valid;
  logic       pair_core;

  always_comb begin
    logic [5:0] beat0;
    logic [5:0] beat1;
    beat0 = {1'b0, fetch_pair, 1'b0};
    beat1 = {1'b0, fetch_pair, 1'b1};
    pair_valid[0] = (fetch_pair != 0 || !window_first) && beat0 < 6'(window_nvalid) + 6'd2;
    pair_valid[1] = (fetch_pair != 0 || !window_first) && beat1 < 6'(window_nvalid) + 6'd2;
    pair_core = fetch_pair >= 4'd1 && fetch_pair <= 4'd8;
  end

  // Position, enables and copy flags are qualified by rd_req
  assign rd_req = fetch_turn && pair_valid != 2'b00;
  assign rd_pos = fetch_pos;
  assign rd_beat_en = pair_valid;
  assign rd_copy = pair_core ? pair_valid : 2'b00;

  // Capture on the read buses two cycles after each turn
  logic [1:0] capture_turn;
  logic [1:0] capture_valid_d1;
  logic [1:0] capture_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_turn <= '0;
    end else begin
      capture_turn <= {capture_turn[0], fetch_turn};
    end
  end

  always_ff @(posedge clk) begin
    capture_valid_d1 <= pair_valid;
    capture_valid <= capture_valid_d1;
  end

  // Prefetch buffer of two pairs, pair j in entries 2 (j mod 2) and 2 (j mod 2) + 1
  logic [63:0] prefetch [4];
  logic [3:0]  prefetch_valid;
  logic        capture_slot;

  assign capture_slot = cycle[4];

  always_ff @(posedge clk) begin
    if (capture_turn[1]) begin
      prefetch[{capture_slot, 1'b0}] <= rbus_data0;
      prefetch[{capture_slot, 1'b1}] <= rbus_data1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= '0;
    end else if (capture_turn[1]) begin
      prefetch_valid[{capture_slot, 1'b0}] <= capture_valid[0];
      prefetch_valid[{capture_slot, 1'b1}] <= capture_valid[1];
    end
  end

  // Sample select for window symbol u at t0 + 13 + u
  // The index runs on across back-to-back windows because 160 is a multiple of 32.
  logic [4:0] symbol;
  logic [7:0] sample_next;
  logic [7:0] sample;
  logic [5:0] sample_tap;
  logic       sample_start;

  assign symbol = cycle[4:0] - 5'(SELECT_CYCLE);

  always_comb begin
    logic [63:0] beat;
    beat = prefetch[symbol[4:3]];
    sample_next = prefetch_valid[symbol[4:3]] ? beat[8 * symbol[2:0] +: 8] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_start <= 1'b0;
    end else begin
      sample_start <= cycle == 8'(SELECT_CYCLE);
    end
  end

  always_ff @(posedge clk) begin
    sample <= sample_next;
    if (cycle == 8'(SELECT_CYCLE)) begin
      sample_tap <= window_tap;
    end
  end

  // Branch metrics, ACS and survivors
  logic              metric_start;
  logic [15:0][12:0] metric;
  logic [1:0]        decision;

  mlsd_engine_branch branch (
    .clk          (clk),
    .start        (sample_start),
    .sample       (sample),
    .tap          (sample_tap),
    .metric_start (metric_start),
    .metric       (metric)
  );

  mlsd_engine_acs acs (
    .clk      (clk),
    .rst      (rst),
    .start    (metric_start),
    .metric   (metric),
    .decision (decision)
  );

  // Beat records, the oldest decision in bits 1:0
  logic       record_active;
  logic [2:0] record_phase;

  always_ff @(posedge clk) begin
    rec_levels <= {decision, rec_levels[15:2]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_active <= 1'b0;
      rec_valid <= 1'b0;
    end else if (cycle == 8'(RECORD_CYCLE)) begin
      record_active <= 1'b1;
      rec_valid <= 1'b1;
    end else begin
      if (rec_valid && rec_slot[3:0] == 4'd15) begin
        record_active <= 1'b0;
      end
      rec_valid <= record_active && record_phase == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == 8'(RECORD_CYCLE)) begin
      record_phase <= '0;
      rec_slot <= {window_base, 4'd0};
    end else begin
      record_phase <= record_phase + 3'd1;
      if (rec_valid) begin
        rec_slot[3:0] <= rec_slot[3:0] + 4'd1;
      end
    end
  end

  // Busy until the cycle after the last record
  logic busy_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_hold <= 1'b0;
    end else begin
      busy_hold <= cmd_valid || fetch_active || record_active;
    end
  end

  assign busy = cmd_valid || busy_hold;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && cmd_valid) begin
      assert (cycle >= 8'(WINDOW_CYCLES))
        else $error("engine %0d dispatched %0d cycles into its window", INDEX, cycle);
      assert (cmd_nvalid >= 5'd1 && cmd_nvalid <= 5'd18)
        else $error("engine %0d dispatched with nvalid %0d", INDEX, cmd_nvalid);
    end
  end
`endif

endmodule
