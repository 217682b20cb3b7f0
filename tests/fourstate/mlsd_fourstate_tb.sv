// Four-state check of the MLSD ports: nothing unknown after reset, nor in a little traffic
`timescale 1ns/1ps
module mlsd_fourstate_tb;

  localparam real CLK_HALF_NS = 0.49;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int TRAFFIC_BEATS = 40;
  localparam int WATCH_CYCLES = 500;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic [63:0] in_data = '0;
  wire         out_valid;
  wire         out_start;
  wire  [15:0] out_hard;
  wire  [63:0] out_rel;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  mlsd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_hard    (out_hard),
    .out_rel     (out_rel),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #1.37;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  int failures = 0;
  int beats_out = 0;
  bit watching = 1'b0;

  // Every output port, in port order
  task automatic check_ports(input string when);
    // Icarus gives $isunknown of a concatenation as 1, so the reduction is used instead.
    if ((^{out_valid, out_start, out_hard, out_rel, apb_prdata, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("FOURSTATE FAIL %s at %0.3f ns: out_valid %b out_start %b out_hard %h out_rel %h apb_prdata %h apb_pready %b apb_pslverr %b scan_out %h",
                 when, $realtime, out_valid, out_start, out_hard, out_rel, apb_prdata, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) check_ports("in traffic");
    if (watching && out_valid === 1'b1) beats_out = beats_out + 1;
  end

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Both resets from an unknown start, longer than their minimum
    #40.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    @(negedge clk);
    check_ports("after reset");
    watching = 1'b1;

    fork
      begin
        for (int beat = 0; beat < TRAFFIC_BEATS; beat++) begin
          @(negedge clk);
          in_valid = 1'b1;
          in_start = (beat % 16) == 0;
          in_data = {8{8'(beat * 37 + 11)}} ^ 64'h0F1E_2D3C_4B5A_6978;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_start = 1'b0;
      end
      begin
        apb_read(12'h000);
        apb_read(12'h004);
        apb_read(12'h040);
        apb_read(12'h044);
        apb_read(12'h00C);
      end
    join
    repeat (WATCH_CYCLES) @(negedge clk);
    if (beats_out != TRAFFIC_BEATS) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL %0d of %0d beats came out", beats_out, TRAFFIC_BEATS);
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d samples with an unknown output", failures);
    end
    $finish;
  end

endmodule
