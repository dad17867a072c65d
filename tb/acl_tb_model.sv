// Testbench reference model

`timescale 1ns/1ps

package acl_tb_model;

  localparam int NUM_SLICES = 8;
  localparam int NUM_GROUPS = 4;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int COUNTERS = 512;
  localparam int LATENCY = 17;

  typedef logic [319:0] key_t;
  typedef logic [383:0] entry_t;

  // Outcome of one lookup
  typedef struct packed {
    logic [3:0]      hit;
    logic [63:0]     action;
    logic            error;
    logic [7:0]      slice_error;
    logic [3:0][8:0] counter;
    logic [3:0][2:0] slice;
    logic [3:0][1:0] way;
    logic [3:0][7:0] bucket;
    logic            unknown;
  } result_t;

  // Write not yet known to have landed
  typedef struct packed {
    logic        active;
    logic [2:0]  op;
    logic [2:0]  slice;
    logic [7:0]  row;
    logic [1:0]  way;
    key_t        mask;
    entry_t      entry;
    logic [31:0] word;
  } pending_t;

  key_t hash_row [2][8];

  key_t       mask [NUM_SLICES];
  bit         mask_known [NUM_SLICES];
  logic [7:0] disp [NUM_SLICES][BUCKETS];
  bit         disp_known [NUM_SLICES][BUCKETS];
  entry_t     entry [NUM_SLICES][BUCKETS][WAYS];
  bit         entry_known [NUM_SLICES][BUCKETS][WAYS];
  pending_t   pending;

  logic [63:0] counter [NUM_GROUPS][COUNTERS];

  // Class methods are compiled once, while functions are copied into every caller.
  // Keep them free of loops that call other methods, which the simulator has miscompiled.
  class acl_hash;

    static function logic [7:0] hash(key_t masked, int h);
      logic [7:0] value;
      for (int i = 0; i < 8; i++) begin
        value[i] = ^(masked & hash_row[h][i]);
      end
      return value;
    endfunction

    static function logic [7:0] entry_parity(entry_t value);
      logic [7:0] parity;
      for (int i = 0; i < 8; i++) begin
        parity[i] = ^value[47*i +: 47];
      end
      return parity;
    endfunction

    static function entry_t make_entry(key_t key, logic [31:0] action, logic [11:0] priority_value,
                                          logic [1:0] group, logic [8:0] counter_index, logic valid);
      entry_t value;
      value = '0;
      value[319:0] = key;
      value[351:320] = action;
      value[363:352] = priority_value;
      value[365:364] = group;
      value[374:366] = counter_index;
      value[375] = valid;
      value[383:376] = entry_parity(value);
      return value;
    endfunction

  endclass

  function automatic logic [7:0] hash(key_t masked, int h);
    return acl_hash::hash(masked, h);
  endfunction

  function automatic logic [7:0] entry_parity(entry_t value);
    return acl_hash::entry_parity(value);
  endfunction

  function automatic entry_t make_entry(key_t key, logic [31:0] action, logic [11:0] priority_value,
                                        logic [1:0] group, logic [8:0] counter_index, logic valid);
    return acl_hash::make_entry(key, action, priority_value, group, counter_index, valid);
  endfunction

  // Build the hash rows from splitmix64
  function automatic void build_hash_rows();
    logic [63:0] state;
    logic [63:0] z;
    logic [63:0] outputs [80];
    state = '0;
    for (int k = 0; k < 80; k++) begin
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      outputs[k] = z ^ (z >> 31);
    end
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 8; i++) begin
        for (int w = 0; w < 5; w++) begin
          hash_row[h][i][64*w +: 64] = outputs[40*h + 5*i + w];
        end
      end
    end
  endfunction


  // Forget all written state
  function automatic void reset_state();
    build_hash_rows();
    pending = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      mask[s] = '0;
      mask_known[s] = 1'b0;
      for (int b = 0; b < BUCKETS; b++) begin
        disp[s][b] = '0;
        disp_known[s][b] = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
          entry[s][b][w] = '0;
          entry_known[s][b][w] = 1'b0;
        end
      end
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter[g][c] = '0;
      end
    end
  endfunction



  // Build an entry from the staging words
  function automatic entry_t entry_from_staging(logic [11:0][31:0] words, logic parity_invert);
    entry_t value;
    value = '0;
    for (int i = 0; i < 10; i++) begin
      value[32*i +: 32] = words[i];
    end
    value[351:320] = words[10];
    value[375:352] = words[11][23:0];
    value[383:376] = entry_parity(value);
    value[376] = value[376] ^ parity_invert;
    return value;
  endfunction

  function automatic key_t mask_of(int s, bit use_pending);
    if (use_pending && pending.active && pending.op == 3'd1 && pending.slice == s) begin
      return pending.mask;
    end
    return mask[s];
  endfunction

  function automatic logic [7:0] disp_of(int s, int index, bit use_pending);
    if (use_pending && pending.active && pending.op == 3'd3 && pending.slice == s
        && pending.row[5:0] == index[7:2]) begin
      return pending.word[8*index[1:0] +: 8];
    end
    return disp[s][index];
  endfunction

  function automatic bit disp_known_of(int s, int index, bit use_pending);
    if (use_pending && pending.active && pending.op == 3'd3 && pending.slice == s
        && pending.row[5:0] == index[7:2]) begin
      return 1'b1;
    end
    return disp_known[s][index];
  endfunction

  function automatic entry_t entry_of(int s, int b, int w, bit use_pending);
    if (use_pending && pending.active && pending.op == 3'd2 && pending.slice == s
        && pending.row == b && pending.way == w) begin
      return pending.entry;
    end
    return entry[s][b][w];
  endfunction

  function automatic bit entry_known_of(int s, int b, int w, bit use_pending);
    if (use_pending && pending.active && pending.op == 3'd2 && pending.slice == s
        && pending.row == b && pending.way == w) begin
      return 1'b1;
    end
    return entry_known[s][b][w];
  endfunction

  function automatic int bucket_of(int s, key_t key, bit use_pending);
    key_t masked;
    logic [7:0] h1;
    logic [7:0] h2;
    masked = key & mask_of(s, use_pending);
    h1 = hash(masked, 0);
    h2 = hash(masked, 1);
    return int'(h1 ^ disp_of(s, int'(h2), use_pending));
  endfunction

  // Look up, reduce and merge one key
  function automatic result_t lookup(key_t key, bit use_pending);
    result_t result;
    logic [11:0] best [NUM_GROUPS];
    bit found [NUM_GROUPS];
    logic [31:0] action [NUM_GROUPS];
    int lane;
    result = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      best[g] = '0;
      found[g] = 1'b0;
      action[g] = '0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      key_t masked;
      logic [7:0] h1;
      logic [7:0] h2;
      int b;
      masked = key & mask_of(s, use_pending);
      h1 = hash(masked, 0);
      h2 = hash(masked, 1);
      if (!mask_known[s] && !(use_pending && pending.active && pending.op == 3'd1 && pending.slice == s)) begin
        result.unknown = 1'b1;
      end
      if (!disp_known_of(s, int'(h2), use_pending)) begin
        result.unknown = 1'b1;
      end
      b = int'(h1 ^ disp_of(s, int'(h2), use_pending));
      for (int w = 0; w < WAYS; w++) begin
        entry_t value;
        logic [1:0] g;
        value = entry_of(s, b, w, use_pending);
        if (!entry_known_of(s, b, w, use_pending)) begin
          result.unknown = 1'b1;
        end
        if (entry_parity(value) != value[383:376]) begin
          result.error = 1'b1;
          result.slice_error[s] = 1'b1;
        end else if (value[375] && value[319:0] == masked) begin
          g = value[365:364];
          if (!found[g] || value[363:352] > best[g]) begin
            found[g] = 1'b1;
            best[g] = value[363:352];
            action[g] = value[351:320];
            result.counter[g] = value[374:366];
            result.slice[g] = 3'(s);
            result.way[g] = 2'(w);
            result.bucket[g] = 8'(b);
          end
        end
      end
    end

    // Fill the lanes in the order 3, 0, 1, 2
    lane = 0;
    for (int k = 0; k < NUM_GROUPS; k++) begin
      int g;
      g = (k + NUM_GROUPS - 1) % NUM_GROUPS;
      if (found[g]) begin
        result.hit[g] = 1'b1;
        if (lane < 2) begin
          result.action[32*lane +: 32] = action[g];
        end
        lane++;
      end
    end
    return result;
  endfunction

  // Add with separate field wrap
  function automatic logic [63:0] counter_add(logic [63:0] value, logic [23:0] packets, logic [39:0] bytes);
    logic [63:0] sum;
    sum[63:40] = value[63:40] + packets;
    sum[39:0] = value[39:0] + bytes;
    return sum;
  endfunction

  function automatic logic [63:0] counter_sub(logic [63:0] value, logic [63:0] amount);
    logic [63:0] difference;
    difference[63:40] = value[63:40] - amount[63:40];
    difference[39:0] = value[39:0] - amount[39:0];
    return difference;
  endfunction

  // Commit the pending write
  function automatic void commit_pending();
    if (!pending.active) begin
      return;
    end
    case (pending.op)
      3'd1: begin
        mask[pending.slice] = pending.mask;
        mask_known[pending.slice] = 1'b1;
      end
      3'd2: begin
        entry[pending.slice][pending.row][pending.way] = pending.entry;
        entry_known[pending.slice][pending.row][pending.way] = 1'b1;
      end
      3'd3: begin
        for (int i = 0; i < 4; i++) begin
          disp[pending.slice][4*pending.row[5:0] + i] = pending.word[8*i +: 8];
          disp_known[pending.slice][4*pending.row[5:0] + i] = 1'b1;
        end
      end
      default: ;
    endcase
    pending = '0;
  endfunction


endpackage
