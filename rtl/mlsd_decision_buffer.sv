// The decision ring keeps the samples and decisions of 256 beats until they
// are read back in stream order. Samples are copied from the read bus as the
// engines fetch their core beats, and each engine's decision records wait in
// a holding register until their bank is free. A queue of descriptors, one
// per dispatch, starts the ordered read of every sub-block a fixed
// READ_OFFSET cycles after its dispatch.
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

  localparam int SAMPLE_BANKS = 4;
  localparam int DECISION_BANKS = 2;
  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [3:0]  base;
    logic [3:0]  final_beat;
    logic        first;
    logic        last;
    logic [15:0] start_mask;
    logic        tag;
    logic [7:0]  due;
  } descriptor_t;

  // Ordered reader state, needed by the bank registers below
  logic        reader_valid;
  logic [7:0]  reader_slot;

  // Sample banks, written from the read bus
  logic [63:0] sample_data [SAMPLE_BANKS];

  for (genvar b = 0; b < SAMPLE_BANKS; b++) begin : gen_sample_bank
    logic        write_enable;
    logic [5:0]  write_row;
    logic [63:0] write_data;
    logic        read_enable;
    logic [5:0]  read_row;
    logic        first_hit;
    logic        second_hit;
    logic        read_hit;

    assign first_hit = rbus_valid[0] && rbus_copy[0] && rbus_pos0[1:0] == 2'(b);
    assign second_hit = rbus_valid[1] && rbus_copy[1] && rbus_pos1[1:0] == 2'(b);
    assign read_hit = reader_valid && reader_slot[1:0] == 2'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        write_enable <= first_hit || second_hit;
        read_enable <= read_hit;
      end
      if (first_hit) begin
        write_row <= rbus_pos0[7:2];
        write_data <= rbus_data0;
      end else if (second_hit) begin
        write_row <= rbus_pos1[7:2];
        write_data <= rbus_data1;
      end
      if (read_hit) begin
        read_row <= reader_slot[7:2];
      end
    end

    mlsd_ram_64x64 u_ram (
      .clk   (clk),
      .rst   (rst),
      .wen   (write_enable),
      .waddr (write_row),
      .wdata (write_data),
      .wmask ({64{1'b1}}),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (sample_data[b])
    );
  end

  // Holding registers, one per engine
  logic [NUM_ENGINES-1:0] hold_valid;
  logic [7:0]             hold_slot [NUM_ENGINES];
  logic [15:0]            hold_levels [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] hold_taken;
  logic [NUM_ENGINES-1:0] grant [DECISION_BANKS];

  assign hold_taken = grant[0] | grant[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= rec_valid | (hold_valid & ~hold_taken);
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rec_valid[e]) begin
        hold_slot[e] <= rec_slot[8*e +: 8];
        hold_levels[e] <= rec_levels[16*e +: 16];
      end
    end
  end

  // A record may arrive in the cycle that its predecessor is written.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((rec_valid & hold_valid & ~hold_taken) == '0)
        else $error("mlsd_decision_buffer: record arrives at a full holding register: %b", rec_valid & hold_valid & ~hold_taken);
    end
  end

  // Decision banks. Slot s goes to bank s[1], row {s[7:4], s[2], s[0]}, in the
  // 16-bit lane s[3], so the two slots of one word are 8 beats apart.
  logic [63:0] decision_data [DECISION_BANKS];
  logic [7:0]  written_slot [DECISION_BANKS];
  logic        written [DECISION_BANKS];

  for (genvar d = 0; d < DECISION_BANKS; d++) begin : gen_decision_bank
    logic [NUM_ENGINES-1:0] waiting;
    logic [7:0]             grant_slot;
    logic [15:0]            grant_levels;
    logic                   write_enable;
    logic [5:0]             write_row;
    logic [15:0]            write_levels;
    logic [1:0]             write_lane;
    logic                   read_enable;
    logic [5:0]             read_row;
    logic                   read_hit;

    always_comb begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        waiting[e] = hold_valid[e] && hold_slot[e][1] == 1'(d);
      end
      grant[d] = waiting & (~waiting + NUM_ENGINES'(1));
      grant_slot = '0;
      grant_levels = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        grant_slot = grant_slot | (hold_slot[e] & {8{grant[d][e]}});
        grant_levels = grant_levels | (hold_levels[e] & {16{grant[d][e]}});
      end
    end

    assign read_hit = reader_valid && reader_slot[1] == 1'(d);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        write_enable <= waiting != '0;
        read_enable <= read_hit;
      end
      if (waiting != '0) begin
        write_row <= {grant_slot[7:4], grant_slot[2], grant_slot[0]};
        write_levels <= grant_levels;
        write_lane <= {grant_slot[3], !grant_slot[3]};
      end
      if (read_hit) begin
        read_row <= {reader_slot[7:4], reader_slot[2], reader_slot[0]};
      end
    end

    assign written[d] = waiting != '0;
    assign written_slot[d] = grant_slot;

    mlsd_ram_64x64 u_ram (
      .clk   (clk),
      .rst   (rst),
      .wen   (write_enable),
      .waddr (write_row),
      .wdata ({32'd0, write_levels, write_levels}),
      .wmask ({32'd0, {16{write_lane[1]}}, {16{write_lane[0]}}}),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (decision_data[d])
    );
  end

  // Descriptor queue
  descriptor_t queue [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic [7:0]  now;
  descriptor_t head;
  logic        start;

  descriptor_t arriving;
  logic [4:0]  final_beat;

  assign final_beat = desc_ncore - 5'd1;
  assign arriving.base = desc_base;
  assign arriving.final_beat = final_beat[3:0];
  assign arriving.first = desc_first;
  assign arriving.last = desc_last;
  assign arriving.start_mask = desc_start_mask;
  assign arriving.tag = desc_tag;
  assign arriving.due = now + 8'(READ_OFFSET - 1);
  assign head = queue[queue_head];
  assign start = queue_count != 5'd0 && head.due == now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      now <= now + 8'd1;
      if (desc_valid) begin
        queue[queue_tail] <= arriving;
        queue_tail <= queue_tail + 4'd1;
      end
      queue_head <= queue_head + {3'd0, start};
      queue_count <= queue_count + {4'd0, desc_valid} - {4'd0, start};
    end
  end

  // Ordered reader. It is loaded one cycle ahead, so core beat j is
  // requested in cycle t0 + READ_OFFSET + j.
  descriptor_t reader;
  logic [3:0]  reader_beat;
  logic        reader_done;
  logic [15:0] reader_mask;

  assign reader_slot = {reader.base, reader_beat};
  assign reader_done = reader_beat == reader.final_beat;
  assign reader_mask = reader.start_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_valid <= 1'b0;
    end else if (start) begin
      reader_valid <= 1'b1;
    end else if (reader_done) begin
      reader_valid <= 1'b0;
    end
    if (start) begin
      reader <= head;
      reader_beat <= '0;
    end else if (reader_valid) begin
      reader_beat <= reader_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(desc_valid && queue_count == 5'(QUEUE_DEPTH)))
        else $error("mlsd_decision_buffer: descriptor queue overflow");
      assert (!(start && reader_valid && !reader_done))
        else $error("mlsd_decision_buffer: sub-block due while the reader is busy");
    end
  end

  // Read pipeline
  logic       request_valid;
  logic [1:0] request_sample_bank;
  logic [1:0] request_lane;
  logic       request_start;
  logic       request_tag;
  logic       request_first;
  logic       request_last;
  logic       fetch_valid;
  logic [1:0] fetch_sample_bank;
  logic [1:0] fetch_lane;
  logic       fetch_start;
  logic       fetch_tag;
  logic       fetch_first;
  logic       fetch_last;
  logic [15:0] fetch_levels;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      request_valid <= reader_valid;
      fetch_valid <= request_valid;
      beat_valid <= fetch_valid;
    end
    request_sample_bank <= reader_slot[1:0];
    request_lane <= {reader_slot[1], reader_slot[3]};
    request_start <= reader_mask[reader_beat];
    request_tag <= reader.tag;
    request_first <= reader.first && reader_beat == 4'd0;
    request_last <= reader.last && reader_done;
    fetch_sample_bank <= request_sample_bank;
    fetch_lane <= request_lane;
    fetch_start <= request_start;
    fetch_tag <= request_tag;
    fetch_first <= request_first;
    fetch_last <= request_last;
    beat_start <= fetch_valid && fetch_start;
    beat_first <= fetch_valid && fetch_first;
    beat_last <= fetch_valid && fetch_last;
    if (fetch_valid) begin
      beat_tag <= fetch_tag;
      beat_samples <= sample_data[fetch_sample_bank];
      beat_levels <= fetch_levels;
    end
  end

  always_comb begin
    case (fetch_lane)
      2'b00: fetch_levels = decision_data[0][15:0];
      2'b01: fetch_levels = decision_data[0][31:16];
      2'b10: fetch_levels = decision_data[1][15:0];
      default: fetch_levels = decision_data[1][31:16];
    endcase
  end

  assign busy = queue_count != 5'd0 || reader_valid || request_valid || fetch_valid || beat_valid;

  // Written flags, read only by the assertions below, so synthesis without
  // assertions removes them. A slot's flags are cleared at its sub-block's
  // dispatch and set when its write is issued to the bank registers, which
  // puts the write at least one edge ahead of any read issued later.
  logic [255:0] decision_written;
  logic [255:0] sample_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_written <= '0;
      sample_written <= '0;
    end else begin
      if (desc_valid) begin
        decision_written[{desc_base, 4'd0} +: 16] <= '0;
        sample_written[{desc_base, 4'd0} +: 16] <= '0;
      end
      for (int d = 0; d < DECISION_BANKS; d++) begin
        if (written[d]) begin
          decision_written[written_slot[d]] <= 1'b1;
        end
      end
      if (rbus_valid[0] && rbus_copy[0]) begin
        sample_written[rbus_pos0[7:0]] <= 1'b1;
      end
      if (rbus_valid[1] && rbus_copy[1]) begin
        sample_written[rbus_pos1[7:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reader_valid) begin
      assert (decision_written[reader_slot])
        else $error("mlsd_decision_buffer: slot %0d read before its decisions were written", reader_slot);
      assert (sample_written[reader_slot])
        else $error("mlsd_decision_buffer: slot %0d read before its samples were written", reader_slot);
    end
  end

endmodule
