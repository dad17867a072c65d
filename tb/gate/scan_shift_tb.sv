// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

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

  acl_slice dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(1'b0), .in_key(320'd0), .in_wr_en(1'b0), .in_wr_kind(2'd0), .in_wr_row(8'd0), .in_wr_way(2'd0),
    .in_wr_ext(64'd0), .out_cand(out_cand),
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
      $error("scan_shift_tb: %0d of %0d chains failed", errors, CHAINS);
    end else begin
      $display("scan_shift_tb: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
