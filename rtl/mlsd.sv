// MLSD top: reset synchronizers, root clock gates and the units
module mlsd
  import mlsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [15:0] out_hard,
  output logic [63:0] out_rel,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // The chains are stitched by the flow after placement
  assign scan_out = '0;

  // Resets
  logic rst;
  logic prst;

  mlsd_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  mlsd_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // Configuration, clk side
  logic                  cfg_tag;
  logic                  cfg_pending;
  logic                  cfg_apply;
  logic [5:0]            tap0;
  logic [5:0]            tap1;
  logic [1:0]            clip0;
  logic [1:0]            clip1;
  logic [8*NUM_EVENTS-1:0] events0;
  logic [8*NUM_EVENTS-1:0] events1;
  logic                  idle_en;
  logic [7:0]            timeout;
  logic                  counter_clear;
  logic                  drained;

  // Input stage
  logic                   wr_valid;
  logic [8:0]             wr_pos;
  logic [63:0]            wr_data;
  logic [NUM_ENGINES-1:0] engine_schedule;
  logic [NUM_ENGINES-1:0] cmd_valid;
  logic [4:0]             cmd_base;
  logic                   cmd_first;
  logic [4:0]             cmd_nvalid;
  logic [4:0]             cmd_ncore;
  logic                   cmd_last;
  logic [15:0]            cmd_start_mask;
  logic                   cmd_tag;
  logic [5:0]             cmd_tap;
  logic                   framing_error;
  logic                   stream_active;
  logic                   queue_empty;

  mlsd_input u_input (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_start        (in_start),
    .in_data         (in_data),
    .timeout         (timeout),
    .cfg_tag         (cfg_tag),
    .cfg_pending     (cfg_pending),
    .cfg_apply       (cfg_apply),
    .tap0            (tap0),
    .tap1            (tap1),
    .wr_valid        (wr_valid),
    .wr_pos          (wr_pos),
    .wr_data         (wr_data),
    .engine_schedule (engine_schedule),
    .cmd_valid       (cmd_valid),
    .cmd_base        (cmd_base),
    .cmd_first       (cmd_first),
    .cmd_nvalid      (cmd_nvalid),
    .cmd_ncore       (cmd_ncore),
    .cmd_last        (cmd_last),
    .cmd_start_mask  (cmd_start_mask),
    .cmd_tag         (cmd_tag),
    .cmd_tap         (cmd_tap),
    .framing_error   (framing_error),
    .stream_active   (stream_active),
    .queue_empty     (queue_empty)
  );

  // Sample buffer
  logic [NUM_ENGINES-1:0]   rd_req;
  logic [NUM_ENGINES*9-1:0] rd_pos;
  logic [NUM_ENGINES*2-1:0] rd_beat_en;
  logic [NUM_ENGINES*2-1:0] rd_copy;
  logic [1:0]               rbus_valid;
  logic [1:0]               rbus_copy;
  logic [8:0]               rbus_pos0;
  logic [8:0]               rbus_pos1;
  logic [63:0]              rbus_data0;
  logic [63:0]              rbus_data1;

  mlsd_sample_buffer u_sample_buffer (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (wr_valid),
    .wr_pos     (wr_pos),
    .wr_data    (wr_data),
    .rd_req     (rd_req),
    .rd_pos     (rd_pos),
    .rd_beat_en (rd_beat_en),
    .rd_copy    (rd_copy),
    .rbus_valid (rbus_valid),
    .rbus_copy  (rbus_copy),
    .rbus_pos0  (rbus_pos0),
    .rbus_pos1  (rbus_pos1),
    .rbus_data0 (rbus_data0),
    .rbus_data1 (rbus_data1)
  );

  // Engines, each behind its own root clock gate
  logic [NUM_ENGINES-1:0]    engine_gate_en;
  logic [NUM_ENGINES-1:0]    engine_busy;
  logic [NUM_ENGINES-1:0]    rec_valid;
  logic [NUM_ENGINES*8-1:0]  rec_slot;
  logic [NUM_ENGINES*16-1:0] rec_levels;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    logic engine_clk;

    mlsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (engine_gate_en[e]),
      .test_enable (scan_en),
      .gclk        (engine_clk)
    );

    mlsd_engine #(
      .INDEX (e)
    ) u_engine (
      .clk        (engine_clk),
      .rst        (rst),
      .cmd_valid  (cmd_valid[e]),
      .cmd_base   (cmd_base),
      .cmd_first  (cmd_first),
      .cmd_nvalid (cmd_nvalid),
      .cmd_tap    (cmd_tap),
      .rd_req     (rd_req[e]),
      .rd_pos     (rd_pos[9*e +: 9]),
      .rd_beat_en (rd_beat_en[2*e +: 2]),
      .rd_copy    (rd_copy[2*e +: 2]),
      .rbus_data0 (rbus_data0),
      .rbus_data1 (rbus_data1),
      .rec_valid  (rec_valid[e]),
      .rec_slot   (rec_slot[8*e +: 8]),
      .rec_levels (rec_levels[16*e +: 16]),
      .busy       (engine_busy[e])
    );
  end

  // Decision buffer
  logic        beat_valid;
  logic [63:0] beat_samples;
  logic [15:0] beat_levels;
  logic        beat_start;
  logic        beat_tag;
  logic        beat_first;
  logic        beat_last;
  logic        dbuf_busy;

  mlsd_decision_buffer u_decision_buffer (
    .clk             (clk),
    .rst             (rst),
    .rbus_valid      (rbus_valid),
    .rbus_copy       (rbus_copy),
    .rbus_pos0       (rbus_pos0),
    .rbus_pos1       (rbus_pos1),
    .rbus_data0      (rbus_data0),
    .rbus_data1      (rbus_data1),
    .rec_valid       (rec_valid),
    .rec_slot        (rec_slot),
    .rec_levels      (rec_levels),
    .desc_valid      (|cmd_valid),
    .desc_base       (cmd_base[3:0]),
    .desc_ncore      (cmd_ncore),
    .desc_first      (cmd_first),
    .desc_last       (cmd_last),
    .desc_start_mask (cmd_start_mask),
    .desc_tag        (cmd_tag),
    .beat_valid      (beat_valid),
    .beat_samples    (beat_samples),
    .beat_levels     (beat_levels),
    .beat_start      (beat_start),
    .beat_tag        (beat_tag),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .busy            (dbuf_busy)
  );

  // Event stage and reliability, behind one root clock gate
  logic                     event_gate_en;
  logic                     event_clk;
  logic                     rate_valid;
  logic                     rate_start;
  logic                     rate_tag;
  logic [15:0]              rate_levels;
  logic [8*NUM_EVENTS-1:0]  rate_steps;
  logic [32*NUM_EVENTS-1:0] rate_plus;
  logic [32*NUM_EVENTS-1:0] rate_minus;
  logic                     event_busy;
  logic                     reliability_busy;
  logic                     out_tag;
  logic [4:0]               zero_count;

  mlsd_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_gate_en),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  mlsd_event u_event (
    .clk          (event_clk),
    .rst          (rst),
    .beat_valid   (beat_valid),
    .beat_samples (beat_samples),
    .beat_levels  (beat_levels),
    .beat_start   (beat_start),
    .beat_tag     (beat_tag),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .tap0         (tap0),
    .tap1         (tap1),
    .clip0        (clip0),
    .clip1        (clip1),
    .events0      (events0),
    .events1      (events1),
    .rate_valid   (rate_valid),
    .rate_start   (rate_start),
    .rate_tag     (rate_tag),
    .rate_levels  (rate_levels),
    .rate_steps   (rate_steps),
    .rate_plus    (rate_plus),
    .rate_minus   (rate_minus),
    .busy         (event_busy)
  );

  mlsd_reliability u_reliability (
    .clk         (event_clk),
    .rst         (rst),
    .rate_valid  (rate_valid),
    .rate_start  (rate_start),
    .rate_tag    (rate_tag),
    .rate_levels (rate_levels),
    .rate_steps  (rate_steps),
    .rate_plus   (rate_plus),
    .rate_minus  (rate_minus),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_hard    (out_hard),
    .out_rel     (out_rel),
    .out_tag     (out_tag),
    .zero_count  (zero_count),
    .busy        (reliability_busy)
  );

  // APB registers
  logic                    commit;
  logic [5:0]              tap_shadow;
  logic [1:0]              clip_shadow;
  logic [8*NUM_EVENTS-1:0] events_shadow;
  logic                    idle_write;
  logic                    clear;
  logic                    idle_en_reg;
  logic [7:0]              timeout_reg;
  logic                    commit_pending;
  logic                    control_pending;
  logic                    clk_alive;
  logic [15:0]             framing_p;
  logic [31:0]             zero_rel_p;

  mlsd_apb u_apb (
    .pclk            (pclk),
    .prst            (prst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .commit          (commit),
    .tap             (tap_shadow),
    .clip            (clip_shadow),
    .events          (events_shadow),
    .idle_write      (idle_write),
    .clear           (clear),
    .idle_en         (idle_en_reg),
    .timeout         (timeout_reg),
    .commit_pending  (commit_pending),
    .control_pending (control_pending),
    .clk_alive       (clk_alive),
    .framing         (framing_p),
    .zero_rel        (zero_rel_p)
  );

  mlsd_config_sync u_config_sync (
    .pclk            (pclk),
    .prst            (prst),
    .clk             (clk),
    .rst             (rst),
    .commit          (commit),
    .tap_shadow      (tap_shadow),
    .clip_shadow     (clip_shadow),
    .events_shadow   (events_shadow),
    .idle_write      (idle_write),
    .clear           (clear),
    .idle_en_reg     (idle_en_reg),
    .timeout_reg     (timeout_reg),
    .commit_pending  (commit_pending),
    .control_pending (control_pending),
    .clk_alive       (clk_alive),
    .cfg_tag         (cfg_tag),
    .cfg_pending     (cfg_pending),
    .cfg_apply       (cfg_apply),
    .tap0            (tap0),
    .tap1            (tap1),
    .clip0           (clip0),
    .clip1           (clip1),
    .events0         (events0),
    .events1         (events1),
    .idle_en         (idle_en),
    .timeout         (timeout),
    .counter_clear   (counter_clear),
    .drained         (drained),
    .out_valid       (out_valid),
    .out_tag         (out_tag)
  );

  // Error counters
  mlsd_counters u_counters (
    .clk           (clk),
    .rst           (rst),
    .pclk          (pclk),
    .prst          (prst),
    .framing_error (framing_error),
    .zero_valid    (out_valid),
    .zero_count    (zero_count),
    .clear         (counter_clear),
    .framing_p     (framing_p),
    .zero_rel_p    (zero_rel_p)
  );

  // Idle detection and gate enables
  mlsd_idle u_idle (
    .clk             (clk),
    .rst             (rst),
    .idle_en         (idle_en),
    .engine_schedule (engine_schedule),
    .engine_busy     (engine_busy),
    .stream_active   (stream_active),
    .queue_empty     (queue_empty),
    .dbuf_busy       (dbuf_busy),
    .event_busy      (event_busy || reliability_busy),
    .engine_gate_en  (engine_gate_en),
    .event_gate_en   (event_gate_en),
    .drained         (drained)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((cmd_valid & ~engine_gate_en) == '0)
        else $error("mlsd: dispatch command to an engine behind a closed clock gate (%b)", cmd_valid);
      assert ((rd_req & (rd_req - 1'b1)) == '0)
        else $error("mlsd: more than one engine requests a read (%b)", rd_req);
    end
  end

endmodule
