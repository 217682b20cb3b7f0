// The reliability unit turns the candidate ratings of one step into the output
// beat. Each rating is routed to the symbol and direction (one level up or down)
// that its step changes, and a minimum tree per symbol and direction takes the
// best one. The three symbols past the beat belong to the next beat and wait in
// the carry register for its step. The level of each symbol then picks which
// direction rates its MSB and which its LSB.
module mlsd_reliability
  import mlsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // ratings from mlsd_event
  input  logic                     rate_valid,
  input  logic                     rate_start,
  input  logic                     rate_tag,
  input  logic [15:0]              rate_levels,
  input  logic [8*NUM_EVENTS-1:0]  rate_steps,
  input  logic [32*NUM_EVENTS-1:0] rate_plus,
  input  logic [32*NUM_EVENTS-1:0] rate_minus,

  output logic                     out_valid,
  output logic                     out_start,
  output logic [15:0]              out_hard,
  output logic [63:0]              out_rel,
  output logic                     out_tag,
  output logic [4:0]               zero_count,

  output logic                     busy
);

  // Minimum per symbol and direction. Symbol w of the step window gets the
  // candidate (e, n) through step j = w - n, for every start n in the beat.
  logic [3:0] up [11];
  logic [3:0] down [11];

  for (genvar w = 0; w < 11; w++) begin : symbol
    localparam int FIRST = (w > 7) ? w - 7 : 0;
    localparam int LAST = (w < 3) ? w : 3;
    localparam int COUNT = NUM_EVENTS * (LAST - FIRST + 1);

    logic [4*COUNT-1:0] up_ratings;
    logic [4*COUNT-1:0] down_ratings;

    for (genvar e = 0; e < NUM_EVENTS; e++) begin : event_route
      for (genvar j = FIRST; j <= LAST; j++) begin : step_route
        localparam int LEAF = e * (LAST - FIRST + 1) + j - FIRST;
        localparam int CANDIDATE = 8 * e + w - j;

        logic [1:0] step;

        assign step = rate_steps[8*e + 2*j +: 2];

        always_comb begin
          if (!step[0]) begin
            up_ratings[4*LEAF +: 4] = 4'd15;
            down_ratings[4*LEAF +: 4] = 4'd15;
          end else if (step[1]) begin
            up_ratings[4*LEAF +: 4] = rate_minus[4*CANDIDATE +: 4];
            down_ratings[4*LEAF +: 4] = rate_plus[4*CANDIDATE +: 4];
          end else begin
            up_ratings[4*LEAF +: 4] = rate_plus[4*CANDIDATE +: 4];
            down_ratings[4*LEAF +: 4] = rate_minus[4*CANDIDATE +: 4];
          end
        end
      end
    end

    mlsd_event_min #(.COUNT(COUNT)) up_tree (
      .ratings (up_ratings),
      .minimum (up[w])
    );

    mlsd_event_min #(.COUNT(COUNT)) down_tree (
      .ratings (down_ratings),
      .minimum (down[w])
    );
  end

  // Minimum registers
  logic       min_valid;
  logic [3:0] min_up [11];
  logic [3:0] min_down [11];
  logic [15:0] min_levels;
  logic       min_start;
  logic       min_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      min_valid <= 1'b0;
    end else begin
      min_valid <= rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    min_up <= up;
    min_down <= down;
    min_levels <= rate_levels;
    min_start <= rate_start;
    min_tag <= rate_tag;
  end

  // Carry of the symbols past the beat into the next step. A last beat has no
  // candidates past its end, so the carry it leaves is all 15.
  logic [3:0] carry_up [3];
  logic [3:0] carry_down [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        carry_up[i] <= 4'd15;
        carry_down[i] <= 4'd15;
      end
    end else if (min_valid) begin
      for (int i = 0; i < 3; i++) begin
        carry_up[i] <= min_up[8+i];
        carry_down[i] <= min_down[8+i];
      end
    end
  end

  // Bit routing, Gray code and zero count
  logic [15:0] hard;
  logic [63:0] reliability;
  logic [4:0]  zeros;

  always_comb begin
    zeros = '0;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] level;
      logic [3:0] best_up;
      logic [3:0] best_down;
      logic [3:0] msb;
      logic [3:0] lsb;

      level = min_levels[2*i +: 2];
      best_up = min_up[i];
      best_down = min_down[i];
      if (i < 3) begin
        if (carry_up[i] < best_up) begin
          best_up = carry_up[i];
        end
        if (carry_down[i] < best_down) begin
          best_down = carry_down[i];
        end
      end

      // One step flips the MSB only between indices 1 and 2
      case (level)
        2'd1: msb = best_up;
        2'd2: msb = best_down;
        default: msb = 4'd15;
      endcase
      lsb = level[0] ? best_down : best_up;

      hard[2*i +: 2] = {level[1], level[1] ^ level[0]};
      reliability[8*i +: 4] = lsb;
      reliability[8*i+4 +: 4] = msb;
      zeros = zeros + 5'(lsb == 4'd0) + 5'(msb == 4'd0);
    end
  end

  // Output flops, low between beats
  always_ff @(posedge clk) begin
    if (rst || !min_valid) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_hard <= '0;
      out_rel <= '0;
      out_tag <= 1'b0;
      zero_count <= '0;
    end else begin
      out_valid <= 1'b1;
      out_start <= min_start;
      out_hard <= hard;
      out_rel <= reliability;
      out_tag <= min_tag;
      zero_count <= zeros;
    end
  end

  assign busy = min_valid || out_valid;

endmodule
