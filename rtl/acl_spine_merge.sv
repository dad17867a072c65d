// Action merge

module acl_spine_merge
  import acl_pkg::*;
(
  input  logic                             clk,
  input  logic [NUM_GROUPS*CAND_WIDTH-1:0] result,
  input  logic                             error,
  output logic [NUM_GROUPS-1:0]            merge_hit,
  output logic [63:0]                      merge_action,
  output logic                             merge_error
);

  logic [NUM_GROUPS-1:0]                   hit;
  logic [NUM_GROUPS-1:0][ACTION_WIDTH-1:0] action;
  logic [ACTION_WIDTH-1:0]                 first;
  logic [ACTION_WIDTH-1:0]                 second;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      hit[g] = result[g*CAND_WIDTH + CAND_HIT_BIT];
      action[g] = result[g*CAND_WIDTH + COUNTER_WIDTH +: ACTION_WIDTH];
    end
  end

  // Take the first and the second hitting group in the order 0, 1, 2, 3
  always_comb begin
    first = '0;
    second = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (hit[g]) begin
        second = first;
        first = action[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_hit <= hit;
    merge_action <= {second, first};
    merge_error <= error;
  end

endmodule
