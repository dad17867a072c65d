// ACL common constants and hashes

package acl_pkg;

  // Define the entry fields
  localparam int KEY_WIDTH = 320;
  localparam int EXT_WIDTH = 64;
  localparam int ENTRY_WIDTH = KEY_WIDTH + EXT_WIDTH;
  localparam int ACTION_LSB = 320;
  localparam int ACTION_WIDTH = 32;
  localparam int PRIORITY_LSB = 352;
  localparam int PRIORITY_WIDTH = 12;
  localparam int GROUP_LSB = 364;
  localparam int GROUP_WIDTH = 2;
  localparam int COUNTER_LSB = 366;
  localparam int COUNTER_WIDTH = 9;
  localparam int VALID_BIT = 375;
  localparam int PARITY_LSB = 376;
  localparam int PARITY_WIDTH = 8;
  localparam int PARITY_SPAN = 47;

  // Size the slice
  localparam int NUM_WAYS = 4;
  localparam int WAY_WIDTH = 2;
  localparam int NUM_GROUPS = 4;
  localparam int ROW_WIDTH = 8;
  localparam int NUM_ROWS = 256;
  localparam int MACRO_WIDTH = 128;
  localparam int MACROS_PER_WAY = ENTRY_WIDTH / MACRO_WIDTH;
  localparam int NUM_WAY_PAIRS = NUM_WAYS * (NUM_WAYS - 1) / 2;

  // Encode the write kinds
  localparam logic [1:0] WRITE_ENTRY = 2'd0;
  localparam logic [1:0] WRITE_MASK = 2'd1;
  localparam logic [1:0] WRITE_DISPLACEMENT = 2'd2;

  // Size the displacement table
  localparam int DISP_WIDTH = 8;
  localparam int DISP_PER_WORD = 4;
  localparam int DISP_WORDS = NUM_ROWS / DISP_PER_WORD;
  localparam int DISP_INDEX_WIDTH = 6;

  // Lay out the candidates
  localparam int CAND_WIDTH = 1 + PRIORITY_WIDTH + ACTION_WIDTH + COUNTER_WIDTH;
  localparam int CAND_HIT_BIT = CAND_WIDTH - 1;
  localparam int CAND_OUT_WIDTH = NUM_GROUPS * CAND_WIDTH + NUM_WAYS;
  localparam int CAND_FLAGS_LSB = NUM_GROUPS * CAND_WIDTH;

  // Size the hashes
  localparam int HASH_WIDTH = 8;
  localparam int NUM_HASHES = 2;
  localparam int DRAWS_PER_ROW = KEY_WIDTH / 64;

  typedef logic [NUM_HASHES-1:0][HASH_WIDTH-1:0][KEY_WIDTH-1:0] hash_rows_t;

  // Draw the rows from splitmix64 in the order h, bit, word
  function automatic hash_rows_t hash_rows();
    hash_rows_t rows;
    logic [63:0] state;
    logic [63:0] mixed;
    state = 64'd0;
    for (int h = 0; h < NUM_HASHES; h++) begin
      for (int i = 0; i < HASH_WIDTH; i++) begin
        for (int w = 0; w < DRAWS_PER_ROW; w++) begin
          state = state + 64'h9E37_79B9_7F4A_7C15;
          mixed = state;
          mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
          mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
          mixed = mixed ^ (mixed >> 31);
          rows[h][i][64*w +: 64] = mixed;
        end
      end
    end
    return rows;
  endfunction

  localparam hash_rows_t HASH_ROWS = hash_rows();

  // Hash a masked key with row set 0 (h1) or 1 (h2)
  function automatic logic [HASH_WIDTH-1:0] hash_key(input logic [KEY_WIDTH-1:0] masked_key, input int which);
    logic [HASH_WIDTH-1:0] result;
    for (int i = 0; i < HASH_WIDTH; i++) begin
      result[i] = ^(masked_key & HASH_ROWS[which][i]);
    end
    return result;
  endfunction

endpackage
