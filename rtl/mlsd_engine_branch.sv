// Branch metrics of one window symbol, two register stages ahead of the ACS
module mlsd_engine_branch (
  input  logic              clk,

  input  logic              start,
  input  logic [7:0]        sample,
  input  logic [5:0]        tap,

  output logic              metric_start,
  output logic [15:0][12:0] metric
);

  // Stage A: the one tap product of the symbol
  logic              start_a;
  logic signed [7:0] sample_a;
  logic [5:0]        tap_a;
  logic signed [13:0] product_a;
  logic signed [15:0] product3_a;
  logic [11:0]       square_a;

  logic signed [13:0] tap_product;
  logic signed [15:0] tap_product3;

  assign tap_product = $signed({1'b0, tap}) * $signed(sample);
  assign tap_product3 = 16'(tap_product) + (16'(tap_product) <<< 1);

  always_ff @(posedge clk) begin
    start_a <= start;
    sample_a <= sample;
    tap_a <= tap;
    product_a <= tap_product;
    product3_a <= tap_product3;
    square_a <= tap * tap;
  end

  // Shared terms
  logic signed [21:0] tap1;
  logic signed [21:0] tap3;
  logic signed [21:0] square1;
  logic signed [21:0] square9;
  logic signed [21:0] sample1;
  logic signed [21:0] product1;
  logic signed [21:0] product3;

  always_comb begin
    tap1 = $signed({16'd0, tap_a});
    tap3 = tap1 + (tap1 <<< 1);
    square1 = $signed({10'd0, square_a});
    square9 = square1 + (square1 <<< 3);
    sample1 = 22'(sample_a);
    product1 = 22'(product_a);
    product3 = 22'(product3_a);
  end

  // Stage B: the metrics into levels 1 and 2, in full
  // The branch p -> 2 and its mirror 3-p -> 1 share S^2 and differ in the sign of 8 y S.
  logic [15:0][12:0] metric_b;

  for (genvar p = 0; p < 4; p++) begin : gen_full
    localparam int XP = 2 * p - 3;
    localparam bit INNER = XP == -1 || XP == 1;

    logic signed [21:0] square_part;
    logic signed [21:0] cross_part;
    logic signed [21:0] product_part;
    logic signed [21:0] expected_square;
    logic signed [21:0] correlation;
    logic signed [21:0] direct;
    logic signed [21:0] mirror;

    // S^2 = 4096 + 128 x' k + x'^2 k^2 and 8 y S = 512 y + 8 x' k y for x = +1
    assign square_part = INNER ? square1 : square9;
    assign cross_part = INNER ? (tap1 <<< 7) : (tap3 <<< 7);
    assign product_part = INNER ? (product1 <<< 3) : (product3 <<< 3);

    if (XP > 0) begin : gen_positive
      assign expected_square = 22'sd4096 + square_part + cross_part;
      assign correlation = (sample1 <<< 9) + product_part;
    end else begin : gen_negative
      assign expected_square = 22'sd4096 + square_part - cross_part;
      assign correlation = (sample1 <<< 9) - product_part;
    end

    assign direct = expected_square - correlation;
    assign mirror = expected_square + correlation;
    assign metric_b[4 * p + 2] = direct[20:8];
    assign metric_b[4 * (3 - p) + 1] = mirror[20:8];
  end

  // Stage B: the outer levels by difference
  // Raising x by 2 adds 256 (S + 64 - 4 y) to S^2 - 8 y S, an exact multiple of 256, so
  // BM(p, 3) = BM(p, 2) + 128 + k x' - 4 y and BM(p, 0) = BM(p, 1) + 128 - k x' + 4 y.
  logic signed [12:0] sample4;

  assign sample4 = sample1[12:0] <<< 2;

  for (genvar p = 0; p < 4; p++) begin : gen_outer
    localparam int XP = 2 * p - 3;
    localparam bit INNER = XP == -1 || XP == 1;

    logic signed [12:0] tap_part;
    logic signed [12:0] step_up;
    logic signed [12:0] step_down;

    assign tap_part = INNER ? tap1[12:0] : tap3[12:0];

    if (XP > 0) begin : gen_positive
      assign step_up = 13'sd128 + tap_part - sample4;
      assign step_down = 13'sd128 - tap_part + sample4;
    end else begin : gen_negative
      assign step_up = 13'sd128 - tap_part - sample4;
      assign step_down = 13'sd128 + tap_part + sample4;
    end

    assign metric_b[4 * p + 3] = metric_b[4 * p + 2] + step_up;
    assign metric_b[4 * p + 0] = metric_b[4 * p + 1] + step_down;
  end

  always_ff @(posedge clk) begin
    metric_start <= start_a;
    metric <= metric_b;
  end

endmodule
