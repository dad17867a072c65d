// Testbench stimulus: random numbers, rule plans and keys

`timescale 1ns/1ps

package acl_tb_stimulus;

  import acl_tb_model::*;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam int MAX_VALUES = 128;

  typedef struct packed {
    logic        valid;
    logic [47:0] meta;
    key_t        key;
  } slot_t;

  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic [31:0] data;
  } xfer_t;

  typedef struct packed {
    logic [2:0]  slice;
    logic [7:0]  bucket;
    logic [1:0]  way;
    key_t        key;
    logic [31:0] action;
    logic [11:0] priority_value;
    logic [1:0]  group;
    logic [8:0]  index;
  } rule_t;

  // Random generator state (splitmix64)
  logic [63:0] rng_state = 64'd1;

  // Key values per slice
  key_t slice_mask [NUM_SLICES];
  key_t slice_rule_value [NUM_SLICES][MAX_VALUES];
  int   slice_rule_count [NUM_SLICES];
  key_t slice_miss_value [NUM_SLICES][MAX_VALUES];
  int   slice_miss_count [NUM_SLICES];
  key_t mask_union = '0;

  rule_t      rules [$];
  logic [7:0] plan_disp [NUM_SLICES][BUCKETS];
  int         plan_used [NUM_SLICES][BUCKETS];
  int         next_counter [NUM_GROUPS];

  // Class methods are compiled once, while functions are copied into every caller.
  // Keep them free of loops that call other methods, which the simulator has miscompiled.
  class acl_stimulus;

    static function logic [63:0] rand64();
      logic [63:0] z;
      rng_state = rng_state + 64'h9E3779B97F4A7C15;
      z = rng_state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    static function int rand_below(int limit);
      return int'(rand64() % 64'(limit));
    endfunction

    static function key_t rand_key();
      return {rand64(), rand64(), rand64(), rand64(), rand64()};
    endfunction

    static function logic [15:0] rand_length();
      int pick;
      pick = rand_below(16);
      if (pick == 0) begin
        return 16'hFFFF;
      end
      if (pick == 1) begin
        return 16'd0;
      end
      return 16'(64 + rand_below(9153));
    endfunction


    static function xfer_t write_xfer(logic [11:0] addr, logic [31:0] data);
      xfer_t value;
      value.write = 1'b1;
      value.size = 3'd2;
      value.trans = TRANS_NONSEQ;
      value.addr = addr;
      value.data = data;
      return value;
    endfunction

    static function xfer_t read_xfer(logic [11:0] addr);
      xfer_t value;
      value.write = 1'b0;
      value.size = 3'd2;
      value.trans = TRANS_NONSEQ;
      value.addr = addr;
      value.data = '0;
      return value;
    endfunction

    static function logic [31:0] make_cmd(logic [2:0] op, int s, int row, int way, int group, int index,
                                             bit parity_invert);
      logic [31:0] value;
      value = '0;
      value[2:0] = op;
      value[3] = parity_invert;
      value[6:4] = 3'(s);
      value[15:8] = 8'(row);
      value[17:16] = 2'(way);
      value[19:18] = 2'(group);
      value[28:20] = 9'(index);
      return value;
    endfunction
  endclass

  function automatic xfer_t write_xfer(logic [11:0] addr, logic [31:0] data);
    return acl_stimulus::write_xfer(addr, data);
  endfunction

  function automatic xfer_t read_xfer(logic [11:0] addr);
    return acl_stimulus::read_xfer(addr);
  endfunction

  function automatic logic [31:0] make_cmd(logic [2:0] op, int s, int row, int way, int group, int index,
                                           bit parity_invert);
    return acl_stimulus::make_cmd(op, s, row, way, group, index, parity_invert);
  endfunction

  function automatic logic [63:0] rand64();
    return acl_stimulus::rand64();
  endfunction

  function automatic int rand_below(int limit);
    return acl_stimulus::rand_below(limit);
  endfunction

  function automatic key_t rand_key();
    return acl_stimulus::rand_key();
  endfunction

  function automatic logic [15:0] rand_length();
    return acl_stimulus::rand_length();
  endfunction

  // Fill the unmasked bits at random
  function automatic key_t compose_key(key_t values);
    return (rand_key() & ~mask_union) | values;
  endfunction

  function automatic key_t random_values(int hit_percent);
    key_t values;
    values = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (slice_rule_count[s] > 0 && rand_below(100) < hit_percent) begin
        values |= slice_rule_value[s][rand_below(slice_rule_count[s])];
      end else if (slice_miss_count[s] > 0) begin
        values |= slice_miss_value[s][rand_below(slice_miss_count[s])];
      end
    end
    return values;
  endfunction

  function automatic slot_t make_slot(key_t values, logic [15:0] length);
    slot_t slot;
    slot.valid = 1'b1;
    slot.key = compose_key(values);
    slot.meta = {32'(rand64()), length};
    return slot;
  endfunction




  function automatic void plan_reset();
    rules.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_mask[s] = '0;
      slice_rule_count[s] = 0;
      slice_miss_count[s] = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        plan_disp[s][b] = 8'(rand64());
        plan_used[s][b] = 0;
      end
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      next_counter[g] = rand_below(COUNTERS);
    end
    mask_union = '0;
  endfunction

  // Give each slice 40 key bits and a mask inside them
  function automatic void plan_masks(int active_slices);
    int order [320];
    for (int i = 0; i < 320; i++) begin
      order[i] = i;
    end
    for (int i = 319; i > 0; i--) begin
      int j;
      int t;
      j = rand_below(i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    mask_union = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_mask[s] = '0;
      if (active_slices[s]) begin
        for (int i = 0; i < 40; i++) begin
          if (rand_below(4) != 0) begin
            slice_mask[s][order[40*s + i]] = 1'b1;
          end
        end
      end
      mask_union |= slice_mask[s];
    end
  endfunction

  function automatic int planned_bucket(int s, key_t value);
    logic [7:0] h1;
    logic [7:0] h2;
    h1 = hash(value & slice_mask[s], 0);
    h2 = hash(value & slice_mask[s], 1);
    return int'(h1 ^ plan_disp[s][h2]);
  endfunction

  function automatic bit value_taken(int s, key_t value);
    for (int i = 0; i < slice_rule_count[s]; i++) begin
      if (slice_rule_value[s][i] == value) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < slice_miss_count[s]; i++) begin
      if (slice_miss_value[s][i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int take_counter(int g);
    int c;
    c = next_counter[g];
    next_counter[g] = (next_counter[g] + 37) % COUNTERS;
    return c;
  endfunction

  // Find a counter no rule uses
  function automatic int unused_counter(int g);
    bit searching;
    int c;
    bit used;
    c = 0;
    searching = 1'b1;
    while (searching) begin
      c = rand_below(COUNTERS);
      used = 1'b0;
      foreach (rules[i]) begin
        if (rules[i].group == g && rules[i].index == c) begin
          used = 1'b1;
        end
      end
      searching = used;
    end
    return c;
  endfunction

  // Plan a rule on a fresh value
  function automatic int plan_rule(int s, int g, logic [11:0] priority_value, int index);
    bit searching;
    key_t value;
    int b;
    rule_t rule;
    searching = 1'b1;
    while (searching) begin
      value = rand_key() & slice_mask[s];
      b = planned_bucket(s, value);
      searching = plan_used[s][b] >= WAYS || value_taken(s, value);
    end
    rule.slice = 3'(s);
    rule.bucket = 8'(b);
    rule.way = 2'(plan_used[s][b]);
    rule.key = value;
    rule.action = 32'(rand64());
    rule.priority_value = priority_value;
    rule.group = 2'(g);
    rule.index = 9'(index);
    plan_used[s][b]++;
    slice_rule_value[s][slice_rule_count[s]] = value;
    slice_rule_count[s]++;
    rules.push_back(rule);
    return rules.size() - 1;
  endfunction

  // Plan a rule on a given value, pointing its displacement entry at bucket target while no rule or miss value
  // of the slice has fixed that entry. Returns -1 when the bucket it reaches is full.
  function automatic int plan_rule_on(int s, int g, logic [11:0] priority_value, int index, key_t value, int target);
    key_t masked;
    logic [7:0] h1;
    logic [7:0] h2;
    bit fixed;
    int b;
    rule_t rule;
    masked = value & slice_mask[s];
    h1 = hash(masked, 0);
    h2 = hash(masked, 1);
    fixed = 1'b0;
    for (int i = 0; i < slice_rule_count[s]; i++) begin
      fixed |= hash(slice_rule_value[s][i], 1) == h2;
    end
    for (int i = 0; i < slice_miss_count[s]; i++) begin
      fixed |= hash(slice_miss_value[s][i], 1) == h2;
    end
    if (!fixed) begin
      plan_disp[s][h2] = h1 ^ 8'(target);
    end
    b = int'(h1 ^ plan_disp[s][h2]);
    if (plan_used[s][b] >= WAYS || value_taken(s, masked) || slice_rule_count[s] >= MAX_VALUES) begin
      return -1;
    end
    rule.slice = 3'(s);
    rule.bucket = 8'(b);
    rule.way = 2'(plan_used[s][b]);
    rule.key = masked;
    rule.action = 32'(rand64());
    rule.priority_value = priority_value;
    rule.group = 2'(g);
    rule.index = 9'(index);
    plan_used[s][b]++;
    slice_rule_value[s][slice_rule_count[s]] = masked;
    slice_rule_count[s]++;
    rules.push_back(rule);
    return rules.size() - 1;
  endfunction

  // Plan a rule beside another in its bucket
  function automatic int plan_rule_beside(int first, int g, logic [11:0] priority_value, int index);
    rule_t rule;
    rule = rules[first];
    if (plan_used[rule.slice][rule.bucket] >= WAYS) begin
      return -1;
    end
    rule.way = 2'(plan_used[rule.slice][rule.bucket]);
    rule.action = 32'(rand64());
    rule.priority_value = priority_value;
    rule.group = 2'(g);
    rule.index = 9'(index);
    plan_used[rule.slice][rule.bucket]++;
    rules.push_back(rule);
    return rules.size() - 1;
  endfunction

  function automatic void plan_miss(int s);
    bit searching;
    key_t value;
    searching = 1'b1;
    while (searching) begin
      value = rand_key() & slice_mask[s];
      searching = value_taken(s, value);
    end
    slice_miss_value[s][slice_miss_count[s]] = value;
    slice_miss_count[s]++;
  endfunction

  function automatic void plan_random_rules(int s, int count, int misses);
    for (int i = 0; i < count; i++) begin
      int g;
      g = rand_below(NUM_GROUPS);
      void'(plan_rule(s, g, 12'(rand64()), take_counter(g)));
    end
    for (int i = 0; i < misses; i++) begin
      plan_miss(s);
    end
  endfunction

  function automatic entry_t rule_entry(rule_t rule);
    return make_entry(rule.key, rule.action, rule.priority_value, rule.group, rule.index, 1'b1);
  endfunction

  // Build key values with miss values in the other slices
  function automatic key_t values_with(int s, key_t value);
    key_t values;
    values = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (k == s) begin
        values |= value;
      end else if (slice_miss_count[k] > 0) begin
        values |= slice_miss_value[k][rand_below(slice_miss_count[k])];
      end
    end
    return values;
  endfunction

  // Key chunks reaching any h1, h2 in one slice
  logic [39:0] region_basis [NUM_SLICES][16];

  // Give slice s key bits 40s to 40s+39 and solve its hashes over them
  function automatic bit plan_regions();
    bit solved;
    solved = 1'b1;
    mask_union = '1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [15:0] image [16];
      logic [39:0] combo [16];
      bit have [16];
      slice_mask[s] = '0;
      slice_mask[s][40*s +: 40] = '1;
      for (int o = 0; o < 16; o++) begin
        image[o] = '0;
        combo[o] = '0;
        have[o] = 1'b0;
      end

      // Reduce each key bit's hash image to a new pivot
      for (int j = 0; j < 40; j++) begin
        logic [15:0] v;
        logic [39:0] c;
        int top;
        for (int o = 0; o < 16; o++) begin
          v[o] = hash_row[o / 8][o % 8][40*s + j];
        end
        c = 40'd1 << j;
        for (int p = 15; p >= 0; p--) begin
          if (v[p] && have[p]) begin
            v ^= image[p];
            c ^= combo[p];
          end
        end
        if (v != '0) begin
          top = 0;
          for (int p = 0; p < 16; p++) begin
            if (v[p]) begin
              top = p;
            end
          end
          image[top] = v;
          combo[top] = c;
          have[top] = 1'b1;
        end
      end

      // Clear the bits below each pivot
      for (int p = 0; p < 16; p++) begin
        for (int q = 0; q < p; q++) begin
          if (image[p][q]) begin
            image[p] ^= image[q];
            combo[p] ^= combo[q];
          end
        end
        if (!have[p] || image[p] != 16'(1 << p)) begin
          solved = 1'b0;
        end
        region_basis[s][p] = combo[p];
      end
    end
    return solved;
  endfunction

  // Key bits of slice s whose masked key hashes to h1, h2
  function automatic key_t region_key(int s, logic [7:0] h1, logic [7:0] h2);
    logic [15:0] target;
    logic [39:0] chunk;
    key_t value;
    target = {h2, h1};
    chunk = '0;
    for (int o = 0; o < 16; o++) begin
      if (target[o]) begin
        chunk ^= region_basis[s][o];
      end
    end
    value = '0;
    value[40*s +: 40] = chunk;
    return value;
  endfunction

endpackage
