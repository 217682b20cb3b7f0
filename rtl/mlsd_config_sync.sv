// Configuration transfer from the pclk registers to the clk domain.
// Two four-phase handshakes carry the detection set (tap, clip scale,
// events) and the control set (idle enable, timeout, counter clear). Each
// request launches data that stays still until its acknowledge, and the clk
// side copies it on the synchronized request. The detection set goes into
// the free half of a two-set store and becomes current when the next
// sub-block is dispatched, or at once when the block is drained. Its
// acknowledge waits until the first output beat of the new set has left.
module mlsd_config_sync
  import mlsd_pkg::*;
(
  input  logic                    pclk,
  input  logic                    prst,
  input  logic                    clk,
  input  logic                    rst,

  // pclk side
  input  logic                    commit,
  input  logic [5:0]              tap_shadow,
  input  logic [1:0]              clip_shadow,
  input  logic [8*NUM_EVENTS-1:0] events_shadow,
  input  logic                    idle_write,
  input  logic                    clear,
  input  logic                    idle_en_reg,
  input  logic [7:0]              timeout_reg,
  output logic                    commit_pending,
  output logic                    control_pending,
  output logic                    clk_alive,

  // clk side
  output logic                    cfg_tag,
  output logic                    cfg_pending,
  input  logic                    cfg_apply,
  output logic [5:0]              tap0,
  output logic [5:0]              tap1,
  output logic [1:0]              clip0,
  output logic [1:0]              clip1,
  output logic [8*NUM_EVENTS-1:0] events0,
  output logic [8*NUM_EVENTS-1:0] events1,
  output logic                    idle_en,
  output logic [7:0]              timeout,
  output logic                    counter_clear,
  input  logic                    drained,
  input  logic                    out_valid,
  input  logic                    out_tag
);

  localparam int EVENT_BITS = 8 * NUM_EVENTS;

  logic                  clk_running;
  logic                  alive_last;
  logic                  alive_rise;
  logic                  fresh;

  logic                  detect_want;
  logic                  detect_start;
  logic                  detect_req;
  logic                  detect_req_sync;
  logic                  detect_ack;
  logic                  detect_ack_sync;
  logic [5:0]            tap_committed;
  logic [1:0]            clip_committed;
  logic [EVENT_BITS-1:0] events_committed;

  logic                  control_want;
  logic                  control_start;
  logic                  control_req;
  logic                  control_req_sync;
  logic                  control_ack;
  logic                  control_ack_sync;
  logic                  clear_want;
  logic                  idle_en_held;
  logic [7:0]            timeout_held;
  logic                  clear_held;

  //--------------------------------------------------------------------
  // pclk domain
  //--------------------------------------------------------------------

  // clk domain status
  // These flops have no reset, so that STATUS shows the clk domain
  // correctly through a pclk reset. The defaults are sent after a pclk
  // reset anyway, so a rise that the reset hides loses nothing.
  logic alive_sync;

  mlsd_sync u_alive_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (clk_running),
    .q   (alive_sync)
  );

  always_ff @(posedge pclk) begin
    alive_last <= alive_sync;
  end

  assign alive_rise = alive_sync && !alive_last;

  // STATUS shows the later copy, so that the re-send is already pending
  // in the first cycle that shows the clk domain alive.
  assign clk_alive = alive_last;

  // fresh marks the first cycle after a pclk reset
  always_ff @(posedge pclk) begin
    fresh <= prst;
  end

  // Committed detection set
  // It has no reset and takes the defaults in the first cycle after the
  // reset instead, so that it never moves while the clk side may still be
  // copying it for a request that the reset abandoned.
  always_ff @(posedge pclk) begin
    if (!prst) begin
      if (fresh) begin
        tap_committed <= TAP_DEFAULT;
        clip_committed <= CLIP_DEFAULT;
        events_committed <= EVENT_DEFAULTS[EVENT_BITS-1:0];
      end else if (commit) begin
        tap_committed <= tap_shadow;
        clip_committed <= clip_shadow;
        events_committed <= events_shadow;
      end
    end
  end

  // Detection request
  // A request waits for the clk domain to be alive and never starts in the
  // first cycle after a pclk reset, when the acknowledge synchronizer still
  // shows its reset value. It also skips a cycle that loads new data, so the
  // data has settled when the request rises.
  assign detect_start = detect_want && !detect_req && !detect_ack_sync && alive_last && !fresh
                        && !commit;

  always_ff @(posedge pclk) begin
    if (prst) begin
      detect_want <= 1'b1;
    end else if (commit || alive_rise) begin
      detect_want <= 1'b1;
    end else if (detect_start) begin
      detect_want <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      detect_req <= 1'b0;
    end else if (detect_start) begin
      detect_req <= 1'b1;
    end else if (detect_ack_sync) begin
      detect_req <= 1'b0;
    end
  end

  mlsd_sync u_detect_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (detect_ack),
    .q   (detect_ack_sync)
  );

  assign commit_pending = detect_want || detect_req || detect_ack_sync;

  // Control request
  assign control_start = control_want && !control_req && !control_ack_sync && alive_last && !fresh
                         && !idle_write && !clear;

  always_ff @(posedge pclk) begin
    if (prst) begin
      control_want <= 1'b1;
    end else if (idle_write || clear || alive_rise) begin
      control_want <= 1'b1;
    end else if (control_start) begin
      control_want <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      clear_want <= 1'b0;
    end else if (clear) begin
      clear_want <= 1'b1;
    end else if (control_start) begin
      clear_want <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst && control_start) begin
      idle_en_held <= idle_en_reg;
      timeout_held <= timeout_reg;
      clear_held <= clear_want;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      control_req <= 1'b0;
    end else if (control_start) begin
      control_req <= 1'b1;
    end else if (control_ack_sync) begin
      control_req <= 1'b0;
    end
  end

  mlsd_sync u_control_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (control_ack),
    .q   (control_ack_sync)
  );

  assign control_pending = control_want || control_req || control_ack_sync;

  //--------------------------------------------------------------------
  // clk domain
  //--------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_running <= 1'b0;
    end else begin
      clk_running <= 1'b1;
    end
  end

  // Detection set
  logic detect_busy;
  logic detect_take;
  logic apply;
  logic finish;
  logic waiting;
  logic abandoned;

  mlsd_sync u_detect_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (detect_req),
    .q   (detect_req_sync)
  );

  assign detect_busy = cfg_pending || waiting;
  assign detect_take = detect_req_sync && !detect_ack && !detect_busy;
  assign apply = cfg_pending && (cfg_apply || drained);
  assign finish = (apply && drained) || (waiting && ((out_valid && out_tag == cfg_tag) || drained));

  // Only the free set, the one that no beat in flight uses, is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      tap0 <= TAP_DEFAULT;
      clip0 <= CLIP_DEFAULT;
      events0 <= EVENT_DEFAULTS[EVENT_BITS-1:0];
    end else if (detect_take && cfg_tag) begin
      tap0 <= tap_committed;
      clip0 <= clip_committed;
      events0 <= events_committed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap1 <= TAP_DEFAULT;
      clip1 <= CLIP_DEFAULT;
      events1 <= EVENT_DEFAULTS[EVENT_BITS-1:0];
    end else if (detect_take && !cfg_tag) begin
      tap1 <= tap_committed;
      clip1 <= clip_committed;
      events1 <= events_committed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
    end else if (detect_take) begin
      cfg_pending <= 1'b1;
    end else if (apply) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_tag <= 1'b0;
    end else if (apply) begin
      cfg_tag <= !cfg_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (apply && !drained) begin
      waiting <= 1'b1;
    end else if (finish) begin
      waiting <= 1'b0;
    end
  end

  // A request that falls before its acknowledge was abandoned by a pclk
  // reset. The set is still applied, because the dispatcher may already
  // have acted on cfg_pending, but it gets no acknowledge, so that the
  // next request is never answered by an old one.
  always_ff @(posedge clk) begin
    if (rst) begin
      abandoned <= 1'b0;
    end else if (detect_take) begin
      abandoned <= 1'b0;
    end else if (detect_busy && !detect_req_sync) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      detect_ack <= 1'b0;
    end else if (finish && detect_req_sync && !abandoned) begin
      detect_ack <= 1'b1;
    end else if (!detect_req_sync) begin
      detect_ack <= 1'b0;
    end
  end

  // Control set
  logic control_take;

  mlsd_sync u_control_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (control_req),
    .q   (control_req_sync)
  );

  assign control_take = control_req_sync && !control_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_ack <= 1'b0;
    end else begin
      control_ack <= control_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_en <= 1'b0;
      timeout <= TIMEOUT_DEFAULT;
    end else if (control_take) begin
      idle_en <= idle_en_held;
      timeout <= timeout_held;
    end
  end

  // The clear flag is copied like the other held data, and the pulse is
  // formed after the copy.
  logic clear_taken;
  logic control_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_taken <= 1'b0;
    end else if (control_take) begin
      clear_taken <= clear_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_taken <= 1'b0;
    end else begin
      control_taken <= control_take;
    end
  end

  assign counter_clear = clear_taken && control_taken;

endmodule
