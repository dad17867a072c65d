// ACL tuple slice

module acl_slice
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [KEY_WIDTH-1:0] in_key,
  input  logic in_wr_en,
  input  logic [1:0] in_wr_kind,
  input  logic [ROW_WIDTH-1:0] in_wr_row,
  input  logic [WAY_WIDTH-1:0] in_wr_way,
  input  logic [EXT_WIDTH-1:0] in_wr_ext,
  output logic [CAND_OUT_WIDTH-1:0] out_cand,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic s1_clk;
  logic s1_valid;
  logic s1_op_valid;
  logic [KEY_WIDTH-1:0] s1_key;
  logic [1:0] s1_wr_kind;
  logic [ROW_WIDTH-1:0] s1_wr_row;
  logic [WAY_WIDTH-1:0] s1_wr_way;
  logic [EXT_WIDTH-1:0] s1_wr_ext;
  logic s1_entry_write;
  logic s1_mask_write;
  logic s1_disp_write;

  logic s2_valid;
  logic s2_write;
  logic [KEY_WIDTH-1:0] s2_key;
  logic [HASH_WIDTH-1:0] s2_hash1;
  logic [HASH_WIDTH-1:0] s2_hash2;
  logic [ROW_WIDTH-1:0] s2_wr_row;
  logic [WAY_WIDTH-1:0] s2_wr_way;
  logic [EXT_WIDTH-1:0] s2_wr_ext;
  logic [DISP_WIDTH-1:0] s2_displacement;

  logic [NUM_WAYS-1:0][ENTRY_WIDTH-1:0] s5_entry;
  logic [KEY_WIDTH-1:0] s5_key;

  logic [NUM_WAYS-1:0] s6_parity_fail;
  logic [NUM_WAYS-1:0][NUM_GROUPS-1:0] s6_match;
  logic [NUM_WAY_PAIRS-1:0] s6_ahead;
  logic [NUM_WAYS-1:0][PRIORITY_WIDTH-1:0] s6_priority;
  logic [NUM_WAYS-1:0][ACTION_WIDTH-1:0] s6_action;
  logic [NUM_WAYS-1:0][COUNTER_WIDTH-1:0] s6_counter;

  logic [CAND_OUT_WIDTH-1:0] s7_cand;

  // Register the S1 valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_op_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_op_valid <= in_wr_en;
    end
  end

  // Register the S1 key every cycle
  // A clock gate here would need in_valid | in_wr_en at its enable within the port budget, and the gate sits early in
  // the tree, so the key register takes every edge instead. s1_valid and s1_op_valid qualify it.
  always_ff @(posedge clk) begin
    s1_key <= in_key;
  end

  // Register the write fields under their clock gate
  acl_clock_gate u_s1_gate (
    .clk(clk),
    .enable(in_wr_en),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_wr_kind <= in_wr_kind;
    s1_wr_row <= in_wr_row;
    s1_wr_way <= in_wr_way;
    s1_wr_ext <= in_wr_ext;
  end

  // Decode the S1 operation
  assign s1_entry_write = s1_op_valid & (s1_wr_kind == WRITE_ENTRY);
  assign s1_mask_write = s1_op_valid & (s1_wr_kind == WRITE_MASK);
  assign s1_disp_write = s1_op_valid & (s1_wr_kind == WRITE_DISPLACEMENT);

  // Mask and hash the key
  acl_slice_hash u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_op_valid(s1_op_valid),
    .s1_entry_write(s1_entry_write),
    .s1_mask_write(s1_mask_write),
    .s1_key(s1_key),
    .s1_wr_row(s1_wr_row),
    .s1_wr_way(s1_wr_way),
    .s1_wr_ext(s1_wr_ext),
    .s2_valid(s2_valid),
    .s2_write(s2_write),
    .s2_key(s2_key),
    .s2_hash1(s2_hash1),
    .s2_hash2(s2_hash2),
    .s2_wr_row(s2_wr_row),
    .s2_wr_way(s2_wr_way),
    .s2_wr_ext(s2_wr_ext)
  );

  // Look up the displacement
  acl_slice_displacement u_displacement (
    .clk(clk),
    .write(s1_disp_write),
    .word_index(s1_wr_row[DISP_INDEX_WIDTH-1:0]),
    .word_data(s1_key[DISP_PER_WORD*DISP_WIDTH-1:0]),
    .read_index(s2_hash2),
    .read_data(s2_displacement)
  );

  // Read or write the entry memories
  acl_slice_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s2_valid(s2_valid),
    .s2_write(s2_write),
    .s2_key(s2_key),
    .s2_hash1(s2_hash1),
    .s2_displacement(s2_displacement),
    .s2_wr_row(s2_wr_row),
    .s2_wr_way(s2_wr_way),
    .s2_wr_ext(s2_wr_ext),
    .s5_entry(s5_entry),
    .s5_key(s5_key)
  );

  // Compare the four ways
  acl_slice_compare u_compare (
    .clk(clk),
    .s5_entry(s5_entry),
    .s5_key(s5_key),
    .s6_parity_fail(s6_parity_fail),
    .s6_match(s6_match),
    .s6_ahead(s6_ahead),
    .s6_priority(s6_priority),
    .s6_action(s6_action),
    .s6_counter(s6_counter)
  );

  // Select a winner per group
  acl_slice_select u_select (
    .clk(clk),
    .s6_parity_fail(s6_parity_fail),
    .s6_match(s6_match),
    .s6_ahead(s6_ahead),
    .s6_priority(s6_priority),
    .s6_action(s6_action),
    .s6_counter(s6_counter),
    .s7_cand(s7_cand)
  );

  // Register the candidates
  always_ff @(posedge clk) begin
    out_cand <= s7_cand;
  end

  // Tie off the scan outputs, since the chains are stitched in layout
  assign scan_out = '0;

endmodule
