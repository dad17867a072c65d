// Slice displacement table

module acl_slice_displacement
  import acl_pkg::*;
(
  input  logic clk,
  input  logic write,
  input  logic [DISP_INDEX_WIDTH-1:0] word_index,
  input  logic [DISP_PER_WORD*DISP_WIDTH-1:0] word_data,
  input  logic [ROW_WIDTH-1:0] read_index,
  output logic [DISP_WIDTH-1:0] read_data
);

  logic [NUM_ROWS-1:0][DISP_WIDTH-1:0] entries;

  // Write four entries per word
  always_ff @(posedge clk) begin
    for (int n = 0; n < DISP_WORDS; n++) begin
      if (write && word_index == DISP_INDEX_WIDTH'(n)) begin
        entries[DISP_PER_WORD*n +: DISP_PER_WORD] <= word_data;
      end
    end
  end

  // Read one entry
  assign read_data = entries[read_index];

endmodule
