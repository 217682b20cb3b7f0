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
endmodule
