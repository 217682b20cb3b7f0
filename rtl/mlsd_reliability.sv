// The reliability unit turns the candidate ratings of one step into the output
// beat. Each rating is routed to the symbol and direction (one level up or down)
// that its step changes, and a minimum tree per symbol and direction, cut into
// two pipeline stages, takes the best one. The three symbols past the beat
// belong to the next beat and wait in the carry register for its step. The
// level of each symbol then picks which direction rates its MSB and which its
// LSB.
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

  // Minimum per symbol and direction, in two stages. Symbol w of the step
  // window gets the candidate (e, n) through step j = w - n, for every start n
  // in the beat. The first stage reduces each group of GROUP leaves.
  localparam int GROUP = 8;
  localparam int PARTS = (4 * NUM_EVENTS + GROUP - 1) / GROUP;

  logic [4*PARTS-1:0] part_up [11];
  logic [4*PARTS-1:0] part_down [11];

  for (genvar w = 0; w < 11; w++) begin : symbol
    localparam int FIRST = (w > 7) ? w - 7 : 0;
    localparam int LAST = (w < 3) ? w : 3;
    localparam int COUNT = NUM_EVENTS * (LAST - FIRST + 1);
    localparam int USED = (COUNT + GROUP - 1) / GROUP;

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

    for (genvar part = 0; part < PARTS; part++) begin : group
      localparam int SIZE = (part < USED) ? ((COUNT - GROUP * part < GROUP) ? COUNT - GROUP * part : GROUP) : 0;

      if (SIZE > 0) begin : tree
        mlsd_event_min #(.COUNT(SIZE)) up_tree (
          .ratings (up_ratings[4*GROUP*part +: 4*SIZE]),
          .minimum (part_up[w][4*part +: 4])
        );

        mlsd_event_min #(.COUNT(SIZE)) down_tree (
          .ratings (down_ratings[4*GROUP*part +: 4*SIZE]),
          .minimum (part_down[w][4*part +: 4])
        );
      end else begin : empty
        assign part_up[w][4*part +: 4] = 4'd15;
        assign part_down[w][4*part +: 4] = 4'd15;
      end
    end
  end

  // Partial minimum registers
  logic               part_valid;
  logic [4*PARTS-1:0] part_up_q [11];
  logic [4*PARTS-1:0] part_down_q [11];
  logic [15:0]        part_levels;
  logic               part_start;
  logic               part_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 11; w++) begin
      part_up_q[w] <= part_up[w];
      part_down_q[w] <= part_down[w];
    end
    part_levels <= rate_levels;
    part_start <= rate_start;
    part_tag <= rate_tag;
  end

  // Final minimum per symbol and direction
  logic [3:0] up [11];
  logic [3:0] down [11];

  for (genvar w = 0; w < 11; w++) begin : final_symbol
    mlsd_event_min #(.COUNT(PARTS)) up_tree (
      .ratings (part_up_q[w]),
      .minimum (up[w])
    );

    mlsd_event_min #(.COUNT(PARTS)) down_tree (
      .ratings (part_down_q[w]),
      .minimum (down[w])
    );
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
    end else if (part_valid) begin
      for (int i = 0; i < 3; i++) begin
        carry_up[i] <= up[8+i];
        carry_down[i] <= down[8+i];
      end
    end
  end

  // Bit routing and Gray code
  logic [15:0] hard;
  logic [63:0] reliability;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [1:0] level;
      logic [3:0] best_up;
      logic [3:0] best_down;
      logic [3:0] msb;
      logic [3:0] lsb;

      level = part_levels[2*i +: 2];
      best_up = up[i];
      best_down = down[i];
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
    end
  end

  // Routed beat registers
  logic        route_valid;
  logic [15:0] route_hard;
  logic [63:0] route_rel;
  logic        route_start;
  logic        route_tag;
  logic [4:0]  zeros;

  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    route_hard <= hard;
    route_rel <= reliability;
    route_start <= part_start;
    route_tag <= part_tag;
  end

  always_comb begin
    zeros = '0;
    for (int j = 0; j < 16; j++) begin
      zeros = zeros + 5'(route_rel[4*j +: 4] == 4'd0);
    end
  end

  // Output flops, low between beats
  always_ff @(posedge clk) begin
    if (rst || !route_valid) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_hard <= '0;
      out_rel <= '0;
      out_tag <= 1'b0;
      zero_count <= '0;
    end else begin
      out_valid <= 1'b1;
      out_start <= route_start;
      out_hard <= route_hard;
      out_rel <= route_rel;
      out_tag <= route_tag;
      zero_count <= zeros;
    end
  end

  assign busy = part_valid || route_valid || out_valid;

endmodule
