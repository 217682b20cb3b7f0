// The event stage rates every candidate error event that starts in a beat. A beat
// waits in the hold register until its successor arrives, or goes at once when it
// ends its stream. A step then runs down a five-stage pipeline that computes the
// residuals of the beat and of the first four symbols of the next one, the
// correlation of every event at every start position, and the rating of both
// signs, all with the configuration set of the beat's tag. Candidates that leave
// the PAM4 levels or the stream are rated 15, so mlsd_reliability only routes the
// ratings to bits and takes the minimum.
module mlsd_event
  import mlsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     beat_valid,
  input  logic [63:0]              beat_samples,
  input  logic [15:0]              beat_levels,
  input  logic                     beat_start,
  input  logic                     beat_tag,
  input  logic                     beat_first,
  input  logic                     beat_last,

  input  logic [5:0]               tap0,
  input  logic [5:0]               tap1,
  input  logic [1:0]               clip0,
  input  logic [1:0]               clip1,
  input  logic [8*NUM_EVENTS-1:0]  events0,
  input  logic [8*NUM_EVENTS-1:0]  events1,

  // ratings towards mlsd_reliability
  output logic                     rate_valid,
  output logic                     rate_start,
  output logic                     rate_tag,
  output logic [15:0]              rate_levels,
  output logic [8*NUM_EVENTS-1:0]  rate_steps,
  output logic [32*NUM_EVENTS-1:0] rate_plus,
  output logic [32*NUM_EVENTS-1:0] rate_minus,

  output logic                     busy
);

  // Signed value 2v - 3 of a level index
  function automatic logic signed [2:0] level_value(input logic [1:0] level);
    return {~level[1], level[0], 1'b1};
  endfunction

  // Hold register
  logic        hold_valid;
  logic [63:0] hold_samples;
  logic [15:0] hold_levels;
  logic [1:0]  hold_previous;
  logic        hold_start;
  logic        hold_tag;
  logic        hold_first;
  logic        hold_last;
  logic        issue;

  assign issue = hold_valid && (hold_last || beat_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (beat_valid) begin
      hold_valid <= 1'b1;
    end else if (issue) begin
      hold_valid <= 1'b0;
    end
  end

  // The level of the symbol before the new beat is taken from the beat it
  // replaces. After a last beat it is stale, but then the new beat starts a
  // stream and ignores it.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      hold_samples <= beat_samples;
      hold_levels <= beat_levels;
      hold_previous <= hold_levels[15:14];
      hold_start <= beat_start;
      hold_tag <= beat_tag;
      hold_first <= beat_first;
      hold_last <= beat_last;
    end
  end

  // A beat that does not follow a held beat of its own stream must start one
  always_ff @(posedge clk) begin
    if (!rst && beat_valid) begin
      beat_order: assert (beat_first == !(hold_valid && !hold_last));
    end
  end

  // Step registers: the beat and the first four symbols of its successor
  logic        step_valid;
  logic [95:0] step_samples;
  logic [23:0] step_levels;
  logic [1:0]  step_previous;
  logic        step_start;
  logic        step_tag;
  logic        step_first;
  logic        step_last;
  logic [5:0]  step_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    step_samples <= {beat_samples[31:0], hold_samples};
    step_levels <= {beat_levels[7:0], hold_levels};
    step_previous <= hold_previous;
    step_start <= hold_start;
    step_tag <= hold_tag;
    step_first <= hold_first;
    step_last <= hold_last;
    step_tap <= hold_tag ? tap1 : tap0;
  end

  // Residuals R = 4y - 64x - kx' for the 12 symbols of the step window
  logic               res_valid;
  logic signed [10:0] res_r [12];
  logic [21:0]        res_levels;
  logic               res_start;
  logic               res_tag;
  logic               res_last;
  logic [5:0]         res_tap;
  logic signed [10:0] residual [12];

  always_comb begin
    for (int w = 0; w < 12; w++) begin
      logic signed [7:0]  sample;
      logic signed [2:0]  value;
      logic signed [2:0]  previous_value;
      logic signed [10:0] sum;

      sample = step_samples[8*w +: 8];
      value = level_value(step_levels[2*w +: 2]);
      if (w > 0) begin
        previous_value = level_value(step_levels[2*w-2 +: 2]);
      end else if (step_first) begin
        previous_value = 3'sd0;
      end else begin
        previous_value = level_value(step_previous);
      end
      sum = (11'(sample) <<< 2) - (11'(value) <<< 6) - 11'({1'b0, step_tap}) * 11'(previous_value);

      // Nothing past the end of the stream
      if (w >= 8 && step_last) begin
        residual[w] = '0;
      end else begin
        residual[w] = sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 12; w++) begin
      res_r[w] <= residual[w];
    end
    res_levels <= step_levels[21:0];
    res_start <= step_start;
    res_tag <= step_tag;
    res_last <= step_last;
    res_tap <= step_tap;
  end

  // Per-position correlation term H(m) = 64 R(m) + k R(m+1). Every event's
  // correlation at start n is then C/2 = sum of eps(j) H(n+j), so the tap
  // product is formed once per position and shared by all events.
  logic                    corr_valid;
  logic signed [17:0]      corr_h [11];
  logic [21:0]             corr_levels;
  logic                    corr_start;
  logic                    corr_tag;
  logic                    corr_last;
  logic [8*NUM_EVENTS-1:0] corr_steps;
  logic signed [17:0]      term [11];

  always_comb begin
    for (int w = 0; w < 11; w++) begin
      term[w] = (18'(res_r[w]) <<< 6) + 18'({1'b0, res_tap}) * 18'(res_r[w+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= res_valid;
    end
  end

  // The set's steps are registered with the step, so that the tag does not
  // fan out through a multiplexer into every adder
  always_ff @(posedge clk) begin
    for (int w = 0; w < 11; w++) begin
      corr_h[w] <= term[w];
    end
    corr_levels <= res_levels;
    corr_start <= res_start;
    corr_tag <= res_tag;
    corr_last <= res_last;
    corr_steps <= res_tag ? events1 : events0;
  end

  // Event energy D/4 = N1 (4096 + k^2) + 128 k N2 of every event in both sets.
  // One unit visits the 2 x NUM_EVENTS entries in turn, so an entry follows a
  // change of its set within 2 x NUM_EVENTS + 2 cycles. That is far inside the
  // time from a set's load to its first beat here (the whole decision-buffer
  // delay), and beats of a set are never in flight while it changes.
  localparam int ENTRIES = 2 * NUM_EVENTS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic [ENTRY_BITS-1:0] energy_count;
  logic [ENTRY_BITS-1:0] energy_entry;
  logic [7:0]            energy_steps;
  logic [5:0]            energy_tap;
  logic [15:0]           energy [ENTRIES];
  logic [12:0]           energy_square;
  logic [2:0]            energy_ones;
  logic signed [2:0]     energy_pairs;
  logic [15:0]           energy_value;

  always_ff @(posedge clk) begin
    if (rst || energy_count == ENTRY_BITS'(ENTRIES - 1)) begin
      energy_count <= '0;
    end else begin
      energy_count <= energy_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    energy_entry <= energy_count;
    if (energy_count < ENTRY_BITS'(NUM_EVENTS)) begin
      energy_steps <= events0[8*energy_count +: 8];
      energy_tap <= tap0;
    end else begin
      energy_steps <= events1[8*(energy_count - ENTRY_BITS'(NUM_EVENTS)) +: 8];
      energy_tap <= tap1;
    end
  end

  // N1 counts the non-zero steps, N2 sums the products of adjacent steps
  always_comb begin
    energy_ones = '0;
    energy_pairs = '0;
    for (int j = 0; j < 4; j++) begin
      energy_ones = energy_ones + 3'(energy_steps[2*j]);
    end
    for (int j = 1; j < 4; j++) begin
      if (energy_steps[2*j] && energy_steps[2*j-2]) begin
        if (energy_steps[2*j+1] == energy_steps[2*j-1]) begin
          energy_pairs = energy_pairs + 3'sd1;
        end else begin
          energy_pairs = energy_pairs - 3'sd1;
        end
      end
    end
    energy_square = 13'd4096 + 13'(energy_tap) * 13'(energy_tap);
    energy_value = 16'(energy_ones) * 16'(energy_square) + ((16'(energy_pairs) * 16'(energy_tap)) <<< 7);
  end

  always_ff @(posedge clk) begin
    energy[energy_entry] <= energy_value;
  end

  // Correlations C/2 of every event at every start position
  logic                    sum_valid;
  logic signed [19:0]      sum_correlation [NUM_EVENTS][8];
  logic [21:0]             sum_levels;
  logic                    sum_start;
  logic                    sum_tag;
  logic                    sum_last;
  logic [8*NUM_EVENTS-1:0] sum_steps;
  logic [1:0]              sum_clip;
  logic [15:0]             sum_energy [NUM_EVENTS];
  logic signed [19:0]      correlation [NUM_EVENTS][8];

  always_comb begin
    for (int e = 0; e < NUM_EVENTS; e++) begin
      for (int n = 0; n < 8; n++) begin
        logic [19:0] operand [4];
        logic [3:0]  negative;

        // Negation as inversion plus a carry, so that the four terms and
        // their carries form one adder tree
        for (int j = 0; j < 4; j++) begin
          negative[j] = corr_steps[8*e + 2*j] && corr_steps[8*e + 2*j + 1];
          operand[j] = corr_steps[8*e + 2*j] ? (20'(corr_h[n+j]) ^ {20{negative[j]}}) : '0;
        end
        correlation[e][n] = operand[0] + operand[1] + operand[2] + operand[3] + 20'(negative[0]) + 20'(negative[1]) + 20'(negative[2]) + 20'(negative[3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_EVENTS; e++) begin
      for (int n = 0; n < 8; n++) begin
        sum_correlation[e][n] <= correlation[e][n];
      end
    end
    sum_levels <= corr_levels;
    sum_start <= corr_start;
    sum_tag <= corr_tag;
    sum_last <= corr_last;
    sum_steps <= corr_steps;
    sum_clip <= corr_tag ? clip1 : clip0;
    for (int e = 0; e < NUM_EVENTS; e++) begin
      sum_energy[e] <= corr_tag ? energy[NUM_EVENTS + e] : energy[e];
    end
  end

  // Ratings of both signs of every event at every start position
  logic [32*NUM_EVENTS-1:0] rating_plus;
  logic [32*NUM_EVENTS-1:0] rating_minus;

  function automatic logic [3:0] rating(input logic signed [20:0] increment, input logic [1:0] clip);
    logic [20:0] shifted;

    shifted = increment >>> (6 + clip);
    if (increment < 0) begin
      return 4'd0;
    end else if (shifted > 21'd15) begin
      return 4'd15;
    end else begin
      return shifted[3:0];
    end
  endfunction

  always_comb begin
    for (int e = 0; e < NUM_EVENTS; e++) begin
      logic [7:0] steps;

      steps = sum_steps[8*e +: 8];

      for (int n = 0; n < 8; n++) begin
        logic signed [20:0] increment_plus;
        logic signed [20:0] increment_minus;
        logic               legal_plus;
        logic               legal_minus;

        increment_plus = 21'(sum_energy[e]) - 21'(sum_correlation[e][n]);
        increment_minus = 21'(sum_energy[e]) + 21'(sum_correlation[e][n]);

        // Legality of each sign: every changed index stays on a level and in
        // the stream, and the event has at least one step
        legal_plus = steps[0] || steps[2] || steps[4] || steps[6];
        legal_minus = legal_plus;
        for (int j = 0; j < 4; j++) begin
          logic [1:0] level;
          logic       outside;

          level = sum_levels[2*(n+j) +: 2];
          outside = sum_last && (n + j >= 8);
          if (steps[2*j]) begin
            if (outside || level == (steps[2*j+1] ? 2'd0 : 2'd3)) begin
              legal_plus = 1'b0;
            end
            if (outside || level == (steps[2*j+1] ? 2'd3 : 2'd0)) begin
              legal_minus = 1'b0;
            end
          end
        end

        rating_plus[4*(8*e+n) +: 4] = legal_plus ? rating(increment_plus, sum_clip) : 4'd15;
        rating_minus[4*(8*e+n) +: 4] = legal_minus ? rating(increment_minus, sum_clip) : 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    rate_plus <= rating_plus;
    rate_minus <= rating_minus;
    rate_levels <= sum_levels[15:0];
    rate_start <= sum_start;
    rate_tag <= sum_tag;
    rate_steps <= sum_steps;
  end

  assign busy = hold_valid || step_valid || res_valid || corr_valid || sum_valid || rate_valid;

endmodule
