// ACL top-level testbench

`timescale 1ns/1ps

module acl_tb;

  import acl_tb_model::*;
  import acl_tb_stimulus::*;
  import acl_memory_counts::*;
  import acl_entry_counts::*;

  // Register map
  localparam logic [11:0] ADDR_MASK   = 12'h000;
  localparam logic [11:0] ADDR_ENTRY  = 12'h040;
  localparam logic [11:0] ADDR_CMD    = 12'h080;
  localparam logic [11:0] ADDR_STATUS = 12'h084;
  localparam logic [11:0] ADDR_CNT_LO = 12'h088;
  localparam logic [11:0] ADDR_CNT_HI = 12'h08C;

  localparam logic [2:0] OP_WRITE_MASK   = 3'd1;
  localparam logic [2:0] OP_WRITE_ENTRY  = 3'd2;
  localparam logic [2:0] OP_WRITE_DISP   = 3'd3;
  localparam logic [2:0] OP_READ_COUNTER = 3'd4;
  localparam logic [2:0] OP_READ_CLEAR   = 3'd5;
  localparam logic [2:0] OP_CLEAR_PARITY = 3'd6;

  localparam int STATE_UNKNOWN       = 0;
  localparam int STATE_EXACT         = 1;
  localparam int STATE_MAYBE_CLEARED = 2;

  localparam int POLL_LIMIT = 400;

  // A key on key_* in cycle c has its result on res_* in cycle c + LATENCY, so the output register
  // loads LATENCY - 1 edges after the edge that samples the key.
  localparam int LATENCY_EDGES = LATENCY - 1;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         key_valid = 1'b0;
  logic [319:0] key_data = '0;
  logic [47:0]  key_meta = '0;
  logic         res_valid;
  logic [63:0]  res_action;
  logic [3:0]   res_hit;
  logic [31:0]  res_tag;
  logic         res_error;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  // Single subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  acl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_meta      (key_meta),
    .res_valid     (res_valid),
    .res_action    (res_action),
    .res_hit       (res_hit),
    .res_tag       (res_tag),
    .res_error     (res_error),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  real period_ns = 0.709;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(0.1);
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Fabric clock, phase unrelated to clk
  initial begin : fabric_clock
    #(0.737);
    forever begin
      hclk = 1'b1;
      #(1.0);
      hclk = 1'b0;
      #(1.0);
    end
  end

  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // Scan inputs in functional operation
  // The top's constraints drop setup into the slices' scan_in pins in functional mode, which holds only while scan_en
  // is 0. Each slice takes scan_en straight from the port, so the assertion sits on the port.
  bit          functional_mode = 1'b1;
  logic [63:0] scan_in_state = 64'h6A09_E667_F3BC_C909;

  slice_scan_en_low: assert property (@(posedge clk) disable iff (!functional_mode) scan_en === 1'b0)
    else $error("slice_scan_en_low: scan_en is %b at core clock edge %0d of functional operation", scan_en,
                clk_cycle);

  // Drive random values into the scan chains, from a generator of their own so that the tests draw as before
  always @(negedge clk) begin
    if (functional_mode) begin
      scan_in_state = scan_in_state ^ (scan_in_state << 13);
      scan_in_state = scan_in_state ^ (scan_in_state >> 7);
      scan_in_state = scan_in_state ^ (scan_in_state << 17);
      scan_in = scan_in_state[9:0];
    end else begin
      scan_in = '0;
    end
  end

  // Raise scan_en for one cycle amid the keys when asked, a bad case that slice_scan_en_low must stop
  initial begin : scan_en_pulse
    if ($test$plusargs("scan_en_pulse")) begin
      wait (keys_driven >= 100);
      @(negedge clk);
      $display("  bad case: scan_en raised for one cycle after %0d keys", keys_driven);
      scan_en = 1'b1;
      @(negedge clk);
      scan_en = 1'b0;
    end
  end

  // Time of the last clk edge
  realtime clk_rise_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;

  // Errors and end of run
  int    error_count = 0;
  string first_error = "";
  string test_name = "workload";
  real   watchdog_ns = 400000.0;

  function automatic void mismatch(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 40) begin
      $display("MISMATCH at %0.1f ns, cycle %0d: %s", $realtime, clk_cycle, message);
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s, first: %s", error_count, test_name, first_error);
      $error("BENCH FAIL: %s", first_error);
      $finish;
    end
  endtask

  initial begin : watchdog
    #(1.0);
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        mismatch($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
        finish_bench();
      end
      if (error_count > 40) begin
        finish_bench();
      end
    end
  end





  // Key driver and result scoreboard


  typedef struct packed {
    longint      cycle;
    logic [47:0] meta;
    logic        dropped;
    logic        two;
    int          pend_id;
    result_t     old_result;
    result_t     new_result;
  } expect_t;

  typedef struct packed {
    longint      cycle;
    logic [1:0]  group;
    logic [8:0]  index;
    logic [15:0] length;
  } increment_t;

  slot_t      drive_queue [$];
  expect_t    expect_queue [$];
  increment_t recent_increments [$];

  bit     scoreboard_on = 1'b0;
  bit     filler_traffic = 1'b0;
  int     filler_hit_percent = 0;
  longint keys_driven = 0;
  longint results_checked = 0;
  longint last_idle_cycle = -1;
  int     max_latency = 0;

  // Throughput window
  bit     measure_on = 1'b0;
  longint measure_results = 0;
  longint measure_first = -1;
  longint measure_last = -1;

  // Core reset bookkeeping
  bit     core_reset_active = 1'b0;
  longint reset_n_cycle = -1000;
  longint reset_m_cycle = -1000;
  longint core_reset_ignore_until = -1000;
  bit     first_accepted_seen = 1'b0;

  // Port values in idle cycles, random unless set
  bit          idle_data_on = 1'b0;
  key_t        idle_data = '0;
  logic [47:0] idle_meta = '0;

  // Pending write alternatives
  int     pend_id = 0;
  int     pend_new_seen_id = -1;
  int     pend_old_resolved_id = -1;
  bit     pend_frozen = 1'b0;

  // Key slot of one pending write, which keys sampled before it must not see and keys after it must see
  int     slot_pend_id = -1;
  longint slot_cycle = -1;

  // Entry memory writes since the last ledger check, per slice and way
  // A completed entry write is expected once, an aborted one is optional until lookups show whether it landed.
  int     ledger_base [8][WAYS][3];
  int     ledger_unknown_base [8][WAYS][3];
  int     ledger_expected [8][WAYS];
  int     ledger_optional [8][WAYS];
  int     ledger_writes_checked = 0;

  // Capture edges after a scan shift can write each way once from each of the shifted-in S1, S2 and S3 write
  // registers, since scan_mode holds in_wr_en low until the core reset has cleared them.
  localparam int SCAN_CAPTURE_WRITES = 3;

  // Entry memory reads since the last ledger check
  // Every key reads every memory of every slice once, and idle cycles and writes read none. Keys still in flight
  // at either end of the interval, or dropped by a core reset in it, leave only an upper bound.
  int     ledger_read_base [8][WAYS][3];
  int     ledger_unknown_read_base [8][WAYS][3];
  longint ledger_keys_base = 0;
  longint ledger_base_cycle = 0;
  bit     ledger_base_quiet = 1'b0;
  bit     ledger_reads_off = 1'b0;
  longint last_key_cycle = -1000;
  longint last_reset_cycle = -1000;
  int     read_checks = 0;
  int     exact_read_checks = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      last_reset_cycle = clk_cycle;
    end
  end

  always @(negedge rst_n) last_reset_cycle = clk_cycle;

  // Counter model state
  int          counter_state [NUM_GROUPS][COUNTERS];
  logic [63:0] counter_alt [NUM_GROUPS][COUNTERS];
  logic [63:0] counter_unc [NUM_GROUPS][COUNTERS];
  logic [63:0] counter_hits [NUM_GROUPS][COUNTERS];
  logic [63:0] counter_cleared [NUM_GROUPS][COUNTERS];
  logic [63:0] counter_base [NUM_GROUPS][COUNTERS];
  int          counter_key_hits [NUM_GROUPS][COUNTERS];

  // Result cycle of the last hit on each counter, and how often hits on one counter came 1, 2 and 3 or more
  // cycles apart
  longint      counter_last_hit [NUM_GROUPS][COUNTERS];
  int          hit_spacing [4];

  // Open counter command
  bit          window_open = 1'b0;
  logic [1:0]  window_group = '0;
  logic [8:0]  window_index = '0;
  logic [63:0] window_start = '0;
  logic [15:0] window_lengths [$];

  // Expected sticky parity flags
  logic [7:0] sticky_expected = '0;
  bit         sticky_known = 1'b1;

  // Wins per slice, bucket and way
  int entry_wins [NUM_SLICES][BUCKETS][WAYS];

  // Merge patterns seen
  bit pattern_seen [16];


  function automatic logic [63:0] increment_word(logic [15:0] length);
    return {24'd1, 24'd0, length};
  endfunction

  function automatic void apply_increment(int g, int c, logic [15:0] length, longint result_cycle);
    increment_t record;
    if (counter_last_hit[g][c] >= 0 && result_cycle > counter_last_hit[g][c]) begin
      hit_spacing[result_cycle - counter_last_hit[g][c] >= 3 ? 3 : int'(result_cycle - counter_last_hit[g][c])]++;
    end
    counter_last_hit[g][c] = result_cycle;
    counter_hits[g][c] = counter_add(counter_hits[g][c], 24'd1, 40'(length));
    counter_key_hits[g][c]++;
    if (result_cycle == reset_n_cycle + 1) begin
      counter_unc[g][c] = counter_add(counter_unc[g][c], 24'd1, 40'(length));
      return;
    end
    counter[g][c] = counter_add(counter[g][c], 24'd1, 40'(length));
    counter_alt[g][c] = counter_add(counter_alt[g][c], 24'd1, 40'(length));
    if (window_open && window_group == g && window_index == c) begin
      window_lengths.push_back(length);
    end
    record.cycle = result_cycle;
    record.group = 2'(g);
    record.index = 9'(c);
    record.length = length;
    recent_increments.push_back(record);
    if (recent_increments.size() > 16) begin
      void'(recent_increments.pop_front());
    end
  endfunction

  function automatic string result_text(result_t value, logic [31:0] tag);
    return $sformatf("hit %b action %h error %b tag %h", value.hit, value.action, value.error, tag);
  endfunction

  function automatic string output_text();
    return $sformatf("hit %b action %h error %b tag %h", res_hit, res_action, res_error, res_tag);
  endfunction

  function automatic bit result_matches(result_t value, logic [31:0] tag);
    return res_hit === value.hit && res_action === value.action && res_error === value.error
           && res_tag === tag;
  endfunction

  function automatic void count_result(result_t value, logic [15:0] length, longint result_cycle);
    int pattern;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (value.hit[g]) begin
        apply_increment(g, int'(value.counter[g]), length, result_cycle);
        entry_wins[value.slice[g]][value.bucket[g]][value.way[g]]++;
      end
    end
    pattern = int'(value.hit);
    pattern_seen[pattern] = 1'b1;
    if (!(result_cycle >= reset_n_cycle - 1 && result_cycle <= reset_n_cycle + 1)) begin
      sticky_expected = sticky_expected | value.slice_error;
    end
  endfunction

  function automatic void check_expected(expect_t item);
    logic [31:0] tag;
    bit old_match;
    bit new_match;
    tag = item.meta[47:16];
    old_match = result_matches(item.old_result, tag);
    new_match = item.two && result_matches(item.new_result, tag);
    if (!old_match && !new_match) begin
      if (item.two) begin
        mismatch($sformatf("key sampled at cycle %0d: got %s, expected %s (old state) or %s (new state)",
                           item.cycle, output_text(),
                           result_text(item.old_result, tag), result_text(item.new_result, tag)));
      end else begin
        mismatch($sformatf("key sampled at cycle %0d: got %s, expected %s", item.cycle,
                           output_text(),
                           result_text(item.old_result, tag)));
      end
      return;
    end
    if (item.two && item.pend_id == slot_pend_id && !(old_match && new_match)) begin
      if (item.cycle < slot_cycle && !old_match) begin
        mismatch($sformatf("key sampled at cycle %0d, before the write slot at %0d, sees the write", item.cycle,
                           slot_cycle));
      end
      if (item.cycle > slot_cycle && !new_match) begin
        mismatch($sformatf("key sampled at cycle %0d, after the write slot at %0d, misses the write", item.cycle,
                           slot_cycle));
      end
    end
    if (item.two && !(old_match && new_match)) begin
      if (new_match) begin
        if (item.pend_id == pend_old_resolved_id) begin
          mismatch($sformatf("key sampled at cycle %0d sees a write that an earlier key showed had not landed",
                             item.cycle));
        end
        pend_new_seen_id = item.pend_id;
        if (item.pend_id == pend_id && pending.active && pend_frozen) begin
          ledger_resolve(1'b1);
          commit_pending();
          pend_frozen = 1'b0;
          $display("  aborted write %0d resolved: it landed", item.pend_id);
        end
      end else begin
        if (item.pend_id == pend_new_seen_id) begin
          mismatch($sformatf("key sampled at cycle %0d misses a write that an earlier key already saw",
                             item.cycle));
        end
        if (item.pend_id == pend_id && pending.active && pend_frozen) begin
          ledger_resolve(1'b0);
          pending = '0;
          pend_frozen = 1'b0;
          pend_old_resolved_id = item.pend_id;
          $display("  aborted write %0d resolved: it did not land", item.pend_id);
        end
      end
    end
    if (item.two && old_match && new_match
        && (item.old_result.hit & ~item.new_result.hit) == 0 && item.old_result.hit != 0
        && (item.old_result.counter != item.new_result.counter)) begin
      mismatch($sformatf("bench: key sampled at cycle %0d cannot tell old from new state", item.cycle));
    end
    count_result(new_match ? item.new_result : item.old_result, item.meta[15:0], clk_cycle);
  endfunction

  function automatic void check_result();
    expect_t item;
    bit due;
    if (!scoreboard_on) begin
      return;
    end
    if ($isunknown(res_valid)) begin
      mismatch("res_valid is unknown");
      return;
    end
    due = expect_queue.size() > 0 && expect_queue[0].cycle + LATENCY_EDGES == clk_cycle;
    if (due) begin
      item = expect_queue.pop_front();
      if (item.dropped) begin
        if (res_valid) begin
          mismatch($sformatf("result for key sampled at cycle %0d, which the core reset should drop", item.cycle));
        end
      end else if (!res_valid) begin
        mismatch($sformatf("no result %0d cycles after the key sampled at cycle %0d", LATENCY, item.cycle));
      end else begin
        check_expected(item);
        results_checked++;
        if (int'(clk_cycle - item.cycle) + 1 > max_latency) begin
          max_latency = int'(clk_cycle - item.cycle) + 1;
        end
        if (item.cycle == reset_m_cycle + 2) begin
          first_accepted_seen = 1'b1;
        end
        if (measure_on) begin
          measure_results++;
          if (measure_first < 0) begin
            measure_first = clk_cycle;
          end
          measure_last = clk_cycle;
        end
      end
    end else if (res_valid) begin
      int latency;
      latency = -1;
      foreach (expect_queue[i]) begin
        if (expect_queue[i].meta[47:16] == res_tag && !expect_queue[i].dropped) begin
          latency = int'(clk_cycle - expect_queue[i].cycle) + 1;
          break;
        end
      end
      mismatch($sformatf("unexpected result with tag %h (latency %0d if it belongs to a queued key)",
                         res_tag, latency));
    end
    while (expect_queue.size() > 0 && expect_queue[0].cycle + LATENCY_EDGES < clk_cycle) begin
      item = expect_queue.pop_front();
      mismatch($sformatf("key sampled at cycle %0d lost in the queue", item.cycle));
    end
    if (!res_valid && (res_action !== '0 || res_hit !== '0 || res_tag !== '0 || res_error !== 1'b0)) begin
      mismatch("result outputs are not zero while res_valid is low");
    end
  endfunction





  function automatic void drive_key();
    slot_t slot;
    expect_t item;
    bit from_queue;
    longint sample;
    sample = clk_cycle + 1;
    slot = '0;
    from_queue = drive_queue.size() > 0;
    if (from_queue) begin
      slot = drive_queue.pop_front();
    end else if (filler_traffic) begin
      slot = make_slot(random_values(filler_hit_percent), rand_length());
    end
    if (slot.valid) begin
      key_valid = 1'b1;
      key_data = slot.key;
      key_meta = slot.meta;
      keys_driven++;
      last_key_cycle = sample;
      item = '0;
      item.cycle = sample;
      item.meta = slot.meta;
      item.dropped = core_reset_active || sample <= core_reset_ignore_until;
      item.old_result = lookup(slot.key, 1'b0);
      item.two = pending.active;
      item.pend_id = pend_id;
      item.new_result = pending.active ? lookup(slot.key, 1'b1) : item.old_result;
      if (!item.dropped && (item.old_result.unknown || item.new_result.unknown)) begin
        mismatch($sformatf("bench: key sampled at cycle %0d reads state the bench never wrote", sample));
      end
      expect_queue.push_back(item);
    end else begin
      key_valid = 1'b0;
      key_data = idle_data_on ? idle_data : rand_key();
      key_meta = idle_data_on ? idle_meta : 48'(rand64());
      if (from_queue) begin
        last_idle_cycle = sample;
      end
    end
  endfunction

  always @(negedge clk) begin
    check_result();
    drive_key();
  end

  task automatic push_key(key_t values, logic [15:0] length);
    drive_queue.push_back(make_slot(values, length));
  endtask

  task automatic push_idle(int count);
    for (int i = 0; i < count; i++) begin
      drive_queue.push_back('0);
    end
  endtask

  // Wait for every queued result
  task automatic drain();
    int guard;
    guard = 0;
    while ((drive_queue.size() > 0 || expect_queue.size() > 0) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    repeat (4) @(negedge clk);
    if (expect_queue.size() > 0) begin
      mismatch("results still outstanding after the drain");
    end
  endtask

  // Resets

  task automatic core_reset_assert();
    longint n;
    @(negedge clk);
    rst_n = 1'b0;
    n = clk_cycle + 1;
    reset_n_cycle = n;
    core_reset_active = 1'b1;
    foreach (expect_queue[i]) begin
      if (expect_queue[i].cycle >= n + 2 - LATENCY_EDGES) begin
        expect_queue[i].dropped = 1'b1;
      end
    end
    // The result registered at edge n + 1 may or may not be counted
    foreach (recent_increments[i]) begin
      increment_t record;
      record = recent_increments[i];
      if (record.cycle == n + 1) begin
        counter[record.group][record.index] =
          counter_sub(counter[record.group][record.index], increment_word(record.length));
        counter_alt[record.group][record.index] =
          counter_sub(counter_alt[record.group][record.index], increment_word(record.length));
        counter_unc[record.group][record.index] =
          counter_add(counter_unc[record.group][record.index], 24'd1, 40'(record.length));
      end
    end
    recent_increments.delete();
    sticky_expected = '0;
    sticky_known = 1'b1;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    reset_m_cycle = clk_cycle + 1;
    core_reset_ignore_until = reset_m_cycle + 1;
    core_reset_active = 1'b0;
    first_accepted_seen = 1'b0;
  endtask

  // Hold rst_n low for the given number of rising edges
  task automatic core_reset_pulse(int edges);
    core_reset_assert();
    repeat (edges - 1) @(negedge clk);
    core_reset_release();
  endtask

  // Return at the falling edge where hresetn rises, so that the caller can start a transfer at once
  task automatic fabric_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    for (int i = 0; i < cycles; i++) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        mismatch("HREADYOUT low or HRESP high during the fabric reset");
      end
    end
    hresetn = 1'b1;
  endtask

  // AHB-Lite manager


  xfer_t       ahb_list [$];
  logic        ahb_resp_list [$];
  logic [31:0] ahb_rdata_list [$];

  // Predicted register contents
  logic [31:0] shadow [64];
  bit          shadow_known [64];
  bit          cmd_outstanding = 1'b0;
  bit          port_may_refuse = 1'b0;
  logic [31:0] cmd_current = '0;
  bit          aborted_known = 1'b0;
  bit          aborted_expected = 1'b0;
  int          error_responses = 0;

  function automatic bit is_rw(logic [11:0] addr);
    if (addr[11:8] != 4'd0 || addr[1:0] != 2'd0) begin
      return 1'b0;
    end
    return addr[7:2] <= 6'd9 || (addr[7:2] >= 6'd16 && addr[7:2] <= 6'd27) || addr[7:2] == 6'd32;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    if (addr[11:8] != 4'd0 || addr[1:0] != 2'd0) begin
      return 1'b0;
    end
    return is_rw(addr) || (addr[7:2] >= 6'd33 && addr[7:2] <= 6'd35);
  endfunction



  // Run ahb_list as pipelined transfers
  task automatic bus_execute(bit start_now);
    int n;
    int next;
    int addr_idx;
    int data_idx;
    int done;
    int waits;
    bit error_first;
    bit ready_last;
    n = ahb_list.size();
    ahb_resp_list.delete();
    ahb_rdata_list.delete();
    for (int i = 0; i < n; i++) begin
      ahb_resp_list.push_back(1'b0);
      ahb_rdata_list.push_back('0);
    end
    next = 0;
    addr_idx = -1;
    data_idx = -1;
    done = 0;
    waits = 0;
    error_first = 1'b0;
    ready_last = 1'b1;
    if (!start_now) begin
      @(negedge hclk);
    end
    while (done < n) begin
      if (ready_last) begin
        data_idx = addr_idx;
        addr_idx = -1;
        if (next < n) begin
          addr_idx = next;
          next++;
        end
        error_first = 1'b0;
      end

      // Drive the address phase
      if (addr_idx >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = ahb_list[addr_idx].trans;
        ahb_haddr = ahb_list[addr_idx].addr;
        ahb_hwrite = ahb_list[addr_idx].write;
        ahb_hsize = ahb_list[addr_idx].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_haddr = 12'(rand64());
        ahb_hwrite = 1'(rand64());
        ahb_hsize = 3'd2;
      end

      // Drive the data phase
      if (data_idx >= 0 && ahb_list[data_idx].write) begin
        ahb_hwdata = ahb_list[data_idx].data;
      end else begin
        ahb_hwdata = 32'(rand64());
      end

      // Sample the response
      ready_last = ahb_hreadyout === 1'b1;
      if (data_idx >= 0) begin
        if (ahb_hreadyout === 1'b1) begin
          if (ahb_hresp === 1'b1 && !error_first) begin
            mismatch($sformatf("ERROR response to %h without its first cycle", ahb_list[data_idx].addr));
          end
          ahb_resp_list[data_idx] = ahb_hresp;
          ahb_rdata_list[data_idx] = ahb_hrdata;
          done++;
        end else if (ahb_hresp === 1'b1) begin
          if (error_first) begin
            mismatch("ERROR response longer than two cycles");
          end
          error_first = 1'b1;
        end else begin
          mismatch($sformatf("wait state on a transfer to %h", ahb_list[data_idx].addr));
          waits++;
          if (waits > 16) begin
            finish_bench();
          end
        end
      end else if (ahb_hreadyout !== 1'b1) begin
        mismatch("HREADYOUT low with no transfer in its data phase");
        ready_last = 1'b1;
      end
      if (done < n) begin
        @(negedge hclk);
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    for (int i = 0; i < n; i++) begin
      note_transfer(ahb_list[i], ahb_resp_list[i], ahb_rdata_list[i]);
    end
  endtask

  // Check a finished transfer against the register map
  function automatic void note_transfer(xfer_t item, logic resp, logic [31:0] rdata);
    bit word;
    bit refused;
    word = item.size == 3'd2;
    refused = resp === 1'b1;
    if (refused) begin
      error_responses++;
    end
    if (item.trans == TRANS_IDLE) begin
      if (refused) begin
        mismatch($sformatf("ERROR response to an IDLE transfer at %h", item.addr));
      end
      return;
    end
    if (!item.write) begin
      if (refused) begin
        mismatch($sformatf("ERROR response to a read of %h", item.addr));
      end
      if (!is_mapped(item.addr)) begin
        if (rdata !== '0) begin
          mismatch($sformatf("read of unmapped address %h gave %h", item.addr, rdata));
        end
      end else if (is_rw(item.addr) && shadow_known[item.addr[7:2]]) begin
        if (rdata !== shadow[item.addr[7:2]]) begin
          mismatch($sformatf("read of %h gave %h, expected %h", item.addr, rdata, shadow[item.addr[7:2]]));
        end
      end else if (item.addr == ADDR_STATUS) begin
        if (rdata[31:16] !== '0 || rdata[7:3] !== '0) begin
          mismatch($sformatf("STATUS reserved bits set: %h", rdata));
        end
      end
      return;
    end
    if (!word) begin
      if (!refused) begin
        mismatch($sformatf("write of size %0d to %h got OKAY", item.size, item.addr));
      end
      return;
    end
    if (!is_rw(item.addr)) begin
      if (refused) begin
        mismatch($sformatf("write to unmapped or read-only %h got ERROR", item.addr));
      end
      return;
    end
    if (refused) begin
      if (!port_may_refuse && !cmd_outstanding) begin
        mismatch($sformatf("write to %h got ERROR with no command in flight", item.addr));
      end
      return;
    end
    shadow[item.addr[7:2]] = item.data;
    shadow_known[item.addr[7:2]] = 1'b1;
  endfunction

  // Bus server. The simulator copies a task into every caller, so the bus and command tasks
  // run in one process each and callers only hand over a request.
  int bus_request = 0;
  int bus_done = 0;
  bit bus_start_now = 1'b0;

  initial begin : bus_server
    forever begin
      wait (bus_request != bus_done);
      bus_execute(bus_start_now);
      bus_done = bus_request;
    end
  end

  task automatic ahb_execute(bit start_now);
    bus_start_now = start_now;
    bus_request++;
    wait (bus_done == bus_request);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output logic resp);
    ahb_list.delete();
    ahb_list.push_back(write_xfer(addr, data));
    ahb_execute(1'b0);
    resp = ahb_resp_list[0];
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_list.delete();
    ahb_list.push_back(read_xfer(addr));
    ahb_execute(1'b0);
    data = ahb_rdata_list[0];
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // Queue staging writes that change a register
  function automatic void stage_word(logic [11:0] addr, logic [31:0] data);
    if (!shadow_known[addr[7:2]] || shadow[addr[7:2]] !== data) begin
      ahb_list.push_back(write_xfer(addr, data));
    end
  endfunction

  function automatic void stage_mask(key_t value);
    for (int i = 0; i < 10; i++) begin
      stage_word(ADDR_MASK + 12'(4 * i), value[32*i +: 32]);
    end
  endfunction

  function automatic void stage_entry(entry_t value);
    for (int i = 0; i < 10; i++) begin
      stage_word(ADDR_ENTRY + 12'(4 * i), value[32*i +: 32]);
    end
    stage_word(ADDR_ENTRY + 12'd40, value[351:320]);
    stage_word(ADDR_ENTRY + 12'd44, {8'd0, value[375:352]});
  endfunction


  // Staging value after the queued writes
  function automatic logic [31:0] staged_value(int index);
    logic [31:0] value;
    value = shadow[index];
    foreach (ahb_list[i]) begin
      if (ahb_list[i].write && ahb_list[i].addr[7:2] == 6'(index) && ahb_list[i].addr[11:8] == 4'd0) begin
        value = ahb_list[i].data;
      end
    end
    return value;
  endfunction

  function automatic bit staged_known(int index);
    bit known;
    known = shadow_known[index];
    foreach (ahb_list[i]) begin
      if (ahb_list[i].write && ahb_list[i].addr[7:2] == 6'(index) && ahb_list[i].addr[11:8] == 4'd0) begin
        known = 1'b1;
      end
    end
    return known;
  endfunction

  // Prepare the model for a command
  function automatic void command_prepare(logic [31:0] cmd);
    logic [2:0] op;
    logic [11:0][31:0] words;
    key_t mask_value;
    op = cmd[2:0];
    if ((op == OP_WRITE_MASK || op == OP_WRITE_ENTRY || op == OP_WRITE_DISP) && pending.active) begin
      mismatch("bench: a new write starts while an earlier aborted write is unresolved");
    end
    case (op)
      OP_WRITE_MASK, OP_WRITE_ENTRY, OP_WRITE_DISP: begin
        for (int i = 0; i < 10; i++) begin
          mask_value[32*i +: 32] = staged_value(i);
          if ((op == OP_WRITE_MASK || (op == OP_WRITE_DISP && i == 0)) && !staged_known(i)) begin
            mismatch("bench: mask staging not written");
          end
        end
        for (int i = 0; i < 12; i++) begin
          words[i] = staged_value(16 + i);
          if (op == OP_WRITE_ENTRY && !staged_known(16 + i)) begin
            mismatch("bench: entry staging not written");
          end
        end
        pend_id++;
        pend_frozen = 1'b0;
        pending = '0;
        pending.active = 1'b1;
        pending.op = op;
        pending.slice = cmd[6:4];
        pending.row = cmd[15:8];
        pending.way = cmd[17:16];
        pending.mask = mask_value;
        pending.word = staged_value(0);
        pending.entry = entry_from_staging(words, cmd[3]);
      end
      OP_READ_COUNTER, OP_READ_CLEAR: begin
        window_open = 1'b1;
        window_group = cmd[19:18];
        window_index = cmd[28:20];
        window_start = counter[cmd[19:18]][cmd[28:20]];
        window_lengths.delete();
      end
      default: ;
    endcase
  endfunction

  function automatic void command_cancel(logic [31:0] cmd);
    if (cmd[2:0] == OP_WRITE_MASK || cmd[2:0] == OP_WRITE_ENTRY || cmd[2:0] == OP_WRITE_DISP) begin
      pending = '0;
    end
    window_open = 1'b0;
  endfunction

  function automatic bit starts_command(logic [31:0] cmd);
    return cmd[2:0] != 3'd0 && cmd[2:0] != 3'd7;
  endfunction

  // Resolve a counter command against the keys counted meanwhile
  function automatic void resolve_counter(logic [31:0] cmd, logic [63:0] value);
    int g;
    int c;
    bit clear;
    logic [63:0] candidate;
    logic [63:0] rest;
    int found;
    bit baseline;
    baseline = 1'b0;
    g = int'(cmd[19:18]);
    c = int'(cmd[28:20]);
    clear = cmd[2:0] == OP_READ_CLEAR;
    window_open = 1'b0;
    if (counter_state[g][c] != STATE_EXACT || counter_unc[g][c] != '0) begin
      if (window_lengths.size() != 0) begin
        mismatch($sformatf("bench: counter %0d.%0d is not known exactly while keys count on it", g, c));
      end
      if (counter_state[g][c] == STATE_MAYBE_CLEARED) begin
        if (value !== counter[g][c] && value !== counter_alt[g][c]) begin
          mismatch($sformatf("counter %0d.%0d reads %h, expected %h (not cleared) or %h (cleared)",
                             g, c, value, counter[g][c], counter_alt[g][c]));
        end else if (value === counter_alt[g][c] && value !== counter[g][c]) begin
          counter_cleared[g][c] = counter_add(counter_cleared[g][c], counter[g][c][63:40],
                                              counter[g][c][39:0]);
          counter_cleared[g][c] = counter_sub(counter_cleared[g][c], counter_alt[g][c]);
        end
      end else if (counter_state[g][c] == STATE_EXACT) begin
        logic [63:0] top;
        top = counter_add(counter[g][c], counter_unc[g][c][63:40], counter_unc[g][c][39:0]);
        if (value[63:40] < counter[g][c][63:40] || value[63:40] > top[63:40]
            || value[39:0] < counter[g][c][39:0] || value[39:0] > top[39:0]) begin
          mismatch($sformatf("counter %0d.%0d reads %h, expected %h up to %h", g, c, value, counter[g][c], top));
        end
      end else begin
        baseline = 1'b1;
        counter_hits[g][c] = '0;
        counter_cleared[g][c] = '0;
        counter_key_hits[g][c] = 0;
        counter_base[g][c] = clear ? '0 : value;
      end
      counter[g][c] = value;
      counter_unc[g][c] = '0;
      counter_state[g][c] = STATE_EXACT;
      rest = '0;
    end else begin
      candidate = window_start;
      found = -1;
      for (int k = 0; k <= window_lengths.size(); k++) begin
        if (candidate === value) begin
          found = k;
          break;
        end
        if (k < window_lengths.size()) begin
          candidate = counter_add(candidate, 24'd1, 40'(window_lengths[k]));
        end
      end
      if (found < 0) begin
        mismatch($sformatf("counter %0d.%0d reads %h, expected %h plus some of %0d keys counted meanwhile (%h with all)",
                           g, c, value, window_start, window_lengths.size(), counter[g][c]));
        counter[g][c] = value;
        rest = '0;
      end else begin
        rest = '0;
        for (int k = found; k < window_lengths.size(); k++) begin
          rest = counter_add(rest, 24'd1, 40'(window_lengths[k]));
        end
      end
    end
    if (clear) begin
      if (!baseline) begin
        counter_cleared[g][c] = counter_add(counter_cleared[g][c], value[63:40], value[39:0]);
      end
      counter[g][c] = rest;
    end
    counter_alt[g][c] = counter[g][c];
  endfunction

  // Poll STATUS until busy falls
  task automatic wait_not_busy_body(output logic [31:0] status, output int polls);
    polls = 0;
    status = '1;
    while (polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
      if (status[0] === 1'b0) begin
        break;
      end
    end
    if (status[0] !== 1'b0) begin
      mismatch($sformatf("busy still set after %0d STATUS polls (command %h)", polls, cmd_current));
      finish_bench();
    end
  endtask

  // Close the command after busy fell
  task automatic command_finish_body(logic [31:0] status, output logic [63:0] value, output bit aborted);
    logic [31:0] low;
    logic [31:0] high;
    aborted = status[1];
    value = '0;
    cmd_outstanding = 1'b0;
    ledger_note(cmd_current, aborted);
    aborted_known = 1'b1;
    aborted_expected = aborted;
    if (!aborted) begin
      case (cmd_current[2:0])
        OP_WRITE_MASK, OP_WRITE_ENTRY, OP_WRITE_DISP: begin
          commit_pending();
        end
        OP_READ_COUNTER, OP_READ_CLEAR: begin
          ahb_read(ADDR_CNT_LO, low);
          ahb_read(ADDR_CNT_HI, high);
          value = {high, low};
          resolve_counter(cmd_current, value);
        end
        OP_CLEAR_PARITY: begin
          sticky_expected = '0;
          sticky_known = 1'b1;
        end
        default: ;
      endcase
    end else begin
      case (cmd_current[2:0])
        OP_WRITE_MASK, OP_WRITE_ENTRY, OP_WRITE_DISP: begin
          pend_frozen = 1'b1;
        end
        OP_READ_CLEAR: begin
          int g;
          int c;
          g = int'(cmd_current[19:18]);
          c = int'(cmd_current[28:20]);
          window_open = 1'b0;
          if (counter_state[g][c] == STATE_EXACT && window_lengths.size() == 0) begin
            counter_state[g][c] = STATE_MAYBE_CLEARED;
            counter_alt[g][c] = '0;
          end else begin
            counter_state[g][c] = STATE_UNKNOWN;
          end
        end
        OP_CLEAR_PARITY: begin
          sticky_known = 1'b0;
        end
        default: begin
          window_open = 1'b0;
        end
      endcase
    end
  endtask

  // Write the queued staging words and CMD
  task automatic command_start_body(logic [31:0] cmd, output logic resp);
    int last;
    command_prepare(cmd);
    ahb_list.push_back(write_xfer(ADDR_CMD, cmd));
    last = ahb_list.size() - 1;
    ahb_execute(1'b0);
    resp = ahb_resp_list[last];
    if (resp === 1'b1) begin
      command_cancel(cmd);
    end else if (starts_command(cmd)) begin
      cmd_outstanding = 1'b1;
      cmd_current = cmd;
      aborted_known = 1'b1;
      aborted_expected = 1'b0;
    end else begin
      command_cancel(cmd);
    end
  endtask

  // Run a command that must succeed
  task automatic command_body(logic [31:0] cmd, output logic [63:0] value);
    logic resp;
    logic [31:0] status;
    int polls;
    bit aborted;
    command_start_body(cmd, resp);
    if (resp === 1'b1) begin
      mismatch($sformatf("command %h got ERROR", cmd));
      value = '0;
      return;
    end
    if (!starts_command(cmd)) begin
      value = '0;
      return;
    end
    wait_not_busy_body(status, polls);
    command_finish_body(status, value, aborted);
    if (aborted) begin
      mismatch($sformatf("command %h aborted with no core reset", cmd));
    end
  endtask

  // Command server
  localparam int CMD_WHOLE = 0;
  localparam int CMD_START = 1;
  localparam int CMD_WAIT = 2;
  localparam int CMD_FINISH = 3;

  int          cmd_request = 0;
  int          cmd_done = 0;
  int          cmd_mode = CMD_WHOLE;
  logic [31:0] cmd_word = '0;
  logic [31:0] cmd_status = '0;
  logic [63:0] cmd_value = '0;
  logic        cmd_resp = 1'b0;
  bit          cmd_aborted = 1'b0;
  int          cmd_polls = 0;

  initial begin : command_server
    forever begin
      wait (cmd_request != cmd_done);
      case (cmd_mode)
        CMD_START:  command_start_body(cmd_word, cmd_resp);
        CMD_WAIT:   wait_not_busy_body(cmd_status, cmd_polls);
        CMD_FINISH: command_finish_body(cmd_status, cmd_value, cmd_aborted);
        default:    command_body(cmd_word, cmd_value);
      endcase
      cmd_done = cmd_request;
    end
  end

  task automatic command_call(int mode);
    cmd_mode = mode;
    cmd_request++;
    wait (cmd_done == cmd_request);
  endtask

  task automatic command(logic [31:0] cmd, output logic [63:0] value);
    cmd_word = cmd;
    command_call(CMD_WHOLE);
    value = cmd_value;
  endtask

  task automatic command_start(logic [31:0] cmd, output logic resp);
    cmd_word = cmd;
    command_call(CMD_START);
    resp = cmd_resp;
  endtask

  task automatic wait_not_busy(output logic [31:0] status, output int polls);
    command_call(CMD_WAIT);
    status = cmd_status;
    polls = cmd_polls;
  endtask

  task automatic command_finish(logic [31:0] status, output logic [63:0] value, output bit aborted);
    cmd_status = status;
    command_call(CMD_FINISH);
    value = cmd_value;
    aborted = cmd_aborted;
  endtask

  task automatic write_mask(int s, key_t value);
    logic [63:0] unused;
    ahb_list.delete();
    stage_mask(value);
    command(make_cmd(OP_WRITE_MASK, s, 0, 0, 0, 0, 1'b0), unused);
  endtask

  task automatic write_entry(int s, int b, int w, entry_t value, bit parity_invert);
    logic [63:0] unused;
    ahb_list.delete();
    stage_entry(value);
    command(make_cmd(OP_WRITE_ENTRY, s, b, w, 0, 0, parity_invert), unused);
  endtask

  task automatic write_disp_word(int s, int index, logic [31:0] word);
    logic [63:0] unused;
    ahb_list.delete();
    stage_word(ADDR_MASK, word);
    command(make_cmd(OP_WRITE_DISP, s, index, 0, 0, 0, 1'b0), unused);
  endtask

  task automatic read_counter(int g, int c, bit clear, output logic [63:0] value);
    ahb_list.delete();
    command(make_cmd(clear ? OP_READ_CLEAR : OP_READ_COUNTER, 0, 0, 0, g, c, 1'b0), value);
  endtask

  task automatic clear_parity();
    logic [63:0] unused;
    ahb_list.delete();
    command(make_cmd(OP_CLEAR_PARITY, 0, 0, 0, 0, 0, 1'b0), unused);
  endtask

  // Entry write ledger
  function automatic void ledger_rebase();
    ledger_base = entry_writes;
    ledger_unknown_base = entry_unknown_writes;
    ledger_read_base = entry_reads;
    ledger_unknown_read_base = entry_unknown_reads;
    ledger_keys_base = keys_driven;
    ledger_base_cycle = clk_cycle;
    ledger_base_quiet = last_key_cycle + LATENCY <= clk_cycle;
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        ledger_expected[s][w] = 0;
        ledger_optional[s][w] = 0;
      end
    end
  endfunction

  function automatic void ledger_note(logic [31:0] cmd, bit aborted);
    int s;
    int w;
    s = int'(cmd[6:4]);
    w = int'(cmd[17:16]);
    if (cmd[2:0] != OP_WRITE_ENTRY || s >= NUM_SLICES) begin
      return;
    end
    if (aborted) begin
      ledger_optional[s][w]++;
    end else begin
      ledger_expected[s][w]++;
    end
  endfunction

  // Allow the writes of the capture edges after a scan shift in every way of every slice
  function automatic void ledger_allow_capture();
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        ledger_optional[s][w] += SCAN_CAPTURE_WRITES;
      end
    end
  endfunction

  // Settle an aborted entry write once lookups have shown whether it landed
  function automatic void ledger_resolve(bit landed);
    if (pending.op != OP_WRITE_ENTRY || ledger_optional[pending.slice][pending.way] == 0) begin
      return;
    end
    ledger_optional[pending.slice][pending.way]--;
    if (landed) begin
      ledger_expected[pending.slice][pending.way]++;
    end
  endfunction

  // Compare the entry memory writes since the last check with the ledger
  // Each way's three memories must be written alike, never with an unknown enable, and as often as the entry writes
  // that completed, plus at most the unresolved aborted ones. The wait lets a write that was taken just before busy
  // fell reach the memories.
  task automatic check_entry_writes(string where);
    int total;
    total = 0;
    repeat (LATENCY + 8) @(negedge clk);
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        int written [3];
        int unknown;
        unknown = 0;
        for (int p = 0; p < 3; p++) begin
          written[p] = entry_writes[s][w][p] - ledger_base[s][w][p];
          unknown += entry_unknown_writes[s][w][p] - ledger_unknown_base[s][w][p];
        end
        if (written[0] != written[1] || written[0] != written[2]) begin
          mismatch($sformatf("%s: slice %0d way %0d memories written %0d, %0d and %0d times, a torn write", where,
                             s, w, written[0], written[1], written[2]));
        end else if (written[0] < ledger_expected[s][w]
                     || written[0] > ledger_expected[s][w] + ledger_optional[s][w]) begin
          string range;
          range = $sformatf("%0d", ledger_expected[s][w]);
          if (ledger_optional[s][w] > 0) begin
            range = $sformatf("%0d to %0d", ledger_expected[s][w], ledger_expected[s][w] + ledger_optional[s][w]);
          end
          mismatch($sformatf("%s: slice %0d way %0d written %0d times, expected %s", where, s, w, written[0], range));
        end
        if (unknown != 0) begin
          mismatch($sformatf("%s: slice %0d way %0d memories clocked %0d times with an unknown write enable", where,
                             s, w, unknown));
        end
        total += written[0];
      end
    end
    ledger_writes_checked += total;
    if (!ledger_reads_off) begin
      check_entry_reads(where);
    end
    ledger_rebase();
  endtask

  // Compare the entry memory reads since the last check with the keys
  function automatic void check_entry_reads(string where);
    longint keys;
    bit exact;
    int most;
    keys = keys_driven - ledger_keys_base;
    exact = ledger_base_quiet && last_key_cycle + LATENCY <= clk_cycle
            && last_reset_cycle + 2 * LATENCY < ledger_base_cycle;
    most = int'(keys) + (ledger_base_quiet ? 0 : LATENCY);
    read_checks++;
    exact_read_checks += int'(exact);
    for (int s = 0; s < NUM_SLICES; s++) begin
      int first;
      bit alike;
      int unknown;
      first = entry_reads[s][0][0] - ledger_read_base[s][0][0];
      alike = 1'b1;
      unknown = 0;
      for (int w = 0; w < WAYS; w++) begin
        for (int p = 0; p < 3; p++) begin
          alike &= entry_reads[s][w][p] - ledger_read_base[s][w][p] == first;
          unknown += entry_unknown_reads[s][w][p] - ledger_unknown_read_base[s][w][p];
        end
      end
      if (!alike) begin
        mismatch($sformatf("%s: slice %0d memories read unlike, way 0 part 0 %0d times", where, s, first));
      end else if (exact && longint'(first) != keys) begin
        mismatch($sformatf("%s: slice %0d memories read %0d times for %0d keys", where, s, first, keys));
      end else if (first > most) begin
        mismatch($sformatf("%s: slice %0d memories read %0d times, at most %0d for %0d keys", where, s, first,
                           most, keys));
      end
      if (unknown != 0) begin
        mismatch($sformatf("%s: slice %0d memories clocked %0d times with an unknown chip enable", where, s,
                           unknown));
      end
    end
  endfunction

  // Compare STATUS once the crossing has settled
  task automatic check_status_quiet(string where);
    logic [31:0] status;
    repeat (12) @(negedge hclk);
    if (!cmd_outstanding) begin
      check_entry_writes(where);
    end
    read_status(status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0) begin
      mismatch($sformatf("%s: STATUS %h shows busy or core in reset", where, status));
    end
    if (aborted_known && status[1] !== aborted_expected) begin
      mismatch($sformatf("%s: STATUS %h, aborted expected %b", where, status, aborted_expected));
    end
    if (sticky_known && status[15:8] !== sticky_expected) begin
      mismatch($sformatf("%s: STATUS %h, sticky parity flags expected %b", where, status, sticky_expected));
    end
  endtask

  // Wait for core_in_reset to come and go
  task automatic wait_core_reset_seen(string where);
    logic [31:0] status;
    bit seen;
    int polls;
    seen = 1'b0;
    polls = 0;
    while (polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
      if (status[2] === 1'b1) begin
        seen = 1'b1;
      end else if (seen || (polls > 24 && rst_n)) begin
        break;
      end
    end
    if (status[2] !== 1'b0) begin
      mismatch($sformatf("%s: core_in_reset still set after %0d polls", where, polls));
    end
    if (!seen) begin
      $display("  %s: core_in_reset not caught by polling", where);
    end
  endtask

  // Tables and rules













  // Forget every mask, displacement entry and table entry, which scan test does not keep
  function automatic void forget_tables();
    for (int s = 0; s < NUM_SLICES; s++) begin
      mask_known[s] = 1'b0;
      for (int b = 0; b < BUCKETS; b++) begin
        disp_known[s][b] = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
          entry_known[s][b][w] = 1'b0;
        end
      end
    end
  endfunction

  // Write the displacement word of entry h2, keeping written entries
  task automatic ensure_disp(int s, int h2);
    logic [31:0] word;
    int base;
    base = h2 & ~3;
    if (disp_known[s][base] && disp_known[s][base + 1] && disp_known[s][base + 2] && disp_known[s][base + 3]) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      word[8*i +: 8] = disp_known[s][base + i] ? disp[s][base + i] : plan_disp[s][base + i];
    end
    write_disp_word(s, base >> 2, word);
  endtask

  // Fill unwritten ways with empty entries
  task automatic ensure_bucket(int s, int b);
    for (int w = 0; w < WAYS; w++) begin
      if (!entry_known[s][b][w]) begin
        write_entry(s, b, w, '0, 1'b0);
      end
    end
  endtask

  // Write every table a value reads
  task automatic ensure_value(int s, key_t value);
    key_t masked;
    int h2;
    masked = value & mask[s];
    h2 = int'(hash(masked, 1));
    ensure_disp(s, h2);
    ensure_bucket(s, int'(hash(masked, 0) ^ disp[s][h2]));
  endtask

  // Load the planned tables and clear the rules' counters
  task automatic load_plan();
    logic [63:0] value;
    $display("  loading tables: %0d rules", rules.size());
    for (int s = 0; s < NUM_SLICES; s++) begin
      write_mask(s, slice_mask[s]);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < slice_rule_count[s]; i++) begin
        ensure_disp(s, int'(hash(slice_rule_value[s][i], 1)));
      end
      for (int i = 0; i < slice_miss_count[s]; i++) begin
        ensure_disp(s, int'(hash(slice_miss_value[s][i], 1)));
      end
      if (slice_mask[s] == '0) begin
        ensure_disp(s, 0);
      end
    end
    foreach (rules[i]) begin
      for (int w = 0; w < WAYS; w++) begin
        if (w >= plan_used[rules[i].slice][rules[i].bucket] && !entry_known[rules[i].slice][rules[i].bucket][w]) begin
          write_entry(rules[i].slice, rules[i].bucket, w, '0, 1'b0);
        end
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < slice_miss_count[s]; i++) begin
        ensure_value(s, slice_miss_value[s][i]);
      end
      if (slice_mask[s] == '0) begin
        ensure_value(s, '0);
      end
    end
    foreach (rules[i]) begin
      write_entry(rules[i].slice, rules[i].bucket, rules[i].way, rule_entry(rules[i]), 1'b0);
    end
    foreach (rules[i]) begin
      if (counter_state[rules[i].group][rules[i].index] != STATE_EXACT) begin
        read_counter(rules[i].group, rules[i].index, 1'b1, value);
      end
    end
    $display("  tables loaded at %0.1f ns (cycle %0d)", $realtime, clk_cycle);
  endtask


  // Read back every rule counter
  task automatic check_rule_counters(string where);
    logic [63:0] value;
    int checked;
    bit done [NUM_GROUPS][COUNTERS];
    checked = 0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        done[g][c] = 1'b0;
      end
    end
    foreach (rules[i]) begin
      if (!done[rules[i].group][rules[i].index] && counter_state[rules[i].group][rules[i].index] == STATE_EXACT) begin
        done[rules[i].group][rules[i].index] = 1'b1;
        read_counter(rules[i].group, rules[i].index, 1'b0, value);
        checked++;
      end
    end
    $display("  %s: %0d counters read back", where, checked);
  endtask

  // Power-up

  task automatic power_up();
    for (int i = 0; i < 64; i++) begin
      shadow[i] = '0;
      shadow_known[i] = 1'b0;
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter_state[g][c] = STATE_UNKNOWN;
        counter_alt[g][c] = '0;
        counter_unc[g][c] = '0;
        counter_hits[g][c] = '0;
        counter_cleared[g][c] = '0;
        counter_base[g][c] = '0;
        counter_key_hits[g][c] = 0;
        counter_last_hit[g][c] = -1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      hit_spacing[i] = 0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          entry_wins[s][b][w] = 0;
        end
      end
    end
    for (int p = 0; p < 16; p++) begin
      pattern_seen[p] = 1'b0;
    end
    reset_state();
    plan_reset();

    // Hold both resets low for 12 fabric cycles
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_active = 1'b1;
    repeat (6) @(negedge clk);
    scoreboard_on = 1'b1;
    repeat (12) @(negedge hclk);
    ledger_rebase();
    hresetn = 1'b1;
    core_reset_release();
    aborted_known = 1'b1;
    aborted_expected = 1'b0;
    wait_core_reset_seen("power-up");
    check_status_quiet("after power-up");

    // Check that one probe sits on every counter memory
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int m = 0; m < 4; m++) begin
        if (memory_probes[g][m] != 1) begin
          mismatch($sformatf("bench: counter memory %0d.%0d has %0d clock counts", g, m, memory_probes[g][m]));
        end
      end
    end
    if (lost_probes != 0) begin
      mismatch($sformatf("bench: %0d register files found no counter memory in their names, one is %s", lost_probes,
                         lost_probe_name));
    end

    // Check that one probe sits on every entry memory
    foreach (entry_probes[s, w, p]) begin
      if (entry_probes[s][w][p] != (s < NUM_SLICES ? 1 : 0)) begin
        mismatch($sformatf("bench: entry memory %0d.%0d.%0d has %0d write counts", s, w, p, entry_probes[s][w][p]));
      end
    end
    if (entry_lost_probes != 0) begin
      mismatch($sformatf("bench: %0d entry memories found no slice, way and part in their names, one is %s",
                         entry_lost_probes, entry_lost_probe_name));
    end
    $display("  power-up done at %0.1f ns", $realtime);
  endtask

  // Tests

  // Sustained workload
  task automatic test_workload();
    int key_count;
    int ops;
    logic [63:0] value;
    logic [31:0] status;
    int hot [4];
    watchdog_ns = 300000.0;
    key_count = 3000;
    plan_masks(8'hFF);
    for (int s = 0; s < NUM_SLICES; s++) begin
      plan_random_rules(s, 20, 8);
    end
    for (int i = 0; i < 4; i++) begin
      hot[i] = rand_below(rules.size());
    end
    load_plan();

    $display("  sending %0d keys at one per cycle", key_count);
    for (int k = 0; k < key_count; k++) begin
      key_t values;
      values = random_values(50);
      if (k % 3 == 0) begin
        values = (values & ~slice_mask[rules[hot[k % 4]].slice]) | rules[hot[k % 4]].key;
      end
      push_key(values, rand_length());
    end
    measure_on = 1'b1;
    while (keys_driven == 0 || drive_queue.size() > key_count - 50) begin
      @(negedge clk);
    end

    // Run counter commands during the traffic
    ops = 0;
    while (drive_queue.size() > 300) begin
      int pick;
      longint start;
      pick = hot[ops % 4];
      read_status(status);
      if (status[0] !== 1'b0) begin
        mismatch($sformatf("STATUS %h shows busy between commands", status));
      end
      start = clk_cycle;
      read_counter(rules[pick].group, rules[pick].index, ops % 2 == 1, value);
      $display("  %s counter %0d.%0d = %0d packets %0d bytes, %0d cycles, %0d keys queued",
               ops % 2 == 1 ? "read-and-clear" : "read", rules[pick].group, rules[pick].index,
               value[63:40], value[39:0], clk_cycle - start, drive_queue.size());
      ops++;
      repeat (20) @(negedge hclk);
    end
    if (ops < 4) begin
      mismatch($sformatf("only %0d counter commands completed during the traffic", ops));
    end
    drain();
    measure_on = 1'b0;

    check_rule_counters("after the workload");
    for (int i = 0; i < 4; i++) begin
      rule_t rule;
      logic [63:0] total;
      rule = rules[hot[i]];
      total = counter_add(counter_cleared[rule.group][rule.index], counter[rule.group][rule.index][63:40],
                          counter[rule.group][rule.index][39:0]);
      $display("  counter %0d.%0d: %0d hits; cleared %0d + final %0d = %0d packets",
               rule.group, rule.index, counter_key_hits[rule.group][rule.index],
               counter_cleared[rule.group][rule.index][63:40], counter[rule.group][rule.index][63:40],
               total[63:40]);
      if (total !== counter_add(counter_base[rule.group][rule.index], counter_hits[rule.group][rule.index][63:40],
                                counter_hits[rule.group][rule.index][39:0])) begin
        mismatch($sformatf("counter %0d.%0d: cleared plus final %h differs from the hits %h",
                           rule.group, rule.index, total, counter_hits[rule.group][rule.index]));
      end
    end

    $display("FIGURE lookups_per_cycle %0.3f",
             real'(measure_results) / real'(measure_last - measure_first + 1));
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("  %0d results in %0d cycles", measure_results, measure_last - measure_first + 1);
    check_status_quiet("after the workload");
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    bit searching;
    logic [31:0] status;
    logic [63:0] value;
    logic resp;
    int tries;
    int target;
    rule_t old_rule;
    rule_t new_rule;
    watchdog_ns = 300000.0;
    plan_masks(8'b0110_1001);
    plan_random_rules(0, 12, 6);
    plan_random_rules(3, 12, 6);
    plan_random_rules(5, 12, 6);
    plan_random_rules(6, 12, 6);
    load_plan();

    // Reset the core in mid-traffic
    $display("  core reset in mid-traffic");
    filler_hit_percent = 40;
    filler_traffic = 1'b1;
    repeat (200) @(negedge clk);
    core_reset_assert();
    $display("  rst_n sampled low from edge %0d", reset_n_cycle);
    repeat (11) @(negedge clk);
    core_reset_release();
    $display("  rst_n sampled high from edge %0d, first accepted key at edge %0d", reset_m_cycle, reset_m_cycle + 2);

    // Retry a command until the port takes it
    tries = 0;
    resp = 1'b1;
    target = unused_counter(1);
    port_may_refuse = 1'b1;
    while (resp === 1'b1 && tries < 200) begin
      ahb_list.delete();
      command_start(make_cmd(OP_READ_COUNTER, 0, 0, 0, 1, target, 1'b0), resp);
      tries++;
    end
    port_may_refuse = 1'b0;
    $display("  first command after the core reset taken after %0d refused attempts", tries - 1);
    begin
      int polls;
      bit aborted;
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      if (aborted) begin
        $display("  that command was aborted by the same reset, running it again");
        read_counter(1, target, 1'b0, value);
      end
    end
    repeat (100) @(negedge clk);
    if (!first_accepted_seen) begin
      mismatch("no correct result for the first key accepted after the core reset");
    end
    filler_traffic = 1'b0;
    drain();
    check_rule_counters("after the core reset");

    // Reset the fabric side, then write at once
    $display("  fabric reset in mid-traffic");
    filler_traffic = 1'b1;
    repeat (100) @(negedge clk);
    fabric_reset(3);
    ahb_list.delete();
    ahb_list.push_back(write_xfer(ADDR_MASK + 12'd20, 32'h5A5A_C3C3));
    ahb_list.push_back(read_xfer(ADDR_MASK + 12'd20));
    ahb_execute(1'b1);
    if (ahb_resp_list[0] !== 1'b0 || ahb_rdata_list[1] !== 32'h5A5A_C3C3) begin
      mismatch($sformatf("write in the first cycle after the fabric reset: response %b, read back %h",
                         ahb_resp_list[0], ahb_rdata_list[1]));
    end
    read_counter(rules[1].group, rules[1].index, 1'b0, value);
    repeat (100) @(negedge clk);
    filler_traffic = 1'b0;
    drain();

    // Cut an entry write by a core reset at each stage
    $display("  entry writes in flight during a core reset");
    target = 0;
    while (rules[target].slice != 3) begin
      target++;
    end
    old_rule = rules[target];
    new_rule = old_rule;
    searching = 1'b1;
    while (searching) begin
      new_rule.key = rand_key() & slice_mask[3];
      searching = planned_bucket(3, new_rule.key) != old_rule.bucket;
    end
    new_rule.action = 32'(rand64());
    ensure_value(3, new_rule.key);
    for (int d = 0; d < 14; d++) begin
      rule_t next;
      int polls;
      bit aborted;
      longint slot;
      next = entry[3][old_rule.bucket][old_rule.way] === rule_entry(new_rule) ? old_rule : new_rule;
      filler_hit_percent = 0;
      filler_traffic = 1'b1;
      ahb_list.delete();
      stage_entry(rule_entry(next));
      command_start(make_cmd(OP_WRITE_ENTRY, 3, next.bucket, next.way, 0, 0, 1'b0), resp);
      repeat (30) @(negedge clk);

      // Open one key slot, then reset d cycles later
      @(posedge clk);
      push_idle(1);
      while (drive_queue.size() > 0) begin
        @(posedge clk);
      end
      slot = last_idle_cycle;
      repeat (d) @(negedge clk);
      core_reset_assert();
      repeat (2) @(negedge clk);
      core_reset_release();
      $display("  write slot at edge %0d, rst_n sampled low from edge %0d", slot, reset_n_cycle);
      wait_core_reset_seen("entry write reset");
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      if (!aborted) begin
        $display("  write completed before the reset");
      end
      filler_traffic = 1'b0;
      drain();

      // Look up the old and the new key
      push_key(values_with(3, old_rule.key), 16'd100);
      push_key(values_with(3, new_rule.key), 16'd100);
      push_key(values_with(3, old_rule.key), 16'd100);
      drain();
      if (pending.active) begin
        mismatch("entry write cut by the reset: lookups could not tell whether it landed");
        pending = '0;
      end
      check_entry_writes($sformatf("entry write with a core reset %0d cycles after its slot", d));
    end

    // First key after a core reset, with a key of another group on the ports up to it
    $display("  first key after a core reset over the data of an earlier key");
    begin
      rule_t earlier;
      rule_t first;
      earlier = rules[0];
      first = earlier;
      foreach (rules[i]) begin
        if (rules[i].slice == earlier.slice && rules[i].group != earlier.group && first.group == earlier.group) begin
          first = rules[i];
        end
      end
      if (first.group == earlier.group || first.slice != earlier.slice) begin
        mismatch("bench: no two rules of one slice in different groups");
      end
      for (int trial = 0; trial < 6; trial++) begin
        int edges;
        bit as_keys;
        edges = trial / 2 == 0 ? 2 : (trial / 2 == 1 ? 3 : 11);
        as_keys = trial % 2 == 1;
        read_counter(earlier.group, earlier.index, 1'b1, value);
        read_counter(first.group, first.index, 1'b1, value);

        // The earlier key fills the ports from two edges before edge n to edge m + 1
        idle_data = compose_key(values_with(earlier.slice, earlier.key));
        idle_meta = {32'(rand64()), 16'd500};
        idle_data_on = 1'b1;
        @(posedge clk);
        for (int i = 0; i < edges + 4; i++) begin
          if (as_keys) begin
            push_key(values_with(earlier.slice, earlier.key), 16'd500);
          end else begin
            push_idle(1);
          end
        end
        push_key(values_with(first.slice, first.key), 16'd321);
        push_idle(3);
        repeat (2) @(negedge clk);
        core_reset_pulse(edges);
        wait_core_reset_seen("first key reset");
        drain();
        idle_data_on = 1'b0;
        if (!first_accepted_seen) begin
          mismatch($sformatf("%0d-edge reset: no result for the key at edge m + 2", edges));
        end
        read_counter(earlier.group, earlier.index, 1'b0, value);
        if (value !== '0) begin
          mismatch($sformatf("%0d-edge reset, earlier %s: counter %0d.%0d reads %h", edges,
                             as_keys ? "keys" : "idle data", earlier.group, earlier.index, value));
        end
        read_counter(first.group, first.index, 1'b0, value);
        if (value !== {24'd1, 40'd321}) begin
          mismatch($sformatf("%0d-edge reset, earlier %s: counter %0d.%0d of the first key reads %h", edges,
                             as_keys ? "keys" : "idle data", first.group, first.index, value));
        end
      end
    end
    check_rule_counters("after the reset tests");
    check_status_quiet("after the reset tests");
  endtask

  // Write CMD with its staging words as back-to-back transfers, the first in the current fabric cycle
  task automatic command_start_now(logic [31:0] cmd);
    int last;
    command_prepare(cmd);
    ahb_list.push_back(write_xfer(ADDR_CMD, cmd));
    last = ahb_list.size() - 1;
    ahb_execute(1'b1);
    if (ahb_resp_list[last] !== 1'b0) begin
      mismatch($sformatf("command %h in the first cycle after the fabric reset got ERROR", cmd));
      command_cancel(cmd);
      return;
    end
    cmd_outstanding = 1'b1;
    cmd_current = cmd;
    aborted_known = 1'b1;
    aborted_expected = 1'b0;
  endtask

  // Write a new action into the entry of rule index while keys fill every cycle but one
  // Lookups of the entry sit on both sides of the free slot and in the cycle right after it. The write must take
  // that slot, write its way once and leave every key whole. A fabric reset is put on the bus first when asked.
  task automatic slot_write(int index, string where, bit after_fabric_reset);
    rule_t next;
    logic [31:0] cmd;
    logic [31:0] status;
    logic [63:0] value;
    logic resp;
    int polls;
    bit aborted;
    longint earlier_idle;
    next = rules[index];
    next.action = 32'(rand64());
    cmd = make_cmd(OP_WRITE_ENTRY, next.slice, next.bucket, next.way, 0, 0, 1'b0);
    filler_hit_percent = 30;
    filler_traffic = 1'b1;
    ahb_list.delete();
    stage_entry(rule_entry(next));
    if (after_fabric_reset) begin
      fabric_reset(2);
      command_start_now(cmd);
    end else begin
      command_start(cmd, resp);
      if (resp !== 1'b0) begin
        mismatch($sformatf("%s: entry write got ERROR", where));
      end
    end
    slot_pend_id = pend_id;
    slot_cycle = 64'h7FFF_FFFF_FFFF_FFFF;

    // Open one slot once the write waits in the core
    repeat (30) @(negedge clk);
    @(posedge clk);
    earlier_idle = last_idle_cycle;
    for (int k = 0; k < 3; k++) begin
      push_key(values_with(next.slice, next.key), rand_length());
    end
    push_idle(1);
    for (int k = 0; k < 3; k++) begin
      push_key(values_with(next.slice, next.key), rand_length());
    end
    while (drive_queue.size() > 0) begin
      @(posedge clk);
      if (last_idle_cycle != earlier_idle) begin
        slot_cycle = last_idle_cycle;
      end
    end
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);
    if (aborted) begin
      mismatch($sformatf("%s: entry write aborted", where));
    end
    filler_traffic = 1'b0;
    drain();
    slot_pend_id = -1;
    rules[index] = next;
    push_key(values_with(next.slice, next.key), 16'd64);
    drain();
    check_entry_writes(where);
    $display("  %s: slot at edge %0d", where, slot_cycle);
  endtask

  // Entry writes taken after each reset, next to keys and back to back
  task automatic take_trials();
    logic [31:0] status;
    logic [63:0] value;
    logic resp;
    int polls;
    bit aborted;
    int counted_before;
    counted_before = ledger_writes_checked;

    // Take the first free slot after a core reset, then after a fabric reset
    $display("  entry write in the first free slot after each reset");
    filler_hit_percent = 30;
    filler_traffic = 1'b1;
    repeat (20) @(negedge clk);
    core_reset_pulse(3);
    wait_core_reset_seen("write after a core reset");
    slot_write(3, "first free slot after a core reset", 1'b0);
    filler_traffic = 1'b1;
    repeat (20) @(negedge clk);
    slot_write(4, "first free slot after a fabric reset", 1'b1);

    // With idle ports every cycle is free, so a write taken twice writes twice
    $display("  entry writes back to back on idle ports");
    core_reset_pulse(2);
    wait_core_reset_seen("idle write after a core reset");
    write_entry(rules[5].slice, rules[5].bucket, rules[5].way, rule_entry(rules[5]), 1'b0);
    ahb_list.delete();
    stage_entry(rule_entry(rules[6]));
    fabric_reset(2);
    command_start_now(make_cmd(OP_WRITE_ENTRY, rules[6].slice, rules[6].bucket, rules[6].way, 0, 0, 1'b0));
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);
    foreach (rules[k]) begin
      rule_t rule;
      rule = rules[k];
      rule.action = 32'(rand64());
      write_entry(rule.slice, rule.bucket, rule.way, rule_entry(rule), 1'b0);
      rules[k] = rule;
    end
    foreach (rules[k]) begin
      push_key(values_with(rules[k].slice, rules[k].key), rand_length());
    end
    drain();
    check_entry_writes("entry writes back to back");

    // Cut a write by each reset around its slot
    $display("  entry write cut by each reset around its slot");
    for (int d = 0; d < 8; d++) begin
      rule_t next;
      longint slot;
      next = rules[7];
      next.action = 32'(rand64());
      filler_hit_percent = 0;
      filler_traffic = 1'b1;
      ahb_list.delete();
      stage_entry(rule_entry(next));
      command_start(make_cmd(OP_WRITE_ENTRY, next.slice, next.bucket, next.way, 0, 0, 1'b0), resp);
      repeat (30) @(negedge clk);
      @(posedge clk);
      push_idle(1);
      while (drive_queue.size() > 0) begin
        @(posedge clk);
      end
      slot = last_idle_cycle;
      if (d % 2 == 0) begin
        repeat (d / 2) @(negedge clk);
        core_reset_pulse(2);
        wait_core_reset_seen("entry write cut by a core reset");
      end else begin
        repeat (d / 2) @(negedge hclk);
        fabric_reset(1);
      end
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      if (aborted && d % 2 == 1) begin
        mismatch("entry write aborted by a fabric reset");
      end
      filler_traffic = 1'b0;
      drain();
      push_key(values_with(next.slice, rules[7].key), 16'd64);
      drain();
      if (pending.active) begin
        mismatch("entry write cut by a reset: lookups could not tell whether it landed");
        pending = '0;
      end
      if (!aborted) begin
        rules[7] = next;
      end else if (entry[next.slice][next.bucket][next.way] === rule_entry(next)) begin
        rules[7] = next;
      end
      check_entry_writes($sformatf("entry write with a %s reset after its slot at edge %0d",
                                   d % 2 == 0 ? "core" : "fabric", slot));
    end
    $display("  %0d entry memory writes counted against the commands", ledger_writes_checked - counted_before);
  endtask

  // Resets during the command handshake
  task automatic test_handshake();
    logic [31:0] status;
    logic [63:0] value;
    logic resp;
    int r;
    int polls;
    bit aborted;
    int outcome [3];
    watchdog_ns = 300000.0;
    plan_masks(8'b0000_0100);
    plan_random_rules(2, 8, 4);
    load_plan();
    r = 0;
    outcome[0] = 0;
    outcome[1] = 0;
    outcome[2] = 0;

    // Sweep a short core reset over a read-and-clear
    $display("  shortest core reset during a read-and-clear");
    for (int d = 0; d < 28; d++) begin
      for (int k = 0; k < 3; k++) begin
        push_key(values_with(2, rules[r].key), rand_length());
      end
      drain();
      ahb_list.delete();
      command_start(make_cmd(OP_READ_CLEAR, 0, 0, 0, rules[r].group, rules[r].index, 1'b0), resp);
      repeat (d) @(negedge clk);
      core_reset_pulse(2);
      wait_core_reset_seen("read-and-clear reset");
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      if (aborted) begin
        read_counter(rules[r].group, rules[r].index, 1'b0, value);
        if (value == '0) begin
          outcome[1]++;
        end else begin
          outcome[0]++;
        end
      end else begin
        outcome[2]++;
      end

      // Count again to catch a replayed request
      push_key(values_with(2, rules[r].key), rand_length());
      push_key(values_with(2, rules[r].key), rand_length());
      drain();
      repeat (20) @(negedge hclk);
      read_counter(rules[r].group, rules[r].index, 1'b0, value);
      check_status_quiet("after a handshake reset");
    end
    $display("  read-and-clear: %0d aborted before clearing, %0d aborted after clearing, %0d completed",
             outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[2] == 0) begin
      mismatch("the sweep did not reach both an early abort and a completed command");
    end

    // Reset while an entry write waits for a slot
    $display("  shortest core reset while an entry write waits for a slot");
    for (int d = 0; d < 24; d += 3) begin
      rule_t next;
      next = rules[1];
      next.action = 32'(rand64());
      filler_hit_percent = 0;
      filler_traffic = 1'b1;
      repeat (5) @(negedge clk);
      ahb_list.delete();
      stage_entry(rule_entry(next));
      command_start(make_cmd(OP_WRITE_ENTRY, 2, next.bucket, next.way, 0, 0, 1'b0), resp);
      repeat (d) @(negedge clk);
      core_reset_pulse(2);
      wait_core_reset_seen("entry write reset");
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      if (!aborted) begin
        mismatch("entry write completed although no key slot was free");
      end
      filler_traffic = 1'b0;
      drain();
      push_key(values_with(2, rules[1].key), 16'd64);
      drain();
      if (pending.active) begin
        mismatch("bench: aborted entry write not resolved");
        pending = '0;
      end
      ahb_list.delete();
      stage_entry(rule_entry(rules[1]));
      write_entry(2, rules[1].bucket, rules[1].way, rule_entry(rules[1]), 1'b0);
    end

    // Sweep a fabric reset over a read-and-clear
    $display("  fabric reset during a read-and-clear, next command at once");
    outcome[0] = 0;
    outcome[1] = 0;
    for (int d = 0; d < 14; d++) begin
      logic [63:0] previous;
      push_key(values_with(2, rules[r].key), rand_length());
      push_key(values_with(2, rules[r].key), rand_length());
      drain();
      previous = counter[rules[r].group][rules[r].index];
      ahb_list.delete();
      command_start(make_cmd(OP_READ_CLEAR, 0, 0, 0, rules[r].group, rules[r].index, 1'b0), resp);
      repeat (d) @(negedge hclk);
      fabric_reset(1);
      ahb_list.delete();
      ahb_list.push_back(write_xfer(ADDR_CMD, make_cmd(OP_READ_COUNTER, 0, 0, 0, rules[r].group, rules[r].index, 1'b0)));
      port_may_refuse = 1'b1;
      ahb_execute(1'b1);
      port_may_refuse = 1'b0;
      if (ahb_resp_list[0] === 1'b1) begin
        // First command still running
        wait_not_busy(status, polls);
        command_finish(status, value, aborted);
        if (aborted || value !== previous) begin
          mismatch($sformatf("read-and-clear across a fabric reset returned %h (aborted %b), expected %h",
                             value, aborted, previous));
        end
        read_counter(rules[r].group, rules[r].index, 1'b0, value);
        outcome[0]++;
      end else begin
        // First command done, second one taken
        resolve_counter(cmd_current, previous);
        cmd_outstanding = 1'b0;
        command_prepare(make_cmd(OP_READ_COUNTER, 0, 0, 0, rules[r].group, rules[r].index, 1'b0));
        cmd_outstanding = 1'b1;
        cmd_current = make_cmd(OP_READ_COUNTER, 0, 0, 0, rules[r].group, rules[r].index, 1'b0);
        wait_not_busy(status, polls);
        command_finish(status, value, aborted);
        outcome[1]++;
      end
      if (value !== '0) begin
        mismatch($sformatf("counter after read-and-clear reads %h", value));
      end
    end
    $display("  fabric reset: %0d with the command still running, %0d after it", outcome[0], outcome[1]);

    // Sweep a fabric reset over an entry write
    for (int d = 0; d < 12; d += 2) begin
      rule_t next;
      logic [31:0] junk;
      next = rules[2];
      next.action = 32'(rand64());
      ahb_list.delete();
      stage_entry(rule_entry(next));
      command_start(make_cmd(OP_WRITE_ENTRY, 2, next.bucket, next.way, 0, 0, 1'b0), resp);
      repeat (d) @(negedge hclk);
      fabric_reset(1);
      junk = 32'(rand64());
      ahb_list.delete();
      ahb_list.push_back(write_xfer(ADDR_ENTRY, junk));
      port_may_refuse = 1'b1;
      ahb_execute(1'b1);
      port_may_refuse = 1'b0;
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      if (aborted) begin
        mismatch("entry write aborted by a fabric reset");
      end
      rules[2] = next;
      push_key(values_with(2, next.key), 16'd64);
      drain();
      check_entry_writes($sformatf("entry write with a fabric reset %0d cycles after CMD", d));
    end

    // Write during a long core reset
    $display("  command during a long core reset");
    core_reset_assert();
    begin
      int polls_seen;
      longint asserted;
      asserted = hclk_cycle;
      polls_seen = 0;
      status = '0;
      while (status[2] !== 1'b1 && polls_seen < 100) begin
        read_status(status);
        polls_seen++;
      end
      if (status[2] !== 1'b1) begin
        mismatch("core_in_reset never set during a long core reset");
      end

      // Rise within three fabric edges of clk edge n + 2, plus two cycles of the polling read
      if (hclk_cycle - asserted > 8) begin
        mismatch($sformatf("core_in_reset seen %0d fabric cycles after rst_n fell", hclk_cycle - asserted));
      end
      $display("  core_in_reset seen %0d fabric cycles after rst_n fell", hclk_cycle - asserted);
    end
    ahb_list.delete();
    ahb_list.push_back(write_xfer(ADDR_CMD, make_cmd(OP_READ_CLEAR, 0, 0, 0, rules[r].group, rules[r].index, 1'b0)));
    ahb_list.push_back(write_xfer(ADDR_MASK, 32'hDEAD_BEEF));
    ahb_list.push_back(write_xfer(ADDR_ENTRY + 12'd44, 32'h1234_5678));
    ahb_list.push_back(read_xfer(ADDR_CMD));
    ahb_list.push_back(read_xfer(ADDR_MASK));
    ahb_list.push_back(read_xfer(ADDR_STATUS));
    port_may_refuse = 1'b1;
    ahb_execute(1'b0);
    port_may_refuse = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (ahb_resp_list[i] !== 1'b1) begin
        mismatch($sformatf("write %0d during a long core reset got OKAY", i));
      end
    end
    if (ahb_rdata_list[5][0] !== 1'b0) begin
      mismatch("busy set during a long core reset");
    end
    repeat (200) @(negedge clk);
    core_reset_release();
    wait_core_reset_seen("long core reset");
    read_counter(rules[r].group, rules[r].index, 1'b0, value);
    take_trials();
    check_rule_counters("after the handshake tests");
    check_status_quiet("after the handshake tests");
  endtask

  // Drop the miss values that a rule now matches, so that keys built from the rest still miss there
  function automatic void drop_hit_values();
    for (int s = 0; s < NUM_SLICES; s++) begin
      int kept;
      kept = 0;
      for (int i = 0; i < slice_miss_count[s]; i++) begin
        bit hit;
        hit = 1'b0;
        foreach (rules[r]) begin
          hit |= rules[r].slice == s && rules[r].key == slice_miss_value[s][i];
        end
        if (!hit) begin
          slice_miss_value[s][kept] = slice_miss_value[s][i];
          kept++;
        end
      end
      slice_miss_count[s] = kept;
    end
  endfunction

  // Writes between keys and idle gaps
  task automatic test_gating();
    bit searching;
    logic [63:0] value;
    watchdog_ns = 300000.0;
    plan_masks(8'b0001_0010);
    plan_random_rules(1, 10, 6);
    plan_random_rules(4, 10, 10);
    load_plan();

    // Alternate keys and empty slots, so that every write lands right behind a key
    $display("  entry writes between keys");
    for (int i = 0; i < 6; i++) begin
      rule_t rule;
      int s;
      int b;
      int w;
      s = i % 2 == 0 ? 4 : 1;
      rule.slice = 3'(s);
      rule.key = slice_miss_value[s][0];
      b = bucket_of(s, rule.key, 1'b0);
      w = -1;
      for (int k = 0; k < WAYS; k++) begin
        if (w < 0 && entry[s][b][k][375] == 1'b0) begin
          w = k;
        end
      end
      if (w < 0) begin
        w = 3;
      end
      rule.bucket = 8'(b);
      rule.way = 2'(w);
      rule.action = 32'(rand64());
      rule.priority_value = 12'(rand64());
      rule.group = 2'(rand64());
      rule.index = 9'(take_counter(rule.group));
      for (int k = 0; k < 400; k++) begin
        push_key(random_values(50), rand_length());
        push_idle(1);
      end
      read_counter(rule.group, rule.index, 1'b1, value);
      ahb_list.delete();
      stage_entry(rule_entry(rule));
      command(make_cmd(OP_WRITE_ENTRY, s, b, w, 0, 0, 1'b0), value);
      drain();
      rules.push_back(rule);
      drop_hit_values();
      read_counter(rule.group, rule.index, 1'b1, value);
      push_key(values_with(s, rule.key), 16'd77);
      drain();
      read_counter(rule.group, rule.index, 1'b0, value);
      if (value !== {24'd1, 40'd77}) begin
        mismatch($sformatf("entry written between keys: counter %h after one hit", value));
      end
    end

    // Narrow the mask of slice 4 between keys
    $display("  mask write between keys");
    begin
      key_t new_mask;
      rule_t rule;
      new_mask = slice_mask[4];
      for (int i = 0; i < 320; i++) begin
        if (new_mask[i] && rand_below(3) == 0) begin
          new_mask[i] = 1'b0;
        end
      end

      // Write the tables read under the new mask
      for (int i = 0; i < slice_rule_count[4]; i++) begin
        key_t masked;
        int h2;
        masked = slice_rule_value[4][i] & new_mask;
        h2 = int'(hash(masked, 1));
        ensure_disp(4, h2);
        ensure_bucket(4, int'(hash(masked, 0) ^ disp[4][h2]));
      end
      for (int i = 0; i < slice_miss_count[4]; i++) begin
        key_t masked;
        int h2;
        masked = slice_miss_value[4][i] & new_mask;
        h2 = int'(hash(masked, 1));
        ensure_disp(4, h2);
        ensure_bucket(4, int'(hash(masked, 0) ^ disp[4][h2]));
      end

      // Add a rule for the new mask
      rule.slice = 3'd4;
      rule.key = slice_miss_value[4][0] & new_mask;
      rule.bucket = 8'(int'(hash(rule.key, 0) ^ disp[4][hash(rule.key, 1)]));
      rule.way = 2'd3;
      for (int k = 3; k >= 0; k--) begin
        if (entry[4][rule.bucket][k][375] == 1'b0) begin
          rule.way = 2'(k);
        end
      end
      rule.action = 32'(rand64());
      rule.priority_value = 12'hFFF;
      rule.group = 2'd2;
      rule.index = 9'(take_counter(2));
      read_counter(rule.group, rule.index, 1'b1, value);
      write_entry(4, rule.bucket, rule.way, rule_entry(rule), 1'b0);
      rules.push_back(rule);

      for (int k = 0; k < 300; k++) begin
        push_key(random_values(50), rand_length());
        push_idle(1);
      end
      repeat (40) @(negedge clk);
      ahb_list.delete();
      stage_mask(new_mask);
      command(make_cmd(OP_WRITE_MASK, 4, 0, 0, 0, 0, 1'b0), value);
      drain();
      slice_mask[4] = new_mask;
      mask_union = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        mask_union |= slice_mask[s];
      end
      read_counter(rule.group, rule.index, 1'b1, value);
      push_key(values_with(4, slice_miss_value[4][0]), 16'd100);
      drain();
      read_counter(rule.group, rule.index, 1'b0, value);
      if (value !== {24'd1, 40'd100}) begin
        mismatch($sformatf("rule under the new mask: counter %h after one hit", value));
      end
      // Narrow the key values
      for (int i = 0; i < slice_rule_count[4]; i++) begin
        slice_rule_value[4][i] &= new_mask;
      end
      for (int i = 0; i < slice_miss_count[4]; i++) begin
        slice_miss_value[4][i] &= new_mask;
      end
      drop_hit_values();
    end

    // Move one value to another bucket between keys
    $display("  displacement write between keys");
    begin
      rule_t rule;
      key_t value_key;
      int h1;
      int h2;
      int index;
      logic [31:0] word;
      logic [7:0] new_disp;
      int new_bucket;
      int way;
      value_key = slice_rule_value[1][0];
      h1 = int'(hash(value_key & mask[1], 0));
      h2 = int'(hash(value_key & mask[1], 1));
      index = h2 >> 2;
      searching = 1'b1;
      while (searching) begin
        new_disp = 8'(rand64());
        new_bucket = h1 ^ int'(new_disp);
        way = -1;
        for (int k = 0; k < WAYS; k++) begin
          if (way < 0 && entry_known[1][new_bucket][k] && entry[1][new_bucket][k][375] == 1'b0) begin
            way = k;
          end
        end
        if (!entry_known[1][new_bucket][0]) begin
          way = 0;
        end
        searching = new_disp == disp[1][h2] || way < 0;
      end
      word = {disp[1][4*index + 3], disp[1][4*index + 2], disp[1][4*index + 1], disp[1][4*index]};
      word[8*(h2 % 4) +: 8] = new_disp;

      // Write the buckets the new word selects
      for (int i = 0; i < slice_rule_count[1]; i++) begin
        int vh2;
        vh2 = int'(hash(slice_rule_value[1][i] & mask[1], 1));
        if ((vh2 >> 2) == index) begin
          ensure_bucket(1, int'(hash(slice_rule_value[1][i] & mask[1], 0)) ^ int'(word[8*(vh2 % 4) +: 8]));
        end
      end
      for (int i = 0; i < slice_miss_count[1]; i++) begin
        int vh2;
        vh2 = int'(hash(slice_miss_value[1][i] & mask[1], 1));
        if ((vh2 >> 2) == index) begin
          ensure_bucket(1, int'(hash(slice_miss_value[1][i] & mask[1], 0)) ^ int'(word[8*(vh2 % 4) +: 8]));
        end
      end
      rule.slice = 3'd1;
      rule.key = value_key & mask[1];
      rule.bucket = 8'(new_bucket);
      rule.way = 2'(way);
      rule.action = 32'(rand64());
      rule.priority_value = 12'hFFF;
      rule.group = 2'd3;
      rule.index = 9'(take_counter(3));
      read_counter(rule.group, rule.index, 1'b1, value);
      write_entry(1, new_bucket, way, rule_entry(rule), 1'b0);
      rules.push_back(rule);

      for (int k = 0; k < 300; k++) begin
        push_key(random_values(50), rand_length());
        push_idle(1);
      end
      repeat (40) @(negedge clk);
      write_disp_word(1, index, word);
      drain();
      read_counter(rule.group, rule.index, 1'b1, value);
      push_key(values_with(1, value_key), 16'd300);
      drain();
      read_counter(rule.group, rule.index, 1'b0, value);
      if (value !== {24'd1, 40'd300}) begin
        mismatch($sformatf("rule reached through the new displacement: counter %h after one hit", value));
      end
    end

    // Count one hit followed by idle cycles
    $display("  one hit followed by idle cycles");
    for (int gap = 1; gap <= 40; gap += 13) begin
      rule_t rule;
      rule = rules[1 + gap % 4];
      read_counter(rule.group, rule.index, 1'b1, value);
      push_idle(3);
      push_key(values_with(rule.slice, rule.key), 16'd1500);
      push_idle(gap);
      drain();
      repeat (gap) @(negedge clk);
      read_counter(rule.group, rule.index, 1'b0, value);
      if (value !== {24'd1, 40'd1500}) begin
        mismatch($sformatf("one hit and %0d idle cycles counted %0d packets", gap, value[63:40]));
      end
      $display("  hit then %0d idle cycles: %0d packet, %0d bytes", gap, value[63:40], value[39:0]);
    end

    // Let an entry write wait behind full-rate keys, then give it one free slot in the stream
    $display("  entry write waiting behind full-rate keys");
    begin
      rule_t kept;
      rule_t added;
      logic [31:0] status;
      logic resp;
      logic [63:0] expected_kept;
      logic [63:0] expected_added;
      int polls;
      int slot;
      bit aborted;
      bit found;
      key_t kept_values;
      key_t added_values;

      // A rule of slice 1 and key values on which it alone hits, and a new rule in a free way of slice 1
      found = 1'b0;
      foreach (rules[i]) begin
        for (int t = 0; t < 8 && !found && rules[i].slice == 1; t++) begin
          result_t check;
          kept_values = values_with(1, rules[i].key);
          check = lookup(kept_values, 1'b0);
          if (check.hit == 4'(1 << rules[i].group) && check.counter[rules[i].group] == rules[i].index) begin
            kept = rules[i];
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        mismatch("bench: no rule of slice 1 for the waiting write");
      end
      added.slice = 3'd1;
      searching = 1'b1;
      while (searching) begin
        int way;
        added.key = rand_key() & mask[1];
        ensure_value(1, added.key);
        added.bucket = 8'(bucket_of(1, added.key, 1'b0));
        way = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (way < 0 && entry[1][added.bucket][w][375] == 1'b0) begin
            way = w;
          end
        end
        added.way = 2'(way);
        searching = way < 0 || value_taken(1, added.key)
                    || lookup((kept_values & ~mask[1]) | added.key, 1'b0).hit != '0;
      end
      added_values = (kept_values & ~mask[1]) | added.key;
      added.action = 32'(rand64());
      added.priority_value = 12'(rand64());
      added.group = kept.group + 2'd1;
      added.index = 9'(take_counter(added.group));
      read_counter(kept.group, kept.index, 1'b1, value);
      read_counter(added.group, added.index, 1'b1, value);

      // Two keys of the kept rule, then one of the new rule, in every cycle
      expected_kept = '0;
      for (int k = 0; k < 240; k++) begin
        logic [15:0] length;
        length = rand_length();
        if (k % 3 == 2) begin
          push_key(added_values, length);
        end else begin
          push_key(kept_values, length);
          expected_kept = counter_add(expected_kept, 24'd1, 40'(length));
        end
      end
      repeat (10) @(negedge clk);
      ahb_list.delete();
      stage_entry(rule_entry(added));
      command_start(make_cmd(OP_WRITE_ENTRY, 1, added.bucket, added.way, 0, 0, 1'b0), resp);
      repeat (30) @(negedge clk);
      read_status(status);
      if (status[0] !== 1'b1) begin
        mismatch($sformatf("entry write behind full-rate keys: STATUS %h before its slot", status));
      end

      // Open the slot just ahead of a key of the kept rule, and count the new rule's keys behind it
      @(posedge clk);
      slot = 5;
      while ((drive_queue[slot].key & mask[1]) != kept.key) begin
        slot++;
      end
      drive_queue.insert(slot, '0);
      expected_added = '0;
      for (int i = slot + 1; i < drive_queue.size(); i++) begin
        if ((drive_queue[i].key & mask[1]) == added.key) begin
          expected_added = counter_add(expected_added, 24'd1, 40'(drive_queue[i].meta[15:0]));
        end
      end
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      if (aborted) begin
        mismatch("entry write behind full-rate keys aborted");
      end
      rules.push_back(added);
      if (lookup(added_values, 1'b0).hit != 4'(1 << added.group)) begin
        mismatch("bench: the new rule does not win its group alone");
      end
      drain();
      read_counter(kept.group, kept.index, 1'b0, value);
      if (value !== expected_kept) begin
        mismatch($sformatf("keys around the write slot: counter %0d.%0d of the kept rule reads %h, expected %h",
                           kept.group, kept.index, value, expected_kept));
      end
      read_counter(added.group, added.index, 1'b0, value);
      if (value !== expected_added) begin
        mismatch($sformatf("keys after the write slot: counter %0d.%0d of the new rule reads %h, expected %h",
                           added.group, added.index, value, expected_added));
      end
    end
    check_rule_counters("after the gating tests");
    check_status_quiet("after the gating tests");
  endtask

  // Key bits that read a given bucket of slice target through displacement entry index, and an
  // empty bucket through entry 0 in every other slice
  logic [7:0] quiet_bucket [NUM_SLICES];

  function automatic key_t target_key(int target, logic [7:0] bucket, int index);
    key_t values;
    values = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s == target) begin
        values |= region_key(s, bucket ^ disp[s][index], 8'(index));
      end else begin
        values |= region_key(s, quiet_bucket[s] ^ disp[s][0], 8'd0);
      end
    end
    return values;
  endfunction

  // Displacement table, way parity and ignored write fields of one slice
  task automatic slice_tables(int target);
    logic [7:0] bad;
    logic [7:0] probe;
    int bad_way;
    int probe_index;
    int first;
    int wins_before [WAYS];
    logic [63:0] value;
    if (!plan_regions()) begin
      mismatch("bench: a slice's hashes do not reach every h1, h2 from its 40 key bits");
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      write_mask(s, slice_mask[s]);
      if (s != target) begin
        write_disp_word(s, 0, 32'(rand64()));
        quiet_bucket[s] = 8'(rand64());
        for (int w = 0; w < WAYS; w++) begin
          write_entry(s, quiet_bucket[s], w, '0, 1'b0);
        end
      end
    end

    // Write one bad way in a bucket and clean buckets one bit away
    $display("  bad bucket and its neighbours in slice %0d", target);
    bad = 8'(rand64());
    while ($countones(bad) < 2) begin
      bad = 8'(rand64());
    end
    bad_way = rand_below(WAYS);
    for (int w = 0; w < WAYS; w++) begin
      write_entry(target, bad, w, '0, w == bad_way);
    end
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < WAYS; w++) begin
        write_entry(target, bad ^ 8'(1 << i), w, '0, 1'b0);
      end
    end

    // Aim a key at the bad bucket through every displacement entry, with each bit at 0 and at 1.
    // A wrong bit sends it to a clean neighbour, which shows as a missing parity error.
    for (int pass = 0; pass < 2; pass++) begin
      $display("  pass %0d: %0d displacement words of slice %0d, one key per entry", pass, BUCKETS / 4, target);
      for (int n = 0; n < BUCKETS / 4; n++) begin
        logic [31:0] word;
        word = pass == 0 ? 32'(rand64())
                         : ~{disp[target][4*n + 3], disp[target][4*n + 2], disp[target][4*n + 1], disp[target][4*n]};
        write_disp_word(target, n, word);
      end
      for (int index = 0; index < BUCKETS; index++) begin
        key_t values;
        result_t expected;
        values = target_key(target, bad, index);
        expected = lookup(values, 1'b0);
        if (expected.slice_error != 8'(1 << target)) begin
          mismatch($sformatf("bench: key for entry %0d does not reach the bad bucket of slice %0d", index, target));
        end
        push_key(values, rand_length());
      end
      drain();
    end
    clear_parity();

    // Give each way of one bucket a group of its own, so that every way wins for the same key
    $display("  one bucket of slice %0d with a rule per way", target);
    probe = bad ^ 8'h03;
    probe_index = rand_below(BUCKETS);
    first = rules.size();
    for (int w = 0; w < WAYS; w++) begin
      rule_t rule;
      rule.slice = 3'(target);
      rule.bucket = probe;
      rule.way = 2'(w);
      rule.key = region_key(target, probe ^ disp[target][probe_index], 8'(probe_index));
      rule.action = 32'(rand64()) | 32'd1;
      rule.priority_value = 12'(rand64());
      rule.group = 2'(w);
      rule.index = 9'(take_counter(w));
      read_counter(w, rule.index, 1'b1, value);
      write_entry(target, probe, w, rule_entry(rule), 1'b0);
      rules.push_back(rule);
    end
    push_key(target_key(target, probe, probe_index), 16'd64);
    drain();

    // Fail the parity of one way at a time, which must drop that way's hit
    for (int w = 0; w < WAYS; w++) begin
      int wins;
      write_entry(target, probe, w, rule_entry(rules[first + w]), 1'b1);
      wins = entry_wins[target][probe][w];
      push_key(target_key(target, probe, probe_index), 16'd64);
      drain();
      if (entry_wins[target][probe][w] != wins) begin
        mismatch($sformatf("bench: way %0d with failed parity counted as a win", w));
      end
      write_entry(target, probe, w, rule_entry(rules[first + w]), 1'b0);
    end
    check_status_quiet($sformatf("after a parity error in each way of slice %0d", target));
    clear_parity();

    // Aim mask and displacement writes at each way of the bucket. A mask write ignores the row and
    // way fields and a displacement write takes the row only as a word index, so the entries must stay.
    $display("  mask and displacement writes with the row and way of a rule");
    for (int w = 0; w < WAYS; w++) begin
      wins_before[w] = entry_wins[target][probe][w];
    end
    for (int w = 0; w < WAYS; w++) begin
      logic [31:0] word;
      logic [63:0] unused;
      int n;
      n = int'(probe[5:0]);
      ahb_list.delete();
      stage_mask(slice_mask[target]);
      command(make_cmd(OP_WRITE_MASK, target, probe, w, 0, 0, 1'b0), unused);
      push_key(target_key(target, probe, probe_index), 16'd64);
      drain();
      word = {disp[target][4*n + 3], disp[target][4*n + 2], disp[target][4*n + 1], disp[target][4*n]};
      ahb_list.delete();
      stage_word(ADDR_MASK, word);
      command(make_cmd(OP_WRITE_DISP, target, probe, w, 0, 0, 1'b0), unused);
      push_key(target_key(target, probe, probe_index), 16'd64);
      drain();
    end
    for (int w = 0; w < WAYS; w++) begin
      if (entry_wins[target][probe][w] != wins_before[w] + 2 * WAYS) begin
        mismatch($sformatf("bench: way %0d of the probe bucket won %0d of %0d lookups", w,
                           entry_wins[target][probe][w] - wins_before[w], 2 * WAYS));
      end
    end
  endtask

  // Parity errors
  task automatic test_parity();
    int first;
    int second;
    int bad_bucket;
    int bad_way;
    rule_t rule;
    watchdog_ns = 300000.0;
    plan_masks(8'b0010_0010);
    first = plan_rule(1, 1, 12'd900, take_counter(1));
    second = plan_rule_beside(first, 1, 12'd400, take_counter(1));
    plan_random_rules(1, 8, 6);
    plan_random_rules(5, 8, 6);
    load_plan();
    repeat (200) begin
      push_key(random_values(50), rand_length());
    end
    drain();
    check_status_quiet("before any parity error");

    // Corrupt the higher-priority way
    $display("  entry with inverted parity in slice 1");
    rule = rules[first];
    write_entry(1, rule.bucket, rule.way, rule_entry(rule), 1'b1);
    push_key(values_with(1, rule.key), 16'd64);
    drain();
    if (entry_wins[1][rule.bucket][rules[second].way] == 0) begin
      mismatch("bench: the way beside the bad one never won");
    end
    repeat (300) begin
      push_key(random_values(50), rand_length());
    end
    drain();
    check_status_quiet("after a parity error in slice 1");
    if (sticky_expected != 8'b0000_0010) begin
      mismatch($sformatf("bench: sticky flags %b, expected only slice 1", sticky_expected));
    end

    // Clear the flags and set them again
    clear_parity();
    check_status_quiet("after CLEAR_PARITY");
    push_key(values_with(1, rule.key), 16'd64);
    drain();
    check_status_quiet("after a second parity error");

    // Corrupt an empty way of slice 5
    $display("  empty entry with inverted parity in slice 5");
    bad_bucket = bucket_of(5, slice_miss_value[5][0], 1'b0);
    bad_way = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (entry[5][bad_bucket][w][375] == 1'b0) begin
        bad_way = w;
      end
    end
    write_entry(5, bad_bucket, bad_way, make_entry(rand_key() & slice_mask[5], 32'(rand64()), 12'd5, 2'd0, 9'd0, 1'b0), 1'b1);
    repeat (300) begin
      push_key(random_values(50), rand_length());
    end
    push_key(values_with(5, slice_miss_value[5][0]), 16'd64);
    drain();
    check_status_quiet("after a parity error in slice 5");

    // Clear the flags by a core reset
    core_reset_pulse(3);
    wait_core_reset_seen("parity reset");
    check_status_quiet("after a core reset");

    // Repair both entries
    write_entry(1, rule.bucket, rule.way, rule_entry(rule), 1'b0);
    write_entry(5, bad_bucket, bad_way, '0, 1'b0);
    clear_parity();
    repeat (300) begin
      push_key(random_values(50), rand_length());
    end
    push_key(values_with(1, rule.key), 16'd64);
    drain();
    check_status_quiet("after the parity repair");
    if (sticky_expected != '0) begin
      mismatch("bench: errors after the repair");
    end

    // Slice 0 on its own key bits
    slice_tables(0);
    check_rule_counters("after the parity tests");
  endtask

  // Side register at fixed clock phases

  localparam int HCLK_PS = 2000;

  // Cycles from the reference edge to a command at the counters, and from a key's sample to its update there.
  // Both were read off a simulation. A change of either only moves the trial that lands.
  localparam int COMMAND_CYCLES = 11;
  localparam int KEY_CYCLES = 14;

  int side_rule [8];
  int side_spare;

  // Find an hclk delay that is a whole number of clk cycles, within 40 ps. A command written that much later
  // crosses to clk at the same phase and reaches the counters exactly that many clk cycles later.
  function automatic int phase_delay(int least, output int cycles);
    int period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    for (int d = least; d < least + 4000; d++) begin
      int n;
      int error_ps;
      n = (HCLK_PS * d + period_ps / 2) / period_ps;
      error_ps = HCLK_PS * d - n * period_ps;
      if (error_ps >= -40 && error_ps <= 40) begin
        cycles = n;
        return d;
      end
    end
    cycles = -1;
    return -1;
  endfunction

  // Return at a rising edge of hclk, as at the reference, so that the bus starts the same half cycle later
  task automatic wait_hclk_edge(realtime edge_ns, output bit late);
    late = $realtime > edge_ns + 0.001;
    if (!late) begin
      @(posedge hclk);
      while ($realtime < edge_ns - 0.001) begin
        @(posedge hclk);
      end
    end
  endtask

  // Wait for an hclk edge in the second half of the clk cycle, clear of the next clk edge by more than the 40 ps
  // of the delays, so that a command written from it crosses to clk at a known phase
  task automatic phase_reference(output bit found);
    int period_ps;
    int phase_ps;
    int tries;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    phase_ps = 0;
    tries = 0;
    while ((phase_ps * 16 < period_ps * 9 || phase_ps * 16 >= period_ps * 12) && tries < 1000) begin
      @(posedge hclk);
      phase_ps = $rtoi(($realtime - clk_rise_ns) * 1000.0 + 0.5);
      tries++;
    end
    found = tries < 1000;
  endtask

  // Plan eight rules of group g on one counter memory of slice 0, and a spare counter there
  task automatic side_setup(int g, int memory);
    logic [63:0] value;
    int picked [9];
    int count;
    count = 0;
    for (int c = 128 * memory; c < 128 * memory + 128 && count < 9; c++) begin
      bit used;
      used = 1'b0;
      foreach (rules[i]) begin
        if (rules[i].group == g && rules[i].index == c) begin
          used = 1'b1;
        end
      end
      if (!used) begin
        picked[count] = c;
        count++;
      end
    end
    for (int r = 0; r < 8; r++) begin
      side_rule[r] = plan_rule(0, g, 12'(rand64()), picked[r]);
    end
    side_spare = picked[8];
    for (int r = 0; r < 8; r++) begin
      rule_t rule;
      rule = rules[side_rule[r]];
      ensure_value(0, rule.key);
      write_entry(0, rule.bucket, rule.way, rule_entry(rule), 1'b0);
      read_counter(g, rule.index, 1'b1, value);
    end
  endtask

  // Run three reads on one group while its memory is hit in every cycle. The first read, of a counter no key
  // names, is forced in after four blocked cycles, and the increment of that cycle's key is set aside until
  // the next key on its counter, at most seven keys later. The second read, of another memory, runs at once
  // at a fixed phase. The third is aimed at eight hits on its own counter, so as to run beside one of them.
  task automatic side_trial(int offset, int other_index);
    logic [63:0] value;
    logic [31:0] status;
    logic resp;
    bit aborted;
    bit late;
    int polls;
    int g;
    bit found;
    int other_delay;
    int other_cycles;
    int merge_delay;
    int merge_cycles;
    int first;
    realtime reference;
    g = rules[side_rule[0]].group;

    // Place the second and third reads at whole clk cycles after the first
    other_delay = phase_delay(60, other_cycles);
    merge_delay = phase_delay(other_delay + 60, merge_cycles);
    if (other_delay < 0 || merge_delay < 0) begin
      mismatch($sformatf("bench: side register trial %0d: no hclk delay fits the clk period", offset));
      return;
    end

    // Queue hits on seven counters in turn, so that a key on the held counter comes within seven cycles
    for (int k = 0; k < merge_cycles + 160; k++) begin
      push_key(values_with(0, rules[side_rule[k % 7]].key), rand_length());
    end

    // Let the hits reach the counters first
    repeat (LATENCY + 8) @(negedge clk);

    // Take the reference edge. The key at queue position i is then sampled i + 2 clk edges later.
    phase_reference(found);
    first = COMMAND_CYCLES + merge_cycles - 3 + offset - KEY_CYCLES - 2;
    if (!found || drive_queue.size() < first + 8) begin
      mismatch($sformatf("bench: side register trial %0d: no hclk edge at the phase wanted", offset));
      drain();
      return;
    end
    reference = $realtime;

    // Hit the third counter for eight keys around the arrival of its read
    for (int i = first; i < first + 8; i++) begin
      drive_queue[i] = make_slot(values_with(0, rules[side_rule[7]].key), rand_length());
    end
    while (drive_queue.size() > first + 40) begin
      void'(drive_queue.pop_back());
    end

    // Force the first read in
    ahb_list.delete();
    command_start(make_cmd(OP_READ_COUNTER, 0, 0, 0, g, side_spare, 1'b0), resp);
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);

    // Read a counter of another memory
    wait_hclk_edge(reference + HCLK_PS * other_delay / 1000.0, late);
    if (late) begin
      mismatch("bench: the first side-register read finished too late");
    end
    ahb_list.delete();
    command_start(make_cmd(OP_READ_COUNTER, 0, 0, 0, g, other_index, 1'b0), resp);
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);

    // Merge the read with a key on its own counter
    wait_hclk_edge(reference + HCLK_PS * merge_delay / 1000.0, late);
    if (late) begin
      mismatch("bench: the second side-register read finished too late");
    end
    ahb_list.delete();
    command_start(make_cmd(OP_READ_COUNTER, 0, 0, 0, g, rules[side_rule[7]].index, 1'b0), resp);
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);
    drain();
    $display("  side register trial %0d: reads %0d and %0d hclk cycles (%0d and %0d clk cycles) after the first",
             offset, other_delay, merge_delay, other_cycles, merge_cycles);
  endtask

  // Hit two counters of one memory in a fixed order with gaps of idle cycles or misses
  // Hits on one counter 1 cycle apart take lane K's base from its write-data register, 2 apart from its write stage
  // and 3 or more apart from the memory.
  task automatic gap_trials(int first, int second);
    int order [7];
    int g;
    int memory;
    int spacing [4];
    g = int'(rules[first].group);
    memory = int'(rules[first].index) / 128;
    if (rules[second].group != rules[first].group || int'(rules[second].index) / 128 != memory) begin
      mismatch("bench: the gap trials need two counters of one memory");
    end
    order = '{0, 0, 1, 0, 1, 1, 0};
    for (int i = 1; i < 4; i++) begin
      spacing[i] = hit_spacing[i];
    end

    for (int gap = 0; gap < 4; gap++) begin
      for (int idle = 0; idle < 2; idle++) begin
        logic [63:0] value;
        logic [63:0] expected [2];
        int reads;
        int writes;
        read_counter(g, rules[first].index, 1'b1, value);
        read_counter(g, rules[second].index, 1'b1, value);
        expected[0] = '0;
        expected[1] = '0;
        reads = memory_read_pulses[g][memory];
        writes = memory_write_pulses[g][memory];

        // Queue the hits and their gaps
        for (int k = 0; k < 7; k++) begin
          int pick;
          logic [15:0] length;
          pick = order[k] == 0 ? first : second;
          length = rand_length();
          push_key(values_with(rules[pick].slice, rules[pick].key), length);
          expected[order[k]] = counter_add(expected[order[k]], 24'd1, 40'(length));
          for (int i = 0; i < gap && k < 6; i++) begin
            if (idle == 1) begin
              push_idle(1);
            end else begin
              push_key(values_with(rules[pick].slice, slice_miss_value[rules[pick].slice][0]), rand_length());
            end
          end
        end
        drain();

        // One read and one write clock pulse for each hit, none in the gaps
        reads = memory_read_pulses[g][memory] - reads;
        writes = memory_write_pulses[g][memory] - writes;
        if (reads != 7 || writes != 7) begin
          mismatch($sformatf("7 hits with gaps of %0d %s: memory %0d.%0d clocked %0d reads and %0d writes",
                             gap, idle == 1 ? "idle cycles" : "misses", g, memory, reads, writes));
        end
        read_counter(g, rules[first].index, 1'b0, value);
        if (value !== expected[0]) begin
          mismatch($sformatf("gaps of %0d %s: counter %0d.%0d reads %h, expected %h", gap,
                             idle == 1 ? "idle cycles" : "misses", g, rules[first].index, value, expected[0]));
        end
        read_counter(g, rules[second].index, 1'b0, value);
        if (value !== expected[1]) begin
          mismatch($sformatf("gaps of %0d %s: counter %0d.%0d reads %h, expected %h", gap,
                             idle == 1 ? "idle cycles" : "misses", g, rules[second].index, value, expected[1]));
        end
      end
    end
    for (int i = 1; i < 4; i++) begin
      spacing[i] = hit_spacing[i] - spacing[i];
    end
    $display("  gap trials on memory %0d.%0d: hits on one counter 1 cycle apart %0d times, 2 apart %0d, 3 or more %0d",
             g, memory, spacing[1], spacing[2], spacing[3]);
    if (spacing[1] == 0 || spacing[2] == 0 || spacing[3] == 0) begin
      mismatch("bench: the gap trials missed a spacing of hits on one counter");
    end
  endtask

  // Clear a counter while keys hit it with gaps of 0 to 3 misses
  // At gap 0 every command merges with a key, and the next key takes its base from lane O.
  task automatic clear_trials(int target);
    int g;
    int c;
    g = int'(rules[target].group);
    c = int'(rules[target].index);

    for (int gap = 0; gap < 4; gap++) begin
      logic [63:0] value;
      logic [63:0] hits;
      logic [63:0] returned;
      logic [63:0] total;
      read_counter(g, c, 1'b1, value);
      hits = '0;
      returned = '0;
      for (int k = 0; k < 300; k++) begin
        logic [15:0] length;
        length = rand_length();
        push_key(values_with(rules[target].slice, rules[target].key), length);
        hits = counter_add(hits, 24'd1, 40'(length));
        for (int i = 0; i < gap; i++) begin
          push_key(values_with(rules[target].slice, slice_miss_value[rules[target].slice][0]), rand_length());
        end
      end
      repeat (LATENCY + 4) @(negedge clk);

      // Three read-and-clears and one read while the hits go on
      for (int n = 0; n < 4; n++) begin
        read_counter(g, c, n != 2, value);
        if (n != 2) begin
          returned = counter_add(returned, value[63:40], value[39:0]);
        end
      end
      if (drive_queue.size() == 0) begin
        mismatch("bench: the hits ended before the last command");
      end
      drain();
      read_counter(g, c, 1'b0, value);
      total = counter_add(returned, value[63:40], value[39:0]);
      if (total !== hits) begin
        mismatch($sformatf("clears against hits with gaps of %0d: returned %h plus final %h, hits %h",
                           gap, returned, value, hits));
      end
    end
  endtask

  // Counter fields and commands
  task automatic test_counters();
    logic [63:0] value;
    logic [31:0] status;
    logic resp;
    int a;
    int b;
    int c;
    int d;
    int e;
    int polls;
    bit aborted;
    longint start;
    logic [63:0] power_up_value;
    watchdog_ns = 300000.0;
    plan_masks(8'b0100_0001);

    // A and B share a group 2 macro, C uses another, D is A's index in group 1
    a = plan_rule(0, 2, 12'd10, 5);
    b = plan_rule(0, 2, 12'd20, 6);
    c = plan_rule(6, 2, 12'd30, 128 + 5);
    d = plan_rule(6, 1, 12'd40, 5);
    e = plan_rule(0, 2, 12'd50, 511);
    plan_random_rules(0, 6, 6);
    plan_random_rules(6, 6, 6);

    // Keep the power-up value of E, which wraps both fields from an all-ones start
    read_counter(rules[e].group, rules[e].index, 1'b0, value);
    power_up_value = value;
    load_plan();

    $display("  counter E from its power-up value %h, packets of 65535 and 0 bytes", power_up_value);
    for (int k = 0; k < 8; k++) begin
      push_key(values_with(0, rules[e].key), k % 2 == 0 ? 16'hFFFF : 16'd0);
    end
    drain();
    read_counter(rules[e].group, rules[e].index, 1'b0, value);
    if (value !== counter_add(power_up_value, 24'd8, 40'd4 * 40'hFFFF)) begin
      mismatch($sformatf("eight packets of 65535 and 0 bytes from %h read %h", power_up_value, value));
    end
    if (value[63:40] < power_up_value[63:40] || value[39:0] < power_up_value[39:0]) begin
      $display("  counter fields wrapped: %h to %h", power_up_value, value);
    end else begin
      $display("  counter fields did not wrap from this power-up value");
    end

    // Clear A beside updates of B and C
    $display("  read-and-clear beside updates of the same group");
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 400; k++) begin
        key_t values;
        int pick;
        pick = rand_below(8);
        values = '0;
        if (pick < 4) begin
          values = rules[b].key;
        end else if (pick < 6) begin
          values = rules[a].key;
        end else begin
          values = rules[b].key;
        end
        if (rand_below(2) == 0) begin
          values |= rules[c].key;
        end else begin
          values |= rules[d].key;
        end
        push_key(values, rand_length());
      end
      repeat (20 + 7 * round) @(negedge clk);
      read_counter(rules[a].group, rules[a].index, 1'b1, value);
      read_counter(rules[c].group, rules[c].index, round % 2 == 1, value);
      drain();
      read_counter(rules[a].group, rules[a].index, 1'b0, value);
    end

    // Read A while B hits every cycle
    $display("  operations on A while B hits every cycle");
    for (int k = 0; k < 1500; k++) begin
      push_key(rules[b].key | (k % 5 == 0 ? rules[c].key : slice_miss_value[6][0]), rand_length());
    end
    repeat (30) @(negedge clk);
    for (int op = 0; op < 8; op++) begin
      int target;
      bit clear;
      target = op % 4 == 3 ? b : a;
      clear = op % 2 == 1;
      ahb_list.delete();
      start = clk_cycle;
      command_start(make_cmd(clear ? OP_READ_CLEAR : OP_READ_COUNTER, 0, 0, 0, rules[target].group,
                             rules[target].index, 1'b0), resp);
      wait_not_busy(status, polls);
      $display("  %s of %s took %0d cycles (%0d polls)", clear ? "read-and-clear" : "read",
               target == b ? "B" : "A", clk_cycle - start, polls);
      if (clk_cycle - start > 100) begin
        mismatch($sformatf("operation under full-rate hits took %0d cycles", clk_cycle - start));
      end
      if (drive_queue.size() == 0) begin
        mismatch("bench: full-rate hits ended before the operation");
      end
      command_finish(status, value, aborted);
    end
    drain();
    read_counter(rules[a].group, rules[a].index, 1'b0, value);
    read_counter(rules[b].group, rules[b].index, 1'b0, value);

    // Meet the side register with reads at fixed clock phases. The hits on the third counter are aimed at
    // three offsets, which cover a latency change of up to seven cycles.
    $display("  side register against reads at fixed clock phases");
    side_setup(rules[a].group, 2);
    for (int offset = -5; offset <= 5; offset += 5) begin
      side_trial(offset, rules[c].index);
    end

    // Hits on A and B with the memory clocks stopped between them, then clears of A against its own hits
    $display("  hits on one memory with gaps of idle cycles and misses");
    gap_trials(a, b);
    $display("  read-and-clears against hits on the same counter");
    clear_trials(a);

    // Print the first counters
    foreach (rules[i]) begin
      logic [63:0] total;
      rule_t rule;
      rule = rules[i];
      total = counter_add(counter_cleared[rule.group][rule.index], counter[rule.group][rule.index][63:40],
                          counter[rule.group][rule.index][39:0]);
      if (i < 5) begin
        $display("  counter %0d.%0d: %0d hits; cleared %0d + final %0d = %0d packets", rule.group, rule.index,
                 counter_key_hits[rule.group][rule.index], counter_cleared[rule.group][rule.index][63:40],
                 counter[rule.group][rule.index][63:40], total[63:40]);
      end
    end
    check_rule_counters("after the counter tests");
    check_status_quiet("after the counter tests");
  endtask

  // Send every hit pattern once, with one rule of its own slice for each group
  // Rule base[s][s % 4] shares its key with the rules beside it, which can win or add a group, so group s % 4 never
  // takes slice s. Each group takes an action that is not 0 and differs from the others, and the expected lanes are
  // built here in the order 3, 0, 1, 2 rather than taken from the bench model.
  task automatic merge_lanes(int base [NUM_SLICES][NUM_GROUPS]);
    int lead [NUM_GROUPS];
    int pick [NUM_GROUPS];
    bit taken [NUM_SLICES];
    lead = '{3, 0, 1, 2};
    for (int s = 0; s < NUM_SLICES; s++) begin
      taken[s] = 1'b0;
    end

    // Choose a rule for each group
    for (int g = 0; g < NUM_GROUPS; g++) begin
      pick[g] = -1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        bit usable;
        usable = pick[g] < 0 && !taken[s] && s % NUM_GROUPS != g && rules[base[s][g]].action != '0;
        for (int h = 0; h < g; h++) begin
          if (usable && rules[base[s][g]].action == rules[pick[h]].action) begin
            usable = 1'b0;
          end
        end
        if (usable) begin
          pick[g] = base[s][g];
          taken[s] = 1'b1;
        end
      end
      if (pick[g] < 0) begin
        mismatch($sformatf("bench: no rule of group %0d for the merge lanes", g));
        return;
      end
    end
    $display("  merge lanes: groups 0 to 3 from slices %0d %0d %0d %0d", rules[pick[0]].slice, rules[pick[1]].slice,
             rules[pick[2]].slice, rules[pick[3]].slice);

    // Send the 16 patterns with misses in the other slices
    for (int p = 0; p < 16; p++) begin
      key_t values;
      logic [63:0] expected;
      result_t model_result;
      int lane;
      values = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        values |= slice_miss_value[s][p % 2];
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (p[g]) begin
          values = (values & ~slice_mask[rules[pick[g]].slice]) | rules[pick[g]].key;
        end
      end
      expected = '0;
      lane = 0;
      for (int k = 0; k < NUM_GROUPS; k++) begin
        if (p[lead[k]]) begin
          if (lane < 2) begin
            expected[32*lane +: 32] = rules[pick[lead[k]]].action;
          end
          lane++;
        end
      end
      model_result = lookup(values, 1'b0);
      if (model_result.hit !== 4'(p) || model_result.action !== expected) begin
        mismatch($sformatf("bench: hit pattern %b gives hit %b action %h in the bench model, expected action %h",
                           4'(p), model_result.hit, model_result.action, expected));
      end
      push_key(values, 16'(64 + p));
    end
    drain();
    $display("  merge lanes: 16 hit patterns sent");
  endtask

  // Ties and merge patterns
  task automatic test_ties();
    int base [NUM_SLICES][NUM_GROUPS];
    int order [NUM_SLICES];
    int missing;
    watchdog_ns = 300000.0;
    plan_masks(8'hFF);

    // Plan one rule per group and slice
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        logic [11:0] priority_value;
        case (g)
          0: priority_value = 12'd100;
          1: priority_value = 12'd100 + 12'(rand_below(2));
          2: priority_value = 12'd0;
          default: priority_value = s % 2 == 0 ? 12'hFFF : 12'hFFE;
        endcase
        base[s][g] = plan_rule(s, g, priority_value, take_counter(g));
      end
    end

    // Add rules beside them in the same bucket
    for (int s = 0; s < NUM_SLICES; s++) begin
      int first;
      first = base[s][s % NUM_GROUPS];
      void'(plan_rule_beside(first, rules[first].group, rules[first].priority_value, take_counter(rules[first].group)));
      if (s % 2 == 0) begin
        void'(plan_rule_beside(first, rules[first].group, rules[first].priority_value + 12'd1,
                               take_counter(rules[first].group)));
      end else begin
        void'(plan_rule_beside(first, (rules[first].group + 2'd1) % 4, 12'd0, take_counter((rules[first].group + 2'd1) % 4)));
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      plan_miss(s);
      plan_miss(s);
    end
    foreach (rules[i]) begin
      if (i % 5 == 0) begin
        rules[i].action = '0;
      end
    end
    load_plan();
    merge_lanes(base);

    // Send every group pattern, then random mixes
    $display("  merge patterns and ties");
    for (int s = 0; s < NUM_SLICES; s++) begin
      order[s] = s;
    end
    for (int p = 0; p < 16; p++) begin
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        key_t values;
        values = '0;
        for (int s = 0; s < NUM_SLICES; s++) begin
          values |= slice_miss_value[s][rand_below(2)];
        end
        for (int i = NUM_SLICES - 1; i > 0; i--) begin
          int j;
          int t;
          j = rand_below(i + 1);
          t = order[i];
          order[i] = order[j];
          order[j] = t;
        end
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (p[g]) begin
            for (int k = 0; k < 2; k++) begin
              int s;
              s = order[2 * g + k];
              if (k == 0 || rand_below(2) == 0) begin
                values = (values & ~slice_mask[s]) | rules[base[s][g]].key;
              end
            end
          end
        end
        push_key(values, rand_length());
      end
    end
    for (int k = 0; k < 1500; k++) begin
      key_t values;
      values = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        int pick;
        pick = rand_below(7);
        if (pick < 4) begin
          values |= rules[base[s][pick]].key;
        end else begin
          values |= slice_miss_value[s][pick % 2];
        end
      end
      push_key(values, rand_length());
    end
    drain();
    missing = 0;
    for (int p = 0; p < 16; p++) begin
      if (!pattern_seen[p]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      mismatch($sformatf("bench: %0d merge patterns never seen", missing));
    end
    $display("  all 16 merge patterns seen");
    begin
      int beside_won;
      beside_won = 0;
      foreach (rules[i]) begin
        if (rules[i].way != 0 && entry_wins[rules[i].slice][rules[i].bucket][rules[i].way] > 0) begin
          beside_won++;
        end
      end
      $display("  %0d rules in a higher way won at least once", beside_won);
    end
    check_rule_counters("after the tie tests");
    check_status_quiet("after the tie tests");

    // Pair the ways of slice 0 in every group, with either way ahead or tied
    way_pairs(1);
    check_status_quiet("after the way pairs of slice 0");
  endtask

  // One slice loaded full
  logic [43:0]  vector_writes [0:16383];
  logic [319:0] vector_keys [0:2047];
  logic [47:0]  vector_meta [0:2047];
  logic [101:0] vector_expected [0:2047];
  logic [63:0]  vector_counters [0:2047];

  task automatic replay_writes(string name);
    int count;
    for (int i = 0; i < 16384; i++) begin
      vector_writes[i] = '1;
    end
    $readmemh({"tests/cases/slice_full/", name}, vector_writes);
    count = 0;
    ahb_list.delete();
    while (count < 16384 && vector_writes[count] !== '1) begin
      logic [11:0] addr;
      logic [31:0] data;
      logic [63:0] unused;
      addr = vector_writes[count][43:32];
      data = vector_writes[count][31:0];
      if (addr == ADDR_CMD) begin
        command(data, unused);
        ahb_list.delete();
      end else begin
        stage_word(addr, data);
      end
      count++;
    end
    $display("  %s: %0d writes replayed", name, count);
    if (count == 0) begin
      mismatch($sformatf("no writes in tests/cases/slice_full/%s", name));
    end
  endtask

  task automatic test_full_slice();
    int key_count;
    int placed;
    int sampled;
    int unhit;
    logic [63:0] value;
    bit used [NUM_GROUPS][COUNTERS];
    watchdog_ns = 600000.0;
    replay_writes("others.hex");
    replay_writes("mask.hex");
    replay_writes("displacement.hex");
    replay_writes("entries.hex");

    // Clear the counters of every eighth rule of slice 0
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        used[g][c] = 1'b0;
      end
    end
    placed = 0;
    sampled = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (entry[0][b][w][375]) begin
          if (placed % 8 == 0 && !used[entry[0][b][w][365:364]][entry[0][b][w][374:366]]) begin
            used[entry[0][b][w][365:364]][entry[0][b][w][374:366]] = 1'b1;
            sampled++;
          end
          placed++;
        end
      end
    end
    $display("  slice 0 holds %0d rules, %0d counters checked", placed, sampled);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (used[g][c]) begin
          read_counter(g, c, 1'b1, value);
        end
      end
    end

    // Send the keys at full rate
    for (int i = 0; i < 2048; i++) begin
      vector_keys[i] = '1;
    end
    $readmemh("tests/cases/slice_full/keys.hex", vector_keys);
    $readmemh("tests/cases/slice_full/meta.hex", vector_meta);
    $readmemh("tests/cases/slice_full/expected.hex", vector_expected);
    $readmemh("tests/cases/slice_full/counters.hex", vector_counters);
    key_count = 0;
    while (key_count < 2048 && vector_keys[key_count] !== '1) begin
      result_t model_result;
      slot_t slot;
      model_result = lookup(vector_keys[key_count], 1'b0);
      if ({vector_meta[key_count][47:16], 1'b1, model_result.error, model_result.hit, model_result.action}
          !== vector_expected[key_count]) begin
        mismatch($sformatf("bench model and vector file differ on key %0d", key_count));
      end
      slot.valid = 1'b1;
      slot.key = vector_keys[key_count];
      slot.meta = vector_meta[key_count];
      drive_queue.push_back(slot);
      key_count++;
    end
    $display("  %0d keys sent", key_count);
    drain();

    // Compare counters with the file
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (used[g][c]) begin
          read_counter(g, c, 1'b0, value);
          if (value !== vector_counters[COUNTERS * g + c]) begin
            mismatch($sformatf("counter %0d.%0d reads %h, vector file %h", g, c, value, vector_counters[COUNTERS * g + c]));
          end
        end
      end
    end
    unhit = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (entry[0][b][w][375] && entry_wins[0][b][w] == 0) begin
          unhit++;
        end
      end
    end
    $display("  %0d of %0d rules of the full slice hit at least once", placed - unhit, placed);
    if (unhit != 0) begin
      mismatch($sformatf("%0d rules of the full slice never hit", unhit));
    end
    check_status_quiet("after the full slice");
  endtask

  // Responses and address decoding
  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] previous_b;
    logic resp;
    int polls;
    bit aborted;
    logic [11:0] unmapped [10];
    watchdog_ns = 300000.0;
    plan_masks(8'b0000_0100);
    plan_random_rules(2, 8, 4);
    load_plan();

    // Read back every read-write register
    $display("  register read-back");
    ahb_list.delete();
    for (int i = 0; i < 10; i++) begin
      ahb_list.push_back(write_xfer(ADDR_MASK + 12'(4 * i), 32'(rand64())));
    end
    for (int i = 0; i < 12; i++) begin
      ahb_list.push_back(write_xfer(ADDR_ENTRY + 12'(4 * i), 32'(rand64())));
    end
    for (int i = 0; i < 10; i++) begin
      ahb_list.push_back(read_xfer(ADDR_MASK + 12'(4 * i)));
    end
    for (int i = 0; i < 12; i++) begin
      ahb_list.push_back(read_xfer(ADDR_ENTRY + 12'(4 * i)));
    end
    ahb_execute(1'b0);

    // Write and read a sequential burst
    ahb_list.delete();
    for (int i = 0; i < 4; i++) begin
      xfer_t item;
      item = write_xfer(ADDR_MASK + 12'(4 * i), 32'(rand64()));
      item.trans = i == 0 ? TRANS_NONSEQ : TRANS_SEQ;
      ahb_list.push_back(item);
    end
    for (int i = 0; i < 4; i++) begin
      xfer_t item;
      item = read_xfer(ADDR_MASK + 12'(4 * i));
      item.trans = i == 0 ? TRANS_NONSEQ : TRANS_SEQ;
      ahb_list.push_back(item);
    end
    ahb_execute(1'b0);

    // Drive IDLE, BUSY and unselected transfers
    $display("  idle and unselected transfers");
    begin
      logic [31:0] kept;
      kept = shadow[0];
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b1;
      ahb_haddr = ADDR_MASK;
      ahb_hsize = 3'd2;
      @(negedge hclk);
      ahb_hwdata = ~kept;
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_NONSEQ;
      @(negedge hclk);
      ahb_hwdata = ~kept;
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_BUSY;
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        mismatch("BUSY transfer did not get OKAY");
      end
      ahb_hwdata = ~kept;
      ahb_htrans = TRANS_IDLE;
      ahb_hsel = 1'b0;
      @(negedge hclk);
      ahb_read(ADDR_MASK, data);
    end

    // Write bytes, halfwords and doublewords
    $display("  byte, halfword and doubleword writes");
    ahb_list.delete();
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        xfer_t item;
        item = write_xfer(ADDR_MASK + 12'd4, 32'(rand64()));
        item.size = 3'(size);
        ahb_list.push_back(item);
        item = write_xfer(ADDR_ENTRY + 12'd20, 32'(rand64()));
        item.size = 3'(size);
        ahb_list.push_back(item);
        item = write_xfer(ADDR_CMD, make_cmd(OP_READ_CLEAR, 0, 0, 0, rules[0].group, rules[0].index, 1'b0));
        item.size = 3'(size);
        ahb_list.push_back(item);
      end
    end
    begin
      xfer_t item;
      item = read_xfer(ADDR_MASK + 12'd4);
      item.size = 3'd0;
      ahb_list.push_back(item);
    end
    ahb_list.push_back(read_xfer(ADDR_MASK + 12'd4));
    ahb_list.push_back(read_xfer(ADDR_ENTRY + 12'd20));
    ahb_list.push_back(read_xfer(ADDR_STATUS));
    ahb_execute(1'b0);
    if (ahb_rdata_list[ahb_list.size() - 1][0] !== 1'b0) begin
      mismatch("a refused CMD write set busy");
    end

    // Access unmapped and read-only addresses
    $display("  unmapped and read-only addresses");
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h070;
    unmapped[3] = 12'h07C;
    unmapped[4] = 12'h090;
    unmapped[5] = 12'h0FC;
    unmapped[6] = 12'h100;
    unmapped[7] = 12'h880;
    unmapped[8] = 12'hFFC;
    unmapped[9] = 12'h0A0;
    ahb_list.delete();
    for (int i = 0; i < 10; i++) begin
      ahb_list.push_back(write_xfer(unmapped[i], 32'(rand64())));
      ahb_list.push_back(read_xfer(unmapped[i]));
    end
    ahb_list.push_back(read_xfer(ADDR_CNT_LO));
    ahb_list.push_back(read_xfer(ADDR_CNT_HI));
    ahb_list.push_back(write_xfer(ADDR_STATUS, 32'hFFFF_FFFF));
    ahb_list.push_back(write_xfer(ADDR_CNT_LO, 32'h1234_5678));
    ahb_list.push_back(write_xfer(ADDR_CNT_HI, 32'h8765_4321));
    ahb_list.push_back(read_xfer(ADDR_CNT_LO));
    ahb_list.push_back(read_xfer(ADDR_CNT_HI));
    ahb_list.push_back(read_xfer(ADDR_STATUS));
    for (int i = 0; i < 10; i++) begin
      ahb_list.push_back(read_xfer(ADDR_MASK + 12'(4 * i)));
    end
    for (int i = 0; i < 12; i++) begin
      ahb_list.push_back(read_xfer(ADDR_ENTRY + 12'(4 * i)));
    end
    ahb_execute(1'b0);
    if (ahb_rdata_list[20] !== ahb_rdata_list[25] || ahb_rdata_list[21] !== ahb_rdata_list[26]) begin
      mismatch("a write to CNT_LO or CNT_HI changed it");
    end
    if (ahb_rdata_list[27][0] !== 1'b0) begin
      mismatch("a write to STATUS set busy");
    end

    // Keep CNT across write commands
    begin
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] low_after;
      logic [31:0] high_after;
      ahb_read(ADDR_CNT_LO, low);
      ahb_read(ADDR_CNT_HI, high);
      write_entry(rules[2].slice, rules[2].bucket, rules[2].way, rule_entry(rules[2]), 1'b0);
      write_disp_word(2, 0, {disp[2][3], disp[2][2], disp[2][1], disp[2][0]});
      ahb_read(ADDR_CNT_LO, low_after);
      ahb_read(ADDR_CNT_HI, high_after);
      if (low_after !== low || high_after !== high) begin
        mismatch("a write command changed CNT_LO or CNT_HI");
      end
    end

    // Write operation codes 0 and 7
    $display("  operation codes 0 and 7");
    for (int op = 0; op < 8; op += 7) begin
      ahb_list.delete();
      ahb_list.push_back(write_xfer(ADDR_CMD, make_cmd(3'(op), 2, 5, 1, 0, 0, 1'b0)));
      ahb_list.push_back(read_xfer(ADDR_STATUS));
      ahb_list.push_back(read_xfer(ADDR_CMD));
      ahb_execute(1'b0);
      if (ahb_resp_list[0] !== 1'b0 || ahb_rdata_list[1][0] !== 1'b0) begin
        mismatch($sformatf("operation code %0d: response %b, STATUS %h", op, ahb_resp_list[0], ahb_rdata_list[1]));
      end
    end

    // Write two commands back to back
    $display("  back-to-back commands");
    for (int k = 0; k < 3; k++) begin
      push_key(values_with(2, rules[1].key), rand_length());
    end
    drain();
    previous_b = counter[rules[1].group][rules[1].index];
    ahb_list.delete();
    command_prepare(make_cmd(OP_READ_COUNTER, 0, 0, 0, rules[0].group, rules[0].index, 1'b0));
    ahb_list.push_back(write_xfer(ADDR_CMD, make_cmd(OP_READ_COUNTER, 0, 0, 0, rules[0].group, rules[0].index, 1'b0)));
    ahb_list.push_back(write_xfer(ADDR_CMD, make_cmd(OP_READ_CLEAR, 0, 0, 0, rules[1].group, rules[1].index, 1'b0)));
    ahb_list.push_back(read_xfer(ADDR_STATUS));
    ahb_list.push_back(read_xfer(ADDR_CMD));
    cmd_outstanding = 1'b1;
    cmd_current = make_cmd(OP_READ_COUNTER, 0, 0, 0, rules[0].group, rules[0].index, 1'b0);
    ahb_execute(1'b0);
    if (ahb_resp_list[0] !== 1'b0 || ahb_resp_list[1] !== 1'b1) begin
      mismatch($sformatf("back-to-back commands: responses %b %b, expected OKAY then ERROR",
                         ahb_resp_list[0], ahb_resp_list[1]));
    end
    if (ahb_rdata_list[2][0] !== 1'b1) begin
      mismatch("STATUS right after a command does not show busy");
    end
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);
    read_counter(rules[1].group, rules[1].index, 1'b0, value);
    if (value !== previous_b) begin
      mismatch("the refused read-and-clear cleared its counter");
    end

    // Write while an entry write waits for a slot
    $display("  writes while busy");
    begin
      rule_t next;
      next = rules[3];
      next.action = 32'(rand64());
      for (int k = 0; k < 600; k++) begin
        push_key(random_values(50), rand_length());
      end
      repeat (20) @(negedge clk);
      ahb_list.delete();
      stage_entry(rule_entry(next));
      command_start(make_cmd(OP_WRITE_ENTRY, 2, next.bucket, next.way, 0, 0, 1'b0), resp);
      ahb_list.delete();
      ahb_list.push_back(read_xfer(ADDR_STATUS));
      for (int i = 0; i < 10; i++) begin
        ahb_list.push_back(write_xfer(ADDR_MASK + 12'(4 * i), 32'(rand64())));
      end
      for (int i = 0; i < 12; i++) begin
        ahb_list.push_back(write_xfer(ADDR_ENTRY + 12'(4 * i), 32'(rand64())));
      end
      ahb_list.push_back(write_xfer(ADDR_CMD, make_cmd(OP_WRITE_MASK, 2, 0, 0, 0, 0, 1'b0)));
      for (int i = 0; i < 12; i++) begin
        ahb_list.push_back(read_xfer(ADDR_ENTRY + 12'(4 * i)));
      end
      ahb_list.push_back(read_xfer(ADDR_CMD));
      ahb_list.push_back(read_xfer(ADDR_STATUS));
      ahb_execute(1'b0);
      if (ahb_rdata_list[0][0] !== 1'b1 || ahb_rdata_list[ahb_list.size() - 1][0] !== 1'b1) begin
        mismatch("busy not shown while the entry write waits for a slot");
      end
      for (int i = 1; i <= 23; i++) begin
        if (ahb_resp_list[i] !== 1'b1) begin
          mismatch($sformatf("write to %h while busy got OKAY", ahb_list[i].addr));
        end
      end
      if (drive_queue.size() == 0) begin
        mismatch("bench: the keys ran out before the writes while busy");
      end
      wait_not_busy(status, polls);
      command_finish(status, value, aborted);
      rules[3] = next;
      drain();
      push_key(values_with(2, next.key), 16'd64);
      drain();
    end

    // Hold memory writes off with scan_mode
    $display("  scan_mode holds entry and counter writes");
    begin
      rule_t next;
      rule_t hit;
      logic [63:0] kept;
      logic [63:0] kept_next;
      hit = rules[4];
      next = rules[5];
      next.action = 32'(rand64());
      drain();
      kept = counter[hit.group][hit.index];
      kept_next = counter[next.group][next.index];
      scan_mode = 1'b1;
      ahb_list.delete();
      stage_entry(rule_entry(next));
      command_start(make_cmd(OP_WRITE_ENTRY, 2, next.bucket, next.way, 0, 0, 1'b0), resp);
      wait_not_busy(status, polls);
      cmd_outstanding = 1'b0;
      if (status[1] !== 1'b0) begin
        mismatch($sformatf("entry write in scan_mode: STATUS %h", status));
      end
      pending = '0;
      for (int k = 0; k < 4; k++) begin
        push_key(values_with(2, hit.key), rand_length());
      end
      push_key(values_with(2, rules[5].key), 16'd64);
      drain();
      scan_mode = 1'b0;
      counter[next.group][next.index] = kept_next;
      counter_alt[next.group][next.index] = kept_next;
      counter[hit.group][hit.index] = kept;
      counter_alt[hit.group][hit.index] = kept;
      repeat (4) @(negedge clk);
      read_counter(hit.group, hit.index, 1'b0, value);
      read_counter(next.group, next.index, 1'b0, value);
      push_key(values_with(2, rules[5].key), 16'd64);
      drain();
    end

    // Shift with keys on the ports, then reset both sides
    $display("  scan shift opens the counter memory clocks and writes nothing");
    begin
      rule_t hit;
      logic [63:0] kept;
      int reads [NUM_GROUPS][4];
      int writes [NUM_GROUPS][4];
      int written [NUM_GROUPS][4];
      longint first_edge;
      int edges;
      int counted_before;
      hit = rules[4];
      drain();
      check_entry_writes("before the scan shift");
      kept = counter[hit.group][hit.index];
      scan_mode = 1'b1;
      @(negedge clk);

      // The chains scramble every flip-flop of a netlist, so no result of the window is judged
      scoreboard_on = 1'b0;
      ledger_reads_off = 1'b1;
      functional_mode = 1'b0;
      scan_en = 1'b1;
      first_edge = clk_cycle;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int m = 0; m < 4; m++) begin
          reads[g][m] = memory_read_pulses[g][m];
          writes[g][m] = memory_write_pulses[g][m];
          written[g][m] = memory_writes[g][m];
        end
      end
      for (int k = 0; k < 6; k++) begin
        push_key(values_with(2, hit.key), rand_length());
        push_idle(k);
      end
      while (drive_queue.size() > 0) begin
        @(negedge clk);
      end
      repeat (LATENCY + 4) @(negedge clk);

      // Every edge of the window clocks both ports of every memory, and none writes
      edges = int'(clk_cycle - first_edge);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int m = 0; m < 4; m++) begin
          reads[g][m] = memory_read_pulses[g][m] - reads[g][m];
          writes[g][m] = memory_write_pulses[g][m] - writes[g][m];
          written[g][m] = memory_writes[g][m] - written[g][m];
          if (reads[g][m] != edges || writes[g][m] != edges) begin
            mismatch($sformatf("scan shift of %0d edges: memory %0d.%0d clocked %0d reads and %0d writes",
                               edges, g, m, reads[g][m], writes[g][m]));
          end
          if (written[g][m] != 0) begin
            mismatch($sformatf("scan shift: memory %0d.%0d written %0d times", g, m, written[g][m]));
          end
        end
      end
      $display("  shift of %0d edges with keys of counter %0d.%0d on the ports", edges, hit.group, hit.index);
      check_entry_writes("scan shift");

      // Leave the shift, which can write the entry memories from the shifted-in write registers
      ledger_allow_capture();
      forget_tables();
      scan_en = 1'b0;

      // Reset the core with scan_mode still holding the memory writes off
      core_reset_assert();
      repeat (6) @(negedge clk);
      scan_mode = 1'b0;

      // Reset the fabric side once the core-in-reset flag has crossed, which also clears the aborted flag
      repeat (4) @(negedge hclk);
      fabric_reset(4);
      core_reset_release();
      wait_core_reset_seen("scan shift reset");
      functional_mode = 1'b1;
      counted_before = ledger_writes_checked;
      check_entry_writes("scan capture and resets");
      ledger_reads_off = 1'b0;
      $display("  %0d entry writes from capture after the shift", ledger_writes_checked - counted_before);

      // Forget the results and the staging registers of the window
      expect_queue.delete();
      for (int i = 0; i < 64; i++) begin
        shadow_known[i] = 1'b0;
      end
      aborted_known = 1'b1;
      aborted_expected = 1'b0;
      counter[hit.group][hit.index] = kept;
      counter_alt[hit.group][hit.index] = kept;
      scoreboard_on = 1'b1;

      // Back in functional mode the clocks stop while idle and the counter holds
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int m = 0; m < 4; m++) begin
          reads[g][m] = memory_read_pulses[g][m];
          writes[g][m] = memory_write_pulses[g][m];
        end
      end
      repeat (20) @(negedge clk);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int m = 0; m < 4; m++) begin
          if (memory_read_pulses[g][m] != reads[g][m] || memory_write_pulses[g][m] != writes[g][m]) begin
            mismatch($sformatf("after the shift: memory %0d.%0d clocked in idle cycles", g, m));
          end
        end
      end
      read_counter(hit.group, hit.index, 1'b0, value);
      if (value !== kept) begin
        mismatch($sformatf("after the shift: counter %0d.%0d reads %h, kept %h", hit.group, hit.index, value, kept));
      end

      // Load the tables again and look up every rule
      $display("  reloading the tables after the shift");
      load_plan();
      foreach (rules[i]) begin
        ensure_value(int'(rules[i].slice), rules[i].key);
      end
      foreach (rules[i]) begin
        push_key(values_with(int'(rules[i].slice), rules[i].key), rand_length());
      end
      drain();
      check_entry_writes("after the reload");
    end

    check_rule_counters("after the error tests");
    check_status_quiet("after the error tests");
    $display("  %0d ERROR responses seen", error_responses);
  endtask

  // Every displacement entry of every slice
  logic [7:0] sweep_bad [NUM_SLICES];

  // Key that reads the bad bucket of slice target through entry index, and a clean bucket elsewhere
  function automatic key_t sweep_key(int target, int index);
    key_t values;
    values = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s == target) begin
        values |= region_key(s, sweep_bad[s] ^ disp[s][index], 8'(index));
      end else begin
        int other;
        other = rand_below(BUCKETS);
        values |= region_key(s, sweep_bad[s] ^ 8'd1 ^ disp[s][other], 8'(other));
      end
    end
    return values;
  endfunction

  // Key that reads one bucket of slice target, and a clean bucket elsewhere
  function automatic key_t bucket_key(int target, logic [7:0] bucket);
    key_t values;
    int index;
    index = rand_below(BUCKETS);
    values = sweep_key(target, index);
    values[40*target +: 40] = '0;
    return values | region_key(target, bucket ^ disp[target][index], 8'(index));
  endfunction

  // Start a write and let it take one slot amid traffic
  // A core reset asserted on return is sampled low from edge slot + offset.
  task automatic open_write_slot(logic [31:0] cmd, int offset);
    logic resp;
    filler_hit_percent = 0;
    filler_traffic = 1'b1;
    command_start(cmd, resp);
    repeat (30) @(negedge clk);
    @(posedge clk);
    push_idle(1);
    if (offset > 0) begin
      while (drive_queue.size() > 0) begin
        @(posedge clk);
      end
      repeat (offset - 1) @(negedge clk);
    end
  endtask

  // Start a write, let it take one slot amid traffic, and reset the core for the given edges a few cycles later
  task automatic cut_write(logic [31:0] cmd, int offset, int edges, output bit aborted);
    logic [31:0] status;
    logic [63:0] value;
    int polls;
    open_write_slot(cmd, offset);
    core_reset_pulse(edges);
    wait_core_reset_seen("write cut by a core reset");
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);
    filler_traffic = 1'b0;
    drain();
    $display("  slot at edge %0d, rst_n low from edge %0d: %s", last_idle_cycle, reset_n_cycle,
             aborted ? "aborted" : "completed");
  endtask

  // Cut displacement and entry writes of every slice by core resets
  task automatic sweep_cuts();
    for (int s = 0; s < NUM_SLICES; s++) begin
      int word_index;
      int index;
      logic [7:0] target;
      word_index = rand_below(BUCKETS / 4);
      index = 4 * word_index + rand_below(4);
      target = sweep_bad[s] ^ 8'h80;

      // Send traffic through other words to clean buckets
      for (int k = 0; k < NUM_SLICES; k++) begin
        slice_miss_count[k] = 4;
        for (int i = 0; i < 4; i++) begin
          int other;
          other = (4 * word_index + 4 + rand_below(BUCKETS - 4)) % BUCKETS;
          slice_miss_value[k][i] = region_key(k, sweep_bad[k] ^ 8'd1 ^ disp[k][other], 8'(other));
        end
      end

      for (int offset = s / 2 - 1; offset <= s / 2 + 3; offset++) begin
        logic [31:0] word;
        bit aborted;
        if (offset >= 0) begin
          word = {disp[s][4*word_index + 3], disp[s][4*word_index + 2], disp[s][4*word_index + 1],
                  disp[s][4*word_index]};
          word[8*(index % 4)] = ~word[8*(index % 4)];
          ahb_list.delete();
          stage_word(ADDR_MASK, word);
          cut_write(make_cmd(OP_WRITE_DISP, s, word_index, 0, 0, 0, 1'b0), offset, 3, aborted);
          push_key(sweep_key(s, index), 16'd64);
          drain();

          ahb_list.delete();
          stage_entry('0);
          cut_write(make_cmd(OP_WRITE_ENTRY, s, target, 1, 0, 0, entry[s][target][1][376] == 1'b0), offset, 3,
                    aborted);
          push_key(bucket_key(s, target), 16'd64);
          push_key(bucket_key(s, 8'd0), 16'd64);
          drain();
          if (pending.active) begin
            mismatch("bench: a write cut by a core reset could not be told landed or not");
            pending = '0;
          end
        end
      end

      // Check the whole table of the slice
      for (int v = 0; v < BUCKETS; v++) begin
        push_key(sweep_key(s, v), rand_length());
      end
      drain();
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      slice_miss_count[k] = 0;
    end
  endtask

  // Cut an entry write of slice s by the shortest core reset, sampled low from edge slot + d for each d from first
  // to last, with keys in every cycle but the slot. At a slice of level j the slice's first reset edge finds the
  // write in S1 for d = j, in S2 for d = j + 1 and in S3 for d = j + 2. A completed write must have landed, even
  // when the reset follows at once, and an aborted one must have landed whole or not at all. The keys after the
  // reset must match, and the next write must land once.
  // The slot is the take, edge e, and the synchronizer's first stage samples rst_n low from edge n = e + d. The
  // write must be dropped for n up to e + j + 1 and land for n from e + j + 2.
  task automatic stage_cuts(int s, int first, int last, output int landed_count, output int dropped_count,
                            output int completed_count);
    logic [7:0] target;
    target = sweep_bad[s] ^ 8'h40;
    landed_count = 0;
    dropped_count = 0;
    completed_count = 0;

    // Send the traffic to clean buckets
    for (int k = 0; k < NUM_SLICES; k++) begin
      slice_miss_count[k] = 4;
      for (int i = 0; i < 4; i++) begin
        int other;
        other = rand_below(BUCKETS);
        slice_miss_value[k][i] = region_key(k, sweep_bad[k] ^ 8'd1 ^ disp[k][other], 8'(other));
      end
    end

    for (int d = first; d <= last; d++) begin
      entry_t previous;
      bit aborted;
      bit landed;
      int distance;
      string stage;
      string outcome;
      previous = entry[s][target][2];
      ahb_list.delete();
      stage_entry('0);
      cut_write(make_cmd(OP_WRITE_ENTRY, s, target, 2, 0, 0, previous[376] == 1'b0), d, 2, aborted);
      distance = int'(reset_n_cycle - last_idle_cycle);
      if (distance != d) begin
        mismatch($sformatf("bench: slice %0d, reset meant for n = e + %0d came at n = e + %0d", s, d, distance));
      end
      if (!first_accepted_seen) begin
        mismatch($sformatf("slice %0d, reset %0d edges after the slot: no correct result for the first key accepted",
                           s, d));
      end

      // Look the entry up until the model knows whether the write landed
      push_key(bucket_key(s, target), 16'd64);
      push_key(bucket_key(s, target), 16'd64);
      drain();
      if (pending.active) begin
        mismatch("bench: a write cut by a core reset could not be told landed or not");
        pending = '0;
      end
      landed = entry[s][target][2] !== previous;
      landed_count += int'(landed);
      dropped_count += int'(!landed);
      completed_count += int'(!aborted);
      case (d - s / 2)
        0:       stage = "in S1";
        1:       stage = "in S2";
        2:       stage = "in S3";
        default: stage = d < s / 2 ? "in the spine" : "past S3";
      endcase
      outcome = aborted ? "aborted" : "completed";
      outcome = {outcome, landed ? " and landed" : " and dropped"};
      $display("  slice %0d, reset from slot + %0d, write %s at the slice's first reset edge: %s", s, d, stage,
               outcome);

      // Compare with the thresholds of the write's level
      if (landed != (distance >= s / 2 + 2)) begin
        mismatch($sformatf("slice %0d entry write with n = e + %0d %s, but level %0d drops up to e + %0d, lands after",
                           s, distance, outcome, s / 2, s / 2 + 1));
      end
      check_entry_writes($sformatf("slice %0d entry write with a core reset %0d edges after its slot", s, d));
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      slice_miss_count[k] = 0;
    end

    // Write the way again with no reset
    write_entry(s, target, 2, '0, 1'b0);
    push_key(bucket_key(s, target), 16'd64);
    drain();
    check_entry_writes($sformatf("slice %0d entry write after the cuts", s));
  endtask

  // Send the filler traffic of every slice to its clean bucket next to the bad one
  function automatic void clean_traffic();
    for (int k = 0; k < NUM_SLICES; k++) begin
      slice_miss_count[k] = 4;
      for (int i = 0; i < 4; i++) begin
        int other;
        other = rand_below(BUCKETS);
        slice_miss_value[k][i] = region_key(k, sweep_bad[k] ^ 8'd1 ^ disp[k][other], 8'(other));
      end
    end
  endfunction

  // Cut a mask write of slice s by the shortest core reset at n = e + d for each d from first to last, switching
  // between the slice's mask and an empty one. The write must be dropped for n up to e + j - 1 and loaded for n
  // from e + j. An empty mask sends every key to bucket D[0], which is pointed at a clean bucket first, while the
  // slice's mask sends the probe keys to the bad bucket, so res_error tells which mask is in force.
  task automatic mask_cuts(int s, int first, int last);
    int level;
    level = s / 2;
    write_disp_word(s, 0, {disp[s][3], disp[s][2], disp[s][1], sweep_bad[s] ^ 8'h01});
    clean_traffic();

    for (int d = first; d <= last; d++) begin
      key_t next;
      bit aborted;
      bit loaded;
      int distance;
      string kind;
      string outcome;
      next = mask[s] === slice_mask[s] ? '0 : slice_mask[s];
      ahb_list.delete();
      stage_mask(next);
      cut_write(make_cmd(OP_WRITE_MASK, s, 0, 0, 0, 0, 1'b0), d, 2, aborted);
      distance = int'(reset_n_cycle - last_idle_cycle);
      if (distance != d) begin
        mismatch($sformatf("bench: slice %0d mask, reset meant for n = e + %0d came at n = e + %0d", s, d, distance));
      end
      if (!first_accepted_seen) begin
        mismatch($sformatf("slice %0d mask, reset %0d edges after the slot: no correct result for the first key",
                           s, d));
      end

      // Look the bad bucket up until the model knows which mask is in force
      push_key(sweep_key(s, rand_below(BUCKETS)), 16'd64);
      push_key(sweep_key(s, rand_below(BUCKETS)), 16'd64);
      drain();
      if (pending.active) begin
        mismatch("bench: a mask write cut by a core reset could not be told loaded or not");
        pending = '0;
      end
      loaded = mask[s] === next;
      outcome = aborted ? "aborted" : "completed";
      outcome = {outcome, loaded ? " and loaded" : " and dropped"};
      kind = next === '0 ? "empty" : "own";
      $display("  slice %0d, %s mask, reset from slot + %0d: %s", s, kind, d, outcome);
      if (loaded != (distance >= level)) begin
        mismatch($sformatf("slice %0d mask write with n = e + %0d %s, but level %0d drops up to e + %0d, loads after",
                           s, distance, outcome, level, level - 1));
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      slice_miss_count[k] = 0;
    end
    if (mask[s] !== slice_mask[s]) begin
      write_mask(s, slice_mask[s]);
    end
  endtask

  // Drop an entry write of slice s by a core reset at n = e, then apply a fabric reset while STATUS shows
  // core_in_reset, once with rst_n still low and once in the flag's tail after rst_n has risen. Busy and aborted
  // must both end at 0, and the way must keep its old entry.
  task automatic fabric_reset_cuts(int s);
    logic [7:0] target;
    target = sweep_bad[s] ^ 8'h20;
    clean_traffic();
    for (int tail = 0; tail < 2; tail++) begin
      entry_t previous;
      logic [31:0] status;
      logic [63:0] value;
      bit aborted;
      int polls;
      string where;
      where = tail ? "fabric reset in the tail of core_in_reset" : "fabric reset with rst_n low";
      previous = entry[s][target][3];
      ahb_list.delete();
      stage_entry('0);
      open_write_slot(make_cmd(OP_WRITE_ENTRY, s, target, 3, 0, 0, previous[376] == 1'b0), 0);
      core_reset_assert();

      // Hold rst_n low until STATUS shows the abort
      polls = 0;
      status = '0;
      while ((status[2] !== 1'b1 || status[0] !== 1'b0) && polls < POLL_LIMIT) begin
        read_status(status);
        polls++;
      end
      if (reset_n_cycle != last_idle_cycle) begin
        mismatch($sformatf("bench: %s, reset meant for n = e came at n = e + %0d", where,
                           reset_n_cycle - last_idle_cycle));
      end
      if (status[2:0] !== 3'b110) begin
        mismatch($sformatf("%s: STATUS %h with rst_n low, expected core_in_reset 1, aborted 1 and busy 0", where,
                           status));
      end
      command_finish(status, value, aborted);

      // Release rst_n before the fabric reset in the tail case, so that hresetn is low only after the release.
      // Its first low edge comes within 3 ns, and the flag needs four clk edges and then two hclk edges to clear.
      if (tail) begin
        core_reset_release();
        fabric_reset(2);
        read_status(status);
      end else begin
        fabric_reset(2);
        read_status(status);
        if (status[2:0] !== 3'b100) begin
          mismatch($sformatf("%s: STATUS %h after it, expected core_in_reset 1, aborted 0 and busy 0", where,
                             status));
        end
        core_reset_release();
      end
      $display("  %s: STATUS %h after it", where, status);
      aborted_expected = 1'b0;

      // Wait for core_in_reset to clear
      polls = 0;
      while (status[2] !== 1'b0 && polls < POLL_LIMIT) begin
        read_status(status);
        polls++;
      end
      if (status[2:0] !== 3'b000) begin
        mismatch($sformatf("%s: STATUS %h after core_in_reset, expected busy 0 and aborted 0", where, status));
      end
      filler_traffic = 1'b0;
      drain();
      if (!first_accepted_seen) begin
        mismatch($sformatf("%s: no correct result for the first key accepted", where));
      end

      // Look the entry up until the model knows whether the write landed
      push_key(bucket_key(s, target), 16'd64);
      push_key(bucket_key(s, target), 16'd64);
      drain();
      if (pending.active) begin
        mismatch("bench: a write cut by a core reset could not be told landed or not");
        pending = '0;
      end
      if (entry[s][target][3] !== previous) begin
        mismatch($sformatf("%s: the entry write to slice %0d, dropped at n = e, landed", where, s));
      end
      check_entry_writes(where);
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      slice_miss_count[k] = 0;
    end
  endtask

  task automatic test_sweep();
    int bad_way;
    watchdog_ns = 400000.0;
    if (!plan_regions()) begin
      mismatch("bench: a slice's hashes do not reach every h1, h2 from its 40 key bits");
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      write_mask(s, slice_mask[s]);
    end

    // Write one bad way in a bucket per slice and clean buckets one bit away
    $display("  bad bucket and its neighbours in every slice");
    for (int s = 0; s < NUM_SLICES; s++) begin
      sweep_bad[s] = 8'(rand64());
      while ($countones(sweep_bad[s]) < 2) begin
        sweep_bad[s] = 8'(rand64());
      end
      bad_way = rand_below(WAYS);
      for (int w = 0; w < WAYS; w++) begin
        write_entry(s, sweep_bad[s], w, '0, w == bad_way);
      end
      for (int i = 0; i < 8; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          write_entry(s, sweep_bad[s] ^ 8'(1 << i), w, '0, 1'b0);
        end
      end

      // Give way 0 of bucket 0 a bad entry, to show a write cut by a reset that lands there as zeros
      write_entry(s, 0, 0, make_entry(rand_key(), 32'(rand64()), 12'(rand64()), 2'(rand64()), 9'(rand64()), 1'b1),
                  1'b1);
      for (int w = 1; w < WAYS; w++) begin
        write_entry(s, 0, w, '0, 1'b0);
      end
    end

    // Write random tables, then their complements, so that every bit is seen at 0 and 1
    for (int pass = 0; pass < 2; pass++) begin
      $display("  pass %0d: writing %0d displacement words", pass, NUM_SLICES * BUCKETS / 4);
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int n = 0; n < BUCKETS / 4; n++) begin
          logic [31:0] word;
          word = pass == 0 ? 32'(rand64())
                           : ~{disp[s][4*n + 3], disp[s][4*n + 2], disp[s][4*n + 1], disp[s][4*n]};
          write_disp_word(s, n, word);
        end
      end
      $display("  pass %0d: one key per slice and displacement entry", pass);
      for (int t = 0; t < NUM_SLICES * BUCKETS; t++) begin
        key_t values;
        result_t expected;
        values = sweep_key(t % NUM_SLICES, t / NUM_SLICES);
        expected = lookup(values, 1'b0);
        if (expected.slice_error != 8'(1 << (t % NUM_SLICES))) begin
          mismatch($sformatf("bench: sweep key %0d does not reach the bad bucket of slice %0d", t, t % NUM_SLICES));
        end
        push_key(values, rand_length());
      end
      drain();
      check_status_quiet($sformatf("after sweep pass %0d", pass));
    end

    // Raise the sticky flag of one slice at a time
    $display("  sticky parity flag of each slice alone");
    for (int s = 0; s < NUM_SLICES; s++) begin
      clear_parity();
      push_key(sweep_key(s, rand_below(BUCKETS)), rand_length());
      drain();
      if (sticky_expected != 8'(1 << s)) begin
        mismatch($sformatf("bench: sticky flags %b after a key aimed at slice %0d", sticky_expected, s));
      end
      check_status_quiet($sformatf("after a parity error in slice %0d", s));
    end
    $display("  displacement and entry writes cut by core resets");
    sweep_cuts();

    // Cut writes of slice 2 at each stage, and of the farthest slice until the resets come after the report
    $display("  entry writes cut by the shortest core reset at each stage");
    begin
      int landed_count;
      int dropped_count;
      int completed_count;
      stage_cuts(2, 0, 4, landed_count, dropped_count, completed_count);
      if (landed_count == 0 || dropped_count == 0) begin
        mismatch($sformatf("bench: the cuts in slice 2 left %0d writes landed and %0d dropped, expected some of each",
                           landed_count, dropped_count));
      end
      stage_cuts(7, 2, 26, landed_count, dropped_count, completed_count);
      if (landed_count == 0 || dropped_count == 0 || completed_count == 0) begin
        mismatch($sformatf("bench: the cuts in slice 7 left %0d writes landed, %0d dropped and %0d completed, %s",
                           landed_count, dropped_count, completed_count, "expected some of each"));
      end
      $display("  slice 7: %0d of the cut writes completed before the reset", completed_count);
    end
    $display("  mask writes cut by the shortest core reset");
    mask_cuts(5, 0, 3);
    $display("  dropped entry writes followed by a fabric reset while core_in_reset reads 1");
    fabric_reset_cuts(3);
    clear_parity();
    check_status_quiet("after the sweep");
  endtask

  // Way priority within a bucket, in the first given number of slices
  task automatic way_pairs(int slices);
    logic [7:0] empty_bucket [NUM_SLICES];
    logic [7:0] config_bucket [NUM_SLICES][24];
    bit won [NUM_SLICES][NUM_GROUPS][WAYS];
    int missing;
    if (!plan_regions()) begin
      mismatch("bench: a slice's hashes do not reach every h1, h2 from its 40 key bits");
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      write_mask(s, slice_mask[s]);
      write_disp_word(s, 0, 32'(rand64()));
      empty_bucket[s] = 8'(rand64());
      for (int w = 0; w < WAYS; w++) begin
        write_entry(s, empty_bucket[s], w, '0, 1'b0);
      end
    end

    // Pair the ways in each of the three pairings, each pair in its own group, with the lower or the higher way ahead
    $display("  writing 24 buckets of paired ways in %0d of %0d slices", slices, NUM_SLICES);
    for (int s = 0; s < slices; s++) begin
      int offset;
      offset = 1 + rand_below(200);
      for (int i = 0; i < 24; i++) begin
        int pairing;
        bit high_ahead;
        int g;
        int partner [WAYS];
        key_t value;
        config_bucket[s][i] = empty_bucket[s] + 8'(offset + i);
        pairing = i % 3;
        high_ahead = (i / 3) % 2 == 1;
        g = i / 6;
        for (int w = 0; w < WAYS; w++) begin
          partner[w] = w ^ (pairing + 1);
        end
        value = region_key(s, config_bucket[s][i] ^ disp[s][0], 8'd0);
        for (int w = 0; w < WAYS; w++) begin
          int gg;
          logic [11:0] priority_value;
          bit lower;
          lower = w < partner[w];
          gg = (w == 0 || partner[w] == 0) ? g : (g + 1) % NUM_GROUPS;
          priority_value = 12'(100 * (i + 1) + 10 * s);
          if (high_ahead) begin
            priority_value = lower ? priority_value : priority_value + 12'(1 + rand_below(3));
          end else if (gg % 2 == 1) begin
            priority_value = lower ? priority_value + 12'(1 + rand_below(3)) : priority_value;
          end
          write_entry(s, config_bucket[s][i], w,
                      make_entry(value, 32'(rand64()) | 32'd1, priority_value, 2'(gg), 9'(rand64()), 1'b1), 1'b0);
        end
      end
    end

    // Forget wins of earlier tables in these buckets
    for (int s = 0; s < slices; s++) begin
      for (int i = 0; i < 24; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          entry_wins[s][config_bucket[s][i]][w] = 0;
        end
      end
    end

    // Look up each bucket alone, the other slices reading their empty bucket
    $display("  looking up every bucket");
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < slices; s++) begin
        for (int i = 0; i < 24; i++) begin
          key_t values;
          values = '0;
          for (int k = 0; k < NUM_SLICES; k++) begin
            values |= region_key(k, (k == s ? config_bucket[s][i] : empty_bucket[k]) ^ disp[k][0], 8'd0);
          end
          push_key(values, rand_length());
        end
      end
    end
    drain();

    // Check that every way won every group in every slice
    for (int s = 0; s < slices; s++) begin
      for (int i = 0; i < 24; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (entry_wins[s][config_bucket[s][i]][w] > 0) begin
            won[s][entry[s][config_bucket[s][i]][w][365:364]][w] = 1'b1;
          end
        end
      end
    end
    missing = 0;
    for (int s = 0; s < slices; s++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (!won[s][g][w]) begin
            missing++;
          end
        end
      end
    end
    if (missing != 0) begin
      mismatch($sformatf("bench: %0d slice, group and way combinations never won", missing));
    end else begin
      $display("  every way won every group in %0d of %0d slices", slices, NUM_SLICES);
    end
  endtask

  // Counter index of every way of every slice
  // Way w of one bucket per slice holds a rule of group w, so that one key hits all four ways of that slice. The
  // second round writes the complement of each index, so that every index bit is carried as 0 and as 1 in every way.
  task automatic way_counters();
    logic [7:0] idle_bucket [NUM_SLICES];
    logic [7:0] count_bucket [NUM_SLICES];
    int index [NUM_SLICES][WAYS];
    int checked;
    for (int s = 0; s < NUM_SLICES; s++) begin
      count_bucket[s] = 8'(rand64());
      idle_bucket[s] = count_bucket[s] ^ 8'(1 + rand_below(255));
      for (int w = 0; w < WAYS; w++) begin
        write_entry(s, idle_bucket[s], w, '0, 1'b0);
      end
    end

    // Draw distinct indexes below 256 in each group, so that the complements are distinct too
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        bit taken;
        taken = 1'b1;
        while (taken) begin
          index[s][w] = rand_below(256);
          taken = 1'b0;
          for (int k = 0; k < s; k++) begin
            taken |= index[k][w] == index[s][w];
          end
        end
      end
    end

    checked = 0;
    for (int round = 0; round < 2; round++) begin
      logic [63:0] value;
      logic [63:0] expected [NUM_SLICES];
      $display("  round %0d: counters of the four ways of every slice", round);
      for (int s = 0; s < NUM_SLICES; s++) begin
        key_t value_key;
        value_key = region_key(s, count_bucket[s] ^ disp[s][0], 8'd0);
        for (int w = 0; w < WAYS; w++) begin
          int c;
          c = round == 0 ? index[s][w] : COUNTERS - 1 - index[s][w];
          write_entry(s, count_bucket[s], w,
                      make_entry(value_key, 32'(rand64()) | 32'd1, 12'(rand64()), 2'(w), 9'(c), 1'b1), 1'b0);
          read_counter(w, c, 1'b1, value);
        end
      end

      // Hit each slice alone, the others reading their quiet bucket
      for (int s = 0; s < NUM_SLICES; s++) begin
        expected[s] = '0;
        for (int k = 0; k < 1 + s % 3; k++) begin
          key_t values;
          logic [15:0] length;
          values = '0;
          for (int o = 0; o < NUM_SLICES; o++) begin
            values |= region_key(o, (o == s ? count_bucket[o] : idle_bucket[o]) ^ disp[o][0], 8'd0);
          end
          length = rand_length();
          push_key(values, length);
          expected[s] = counter_add(expected[s], 24'd1, 40'(length));
        end
      end
      drain();

      // Read every counter back
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          int c;
          c = round == 0 ? index[s][w] : COUNTERS - 1 - index[s][w];
          read_counter(w, c, 1'b0, value);
          if (value !== expected[s]) begin
            mismatch($sformatf("slice %0d way %0d: counter %0d.%0d (index %b) reads %h, expected %h", s, w, w, c,
                               9'(c), value, expected[s]));
          end
          checked++;
        end
      end
    end
    $display("  %0d counters read back, each index bit as 0 and 1 in every way of every slice", checked);
  endtask

  task automatic test_ways();
    watchdog_ns = 400000.0;
    way_pairs(NUM_SLICES);
    check_status_quiet("after the way tests");
    way_counters();
    check_status_quiet("after the way counters");
  endtask

  // Counter commands racing key hits in every group
  int race_rule [NUM_GROUPS][4];

  // Winner choice of one group for one key: 0 to 3 a race rule, 4 a miss
  function automatic int race_choice(int pattern, int step, int first, int second);
    case (pattern)
      0: return first;
      1: return step % 2 == 0 ? first : 4;
      2: return step % 3 == 0 ? first : second;
      3: return step % 4 == 0 ? first : 3;
      4: return second;
      5: return step % 2 == 0 ? second : (second + 1) % 3;
      6: return 4;
      7: return 3;
      8: return (step / 4) % 2 == 0 ? first : second;
      9: return (first + step / 4) % 3;
      10: return (step / 5) % 2 == 0 ? first : second;
      11: return step % 8 == 0 ? 4 : ((step / 4) % 2 == 0 ? second : first);
      default: return rand_below(5);
    endcase
  endfunction

  task automatic race_traffic(int key_count, bit long_packets);
    int pattern [NUM_GROUPS];
    int left [NUM_GROUPS];
    int first [NUM_GROUPS];
    int second [NUM_GROUPS];
    for (int g = 0; g < NUM_GROUPS; g++) begin
      left[g] = 0;
    end
    for (int k = 0; k < key_count; k++) begin
      key_t values;
      logic [15:0] length;
      values = '0;
      for (int s = 1; s < NUM_SLICES; s += 2) begin
        values |= slice_miss_value[s][rand_below(slice_miss_count[s])];
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        int pick;
        if (left[g] == 0) begin
          pattern[g] = rand_below(13);
          left[g] = pattern[g] >= 8 && pattern[g] <= 11 ? 20 + rand_below(60) : 1 + rand_below(12);
          first[g] = rand_below(3);
          second[g] = (first[g] + 1 + rand_below(2)) % 3;
        end
        pick = race_choice(pattern[g], left[g], first[g], second[g]);
        left[g]--;
        if (pick < 4) begin
          values |= rules[race_rule[g][pick]].key;
        end else begin
          values |= slice_miss_value[2 * g][rand_below(slice_miss_count[2 * g])];
        end
      end
      length = long_packets ? (rand_below(4) == 0 ? rand_length() : 16'hFFFF - 16'(rand_below(32))) : 16'd0;
      push_key(values, length);
    end
  endtask

  // Let group g miss for the key at a queue position
  function automatic void race_miss(int position, int g);
    drive_queue[position].key = (drive_queue[position].key & ~slice_mask[2 * g]) | slice_miss_value[2 * g][0];
  endfunction

  // Poll busy, and let the group miss now and then, because a command waits while every hit uses its memory and
  // names neither its own counter nor the held one
  task automatic race_wait(int g, output logic [31:0] status);
    int polls;
    polls = 0;
    status = '1;
    while (status[0] !== 1'b0 && polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
      if (polls % 16 == 0) begin
        for (int i = 0; i < 4 && i < drive_queue.size(); i++) begin
          race_miss(i, g);
        end
      end
    end
    if (status[0] !== 1'b0) begin
      mismatch($sformatf("busy still set after %0d STATUS polls (command %h)", polls, cmd_current));
      finish_bench();
    end
  endtask

  // Set an increment aside with one command, then run a second command on the same group
  task automatic race_trials(int block, int key_count);
    logic [63:0] value;
    logic [31:0] status;
    logic resp;
    bit aborted;
    int trials;

    // Alternate blocks of two counters of one memory in every group
    for (int k = 0; k < key_count; k++) begin
      key_t values;
      values = '0;
      for (int s = 1; s < NUM_SLICES; s += 2) begin
        values |= slice_miss_value[s][rand_below(slice_miss_count[s])];
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        values |= rules[race_rule[g][(k / block) % 2]].key;
      end
      push_key(values, 16'd0);
    end
    while (drive_queue.size() == key_count) begin
      @(negedge clk);
    end

    // Force a read of the third counter in, then read another counter of the group
    trials = 0;
    while (drive_queue.size() > 100) begin
      int g;
      int kind;
      int target;
      g = trials % NUM_GROUPS;
      kind = (trials / NUM_GROUPS) % 4;
      ahb_list.delete();
      command_start(make_cmd(OP_READ_COUNTER, 0, 0, 0, g, rules[race_rule[g][2]].index, 1'b0), resp);
      race_wait(g, status);

      // Let the group miss for four keys, which reach the counters about when the second command does.
      // The set-aside increment then drains one or two cycles ahead of it in some of the trials.
      if (kind != 0) begin
        int position;
        position = 3 + rand_below(7);
        for (int i = position; i < position + 4; i++) begin
          race_miss(i, g);
        end
      end
      command_finish(status, value, aborted);
      target = kind == 0 ? 3 : rand_below(2);
      ahb_list.delete();
      command_start(make_cmd(OP_READ_COUNTER, 0, 0, 0, g, rules[race_rule[g][target]].index, 1'b0), resp);
      race_wait(g, status);
      command_finish(status, value, aborted);
      trials++;
    end
    drain();
    $display("  blocks of %0d keys: %0d command pairs", block, trials);
  endtask

  task automatic test_races();
    logic [63:0] value;
    int commands;
    watchdog_ns = 400000.0;
    plan_masks(8'hFF);

    // Plan three counters of one memory and one of another memory per group, all in slice 2g
    for (int g = 0; g < NUM_GROUPS; g++) begin
      int base;
      int other;
      base = 128 * rand_below(4);
      other = (base + 128 * (1 + rand_below(3))) % COUNTERS;
      for (int r = 0; r < 3; r++) begin
        race_rule[g][r] = plan_rule(2 * g, g, 12'(rand64()), base + (37 * r + 5 * g) % 128);
      end
      race_rule[g][3] = plan_rule(2 * g, g, 12'(rand64()), other + rand_below(128));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      plan_random_rules(s, 0, 4);
    end

    // Read the power-up values as the base. Empty packets keep their high byte bits, which a clear would lose.
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int r = 0; r < 4; r++) begin
        read_counter(g, rules[race_rule[g][r]].index, 1'b0, value);
      end
    end
    load_plan();
    $display("  counter %0d.%0d starts at %h", 2, rules[race_rule[2][0]].index,
             counter[2][rules[race_rule[2][0]].index]);

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        race_trials(5, 32000);
        race_trials(4, 8000);
        for (int g = 0; g < NUM_GROUPS; g++) begin
          for (int r = 0; r < 4; r++) begin
            read_counter(g, rules[race_rule[g][r]].index, 1'b1, value);
          end
        end
      end
      $display("  phase %0d: %s packets, %s", phase, phase == 0 ? "empty" : "long",
               phase == 0 ? "reads" : "reads and read-and-clears");
      race_traffic(phase == 0 ? 12000 : 8000, phase == 1);
      while (drive_queue.size() == 0) begin
        @(negedge clk);
      end
      commands = 0;
      while (drive_queue.size() > 60) begin
        int g;
        int r;
        g = rand_below(NUM_GROUPS);
        r = rand_below(4);
        read_counter(g, rules[race_rule[g][r]].index, phase == 1 && rand_below(2) == 0, value);
        commands++;
        if (rand_below(3) == 0) begin
          repeat (rand_below(6)) @(negedge clk);
        end
      end
      drain();
      $display("  phase %0d: %0d counter commands during the traffic", phase, commands);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int r = 0; r < 4; r++) begin
          rule_t rule;
          logic [63:0] total;
          rule = rules[race_rule[g][r]];
          read_counter(g, rule.index, 1'b0, value);
          total = counter_add(counter_cleared[g][rule.index], value[63:40], value[39:0]);
          if (total !== counter_add(counter_base[g][rule.index], counter_hits[g][rule.index][63:40],
                                    counter_hits[g][rule.index][39:0])) begin
            mismatch($sformatf("counter %0d.%0d: cleared plus final %h differs from base plus hits %h",
                               g, rule.index, total,
                               counter_add(counter_base[g][rule.index], counter_hits[g][rule.index][63:40],
                                           counter_hits[g][rule.index][39:0])));
          end
        end
      end
    end
    check_status_quiet("after the counter races");
  endtask

  // Set-aside increments under sustained traffic on one counter memory
  // Slice 0 masks key bits 6:0 and holds 128 rules of one group, rule v on masked key v and counter 128M + v of
  // memory M. The other slices have an empty mask and miss. The keys name the memory's counters in a given
  // order, so each command on another counter of the memory is forced in and sets an increment aside.

  localparam int HELD_SPARE = 126;

  // Allowance over the slowest idle command: one STATUS poll of two hclk cycles and the crossings' jitter
  localparam int HELD_SLACK = 10;

  int     held_group = 0;
  int     held_group_wanted = -1;
  int     held_memory = 0;
  int     held_first = 0;
  int     held_span = 1;
  bit     held_random = 1'b0;
  bit     held_feed_on = 1'b0;
  longint held_index = 0;
  bit     held_named [128];
  int     held_idle_least = 0;
  int     held_idle_most = 0;

  // Keep a few keys queued while the traffic is on, so that key_valid stays 1 in every cycle
  function automatic void held_feed();
    while (held_feed_on && drive_queue.size() < 8) begin
      int v;
      v = held_random ? rand_below(128) : held_first + int'(held_index % longint'(held_span));
      held_index++;
      held_named[v] = 1'b1;
      drive_queue.push_back(make_slot(key_t'(v), rand_length()));
    end
  endfunction

  always @(negedge clk) held_feed();

  task automatic held_start(int first, int span, bit random, longint start);
    held_first = first;
    held_span = span;
    held_random = random;
    held_index = start;
    for (int v = 0; v < 128; v++) begin
      held_named[v] = 1'b0;
    end
    held_feed_on = 1'b1;
    held_feed();
  endtask

  function automatic void held_stop();
    held_feed_on = 1'b0;
    drive_queue.delete();
  endfunction

  function automatic int held_counter(int v);
    return 128 * held_memory + v;
  endfunction

  // Plan and load the 128 rules, four to a bucket, and clear every counter of the memory
  task automatic held_setup();
    int base;
    held_group = held_group_wanted >= 0 ? held_group_wanted : rand_below(NUM_GROUPS);
    held_memory = rand_below(4);
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_mask[s] = '0;
    end
    slice_mask[0][6:0] = '1;
    mask_union = slice_mask[0];
    base = rand_below(BUCKETS);
    for (int v = 0; v < 128; v++) begin
      if (plan_rule_on(0, held_group, 12'(rand64()), held_counter(v), key_t'(v), (base + v / 4) % BUCKETS) < 0) begin
        mismatch($sformatf("bench: no way left for the rule on masked key %0d", v));
      end
    end
    $display("  group %0d, counter memory %0d (counters %0d to %0d)", held_group, held_memory, held_counter(0),
             held_counter(127));
    load_plan();
  endtask

  // Poll STATUS until busy falls or limit clk cycles have passed since the CMD write
  task automatic held_wait(int limit, output logic [31:0] status, output longint took);
    longint start;
    start = clk_cycle;
    status = '1;
    while (status[0] !== 1'b0 && clk_cycle - start <= limit) begin
      read_status(status);
    end
    took = clk_cycle - start;
  endtask

  // Run one counter command on the memory and give its time from the CMD write to busy low, or -1 when it did
  // not finish within limit cycles. A command that hangs is reported, then the keys stop so that it can finish.
  task automatic held_command(string where, logic [2:0] op, int c, int limit, output longint took);
    logic [63:0] value;
    logic [31:0] status;
    logic resp;
    bit aborted;
    int polls;
    string name;
    name = $sformatf("READ_COUNTER of counter %0d.%0d", held_group, c);
    if (op == OP_READ_CLEAR) begin
      name = $sformatf("READ_CLEAR_COUNTER of counter %0d.%0d", held_group, c);
    end
    ahb_list.delete();
    command_start(make_cmd(op, 0, 0, 0, held_group, c, 1'b0), resp);
    if (resp === 1'b1) begin
      mismatch($sformatf("%s: %s got ERROR", where, name));
      took = -1;
      return;
    end
    held_wait(limit, status, took);
    if (status[0] !== 1'b0) begin
      mismatch($sformatf("%s: %s still busy %0d clk cycles after its CMD write, with %0d keys queued", where, name,
                         took, drive_queue.size()));
      took = -1;
      held_stop();
      wait_not_busy(status, polls);
      $display("  %s: %s finished once the keys stopped", where, name);
    end
    command_finish(status, value, aborted);
    if (aborted) begin
      mismatch($sformatf("%s: %s aborted with no core reset", where, name));
    end
  endtask

  // Report a wrong count, as a mismatch unless the read's own check has just flagged it
  function automatic void held_report(int errors, string message);
    if (error_count == errors) begin
      mismatch(message);
    end else begin
      $display("  %s", message);
    end
  endfunction

  // Read every counter of the memory with no keys flowing and compare it with the model
  task automatic held_check_memory(string where);
    logic [63:0] value;
    logic [63:0] expected;
    int hits;
    int wrong;
    int errors;
    hits = 0;
    wrong = 0;
    for (int v = 0; v < 128; v++) begin
      int c;
      c = held_counter(v);
      expected = counter[held_group][c];
      if (counter_state[held_group][c] != STATE_EXACT || counter_unc[held_group][c] != '0) begin
        mismatch($sformatf("bench: %s: counter %0d.%0d is not known exactly", where, held_group, c));
      end
      errors = error_count;
      read_counter(held_group, c, 1'b0, value);
      if (value !== expected) begin
        held_report(errors, $sformatf("%s: counter %0d.%0d reads %h, expected %h", where, held_group, c, value,
                                      expected));
        wrong++;
      end
      hits += counter_key_hits[held_group][c];
    end
    $display("  %s: %0d counters of memory %0d.%0d read, %0d wrong, %0d hits in all so far", where, 128, held_group,
             held_memory, wrong, hits);
  endtask

  // Time commands with no keys, which run as soon as they reach the group
  task automatic held_idle_times();
    longint took;
    held_idle_least = 1 << 30;
    held_idle_most = 0;
    for (int k = 0; k < 12; k++) begin
      repeat (rand_below(8)) @(negedge clk);
      held_command("idle", k % 2 == 0 ? OP_READ_COUNTER : OP_READ_CLEAR, held_counter(HELD_SPARE + k % 2), 400, took);
      if (took >= 0) begin
        held_idle_least = int'(took) < held_idle_least ? int'(took) : held_idle_least;
        held_idle_most = int'(took) > held_idle_most ? int'(took) : held_idle_most;
      end
    end
    $display("  idle commands: %0d to %0d clk cycles from the CMD write to busy low", held_idle_least,
             held_idle_most);
  endtask

  // Four counter commands in a row under one traffic pattern, each required to finish while the keys go on.
  // Under round robin over span counters a command runs within span + 1 cycles of reaching the group, and never
  // later than its fifth cycle there when the held increment is taken sooner.
  task automatic held_round_run(string where, int first, int span, bit random);
    int group_bound;
    int allowed;
    int limit;
    longint took;
    longint times [4];
    string line;
    string op_name;
    group_bound = span + 1 > 5 ? span + 1 : 5;
    allowed = held_idle_most + group_bound + HELD_SLACK;
    limit = random ? 4000 : allowed + 400;
    $display("  %s: keys in every cycle, commands from 40 cycles on", where);
    held_start(first, span, random, 0);
    repeat (40) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      logic [2:0] op;
      int v;
      if (!held_feed_on) begin
        held_feed_on = 1'b1;
        held_feed();
        repeat (40) @(negedge clk);
      end
      op = k < 2 ? OP_READ_COUNTER : OP_READ_CLEAR;
      v = HELD_SPARE + k % 2;
      if (random) begin
        op = rand_below(2) == 0 ? OP_READ_COUNTER : OP_READ_CLEAR;
        v = rand_below(128);
      end
      held_command(where, op, held_counter(v), limit, took);
      times[k] = took;
      op_name = "READ_COUNTER";
      if (op == OP_READ_CLEAR) begin
        op_name = "READ_CLEAR_COUNTER";
      end
      if (took >= 0) begin
        $display("  %s: command %0d, %s of counter %0d, took %0d clk cycles, %0d more than the quickest idle command",
                 where, k + 1, op_name, held_counter(v), took, took - held_idle_least);
        if (!random && took > allowed) begin
          mismatch($sformatf("%s: command %0d on counter %0d.%0d took %0d clk cycles, over %0d = %0d idle + %0d %s",
                             where, k + 1, held_group, held_counter(v), took, allowed, held_idle_most, group_bound,
                             $sformatf("at the group + %0d slack", HELD_SLACK)));
        end
      end
    end
    if (!held_feed_on) begin
      mismatch($sformatf("%s: the keys had to stop for a command to finish", where));
    end
    held_stop();
    drain();
    line = "";
    for (int k = 0; k < 4; k++) begin
      line = {line, $sformatf(" %0d", times[k])};
    end
    $display("  %s: %0d keys, command times%s", where, held_index, line);
    held_check_memory(where);
  endtask

  task automatic test_held_round();
    watchdog_ns = 300000.0;
    held_setup();
    held_idle_times();
    held_round_run("round robin over 126 counters", 0, 126, 1'b0);
    held_round_run("round robin over 8 counters", 0, 8, 1'b0);
    held_round_run("one hot counter", rand_below(HELD_SPARE), 1, 1'b0);
    held_round_run("random over 128 counters", 0, 128, 1'b1);
    check_status_quiet("after the set-aside rounds");
  endtask

  // Time a read of a counter that every key names, from a reference edge. It runs at the first key it meets at
  // the group and returns the count before that key, which gives the key's offset from the reference.
  task automatic held_calibrate(int v, output int arrival);
    logic [63:0] value;
    logic [31:0] status;
    logic resp;
    bit aborted;
    bit found;
    int polls;
    longint keys_before;
    longint reference_keys;
    read_counter(held_group, held_counter(v), 1'b1, value);
    keys_before = keys_driven;
    held_start(v, 1, 1'b0, 0);
    repeat (10) @(negedge clk);
    phase_reference(found);
    reference_keys = keys_driven;
    ahb_list.delete();
    command_start(make_cmd(OP_READ_COUNTER, 0, 0, 0, held_group, held_counter(v), 1'b0), resp);
    wait_not_busy(status, polls);
    command_finish(status, value, aborted);
    held_stop();
    drain();
    arrival = int'(keys_before + longint'(value[63:40]) + 1 - reference_keys);
    if (!found || aborted || resp === 1'b1) begin
      mismatch("bench: the calibration read did not run");
    end
  endtask

  // Force a read in under round robin over span counters, and reset the core with rst_n sampled low from
  // edge n = set + offset, where set is the result edge of the key whose increment the read sets aside. The
  // counts must then hold every key whose result came at edge n or earlier. When resume is set the keys go on
  // through the reset, and a second read is forced in after it.
  task automatic held_reset_trial(int first, int span, int offset, int edges, bit clear, bit resume, int arrival,
                                  inout int uncertain_counted, inout int uncertain_dropped);
    logic [63:0] value;
    logic [31:0] status;
    logic resp;
    bit aborted;
    bit found;
    bit late;
    int polls;
    int read_count;
    int errors;
    bit exact;
    longint reference_cycle;
    longint reference_keys;
    longint set_edge;
    longint n;
    longint took;
    string where;
    string uncertain;
    where = $sformatf("span %0d, reset at set %s%0d for %0d edges", span, offset < 0 ? "- " : "+ ",
                      offset < 0 ? -offset : offset, edges);
    held_start(first, span, 1'b0, rand_below(span));
    repeat (10) @(negedge clk);
    phase_reference(found);
    reference_cycle = clk_cycle;
    reference_keys = keys_driven;
    set_edge = reference_cycle + 1 + arrival + 4 + LATENCY_EDGES;
    n = set_edge + offset;
    if (!found || n < reference_cycle + 12) begin
      mismatch($sformatf("bench: %s: no reference edge, or edge n %0d too close to it at %0d", where, n,
                         reference_cycle));
      held_stop();
      drain();
      return;
    end

    // Write the read at the reference and reset the core at edge n
    late = 1'b0;
    fork
      begin
        ahb_list.delete();
        command_start(make_cmd(clear ? OP_READ_CLEAR : OP_READ_COUNTER, 0, 0, 0, held_group,
                               held_counter(HELD_SPARE), 1'b0), resp);
        wait_not_busy(status, polls);
        command_finish(status, value, aborted);
      end
      begin
        @(negedge clk);
        while (clk_cycle < n - 2) begin
          @(negedge clk);
        end
        late = clk_cycle != n - 2;
        core_reset_assert();
        if (!resume) begin
          held_stop();
        end
        repeat (edges - 1) @(negedge clk);
        core_reset_release();
      end
    join
    if (late || reset_n_cycle != n) begin
      mismatch($sformatf("bench: %s: rst_n sampled low from edge %0d, wanted %0d", where, reset_n_cycle, n));
    end

    // Wait for core_in_reset to fall, or to come and go when the read ended first. An aborted read shows that the
    // flag has already risen.
    if (status[2] === 1'b1 || aborted) begin
      polls = 0;
      while (status[2] !== 1'b0 && polls < POLL_LIMIT) begin
        read_status(status);
        polls++;
      end
      if (status[2] !== 1'b0) begin
        mismatch($sformatf("%s: core_in_reset still set after %0d polls", where, polls));
      end
    end else begin
      wait_core_reset_seen(where);
    end

    // Force a second read in while the keys go on
    if (resume) begin
      repeat (40) @(negedge clk);
      held_command(where, OP_READ_COUNTER, held_counter(HELD_SPARE + 1),
                   held_idle_most + (span + 1 > 5 ? span + 1 : 5) + HELD_SLACK, took);
      $display("  %s: read forced in after the reset took %0d clk cycles", where, took);
      held_stop();
    end
    drain();

    // Read back the counters the keys named, each exactly or with the key whose result came at edge n + 1
    read_count = 0;
    uncertain = "no key at edge n + 1";
    for (int v = 0; v < 128; v++) begin
      int c;
      logic [63:0] low;
      logic [63:0] high;
      logic [63:0] spread;
      if (!held_named[v] && v < HELD_SPARE) begin
        continue;
      end
      c = held_counter(v);
      low = counter[held_group][c];
      spread = counter_unc[held_group][c];
      high = counter_add(low, spread[63:40], spread[39:0]);
      exact = counter_state[held_group][c] == STATE_EXACT;
      errors = error_count;
      read_counter(held_group, c, 1'b0, value);
      read_count++;
      if (!exact) begin
        continue;
      end
      if (value !== low && !(spread != '0 && value === high)) begin
        if (spread != '0) begin
          held_report(errors, $sformatf("%s: counter %0d.%0d reads %h, expected %h, or %h with the key at edge n + 1",
                                        where, held_group, c, value, low, high));
        end else begin
          held_report(errors, $sformatf("%s: counter %0d.%0d reads %h, expected %h", where, held_group, c, value,
                                        low));
        end
      end else if (spread != '0) begin
        uncertain = $sformatf("key at edge n + 1 on counter %0d %s", c, value === high ? "counted" : "not counted");
        if (value === high) begin
          uncertain_counted++;
        end else begin
          uncertain_dropped++;
        end
      end
    end
    $display("  %s: edge n %0d, set %0d, read %s, %s, %0d counters read", where, n, set_edge,
             aborted ? "aborted" : "completed", uncertain, read_count);
  endtask

  task automatic test_held_reset();
    int arrival;
    int again;
    int counted;
    int dropped;
    int short_offsets [12];
    int long_offsets [7];
    watchdog_ns = 400000.0;
    held_setup();
    held_idle_times();

    // Find the key a read written at the reference meets at the group, twice
    held_calibrate(HELD_SPARE - 1, arrival);
    held_calibrate(HELD_SPARE - 1, again);
    $display("  a read written at the reference meets the key sampled %0d edges after it, then %0d", arrival + 1,
             again + 1);
    if (again != arrival) begin
      mismatch($sformatf("bench: the read met the key at offset %0d, then %0d", arrival, again));
    end
    counted = 0;
    dropped = 0;

    // Round robin over 126 counters holds the increment until the reset
    short_offsets = '{-4, -3, -2, -1, 0, 1, 2, 3, 5, 10, 20, 40};
    long_offsets = '{-2, -1, 0, 1, 3, 10, 40};
    $display("  round robin over 126 counters");
    foreach (short_offsets[i]) begin
      held_reset_trial(0, 126, short_offsets[i], 2, i % 2 == 1, 1'b0, arrival, counted, dropped);
    end
    foreach (long_offsets[i]) begin
      held_reset_trial(0, 126, long_offsets[i], 11, i % 2 == 0, 1'b0, arrival, counted, dropped);
    end

    // Round robin over 8 counters and one hot counter take the increment back into lane K near the reset
    $display("  round robin over 8 counters and one hot counter");
    for (int offset = -2; offset <= 10; offset++) begin
      held_reset_trial(0, 8, offset, 2, offset % 2 != 0, 1'b0, arrival, counted, dropped);
    end
    for (int offset = -2; offset <= 3; offset++) begin
      held_reset_trial(rand_below(HELD_SPARE), 1, offset, 2, 1'b0, 1'b0, arrival, counted, dropped);
    end

    // Keys on through the reset, and a read forced in after it
    $display("  keys through the reset");
    held_reset_trial(0, 126, 3, 2, 1'b0, 1'b1, arrival, counted, dropped);
    held_reset_trial(0, 126, 10, 11, 1'b0, 1'b1, arrival, counted, dropped);
    held_reset_trial(0, 8, 1, 2, 1'b0, 1'b1, arrival, counted, dropped);

    $display("  keys at edge n + 1: %0d counted, %0d not", counted, dropped);
    held_check_memory("after the reset trials");
    check_status_quiet("after the reset trials");
  endtask

  // Run

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'(seed) * 64'h2545F4914F6CDD1D + 64'd7;
    scan_in_state = scan_in_state ^ (64'(seed) << 20);
    $display("test %s, seed %0d, core clock period %0.3f ns", test_name, seed, period_ns);
    power_up();
    $display("test %s started at %0.1f ns", test_name, $realtime);
    case (test_name)
      "workload":   test_workload();
      "resets":     test_resets();
      "handshake":  test_handshake();
      "gating":     test_gating();
      "parity":     test_parity();
      "counters": begin
        test_counters();
        for (int g = 0; g < NUM_GROUPS; g++) begin
          drain();
          power_up();
          held_group_wanted = g;
          test_held_round();
        end
        drain();
        power_up();
        held_group_wanted = -1;
        test_held_reset();
      end
      "ties":       test_ties();
      "full_slice": test_full_slice();
      "errors":     test_errors();
      "sweep":      test_sweep();
      "ways":       test_ways();
      "races":      test_races();
      "held_round": test_held_round();
      "held_reset": test_held_reset();
      default:      mismatch($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("  entry memory reads checked %0d times, %0d of them exactly against the keys", read_checks,
             exact_read_checks);
    $display("test %s done at %0.1f ns: %0d keys, %0d results checked, %0d mismatches",
             test_name, $realtime, keys_driven, results_checked, error_count);
    finish_bench();
  end

endmodule
