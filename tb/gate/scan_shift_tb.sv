// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  import acl_entry_counts::*;

  localparam real HALF_PERIOD_NS = 2.5;
  localparam int PATTERN_BITS = 256;

`ifdef ACL_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef ACL_TOP
  logic        hresetn = 1'b0;
  logic        res_valid;
  logic [63:0] res_action;
  logic [3:0]  res_hit;
  logic [31:0] res_tag;
  logic        res_error;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Run both clocks from one source, as in shift
  acl_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(clk), .hresetn(hresetn),
    .key_valid(1'b0), .key_data(320'd0), .key_meta(48'd0),
    .res_valid(res_valid), .res_action(res_action), .res_hit(res_hit), .res_tag(res_tag), .res_error(res_error),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  logic [219:0] out_cand;
  logic         in_wr_en = 1'b0;
  logic [7:0]   in_wr_row = '0;
  logic [1:0]   in_wr_way = '0;
  logic [319:0] in_key = '0;
  logic [63:0]  in_wr_ext = '0;

  acl_slice dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(1'b0), .in_key(in_key), .in_wr_en(in_wr_en), .in_wr_kind(2'd0), .in_wr_row(in_wr_row),
    .in_wr_way(in_wr_way), .in_wr_ext(in_wr_ext), .out_cand(out_cand),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  always #(HALF_PERIOD_NS * 1ns) clk = ~clk;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int matched [CHAINS];
  int early [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int errors = 0;

  // Read the expected chains
  task automatic read_chains();
    int count;
    int value;
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $error("scan_shift_tb: +chains=%0d expected, the netlist's chain list is missing or of another level", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverting=%%d", chain), value)) begin
        $error("scan_shift_tb: no length or polarity given for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value[0];
    end
  endtask

  // Draw a different pattern for each chain
  task automatic draw_patterns(int seed);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[7];
      end
    end
  endtask

  int snapshot [8][4][3];
  int unknown_snapshot [8][4][3];

  // Check that every entry memory model found its place, the 12 of each slice present
  task automatic check_entry_probes();
    int slices = 0;
    for (int slice = 0; slice < 8; slice++) begin
      int found = 0;
      for (int w = 0; w < 4; w++) begin
        for (int p = 0; p < 3; p++) begin
          found += entry_probes[slice][w][p];
        end
      end
      if (found == 0) begin
        continue;
      end
      slices++;
      for (int w = 0; w < 4; w++) begin
        for (int p = 0; p < 3; p++) begin
          if (entry_probes[slice][w][p] != 1) begin
            $display("scan_shift_tb: slice %0d entry memory %0d.%0d found %0d times", slice, w, p,
                     entry_probes[slice][w][p]);
            errors++;
          end
        end
      end
    end
    if (slices == 0 || entry_lost_probes != 0) begin
      $display("scan_shift_tb: entry memories FAIL: %0d slices found, %0d models without a place, one is %s",
               slices, entry_lost_probes, entry_lost_probe_name);
      errors++;
    end
  endtask

  // Take the write counts of every entry memory
  task automatic take_snapshot();
    snapshot = entry_writes;
    unknown_snapshot = entry_unknown_writes;
  endtask

  // Compare the writes since the snapshot with the writes of one way, 0 to 3, or of no way (-1)
  // Returns the number of memories that differ, and reports the first few.
  function automatic int judge_writes(string window, int expected_way, int expected_count);
    int differ = 0;
    foreach (entry_writes[s, w, p]) begin
      automatic int writes = entry_writes[s][w][p] - snapshot[s][w][p];
      automatic int unknown = entry_unknown_writes[s][w][p] - unknown_snapshot[s][w][p];
      automatic int expected = (s == 0 && w == expected_way) ? expected_count : 0;
      if (writes != expected || unknown != 0) begin
        if (differ < 4) begin
          $display("scan_shift_tb: %s: slice %0d entry memory %0d.%0d has %0d writes and %0d unknown, expected %0d",
                   window, s, w, p, writes, unknown, expected);
        end
        differ++;
      end
    end
    return differ;
  endfunction

`ifdef ACL_SLICE_RTL
  // Put an entry write on the slice ports for one cycle and wait until its S3 registers hold it
  // A write sampled at edge t writes the memories at edge t+3, so this returns between edges t+2 and t+3.
  task automatic write_to_s3(int way, logic [7:0] row);
    @(negedge clk);
    in_wr_en = 1'b1;
    in_wr_way = 2'(way);
    in_wr_row = row;
    in_key = {10{row, 8'(way), 16'hA5C3}};
    in_wr_ext = {2{row, 8'(way), 16'h3C5A}};
    @(negedge clk);
    in_wr_en = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // Write each way once in capture and once under scan_en, with no chain to shift
  initial begin
    automatic int failed = 0;
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    check_entry_probes();
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Write in capture, which must write the way's three memories at edge t+3 alone
    for (int way = 0; way < 4; way++) begin
      write_to_s3(way, 8'(16 * way + 5));
      take_snapshot();
      @(negedge clk);
      failed += judge_writes($sformatf("capture write of way %0d", way), way, 1);
      take_snapshot();
      repeat (4) @(negedge clk);
      failed += judge_writes($sformatf("after the capture write of way %0d", way), -1, 0);
    end

    // Raise scan_en while the S3 registers hold the write, which must then write nothing
    for (int way = 0; way < 4; way++) begin
      write_to_s3(way, 8'(16 * way + 9));
      take_snapshot();
      scan_en = 1'b1;
      repeat (8) @(negedge clk);
      scan_en = 1'b0;
      repeat (4) @(negedge clk);
      failed += judge_writes($sformatf("shift with the write of way %0d in S3", way), -1, 0);
    end

    if (failed != 0 || errors != 0) begin
      $error("scan_shift_tb: FAIL: %0d entry memories written wrongly by the slice RTL", failed);
    end else begin
      $display("scan_shift_tb: PASS, each capture write wrote its way once and no shift wrote a memory");
    end
    $finish;
  end
`else
  initial begin
    automatic int seed = 1;
    automatic int cycles = 0;
    logic expected;
    void'($value$plusargs("seed=%d", seed));
    read_chains();
    draw_patterns(seed);
    foreach (length[chain]) begin
      scan_in[chain] = pattern[chain][0];
      cycles = (length[chain] - 1 + PATTERN_BITS > cycles) ? length[chain] - 1 + PATTERN_BITS : cycles;
      $display("scan_shift_tb: chain %0d expects %0d flops, %s", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting");
    end

    // Read the outputs and put the next bits in at each falling edge
    // The value read after rising edge n is the bit that went in before edge n - length + 1, and every
    // value read before the chain is full must still be unknown.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - length[chain] + 1;
        if (position < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            if (early[chain] == 0) begin
              $display("scan_shift_tb: chain %0d gives a known bit %b at cycle %0d, before it can be full",
                       chain, scan_out[chain], cycle);
            end
            early[chain]++;
          end
        end else if (position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ inverting[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("scan_shift_tb: chain %0d bit %0d reads %b at cycle %0d, expected %b",
                       chain, position, scan_out[chain], cycle, expected);
            end
            wrong[chain]++;
          end else begin
            matched[chain]++;
          end
        end
        scan_in[chain] = (cycle + 1 < PATTERN_BITS) ? pattern[chain][cycle + 1] : 1'b0;
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d of %0d shift cycles at %0.1f ns", cycle + 1, cycles, $realtime);
      end
    end

    // Judge the entry memories, which saw the pattern pass through their write registers at every edge
    check_entry_probes();
    if (entry_write_total() != 0) begin
      foreach (snapshot[s, w, p]) begin
        snapshot[s][w][p] = 0;
        unknown_snapshot[s][w][p] = 0;
      end
      $display("scan_shift_tb: entry memories FAIL: %0d of them written in shift",
               judge_writes("shift", -1, 0));
      errors++;
    end else begin
      $display("scan_shift_tb: entry memories pass: no write in %0d shift cycles", cycles);
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == PATTERN_BITS && early[chain] == 0) begin
        $display("scan_shift_tb: chain %0d pass: %0d bits out after exactly %0d cycles, %s", chain,
                 matched[chain], length[chain], inverting[chain] ? "inverted" : "not inverted");
      end else begin
        $display("scan_shift_tb: chain %0d FAIL: %0d of %0d bits right, %0d wrong, %0d unknown, %0d known too early",
                 chain, matched[chain], PATTERN_BITS, wrong[chain], unknown[chain], early[chain]);
        errors++;
      end
    end
    if (errors) begin
      $error("scan_shift_tb: FAIL, %0d failures in the chains and the entry memories", errors);
    end else begin
      $display("scan_shift_tb: PASS, %0d chains and no entry memory write", CHAINS);
    end
    $finish;
  end
`endif

endmodule
