// Slice way compare

module acl_slice_compare
  import acl_pkg::*;
(
  input  logic clk,
  input  logic [NUM_WAYS-1:0][ENTRY_WIDTH-1:0] s5_entry,
  input  logic [KEY_WIDTH-1:0] s5_key,
  output logic [NUM_WAYS-1:0] s6_parity_fail,
  output logic [NUM_WAYS-1:0][NUM_GROUPS-1:0] s6_match,
  output logic [NUM_WAY_PAIRS-1:0] s6_ahead,
  output logic [NUM_WAYS-1:0][PRIORITY_WIDTH-1:0] s6_priority,
  output logic [NUM_WAYS-1:0][ACTION_WIDTH-1:0] s6_action,
  output logic [NUM_WAYS-1:0][COUNTER_WIDTH-1:0] s6_counter
);

  logic [NUM_WAYS-1:0] key_equal;
  logic [NUM_WAYS-1:0][PARITY_WIDTH-1:0] parity;
  logic [NUM_WAYS-1:0] parity_fail;
  logic [NUM_WAYS-1:0] hit;
  logic [NUM_WAYS-1:0][NUM_GROUPS-1:0] match;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    // Compare the stored key
    assign key_equal[w] = s5_entry[w][KEY_WIDTH-1:0] == s5_key;

    // Check parity over every field, whatever the valid bit
    for (genvar i = 0; i < PARITY_WIDTH; i++) begin : g_parity
      assign parity[w][i] = ^s5_entry[w][PARITY_SPAN*i +: PARITY_SPAN];
    end

    assign parity_fail[w] = parity[w] != s5_entry[w][PARITY_LSB +: PARITY_WIDTH];

    // Leave parity out of the hit to keep the parity tree off this path. The select stage drops the failed ways.
    assign hit[w] = key_equal[w] & s5_entry[w][VALID_BIT];

    // Sort the hit into its group
    for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
      assign match[w][g] = hit[w] & (s5_entry[w][GROUP_LSB +: GROUP_WIDTH] == GROUP_WIDTH'(g));
    end
  end

  // Register the way results
  always_ff @(posedge clk) begin
    s6_parity_fail <= parity_fail;
    s6_match <= match;
    for (int w = 0; w < NUM_WAYS; w++) begin
      s6_priority[w] <= s5_entry[w][PRIORITY_LSB +: PRIORITY_WIDTH];
      s6_action[w] <= s5_entry[w][ACTION_LSB +: ACTION_WIDTH];
      s6_counter[w] <= s5_entry[w][COUNTER_LSB +: COUNTER_WIDTH];
    end
  end

  // Rank each pair of ways a < b for the select stage. Way a is ahead on a higher or equal priority.
  always_ff @(posedge clk) begin
    int pair;
    pair = 0;
    for (int a = 0; a < NUM_WAYS; a++) begin
      for (int b = a + 1; b < NUM_WAYS; b++) begin
        s6_ahead[pair] <= s5_entry[a][PRIORITY_LSB +: PRIORITY_WIDTH] >= s5_entry[b][PRIORITY_LSB +: PRIORITY_WIDTH];
        pair++;
      end
    end
  end

endmodule
