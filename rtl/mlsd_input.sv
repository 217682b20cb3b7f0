// The input stage registers the beats, writes them into the sample ring and
// cuts each stream into 16-beat sub-blocks. A sub-block is queued once beat
// 16s+17 of its window has arrived, or at the stream end after the timeout.
// Every 16 cycles the head of the queue is scheduled on the next engine in
// turn at slot phase 14 and commanded at slot phase 0.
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

  typedef struct packed {
    logic [4:0]  base;
    logic        first;
    logic [4:0]  nvalid;
    logic [4:0]  ncore;
    logic        last;
    logic [15:0] start_mask;
  } subblock_t;

  localparam int QUEUE_DEPTH = 4;

  // Input flops
  logic        beat_valid;
  logic        beat_start;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
    beat_start <= in_start;
    beat_data <= in_data;
  end

  // Effective timeout
  logic [7:0] timeout_last;

  always_ff @(posedge clk) begin
    if (timeout < 8'(TIMEOUT_MIN)) begin
      timeout_last <= 8'(TIMEOUT_MIN - 1);
    end else begin
      timeout_last <= timeout - 8'd1;
    end
  end

  // Stream state
  logic        active;
  logic [8:0]  write_pos;
  logic [8:0]  last_pos;
  logic [7:0]  gap_count;
  logic        past_first;
  logic        first_pending;
  logic        have_start;
  logic [3:0]  start_phase;
  logic [15:0] start_mask [2];
  logic        stream_end;
  logic [3:0]  offset;
  logic [8:0]  aligned_pos;

  assign offset = write_pos[3:0];
  assign stream_end = active && !beat_valid && gap_count >= timeout_last;
  assign aligned_pos = (write_pos[3:0] == 4'd0) ? write_pos : {write_pos[8:4] + 5'd1, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      write_pos <= '0;
      gap_count <= '0;
      past_first <= 1'b0;
      first_pending <= 1'b0;
      have_start <= 1'b0;
    end else if (beat_valid) begin
      active <= 1'b1;
      write_pos <= write_pos + 9'd1;
      gap_count <= '0;
      if (!active) begin
        past_first <= 1'b0;
        first_pending <= 1'b1;
      end else begin
        if (offset == 4'd0) begin
          past_first <= 1'b1;
        end
        if (offset == 4'd1 && past_first) begin
          first_pending <= 1'b0;
        end
      end
      if (beat_start || !active) begin
        have_start <= beat_start;
      end
    end else if (stream_end) begin
      active <= 1'b0;
      write_pos <= aligned_pos;
      first_pending <= 1'b0;
    end else if (active) begin
      gap_count <= gap_count + 8'd1;
    end
  end

  // Block starts of the two sub-blocks in flight, by position bit 4
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      last_pos <= write_pos;
      if (offset == 4'd0) begin
        start_mask[write_pos[4]] <= {15'd0, beat_start};
      end else begin
        start_mask[write_pos[4]][offset] <= beat_start;
      end
      if (beat_start) begin
        start_phase <= offset;
      end
    end
  end

  // Framing
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= beat_valid && beat_start && active && have_start && offset != start_phase;
    end
  end

  // Ring write
  assign wr_valid = beat_valid;
  assign wr_pos = write_pos;
  assign wr_data = beat_data;

  // Sub-block release. At a stream end whose last beat opens a sub-block,
  // the previous sub-block is still waiting for that beat, so two are queued.
  subblock_t release_early;
  subblock_t release_late;
  logic      release_two;
  logic      push_one;
  logic      push_two;
  subblock_t push_entry;

  always_comb begin
    release_early.base = write_pos[8:4] - 5'd1;
    release_early.first = first_pending;
    release_early.nvalid = 5'd18;
    release_early.ncore = 5'd16;
    release_early.last = 1'b0;
    release_early.start_mask = start_mask[~write_pos[4]];
    release_two = past_first && last_pos[3:0] == 4'd0;

    if (stream_end && release_two) begin
      release_early.base = last_pos[8:4] - 5'd1;
      release_early.nvalid = 5'd17;
      release_early.start_mask = start_mask[~last_pos[4]];
    end

    release_late.base = last_pos[8:4];
    release_late.first = first_pending && !release_two;
    release_late.nvalid = {1'b0, last_pos[3:0]} + 5'd1;
    release_late.ncore = {1'b0, last_pos[3:0]} + 5'd1;
    release_late.last = 1'b1;
    release_late.start_mask = start_mask[last_pos[4]];
  end

  assign push_one = (beat_valid && active && past_first && offset == 4'd1) || stream_end;
  assign push_two = stream_end && release_two;
  assign push_entry = (stream_end && !release_two) ? release_late : release_early;

  // Ready queue. The head is scheduled at phase 13 but leaves the queue only
  // when its command is loaded two cycles later.
  subblock_t queue [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [3:0] slot_phase;
  logic       dispatch;
  logic       scheduled;
  logic       prepared;
  logic       commanded;

  assign dispatch = slot_phase == 4'd13 && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push_one) begin
        queue[queue_tail] <= push_entry;
      end
      if (push_two) begin
        queue[queue_tail + 2'd1] <= release_late;
      end
      queue_tail <= queue_tail + {1'b0, push_one} + {1'b0, push_two};
      queue_head <= queue_head + {1'b0, prepared};
      queue_count <= queue_count + {2'd0, push_one} + {2'd0, push_two} - {2'd0, prepared};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, queue_count} + {3'd0, push_one} + {3'd0, push_two} - {3'd0, prepared} <= 4'(QUEUE_DEPTH))
        else $error("mlsd_input: ready queue overflow");
    end
  end

  // Slot counter
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 4'd1;
    end
  end

  // Dispatch pipeline
  logic [3:0] engine_next;
  logic [3:0] engine_chosen;
  logic       chosen_tag;
  subblock_t  head;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_next <= '0;
      engine_schedule <= '0;
      scheduled <= 1'b0;
      prepared <= 1'b0;
      commanded <= 1'b0;
      cmd_valid <= '0;
    end else begin
      if (dispatch) begin
        engine_next <= (engine_next == 4'(NUM_ENGINES - 1)) ? 4'd0 : engine_next + 4'd1;
      end
      engine_schedule <= dispatch ? NUM_ENGINES'(1) << engine_next : '0;
      scheduled <= dispatch;
      prepared <= scheduled;
      commanded <= prepared;
      cmd_valid <= prepared ? NUM_ENGINES'(1) << engine_chosen : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      engine_chosen <= engine_next;
    end
    if (scheduled) begin
      chosen_tag <= cfg_pending ? !cfg_tag : cfg_tag;
    end
  end

  assign cfg_apply = scheduled && cfg_pending;
  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_base <= '0;
      cmd_first <= 1'b0;
      cmd_nvalid <= '0;
      cmd_ncore <= '0;
      cmd_last <= 1'b0;
      cmd_start_mask <= '0;
      cmd_tag <= 1'b0;
      cmd_tap <= '0;
    end else if (prepared) begin
      cmd_base <= head.base;
      cmd_first <= head.first;
      cmd_nvalid <= head.nvalid;
      cmd_ncore <= head.ncore;
      cmd_last <= head.last;
      cmd_start_mask <= head.start_mask;
      cmd_tag <= chosen_tag;
      cmd_tap <= chosen_tag ? tap1 : tap0;
    end
  end

  // A sub-block counts as waiting until its command has been given, so the
  // block never looks drained between the queue and the engine's busy.
  assign stream_active = active || beat_valid;
  assign queue_empty = queue_count == 3'd0 && !commanded;

endmodule
