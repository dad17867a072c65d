// Slice entry memories

module acl_slice_bank
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic s2_valid,
  input  logic s2_write,
  input  logic [KEY_WIDTH-1:0] s2_key,
  input  logic [HASH_WIDTH-1:0] s2_hash1,
  input  logic [DISP_WIDTH-1:0] s2_displacement,
  input  logic [ROW_WIDTH-1:0] s2_wr_row,
  input  logic [WAY_WIDTH-1:0] s2_wr_way,
  input  logic [EXT_WIDTH-1:0] s2_wr_ext,
  output logic [NUM_WAYS-1:0][ENTRY_WIDTH-1:0] s5_entry,
  output logic [KEY_WIDTH-1:0] s5_key
);

  logic s3_clk;
  logic s3_valid;
  logic [NUM_WAYS-1:0] s3_enable;
  logic [NUM_WAYS-1:0] s3_write;
  logic [ROW_WIDTH-1:0] s3_row;
  logic [KEY_WIDTH-1:0] s3_key;
  logic [EXT_WIDTH-1:0] s3_ext;
  logic [ENTRY_WIDTH-1:0] s3_entry;

  logic s4_clk;
  logic s4_valid;
  logic [KEY_WIDTH-1:0] s4_key;
  logic [NUM_WAYS-1:0][ENTRY_WIDTH-1:0] s4_entry;

  logic s5_clk;

  // Register the S3 enables. All three macros of a way take one register bit, so a reset never tears a write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_enable <= '0;
      s3_write <= '0;
    end else begin
      s3_valid <= s2_valid;
      for (int w = 0; w < NUM_WAYS; w++) begin
        s3_enable[w] <= s2_valid | (s2_write & (s2_wr_way == WAY_WIDTH'(w)));
        s3_write[w] <= s2_write & (s2_wr_way == WAY_WIDTH'(w));
      end
    end
  end

  // Register the row and write data
  acl_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid | s2_write),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_row <= s2_write ? s2_wr_row : (s2_hash1 ^ s2_displacement);
    s3_key <= s2_key;
    s3_ext <= s2_wr_ext;
  end

  assign s3_entry = {s3_ext, s3_key};

  // Place three macros per way
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    for (genvar p = 0; p < MACROS_PER_WAY; p++) begin : g_part
      acl_entry_ram u_ram (
        .clk(clk),
        .scan_en(scan_en),
        .chip_enable(s3_enable[w]),
        .write_enable(s3_write[w]),
        .address(s3_row),
        .write_data(s3_entry[MACRO_WIDTH*p +: MACRO_WIDTH]),
        .read_data(s4_entry[w][MACRO_WIDTH*p +: MACRO_WIDTH])
      );
    end
  end

  // Carry the key beside the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  acl_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_key <= s3_key;
  end

  // Register the read data for keys only
  acl_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_entry <= s4_entry;
    s5_key <= s4_key;
  end

endmodule
