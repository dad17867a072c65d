// Write report and S1 gate testbench

`timescale 1ns/1ps

module write_report_tb #(
  parameter int NUM_SLICES = 8
);

  localparam logic [11:0] ADDR_MASK   = 12'h000;
  localparam logic [11:0] ADDR_ENTRY  = 12'h040;
  localparam logic [11:0] ADDR_CMD    = 12'h080;
  localparam logic [11:0] ADDR_STATUS = 12'h084;

  localparam logic [2:0] OP_WRITE_MASK  = 3'd1;
  localparam logic [2:0] OP_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] OP_WRITE_DISP  = 3'd3;

  localparam int MAX_SLICES = 8;
  localparam int NUM_WAYS = 4;
  localparam int MACROS_PER_WAY = 3;
  localparam int POLL_LIMIT = 100;
  localparam int DETAIL_LIMIT = 3;

  // Edges from the take to the entry memory write of level 0 and to the report, as tabulated in the interface
  // specification under Write completion. Level j writes j edges later.
  localparam int TAKE_TO_WRITE_LEVEL_0 = 5;
  localparam int TAKE_TO_REPORT = 8;

  // Registers that load a write, with their edges after the take at level 0 from the same table
  localparam int LOAD_BROADCAST = 0;
  localparam int LOAD_S1 = 1;
  localparam int LOAD_S2 = 2;
  localparam int LOAD_S3 = 3;
  localparam int LOAD_MASK = 4;
  localparam int LOAD_TABLE = 5;
  localparam int LOADS = 6;
  localparam int TAKE_TO_LOAD_LEVEL_0 [LOADS] = '{1, 2, 3, 4, 3, 3};
  localparam string LOAD_NAMES [LOADS] = '{"broadcast write enable", "S1 write register", "S2 write register",
                                           "S3 write register", "mask register", "displacement table"};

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

  acl_top #(
    .NUM_SLICES(NUM_SLICES)
  ) dut (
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
  int before_write [MAX_SLICES];
  int behind_table [MAX_SLICES];
  int ahead_of_table [MAX_SLICES];
  int gate_off [MAX_SLICES];
  int registers_off [MAX_SLICES];
  int words_off [MAX_SLICES];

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
  logic [1:0] flight_kind;
  int         flight_slice;
  int         flight_row;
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
  int         load_count [NUM_SLICES][LOADS];
  int         load_edge [NUM_SLICES][LOADS];
  int         load_wrong [NUM_SLICES][LOADS];

  // Mask words last written, which a mask or displacement write carries
  logic [319:0] mask_sent;
  logic [319:0] flight_data;

  // Power-up edges before the reset takes hold can write with unknown enables, so only later ones count
  int         unknown_at_release [MAX_SLICES][NUM_WAYS][MACROS_PER_WAY];

  // Count a register load against the command in flight
  function automatic void note_load(int slice, int load, bit right);
    if (in_flight) begin
      load_count[slice][load]++;
      if (load_edge[slice][load] < 0) begin
        load_edge[slice][load] = edge_count;
      end
      if (!right) begin
        load_wrong[slice][load]++;
      end
    end else if (checking) begin
      report_error("other", $sformatf("slice %0d %s loaded at edge %0d outside a command", slice, LOAD_NAMES[load],
                                      edge_count));
      other_errors++;
    end
  endfunction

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

      // Take a pulse in a command as the S1 load, which must leave the command's fields
      if (in_flight && cycle_pulses > 0) begin
        note_load(k, LOAD_S1, dut.g_slice[k].u_slice.s1_op_valid === 1'b1 &&
                  dut.g_slice[k].u_slice.s1_wr_kind === flight_kind &&
                  dut.g_slice[k].u_slice.s1_wr_row === 8'(flight_row) &&
                  dut.g_slice[k].u_slice.s1_wr_way === 2'(flight_way));
      end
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

  // Watch the other registers that load a write in every slice
  // The broadcast enable, S2 and S3 are known by their write bits, each of which must be high for one cycle with
  // the command's fields beside it. The mask and the displacement table are known by a change of content, so every
  // mask and displacement write carries new data, and the table must change in the addressed word alone.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_load_check
    localparam int TABLE_BITS = acl_pkg::NUM_ROWS * acl_pkg::DISP_WIDTH;
    localparam int WORD_BITS = acl_pkg::DISP_PER_WORD * acl_pkg::DISP_WIDTH;

    logic [319:0] mask_seen;
    logic [TABLE_BITS-1:0] table_seen;

    always @(negedge clk) begin
      logic [319:0] mask_now;
      logic [TABLE_BITS-1:0] table_now;
      logic [TABLE_BITS-1:0] table_expected;

      // Check the write bits
      if (in_flight && dut.slice_wr_en[k] !== 1'b0) begin
        note_load(k, LOAD_BROADCAST, dut.slice_wr_en[k] === 1'b1 &&
                  dut.g_level[k/2].u_broadcast.stage_kind === flight_kind &&
                  dut.g_level[k/2].u_broadcast.stage_row === 8'(flight_row) &&
                  dut.g_level[k/2].u_broadcast.stage_way === 2'(flight_way));
      end
      if (dut.g_slice[k].u_slice.u_hash.s2_write !== 1'b0) begin
        note_load(k, LOAD_S2, dut.g_slice[k].u_slice.u_hash.s2_write === 1'b1 &&
                  dut.g_slice[k].u_slice.u_hash.s2_wr_row === 8'(flight_row) &&
                  dut.g_slice[k].u_slice.u_hash.s2_wr_way === 2'(flight_way));
      end
      if (dut.g_slice[k].u_slice.u_bank.s3_write !== '0) begin
        note_load(k, LOAD_S3, dut.g_slice[k].u_slice.u_bank.s3_write === 4'(1 << flight_way) &&
                  dut.g_slice[k].u_slice.u_bank.s3_row === 8'(flight_row));
      end

      // Compare the mask and the displacement table with the last cycle
      mask_now = dut.g_slice[k].u_slice.u_hash.mask;
      if (mask_now !== mask_seen) begin
        note_load(k, LOAD_MASK, mask_now === flight_data);
        mask_seen = mask_now;
      end
      table_now = dut.g_slice[k].u_slice.u_displacement.entries;
      if (table_now !== table_seen) begin
        table_expected = table_seen;
        table_expected[WORD_BITS * (flight_row % acl_pkg::DISP_WORDS) +: WORD_BITS] = flight_data[WORD_BITS-1:0];
        note_load(k, LOAD_TABLE, table_now === table_expected);
        table_seen = table_now;
      end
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
    flight_kind = (op == OP_WRITE_MASK) ? acl_pkg::WRITE_MASK :
                  (op == OP_WRITE_DISP) ? acl_pkg::WRITE_DISPLACEMENT : acl_pkg::WRITE_ENTRY;
    flight_slice = slice;
    flight_row = row;
    flight_way = way;
    flight_data = mask_sent;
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
    foreach (load_count[s, l]) begin
      load_count[s][l] = 0;
      load_edge[s][l] = -1;
      load_wrong[s][l] = 0;
    end
    in_flight = 1'b1;
    bus_write(ADDR_CMD, {12'd0, 2'(way), 8'(row), 1'b0, 3'(slice), 1'b0, op});
    wait_status_clear(32'h1, $sformatf("command %0d to slice %0d still busy", op, slice), status);
    in_flight = 1'b0;
    if (slice < NUM_SLICES) begin
      writes_sent[slice]++;
    end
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

  // Per slice, the loads that commands called for and the spread of their measured edges
  int loads_expected [NUM_SLICES][LOADS];
  int loads_checked [NUM_SLICES][LOADS];
  int take_to_load_low [NUM_SLICES][LOADS];
  int take_to_load_high [NUM_SLICES][LOADS];

  // Tell whether a command loads a register of its slice
  function automatic bit loads_register(int load);
    case (load)
      LOAD_BROADCAST, LOAD_S1: return 1'b1;
      LOAD_S2, LOAD_S3: return flight_op == OP_WRITE_ENTRY;
      LOAD_MASK: return flight_op == OP_WRITE_MASK;
      default: return flight_op == OP_WRITE_DISP;
    endcase
  endfunction

  function automatic void load_off(int slice, int load);
    if (load == LOAD_MASK || load == LOAD_TABLE) begin
      words_off[slice]++;
    end else begin
      registers_off[slice]++;
    end
  endfunction

  // Check that the addressed slice loads each of its registers once at the tabulated edge, and no other slice loads
  function automatic void check_loads(string name, int level);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int load = 0; load < LOADS; load++) begin
        int expected_count;
        int offset;
        string kind;
        expected_count = (slice == flight_slice && loads_register(load)) ? 1 : 0;
        loads_expected[slice][load] += expected_count;
        kind = $sformatf("load %0d %0d", slice, load);
        if (load_count[slice][load] != expected_count) begin
          if (load_count[slice][load] == 0) begin
            report_error(kind, $sformatf("%s: slice %0d %s not loaded", name, slice, LOAD_NAMES[load]));
          end else begin
            report_error(kind, $sformatf("%s: slice %0d %s loaded %0d times, first %0d edges after the take", name,
                                         slice, LOAD_NAMES[load], load_count[slice][load],
                                         load_edge[slice][load] - take_edge));
          end
          load_off(slice, load);
          continue;
        end
        if (expected_count == 0) begin
          continue;
        end
        offset = load_edge[slice][load] - take_edge;
        widen(take_to_load_low[slice][load], take_to_load_high[slice][load], offset, loads_checked[slice][load] == 0);
        loads_checked[slice][load]++;
        if (offset != TAKE_TO_LOAD_LEVEL_0[load] + level) begin
          report_error(kind, $sformatf("%s: %s loaded %0d edges after the take, %0d in the table", name,
                                       LOAD_NAMES[load], offset, TAKE_TO_LOAD_LEVEL_0[load] + level));
          load_off(slice, load);
        end
        if (load_wrong[slice][load]) begin
          report_error("other", $sformatf("%s: %s loaded with other fields or data", name, LOAD_NAMES[load]));
          other_errors++;
        end
      end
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

    // Check every register that loads the write
    check_loads(name, level);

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

    // Check the report of a write without an entry memory write against the take
    report_kind = $sformatf("report %0d", flight_slice);
    if (flight_op != OP_WRITE_ENTRY || flight_slice >= NUM_SLICES) begin
      if (done_edge - take_edge != TAKE_TO_REPORT) begin
        report_error(report_kind, $sformatf("%s: done high after edge %0d, %0d after the take (table %0d)", name,
                                            done_edge, done_edge - take_edge, TAKE_TO_REPORT));
        if (done_edge - take_edge > TAKE_TO_REPORT) begin
          behind_table[flight_slice]++;
        end else begin
          ahead_of_table[flight_slice]++;
        end
      end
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

  // Write the mask words with new data, which the next mask or displacement write takes
  task automatic write_mask_words();
    for (int word = 0; word < 10; word++) begin
      mask_sent[32*word +: 32] = next_random();
      bus_write(ADDR_MASK + 12'(4 * word), mask_sent[32*word +: 32]);
    end
  endtask

  task automatic write_mask_and_displacement(int slice);
    write_mask_words();
    command(OP_WRITE_MASK, slice, 0, 0);
    write_mask_words();
    command(OP_WRITE_DISP, slice, next_random() % 256, 0);
  endtask

  // Write the mask, a displacement word and every way of one slice
  task automatic load_slice(int slice, bit with_keys);
    for (int word = 0; word < 12; word++) begin
      bus_write(ADDR_ENTRY + 12'(4 * word), next_random());
    end
    if (!with_keys) begin
      write_mask_and_displacement(slice);
    end
    for (int way = 0; way < NUM_WAYS; way++) begin
      command(OP_WRITE_ENTRY, slice, next_random() % 256, way);
    end
    if (with_keys) begin
      write_mask_and_displacement(slice);
    end
  endtask

  function automatic string spread(int low, int high);
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic string slice_list(int counts [MAX_SLICES]);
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
    int found_slices;
    int margin_low;
    int margin_high;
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
      string loads = "";
      string table_edges = "";
      for (int load = 0; load < LOADS; load++) begin
        loads = {loads, $sformatf("%s%s %s", load ? ", " : "", LOAD_NAMES[load], loads_checked[slice][load] == 0 ?
                                  "none" : spread(take_to_load_low[slice][load], take_to_load_high[slice][load]))};
        table_edges = {table_edges, $sformatf("%s%0d", load ? " " : "", TAKE_TO_LOAD_LEVEL_0[load] + slice / 2)};
      end
      $display("write_report_tb: slice %0d loads after the take: %s (table %s)", slice, loads, table_edges);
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

    // Check that every slice was there and was sent every kind of load
    found_slices = 0;
    foreach (acl_entry_counts::entry_probes[s, w, p]) begin
      if (acl_entry_counts::entry_probes[s][w][p] != int'(s < NUM_SLICES)) begin
        report_error("other", $sformatf("entry memory %0d.%0d.%0d found %0d times", s, w, p,
                                        acl_entry_counts::entry_probes[s][w][p]));
        other_errors++;
      end
      found_slices += int'(w == 0 && p == 0 && acl_entry_counts::entry_probes[s][w][p] != 0);
    end
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (entry_writes_checked[slice] == 0) begin
        report_error("other", $sformatf("slice %0d had no entry write checked", slice));
        other_errors++;
      end
      for (int load = 0; load < LOADS; load++) begin
        if (loads_expected[slice][load] == 0) begin
          report_error("other", $sformatf("slice %0d had no %s load checked", slice, LOAD_NAMES[load]));
          other_errors++;
        end
      end
    end

    // Print the report's distance from the farthest level's entry memory writes
    margin_low = write_to_report_low[NUM_SLICES-1];
    margin_high = write_to_report_high[NUM_SLICES-1];
    widen(margin_low, margin_high, write_to_report_low[NUM_SLICES-2], 1'b0);
    widen(margin_low, margin_high, write_to_report_high[NUM_SLICES-2], 1'b0);
    $display("write_report_tb: %0d slices found, done %s cycles after the entry memory writes of slices %0d and %0d,",
             found_slices, spread(margin_low, margin_high), NUM_SLICES - 2, NUM_SLICES - 1,
             " table %0d", TAKE_TO_REPORT - TAKE_TO_WRITE_LEVEL_0 - (NUM_SLICES / 2 - 1));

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
    if (slice_list(registers_off) != "") begin
      failures = {failures, ", write registers loaded off the table in slices", slice_list(registers_off)};
    end
    if (slice_list(words_off) != "") begin
      failures = {failures, ", mask or displacement word loaded off the table in slices", slice_list(words_off)};
    end
    if (other_errors) begin
      failures = {failures, $sformatf(", %0d other errors", other_errors)};
    end
    if (failures != "") begin
      $error("write_report_tb: FAIL%s", failures);
    end else begin
      $display("write_report_tb: PASS with %0d slices", NUM_SLICES);
    end
    $finish;
  endtask

  initial begin
    logic [31:0] status;

    // Refuse a slice count that the top does not take
    if (NUM_SLICES != 4 && NUM_SLICES != 6 && NUM_SLICES != 8) begin
      $fatal(1, "write_report_tb: FAIL, NUM_SLICES %0d is not 4, 6 or 8", NUM_SLICES);
    end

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

    // Write the slices that the top leaves out, which must change nothing
    for (int slice = NUM_SLICES; slice < MAX_SLICES; slice++) begin
      load_slice(slice, 1'b1);
      $display("write_report_tb: absent slice %0d written with keys at %0.3f ns", slice, $realtime);
    end
    keys_on = 1'b0;
    repeat (40) @(negedge clk);
    finish_bench();
  end

endmodule
