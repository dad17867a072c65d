// Slice group select

module acl_slice_select
  import acl_pkg::*;
(
  input  logic clk,
  input  logic [NUM_WAYS-1:0] s6_parity_fail,
  input  logic [NUM_WAYS-1:0][NUM_GROUPS-1:0] s6_match,
  input  logic [NUM_WAY_PAIRS-1:0] s6_ahead,
  input  logic [NUM_WAYS-1:0][PRIORITY_WIDTH-1:0] s6_priority,
  input  logic [NUM_WAYS-1:0][ACTION_WIDTH-1:0] s6_action,
  input  logic [NUM_WAYS-1:0][COUNTER_WIDTH-1:0] s6_counter,
  output logic [CAND_OUT_WIDTH-1:0] s7_cand
);

  logic [NUM_WAYS-1:0][NUM_GROUPS-1:0] match;
  logic [NUM_WAYS-1:0][NUM_WAYS-1:0] ahead;
  logic [NUM_GROUPS-1:0][NUM_WAYS-1:0] winner;
  logic [NUM_GROUPS-1:0][CAND_WIDTH-1:0] cand;

  // Drop ways that failed parity
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      match[w] = s6_match[w] & {NUM_GROUPS{~s6_parity_fail[w]}};
    end
  end

  // Unpack the pair ranking into a full matrix
  always_comb begin
    int pair;
    pair = 0;
    ahead = '0;
    for (int a = 0; a < NUM_WAYS; a++) begin
      for (int b = a + 1; b < NUM_WAYS; b++) begin
        ahead[a][b] = s6_ahead[pair];
        ahead[b][a] = ~s6_ahead[pair];
        pair++;
      end
    end
  end

  // Pick the matching way that no other matching way is ahead of
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        winner[g][w] = match[w][g];
        for (int v = 0; v < NUM_WAYS; v++) begin
          if (v != w) begin
            winner[g][w] = winner[g][w] & ~(match[v][g] & ahead[v][w]);
          end
        end
      end
    end
  end

  // Gather the winner's fields, all zero without a hit
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      cand[g] = '0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        cand[g] = cand[g] | ({CAND_WIDTH{winner[g][w]}} & {1'b1, s6_priority[w], s6_action[w], s6_counter[w]});
      end
    end
  end

  // Register the candidates and parity flags
  always_ff @(posedge clk) begin
    s7_cand <= {s6_parity_fail, cand};
  end

endmodule
