// Balanced minimum tree over COUNT 4-bit ratings
module mlsd_event_min #(
  parameter int COUNT = 4
) (
  input  logic [4*COUNT-1:0] ratings,
  output logic [3:0]         minimum
);

  localparam int LOWER = COUNT / 2;

  if (COUNT == 1) begin : leaf
    assign minimum = ratings;
  end else begin : split
    logic [3:0] lower;
    logic [3:0] upper;

    mlsd_event_min #(.COUNT(LOWER)) lower_tree (
      .ratings (ratings[4*LOWER-1:0]),
      .minimum (lower)
    );

    mlsd_event_min #(.COUNT(COUNT - LOWER)) upper_tree (
      .ratings (ratings[4*COUNT-1:4*LOWER]),
      .minimum (upper)
    );

    assign minimum = (upper < lower) ? upper : lower;
  end

endmodule
