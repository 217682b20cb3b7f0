// Scan shift testbench: one stimulus line a shift cycle in, one scan_out line a cycle out
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         out_valid;
  wire         out_start;
  wire  [15:0] out_hard;
  wire  [63:0] out_rel;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Shift mode with both resets released and the functional inputs at rest
  mlsd dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'b0),
    .in_start    (1'b0),
    .in_data     (64'd0),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_hard    (out_hard),
    .out_rel     (out_rel),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string       stimulus_path;
  string       response_path;
  int          stimulus;
  int          response;
  logic [15:0] pattern;

  // Shift cycles
  // scan_in changes while both clocks are low, and scan_out is recorded
  // after the falling edge, so it shows the chains after this cycle's shift.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", stimulus_path);
    end
    response = $fopen(response_path, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_path);
    end

    while ($fscanf(stimulus, "%h\n", pattern) == 1) begin
      scan_in = pattern;
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      pclk = 1'b0;
      #(0.1);
      $fdisplay(response, "%b", scan_out);
    end

    $fdisplay(response, "end");
    $fclose(response);
    $finish;
  end

endmodule
