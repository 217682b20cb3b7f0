module mlsd_apb
  import mlsd_pkg::*;
(
  input  logic                    pclk,
  input  logic                    prst,

  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  output logic                    commit,
  output logic [5:0]              tap,
  output logic [1:0]              clip,
  output logic [8*NUM_EVENTS-1:0] events,
  output logic                    idle_write,
  output logic                    clear,
  output logic                    idle_en,
  output logic [7:0]              timeout,
  input  logic                    commit_pending,
  input  logic                    control_pending,
  input  logic                    clk_alive,

  input  logic [15:0]             framing,
  input  logic [31:0]             zero_rel
);
endmodule
