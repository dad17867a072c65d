// Write report and S1 gate testbench

`timescale 1ns/1ps

module write_report_tb;

  localparam logic [11:0] ADDR_MASK   = 12'h000;
  localparam logic [11:0] ADDR_ENTRY  = 12'h040;
  localparam logic [11:0] ADDR_CMD    = 12'h080;
  localparam logic [11:0] ADDR_STATUS = 12'h084;

  localparam logic [2:0] OP_WRITE_MASK  = 3'd1;
  localparam logic [2:0] OP_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] OP_WRITE_DISP  = 3'd3;

  localparam int NUM_SLICES = 8;
  localparam int NUM_WAYS = 4;
  localparam int MACROS_PER_WAY = 3;
  localparam int POLL_LIMIT = 100;
  localparam int DETAIL_LIMIT = 3;

  // Edges from the take to the entry memory write of level 0 and to the report, as tabulated in the interface
  // specification under Write completion. Level j writes j edges later.
  localparam int TAKE_TO_WRITE_LEVEL_0 = 5;
  localparam int TAKE_TO_REPORT = 8;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [9:0]   scan_out;

  acl_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .key_valid(key_valid), .key_data(key_data), .key_meta(key_meta),
    .res_valid(res_valid), .res_action(res_action), .res_hit(res_hit), .res_tag(res_tag), .res_error(res_error),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(10'd0), .scan_out(scan_out)
  );

  // Run clk at 709 ps and hclk at 2 ns
  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end
  always #1.0 hclk = ~hclk;

  // Random numbers
  logic [31:0] random_state = 32'h5EED_1234;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Error counts by kind, with the slices they were seen in
  int other_errors = 0;
  int details [string];
  int before_write [NUM_SLICES];
  int behind_table [NUM_SLICES];
  int ahead_of_table [NUM_SLICES];
  int gate_off [NUM_SLICES];

  // Print the first few errors of each kind
  function automatic void report_error(string kind, string text);
    if (!details.exists(kind)) begin
      details[kind] = 0;
    end
    if (details[kind] < DETAIL_LIMIT) begin
      $display("write_report_tb: ERROR %s at %0.3f ns", text, $realtime);
    end
    details[kind]++;
  endfunction

  // Number the rising edges of clk
  // A register seen at a falling edge was loaded at the edge that edge_count names.
  bit checking = 1'b0;
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  // Command in flight and what the design did for it
  bit         in_flight = 1'b0;
  logic [2:0] flight_op;
  int         flight_slice;
  int         flight_way;
  int         pending_edge;
  int         takes;
  int         take_edge;
  int         done_cycles;
  int         done_edge;
  int         first_write_edge;
  int         last_write_edge;
  int         flight_writes [NUM_SLICES][NUM_WAYS][MACROS_PER_WAY];
  int         seen_writes [NUM_SLICES][NUM_WAYS][MACROS_PER_WAY];
  int         stray_writes = 0;

  // Power-up edges before the reset takes hold can write with unknown enables, so only later ones count
  int         unknown_at_release [NUM_SLICES][NUM_WAYS][MACROS_PER_WAY];

  // Watch the take, the report and the entry memory writes once a cycle
  always @(negedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        for (int part = 0; part < MACROS_PER_WAY; part++) begin
          int now;
          now = acl_entry_counts::entry_writes[slice][way][part];
          if (now != seen_writes[slice][way][part]) begin
            if (in_flight) begin
              flight_writes[slice][way][part] += now - seen_writes[slice][way][part];
              if (first_write_edge < 0) begin
                first_write_edge = edge_count;
              end
              last_write_edge = edge_count;
            end else if (checking) begin
              stray_writes += now - seen_writes[slice][way][part];
            end
            seen_writes[slice][way][part] = now;
          end
        end
      end
    end
    if (in_flight) begin
      if (dut.u_mgmt.u_core.wr_pending === 1'b1 && pending_edge < 0) begin
        pending_edge = edge_count;
      end
      if (dut.u_input.stage_op === 1'b1) begin
        takes++;
        if (take_edge < 0) begin
          take_edge = edge_count;
        end
      end
      if (dut.u_mgmt.u_core.done === 1'b1) begin
        done_cycles++;
        if (done_edge < 0) begin
          done_edge = edge_count;
        end
      end else if (dut.u_mgmt.u_core.done !== 1'b0) begin
        report_error("other", "management core done unknown");
        other_errors++;
      end
    end
  end

  // Count the S1 gate's pulses against its enable in every slice
  // The gate latches its enable while clk is low, so the enable seen at one falling edge decides the pulse at
  // the next rising edge. Each pulse is counted between the falling edges around it.
  int gate_pulses [NUM_SLICES];
  int gate_loads [NUM_SLICES];
  int writes_sent [NUM_SLICES];

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_gate_check
    int pulses = 0;
    int pulses_seen = 0;
    logic enable_seen = 1'b0;

    always @(posedge dut.g_slice[k].u_slice.u_s1_gate.gated_clk) begin
      pulses++;
    end

    always @(negedge clk) begin
      int cycle_pulses;
      cycle_pulses = pulses - pulses_seen;
      pulses_seen = pulses;
      if (checking) begin
        gate_pulses[k] += cycle_pulses;
        if (enable_seen === 1'b1) begin
          gate_loads[k]++;
        end
        if (enable_seen !== 1'b0 && enable_seen !== 1'b1) begin
          report_error($sformatf("gate %0d", k), $sformatf("slice %0d S1 gate enable unknown", k));
          gate_off[k]++;
        end else if (cycle_pulses != int'(enable_seen)) begin
          report_error($sformatf("gate %0d", k), $sformatf("slice %0d S1 gate gave %0d pulses at edge %0d, enable %b",
                                                           k, cycle_pulses, edge_count, enable_seen));
          gate_off[k]++;
        end
      end
      enable_seen = dut.g_slice[k].u_slice.u_s1_gate.enable;
    end
  end

  // Drive one bus transfer at falling edges of hclk
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                          output logic response);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'd0;
    while (ahb_hreadyout !== 1'b1 && waits < 4) begin
      @(negedge hclk);
      waits++;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    transfer(1'b1, address, data, ignored, response);
    if (response !== 1'b0) begin
      report_error("other", $sformatf("write of %h to %h answered %b", data, address, response));
      other_errors++;
    end
  endtask

  // Poll STATUS until the given bits are low
  task automatic wait_status_clear(logic [31:0] bits, string what, output logic [31:0] status);
    logic response;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      transfer(1'b0, ADDR_STATUS, 32'd0, status, response);
      if (response === 1'b0 && (status & bits) === 32'd0) begin
        return;
      end
    end
    report_error("other", $sformatf("%s after %0d reads of STATUS (%h)", what, POLL_LIMIT, status));
    other_errors++;
    finish_bench();
  endtask

  // Issue one command and check what it did
  task automatic command(logic [2:0] op, int slice, int row, int way);
    logic [31:0] status;
    flight_op = op;
    flight_slice = slice;
    flight_way = way;
    pending_edge = -1;
    takes = 0;
    take_edge = -1;
    done_cycles = 0;
    done_edge = -1;
    first_write_edge = -1;
    last_write_edge = -1;
    foreach (flight_writes[s, w, p]) begin
      flight_writes[s][w][p] = 0;
    end
    in_flight = 1'b1;
    bus_write(ADDR_CMD, {12'd0, 2'(way), 8'(row), 1'b0, 3'(slice), 1'b0, op});
    wait_status_clear(32'h1, $sformatf("command %0d to slice %0d still busy", op, slice), status);
    in_flight = 1'b0;
    writes_sent[slice]++;
    if (status[1] !== 1'b0) begin
      report_error("other", $sformatf("command %0d to slice %0d aborted", op, slice));
      other_errors++;
    end
    check_command();
  endtask

  // Per slice, the spread of the measured offsets
  int entry_writes_checked [NUM_SLICES];
  int take_to_write_low [NUM_SLICES];
  int take_to_write_high [NUM_SLICES];
  int take_to_report_low [NUM_SLICES];
  int take_to_report_high [NUM_SLICES];
  int write_to_report_low [NUM_SLICES];
  int write_to_report_high [NUM_SLICES];
  int take_wait_low [NUM_SLICES];
  int take_wait_high [NUM_SLICES];

  function automatic void widen(inout int low, inout int high, input int value, input bit first);
    if (first || value < low) begin
      low = value;
    end
    if (first || value > high) begin
      high = value;
    end
  endfunction

  function automatic void check_command();
    string name;
    int level;
    int expected_writes;
    int wrong_writes;
    int table_offset;
    int offset;
    string report_kind;
    bit first;
    name = $sformatf("%s to slice %0d way %0d", flight_op == OP_WRITE_ENTRY ? "entry write" :
                     flight_op == OP_WRITE_MASK ? "mask write" : "displacement write", flight_slice, flight_way);
    level = flight_slice / 2;

    // Check the take and the report
    if (takes != 1) begin
      report_error("other", $sformatf("%s taken %0d times", name, takes));
      other_errors++;
      return;
    end
    if (done_cycles != 1) begin
      report_error("other", $sformatf("%s reported in %0d cycles", name, done_cycles));
      other_errors++;
      return;
    end

    // Check that only the addressed way was written, in one edge
    wrong_writes = 0;
    foreach (flight_writes[s, w, p]) begin
      expected_writes = (flight_op == OP_WRITE_ENTRY && s == flight_slice && w == flight_way) ? 1 : 0;
      if (flight_writes[s][w][p] != expected_writes) begin
        wrong_writes++;
        report_error("other", $sformatf("%s: entry memory %0d.%0d.%0d written %0d times", name, s, w, p,
                                        flight_writes[s][w][p]));
      end
    end
    if (wrong_writes) begin
      other_errors++;
      return;
    end
    if (flight_op != OP_WRITE_ENTRY) begin
      return;
    end
    if (first_write_edge != last_write_edge) begin
      report_error("other", $sformatf("%s spread over edges %0d to %0d", name, first_write_edge, last_write_edge));
      other_errors++;
    end

    // Measure the report against the last entry memory write
    first = entry_writes_checked[flight_slice] == 0;
    entry_writes_checked[flight_slice]++;
    widen(take_wait_low[flight_slice], take_wait_high[flight_slice], take_edge - pending_edge, first);
    widen(take_to_write_low[flight_slice], take_to_write_high[flight_slice], last_write_edge - take_edge, first);
    widen(take_to_report_low[flight_slice], take_to_report_high[flight_slice], done_edge - take_edge, first);
    offset = done_edge - last_write_edge;
    widen(write_to_report_low[flight_slice], write_to_report_high[flight_slice], offset, first);

    if (last_write_edge - take_edge != TAKE_TO_WRITE_LEVEL_0 + level) begin
      report_error("other", $sformatf("%s: entry memories written %0d edges after the take, %0d in the table",
                                      name, last_write_edge - take_edge, TAKE_TO_WRITE_LEVEL_0 + level));
      other_errors++;
    end
    table_offset = TAKE_TO_REPORT - TAKE_TO_WRITE_LEVEL_0 - level;
    report_kind = $sformatf("report %0d", flight_slice);
    if (offset < 0) begin
      report_error(report_kind, $sformatf("%s: done high after edge %0d, before the entry memory write at edge %0d",
                                          name, done_edge, last_write_edge));
      before_write[flight_slice]++;
    end else if (offset != table_offset) begin
      report_error(report_kind, $sformatf("%s: done high after edge %0d, %0d after the entry memory write (table %0d)",
                                          name, done_edge, offset, table_offset));
      if (offset > table_offset) begin
        behind_table[flight_slice]++;
      end else begin
        ahead_of_table[flight_slice]++;
      end
    end
  endfunction

  // Send keys in random runs while keys_on is set
  // Each new pending write also gets a run of 0, 3 or 6 keys at once, which holds it back from its slot, so every
  // slice sees takes at several distances from the command.
  bit keys_on = 1'b0;
  int keys_sent = 0;
  int key_run = 0;
  int key_gap = 0;
  int key_hold = 0;
  int next_hold = 0;
  logic pending_before = 1'b0;

  always @(negedge clk) begin
    if (keys_on && dut.u_mgmt.u_core.wr_pending === 1'b1 && pending_before !== 1'b1) begin
      key_hold = next_hold;
      next_hold = (next_hold + 3) % 9;
    end
    pending_before = dut.u_mgmt.u_core.wr_pending;
    if (keys_on && key_run == 0 && key_gap == 0) begin
      key_run = next_random() % 9;
      key_gap = 1 + next_random() % 3;
    end
    if (keys_on && (key_hold > 0 || key_run > 0)) begin
      key_valid = 1'b1;
      for (int word = 0; word < 10; word++) begin
        key_data[32*word +: 32] = next_random();
      end
      key_meta = {32'(keys_sent), 16'd64};
      keys_sent++;
      if (key_hold > 0) begin
        key_hold--;
      end else begin
        key_run--;
      end
    end else begin
      key_valid = 1'b0;
      if (key_gap > 0) begin
        key_gap--;
      end
    end
  end

  // Write the mask, the displacement word and every way of one slice
  task automatic load_slice(int slice, bit with_keys);
    for (int word = 0; word < 12; word++) begin
      bus_write(ADDR_ENTRY + 12'(4 * word), next_random());
    end
    if (!with_keys) begin
      for (int word = 0; word < 10; word++) begin
        bus_write(ADDR_MASK + 12'(4 * word), next_random());
      end
      command(OP_WRITE_MASK, slice, 0, 0);
      command(OP_WRITE_DISP, slice, 0, 0);
    end
    for (int way = 0; way < NUM_WAYS; way++) begin
      command(OP_WRITE_ENTRY, slice, next_random() % 256, way);
    end
    if (with_keys) begin
      command(OP_WRITE_MASK, slice, 0, 0);
    end
  endtask

  function automatic string spread(int low, int high);
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic string slice_list(int counts [NUM_SLICES]);
    string list = "";
    foreach (counts[slice]) begin
      if (counts[slice]) begin
        list = {list, $sformatf(" %0d", slice)};
      end
    end
    return list;
  endfunction

  task automatic finish_bench();
    string failures = "";
    checking = 1'b0;

    // Print the offsets and the gate counts of each slice
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      $display("write_report_tb: slice %0d, %0d entry writes: pending to take %s, take to entry memory write %s,",
               slice, entry_writes_checked[slice], spread(take_wait_low[slice], take_wait_high[slice]),
               spread(take_to_write_low[slice], take_to_write_high[slice]),
               " take to done %s, entry memory write to done %s (table %0d)",
               spread(take_to_report_low[slice], take_to_report_high[slice]),
               spread(write_to_report_low[slice], write_to_report_high[slice]),
               TAKE_TO_REPORT - TAKE_TO_WRITE_LEVEL_0 - slice / 2);
    end
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      $display("write_report_tb: slice %0d S1 gate: %0d pulses, %0d cycles with the enable high, %0d writes sent,",
               slice, gate_pulses[slice], gate_loads[slice], writes_sent[slice],
               " %0d cycles off", gate_off[slice]);
      if (gate_loads[slice] != writes_sent[slice]) begin
        report_error("other", $sformatf("slice %0d S1 gate enabled in %0d cycles for %0d writes", slice,
                                        gate_loads[slice], writes_sent[slice]));
        other_errors++;
      end
    end

    // Check for writes outside a command and for unknown write enables
    if (stray_writes) begin
      report_error("other", $sformatf("%0d entry memory writes outside a command", stray_writes));
      other_errors++;
    end
    foreach (acl_entry_counts::entry_unknown_writes[s, w, p]) begin
      if (acl_entry_counts::entry_unknown_writes[s][w][p] != unknown_at_release[s][w][p]) begin
        report_error("other", $sformatf("entry memory %0d.%0d.%0d had %0d writes with unknown enables", s, w, p,
                                        acl_entry_counts::entry_unknown_writes[s][w][p] - unknown_at_release[s][w][p]));
        other_errors++;
      end
    end
    if (acl_entry_counts::entry_lost_probes) begin
      report_error("other", $sformatf("entry memory %s has no slice, way or part",
                                      acl_entry_counts::entry_lost_probe_name));
      other_errors++;
    end

    // Name each failing check with its slices
    if (slice_list(before_write) != "") begin
      failures = {failures, ", done before the entry memory write in slices", slice_list(before_write)};
    end
    if (slice_list(behind_table) != "") begin
      failures = {failures, ", done later than the table in slices", slice_list(behind_table)};
    end
    if (slice_list(ahead_of_table) != "") begin
      failures = {failures, ", done earlier than the table in slices", slice_list(ahead_of_table)};
    end
    if (slice_list(gate_off) != "") begin
      failures = {failures, ", S1 gated clock off its enable in slices", slice_list(gate_off)};
    end
    if (other_errors) begin
      failures = {failures, $sformatf(", %0d other errors", other_errors)};
    end
    if (failures != "") begin
      $error("write_report_tb: FAIL%s", failures);
    end else begin
      $display("write_report_tb: PASS");
    end
    $finish;
  endtask

  initial begin
    logic [31:0] status;

    // Hold both resets for 12 hclk cycles
    repeat (12) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_status_clear(32'h4, "core still in reset", status);
    @(negedge clk);
    unknown_at_release = acl_entry_counts::entry_unknown_writes;
    checking = 1'b1;
    $display("write_report_tb: core out of reset at %0.3f ns", $realtime);

    // Write every slice without keys
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      load_slice(slice, 1'b0);
      $display("write_report_tb: slice %0d written without keys at %0.3f ns", slice, $realtime);
    end

    // Write every slice again while keys arrive
    keys_on = 1'b1;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      load_slice(slice, 1'b1);
      $display("write_report_tb: slice %0d written with keys at %0.3f ns, %0d keys so far", slice, $realtime,
               keys_sent);
    end
    keys_on = 1'b0;
    repeat (40) @(negedge clk);
    finish_bench();
  end

endmodule
