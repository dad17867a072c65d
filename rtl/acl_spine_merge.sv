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

  // Take the first and the second hitting group in the order 3, 0, 1, 2
  // The loop visits groups 2, 1, 0 and 3 in turn, and the last hit it visits lands in the low lane.
  always_comb begin
    first = '0;
    second = '0;
    for (int k = NUM_GROUPS - 1; k >= 0; k--) begin
      if (hit[(k + NUM_GROUPS - 1) % NUM_GROUPS]) begin
        second = first;
        first = action[(k + NUM_GROUPS - 1) % NUM_GROUPS];
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_hit <= hit;
    merge_action <= {second, first};
    merge_error <= error;
  end

endmodule
