// Add-compare-select over the four states, with register-exchange survivors 16 levels deep.
// The best state is found from the registered path metrics one cycle later, and the oldest
// survivor entry of that state is the decision.
module mlsd_engine_acs (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [15:0][12:0] metric,

  output logic [1:0]        decision
);

  // Sign of a - b modulo 2^14
  function automatic logic below(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] difference;
    difference = a - b;
    below = difference[13];
  endfunction

  // One-hot first minimum of four modular metrics. Only the sign of each of the six
  // differences is formed. A tie leaves the sign clear, so the lower index wins it.
  function automatic logic [3:0] first_minimum(input logic [3:0][13:0] value);
    logic below01;
    logic below02;
    logic below03;
    logic below12;
    logic below13;
    logic below23;
    below01 = below(value[1], value[0]);
    below02 = below(value[2], value[0]);
    below03 = below(value[3], value[0]);
    below12 = below(value[2], value[1]);
    below13 = below(value[3], value[1]);
    below23 = below(value[3], value[2]);
    first_minimum[0] = !below01 && !below02 && !below03;
    first_minimum[1] = below01 && !below12 && !below13;
    first_minimum[2] = below02 && below12 && !below23;
    first_minimum[3] = below03 && below13 && below23;
  endfunction

  logic [3:0][13:0] path_metric;
  logic [3:0][31:0] survivor;

  logic [3:0][13:0] next_metric;
  logic [3:0][31:0] next_survivor;
  logic [3:0][3:0]  select;

  // Candidates and select, one block per state
  for (genvar v = 0; v < 4; v++) begin : gen_state
    logic [3:0][13:0] candidate;

    for (genvar p = 0; p < 4; p++) begin : gen_branch
      logic [13:0] previous;

      assign previous = start ? 14'd0 : path_metric[p];
      assign candidate[p] = previous + {metric[4 * p + v][12], metric[4 * p + v]};
    end

    assign select[v] = first_minimum(candidate);

    assign next_metric[v] = ({14{select[v][0]}} & candidate[0])
                          | ({14{select[v][1]}} & candidate[1])
                          | ({14{select[v][2]}} & candidate[2])
                          | ({14{select[v][3]}} & candidate[3]);

    // Entry 0 (bits 1:0) is the newest level
    assign next_survivor[v] = ({32{select[v][0]}} & {survivor[0][29:0], 2'd0})
                            | ({32{select[v][1]}} & {survivor[1][29:0], 2'd1})
                            | ({32{select[v][2]}} & {survivor[2][29:0], 2'd2})
                            | ({32{select[v][3]}} & {survivor[3][29:0], 2'd3});
  end

  always_ff @(posedge clk) begin
    path_metric <= next_metric;
    survivor <= next_survivor;
  end

  // Decision from the best state, one symbol behind the ACS
  logic [3:0] best;

  assign best = first_minimum(path_metric);
  assign decision = ({2{best[0]}} & survivor[0][31:30])
                  | ({2{best[1]}} & survivor[1][31:30])
                  | ({2{best[2]}} & survivor[2][31:30])
                  | ({2{best[3]}} & survivor[3][31:30]);

`ifndef SYNTHESIS
  // The modular compare is exact only while the spread stays under 2^13
  localparam int SPREAD_MAX = 3048;

  function automatic logic close(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] spread;
    spread = a - b;
    close = int'(spread) <= SPREAD_MAX || int'(spread) >= 16384 - SPREAD_MAX;
  endfunction

  logic loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (start) begin
      loaded <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && (loaded || start)) begin
      assert ($onehot(select[0]) && $onehot(select[1]) && $onehot(select[2]) && $onehot(select[3]))
        else $error("ACS select is not one-hot");
    end
    if (!rst && loaded) begin
      assert (close(path_metric[0], path_metric[1]) && close(path_metric[0], path_metric[2])
              && close(path_metric[0], path_metric[3]) && close(path_metric[1], path_metric[2])
              && close(path_metric[1], path_metric[3]) && close(path_metric[2], path_metric[3]))
        else $error("path metric spread out of range");
    end
  end
`endif

endmodule
