// Counter group

module acl_counter_group (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        key_hit,
  input  logic [8:0]  key_counter,
  input  logic [15:0] key_length,
  input  logic        op_pending,
  input  logic        op_clear,
  input  logic [8:0]  op_counter,
  output logic        op_done,
  output logic [63:0] op_value
);

  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  // Bypass sources, one-hot: lane K and lane O write-data, then lane K and lane O write-stage
  localparam logic [1:0] FROM_K_WRITE = 2'd0;
  localparam logic [1:0] FROM_O_WRITE = 2'd1;
  localparam logic [1:0] FROM_K_WRITTEN = 2'd2;
  localparam logic [1:0] FROM_O_WRITTEN = 2'd3;

  // Read selects are kept in one copy for each 16-bit part of the word, which keeps their fanout off the add path
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS = 64 / SELECT_COPIES;

  // Command taken from the management unit
  logic       cmd_armed;
  logic       cmd_valid;
  logic       cmd_clear;
  logic [8:0] cmd_counter;
  logic [2:0] cmd_wait;

  // Side register
  logic        side_valid;
  logic [8:0]  side_counter;
  logic [15:0] side_length;

  // Side register as it stood one and two edges back, which a core reset writes to its counter
  logic        side_back_valid;
  logic [8:0]  side_back_counter;
  logic [15:0] side_back_length;
  logic        flush_valid;
  logic [8:0]  flush_counter;
  logic [15:0] flush_length;
  logic        flush_start;

  // Decisions of the read cycle
  logic cmd_take;
  logic key_cmd_same;
  logic key_cmd_same_macro;
  logic key_side_same;
  logic key_side_same_macro;
  logic cmd_side_same;
  logic cmd_merge;
  logic cmd_blocked;
  logic cmd_force;
  logic cmd_run;
  logic key_on_lane;
  logic side_into_cmd;
  logic side_into_key;
  logic side_left;
  logic side_drain;
  logic side_load;

  // Increments
  logic [16:0] both_bytes;

  // Lane K requests
  logic        k_start;
  logic [8:0]  k_counter;
  logic [1:0]  k_packets;
  logic [16:0] k_bytes;
  logic [3:0]  k_source;

  // Lane O requests
  logic        o_start;
  logic [8:0]  o_counter;
  logic        o_keep;
  logic        o_key_part;
  logic        o_side_part;
  logic [1:0]  o_packets;
  logic [16:0] o_bytes;
  logic        o_return_part;
  logic [15:0] o_return_bytes;
  logic [3:0]  o_source;

  // Lane K pipeline
  logic        k_read_valid;
  logic [8:0]  k_read_counter;
  logic [1:0]  k_read_packets;
  logic [16:0] k_read_bytes;
  logic [SELECT_COPIES-1:0][3:0] k_read_macro;
  logic [SELECT_COPIES-1:0][3:0] k_read_source;
  logic        k_write_valid;
  logic [8:0]  k_write_counter;
  logic [63:0] k_write_data;
  logic [63:0] k_written_data;

  // Lane O pipeline
  logic        o_read_valid;
  logic        o_read_flush;
  logic [8:0]  o_read_counter;
  logic        o_read_return;
  logic [1:0]  o_read_packets;
  logic [16:0] o_read_bytes;
  logic        o_read_return_packets;
  logic [15:0] o_read_return_bytes;
  logic [SELECT_COPIES-1:0][3:0] o_read_macro;
  logic [SELECT_COPIES-1:0][3:0] o_read_source;
  logic [SELECT_COPIES-1:0][3:0] o_read_kept_macro;
  logic [SELECT_COPIES-1:0][3:0] o_read_kept_source;
  logic        o_write_valid;
  logic        o_write_flush;
  logic [8:0]  o_write_counter;
  logic [63:0] o_write_data;
  logic [63:0] o_written_data;

  // Add cycle
  logic [63:0] k_bypass;
  logic [63:0] k_memory;
  logic [63:0] k_base;
  logic [63:0] k_sum;
  logic [63:0] o_bypass;
  logic [63:0] o_memory;
  logic [63:0] o_base;
  logic [63:0] o_kept_bypass;
  logic [63:0] o_kept_memory;
  logic [63:0] o_kept_base;
  logic [63:0] o_sum;
  logic [63:0] o_return;
  logic        result_valid;
  logic [63:0] result_value;

  // Macro pins
  logic [3:0]       k_reads;
  logic [3:0]       o_reads;
  logic [3:0]       k_writes;
  logic [3:0]       o_writes;
  logic [3:0]       k_source_live;
  logic [3:0]       o_source_live;
  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_address;
  logic [3:0][63:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][63:0] write_data;

  // Take a command once the request was seen low
  assign cmd_take = op_pending & cmd_armed;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_armed <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_armed <= ~op_pending | (cmd_armed & ~cmd_take);
      cmd_valid <= cmd_take | (cmd_valid & ~cmd_run);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      cmd_clear <= op_clear;
      cmd_counter <= op_counter;
    end
  end

  // Compare key, command and side register
  assign key_cmd_same = key_counter == cmd_counter;
  assign key_cmd_same_macro = key_counter[8:7] == cmd_counter[8:7];
  assign key_side_same = key_counter == side_counter;
  assign key_side_same_macro = key_counter[8:7] == side_counter[8:7];
  assign cmd_side_same = cmd_counter == side_counter;

  // Schedule the command
  // A command blocked by keys on its macro takes the slot after four cycles, once the side register can hold the key.
  // No lane starts during a core reset but the write of the side register that the reset leaves.
  assign cmd_merge = cmd_valid & key_hit & key_cmd_same;
  assign cmd_blocked = cmd_valid & key_hit & key_cmd_same_macro & ~key_cmd_same;
  assign cmd_force = cmd_blocked & (cmd_wait == WAIT_LIMIT) & (~side_valid | cmd_side_same);
  assign cmd_run = ((cmd_valid & ~cmd_blocked) | cmd_force) & ~core_rst;

  // Schedule the key and the side register
  // The side register keeps its increment until a key or a command names its counter or a cycle leaves its macro free.
  assign key_on_lane = key_hit & ~cmd_merge & ~cmd_force & ~core_rst;
  assign side_into_cmd = cmd_run & side_valid & cmd_side_same;
  assign side_into_key = key_on_lane & side_valid & key_side_same;
  assign side_left = side_valid & ~side_into_cmd & ~side_into_key;
  assign side_drain = side_left & ~cmd_run & ~(key_on_lane & key_side_same_macro) & ~core_rst;
  assign side_load = cmd_force & ~core_rst;

  // Count the cycles that the command waits
  always_ff @(posedge clk) begin
    if (core_rst || !cmd_valid || cmd_run) begin
      cmd_wait <= '0;
    end else if (cmd_blocked && cmd_wait != WAIT_LIMIT) begin
      cmd_wait <= cmd_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      side_valid <= 1'b0;
    end else if (side_load) begin
      side_valid <= 1'b1;
    end else if (!side_left || side_drain) begin
      side_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_load) begin
      side_counter <= key_counter;
      side_length <= key_length;
    end
  end

  // Keep the side register of two edges back for a core reset
  // The lanes drop every update decided in the two cycles before the first cycle of a core reset, so the increment
  // that the side register held as those cycles began is the one that no write has counted. The reset's first cycle
  // writes it through lane O, and the flush valid falls at the next edge, so that the increment is written once.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      side_back_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      side_back_valid <= side_valid;
      flush_valid <= side_back_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_back_counter <= side_counter;
    side_back_length <= side_length;
    flush_counter <= side_back_counter;
    flush_length <= side_back_length;
  end

  assign flush_start = core_rst & flush_valid;

  // Add the two increments ahead of the decisions, which then only select
  assign both_bytes = {1'b0, key_length} + {1'b0, side_length};

  // Lane K carries the key, merged with the side register
  assign k_start = key_on_lane;
  assign k_counter = key_counter;
  assign k_packets = side_into_key ? 2'd2 : 2'd1;
  assign k_bytes = side_into_key ? both_bytes : {1'b0, key_length};

  // Lane O carries the command, with the merged key and side register, drains the side register, or writes the
  // side register that a core reset leaves
  // A clear writes back only the increments of the same cycle that come after it (the merged key).
  assign o_start = cmd_run | side_drain | flush_start;
  assign o_counter = core_rst ? flush_counter : cmd_run ? cmd_counter : side_counter;
  assign o_keep = ~(cmd_run & cmd_clear);
  assign o_key_part = cmd_merge & ~core_rst;
  assign o_side_part = side_drain | (side_into_cmd & ~cmd_clear);
  assign o_packets = {1'b0, o_key_part} + {1'b0, o_side_part | core_rst};

  always_comb begin
    if (core_rst) begin
      o_bytes = {1'b0, flush_length};
    end else begin
      case ({o_key_part, o_side_part})
        2'b11: o_bytes = both_bytes;
        2'b10: o_bytes = {1'b0, key_length};
        2'b01: o_bytes = {1'b0, side_length};
        default: o_bytes = '0;
      endcase
    end
  end

  assign o_return_part = side_into_cmd;
  assign o_return_bytes = side_into_cmd ? side_length : 16'd0;

  // Select the bypass sources one cycle ahead
  // During a core reset the updates still in the lanes are dropped, so the reset's write reads the memory alone.
  assign k_source_live[FROM_K_WRITE] = k_read_valid & ~core_rst;
  assign k_source_live[FROM_O_WRITE] = o_read_valid & ~core_rst;
  assign k_source_live[FROM_K_WRITTEN] = k_write_valid & ~core_rst;
  assign k_source_live[FROM_O_WRITTEN] = o_write_valid & ~core_rst;
  assign o_source_live = k_source_live;

  assign k_source[FROM_K_WRITE] = k_source_live[FROM_K_WRITE] & (k_read_counter == k_counter);
  assign k_source[FROM_O_WRITE] = k_source_live[FROM_O_WRITE] & (o_read_counter == k_counter);
  assign k_source[FROM_K_WRITTEN] = ~k_source[FROM_K_WRITE] & ~k_source[FROM_O_WRITE]
                                  & k_source_live[FROM_K_WRITTEN] & (k_write_counter == k_counter);
  assign k_source[FROM_O_WRITTEN] = ~k_source[FROM_K_WRITE] & ~k_source[FROM_O_WRITE]
                                  & k_source_live[FROM_O_WRITTEN] & (o_write_counter == k_counter);

  assign o_source[FROM_K_WRITE] = o_source_live[FROM_K_WRITE] & (k_read_counter == o_counter);
  assign o_source[FROM_O_WRITE] = o_source_live[FROM_O_WRITE] & (o_read_counter == o_counter);
  assign o_source[FROM_K_WRITTEN] = ~o_source[FROM_K_WRITE] & ~o_source[FROM_O_WRITE]
                                  & o_source_live[FROM_K_WRITTEN] & (k_write_counter == o_counter);
  assign o_source[FROM_O_WRITTEN] = ~o_source[FROM_K_WRITE] & ~o_source[FROM_O_WRITE]
                                  & o_source_live[FROM_O_WRITTEN] & (o_write_counter == o_counter);

  // Read stage
  // A core reset clears both lanes but the write of the side register that it leaves
  always_ff @(posedge clk) begin
    if (core_rst) begin
      k_read_valid <= 1'b0;
      o_read_valid <= flush_start;
      o_read_flush <= flush_start;
      o_read_return <= 1'b0;
    end else begin
      k_read_valid <= k_start;
      o_read_valid <= o_start;
      o_read_flush <= 1'b0;
      o_read_return <= cmd_run;
    end
  end

  always_ff @(posedge clk) begin
    k_read_counter <= k_counter;
    k_read_packets <= k_packets;
    k_read_bytes <= k_bytes;
    o_read_counter <= o_counter;
    o_read_packets <= o_packets;
    o_read_bytes <= o_bytes;
    o_read_return_packets <= o_return_part;
    o_read_return_bytes <= o_return_bytes;
  end

  // Select the bypass source and the macro one cycle ahead, in every copy
  always_ff @(posedge clk) begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      k_read_source[c] <= k_source;
      o_read_source[c] <= o_source;
      o_read_kept_source[c] <= o_source & {4{o_keep}};
      for (int m = 0; m < 4; m++) begin
        k_read_macro[c][m] <= (k_source == 4'd0) & (k_counter[8:7] == m[1:0]);
        o_read_macro[c][m] <= (o_source == 4'd0) & (o_counter[8:7] == m[1:0]);
        o_read_kept_macro[c][m] <= (o_source == 4'd0) & (o_counter[8:7] == m[1:0]) & o_keep;
      end
    end
  end

  // Spread one select bit of every copy over that copy's part of the word
  function automatic logic [63:0] spread(input logic [SELECT_COPIES-1:0][3:0] copies, input logic [1:0] index);
    for (int c = 0; c < SELECT_COPIES; c++) begin
      spread[c*COPY_BITS +: COPY_BITS] = {COPY_BITS{copies[c][index]}};
    end
  endfunction

  // Drive the macro read ports
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      k_reads[m] = k_start & (k_counter[8:7] == m[1:0]);
      o_reads[m] = o_start & (o_counter[8:7] == m[1:0]);
      read_enable[m] = k_reads[m] | o_reads[m];
      read_address[m] = k_reads[m] ? k_counter[6:0] : o_counter[6:0];
    end
  end

  // Pick the base value of lane K
  always_comb begin
    k_bypass = (spread(k_read_source, FROM_K_WRITE) & k_write_data)
             | (spread(k_read_source, FROM_O_WRITE) & o_write_data)
             | (spread(k_read_source, FROM_K_WRITTEN) & k_written_data)
             | (spread(k_read_source, FROM_O_WRITTEN) & o_written_data);
    k_memory = '0;
    for (int m = 0; m < 4; m++) begin
      k_memory = k_memory | (spread(k_read_macro, m[1:0]) & read_data[m]);
    end
    k_base = k_bypass | k_memory;
  end

  // Pick the base value of lane O
  always_comb begin
    o_bypass = (spread(o_read_source, FROM_K_WRITE) & k_write_data)
             | (spread(o_read_source, FROM_O_WRITE) & o_write_data)
             | (spread(o_read_source, FROM_K_WRITTEN) & k_written_data)
             | (spread(o_read_source, FROM_O_WRITTEN) & o_written_data);
    o_memory = '0;
    for (int m = 0; m < 4; m++) begin
      o_memory = o_memory | (spread(o_read_macro, m[1:0]) & read_data[m]);
    end
    o_base = o_bypass | o_memory;
  end

  // A clear selects no source, so that lane O adds its increment to zero
  always_comb begin
    o_kept_bypass = (spread(o_read_kept_source, FROM_K_WRITE) & k_write_data)
                  | (spread(o_read_kept_source, FROM_O_WRITE) & o_write_data)
                  | (spread(o_read_kept_source, FROM_K_WRITTEN) & k_written_data)
                  | (spread(o_read_kept_source, FROM_O_WRITTEN) & o_written_data);
    o_kept_memory = '0;
    for (int m = 0; m < 4; m++) begin
      o_kept_memory = o_kept_memory | (spread(o_read_kept_macro, m[1:0]) & read_data[m]);
    end
    o_kept_base = o_kept_bypass | o_kept_memory;
  end

  // Add packets [63:40] and bytes [39:0], both wrapping
  assign k_sum[63:40] = k_base[63:40] + {22'd0, k_read_packets};
  assign k_sum[39:0] = k_base[39:0] + {23'd0, k_read_bytes};
  assign o_sum[63:40] = o_kept_base[63:40] + {22'd0, o_read_packets};
  assign o_sum[39:0] = o_kept_base[39:0] + {23'd0, o_read_bytes};
  assign o_return[63:40] = o_base[63:40] + {23'd0, o_read_return_packets};
  assign o_return[39:0] = o_base[39:0] + {24'd0, o_read_return_bytes};

  // Write-data stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      k_write_valid <= 1'b0;
      o_write_valid <= o_read_flush;
      o_write_flush <= o_read_flush;
      result_valid <= 1'b0;
    end else begin
      k_write_valid <= k_read_valid;
      o_write_valid <= o_read_valid;
      o_write_flush <= o_read_flush;
      result_valid <= o_read_valid & o_read_return;
    end
  end

  always_ff @(posedge clk) begin
    k_write_counter <= k_read_counter;
    k_write_data <= k_sum;
    o_write_counter <= o_read_counter;
    o_write_data <= o_sum;
    result_value <= {64{o_read_valid & o_read_return}} & o_return;
  end

  assign op_done = result_valid;
  assign op_value = result_value;

  // Write-stage registers hold the value written at this edge for the bypass
  // Their valid and counter are not kept, because the source select is decided from the write-data stage.
  always_ff @(posedge clk) begin
    k_written_data <= k_write_data;
    o_written_data <= o_write_data;
  end

  // Drive the macro write ports
  // Writes are held off in scan mode, and during core reset but for the side register's write, to keep the counters.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      k_writes[m] = k_write_valid & (k_write_counter[8:7] == m[1:0]);
      o_writes[m] = o_write_valid & (o_write_counter[8:7] == m[1:0]);
      write_enable[m] = ((k_writes[m] & ~core_rst) | (o_writes[m] & (~core_rst | o_write_flush))) & ~scan_mode;
      write_address[m] = k_writes[m] ? k_write_counter[6:0] : o_write_counter[6:0];
      write_data[m] = k_writes[m] ? k_write_data : o_write_data;
    end
  end

  // Counter macros
  for (genvar m = 0; m < 4; m++) begin : g_ram
    acl_counter_ram u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable[m]),
      .read_address(read_address[m]),
      .read_data(read_data[m]),
      .write_enable(write_enable[m]),
      .write_address(write_address[m]),
      .write_data(write_data[m])
    );
  end

endmodule
