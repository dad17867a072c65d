// Slice mask and hash stage

module acl_slice_hash
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic s1_valid,
  input  logic s1_op_valid,
  input  logic s1_entry_write,
  input  logic s1_mask_write,
  input  logic [KEY_WIDTH-1:0] s1_key,
  input  logic [ROW_WIDTH-1:0] s1_wr_row,
  input  logic [WAY_WIDTH-1:0] s1_wr_way,
  input  logic [EXT_WIDTH-1:0] s1_wr_ext,
  output logic s2_valid,
  output logic s2_write,
  output logic [KEY_WIDTH-1:0] s2_key,
  output logic [HASH_WIDTH-1:0] s2_hash1,
  output logic [HASH_WIDTH-1:0] s2_hash2,
  output logic [ROW_WIDTH-1:0] s2_wr_row,
  output logic [WAY_WIDTH-1:0] s2_wr_way,
  output logic [EXT_WIDTH-1:0] s2_wr_ext
);

  logic [KEY_WIDTH-1:0] mask;
  logic [KEY_WIDTH-1:0] masked_key;
  logic s2_clk;

  // Load the mask at the end of its S1 cycle
  always_ff @(posedge clk) begin
    if (s1_mask_write) begin
      mask <= s1_key;
    end
  end

  assign masked_key = s1_key & mask;

  // Register the S2 valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_entry_write;
    end
  end

  // Register S2 under its clock gate
  acl_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid | s1_op_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  // Pass an entry's key unmasked, since it is stored as written
  always_ff @(posedge s2_clk) begin
    s2_key <= s1_op_valid ? s1_key : masked_key;
    s2_hash1 <= hash_key(masked_key, 0);
    s2_hash2 <= hash_key(masked_key, 1);
    s2_wr_row <= s1_wr_row;
    s2_wr_way <= s1_wr_way;
    s2_wr_ext <= s1_wr_ext;
  end

endmodule
