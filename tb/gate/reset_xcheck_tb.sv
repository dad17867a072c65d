// Power-up reset testbench in four states

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam logic [11:0] ADDR_MASK   = 12'h000;
  localparam logic [11:0] ADDR_ENTRY  = 12'h040;
  localparam logic [11:0] ADDR_CMD    = 12'h080;
  localparam logic [11:0] ADDR_STATUS = 12'h084;

  localparam logic [2:0] OP_WRITE_MASK  = 3'd1;
  localparam logic [2:0] OP_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] OP_WRITE_DISP  = 3'd3;

  localparam int NUM_SLICES = 8;
  localparam int POLL_LIMIT = 200;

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
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [9:0]   scan_out;

  acl_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .key_valid(key_valid), .key_data(key_data), .key_meta(key_meta),
    .res_valid(res_valid), .res_action(res_action), .res_hit(res_hit), .res_tag(res_tag), .res_error(res_error),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(10'd0), .scan_out(scan_out)
  );

  // Run clk at 709 ps and hclk at 2 ns
  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end
  always #1.0 hclk = ~hclk;

  // Keep the bus ready input known even when the output is not
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  bit checking = 1'b0;
  int core_cycles = 0;
  int bus_cycles = 0;
  int results = 0;
  int errors = 0;
  int unknown [string];
  realtime first_unknown [string];

  function automatic void note_unknown(string name, logic unknown_now);
    if (unknown_now) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
        $display("reset_xcheck_tb: %s unknown at %0.3f ns", name, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  // Check the core outputs once a cycle
  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      note_unknown("res_valid", $isunknown(res_valid));
      note_unknown("res_error", $isunknown(res_error));
      note_unknown("res_hit", $isunknown(res_hit));
      note_unknown("res_action", $isunknown(res_action));
      note_unknown("res_tag", $isunknown(res_tag));
      for (int chain = 0; chain < 10; chain++) begin
        note_unknown($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]));
      end
      if (res_valid === 1'b1) begin
        results++;
      end
    end
  end

  // Check the bus outputs once a cycle
  always @(negedge hclk) begin
    if (checking) begin
      bus_cycles++;
      note_unknown("ahb_hreadyout", $isunknown(ahb_hreadyout));
      note_unknown("ahb_hresp", $isunknown(ahb_hresp));
    end
  end

  // Drive and sample one bus transfer at falling edges of hclk
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata,
                          output logic resp);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'd0;
    while (ahb_hreadyout !== 1'b1 && waits < 4) begin
      @(negedge hclk);
      waits++;
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    logic resp;
    transfer(1'b1, addr, data, ignored, resp);
    if (resp !== 1'b0) begin
      $display("reset_xcheck_tb: write of %h to %h answered %b", data, addr, resp);
      errors++;
    end
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data);
    logic resp;
    transfer(1'b0, addr, 32'd0, data, resp);
    if (resp !== 1'b0 || $isunknown(data)) begin
      if (errors < 5) begin
        $display("reset_xcheck_tb: read of %h gave %h, response %b", addr, data, resp);
      end
      errors++;
    end
  endtask

  // Poll STATUS until the given bits are low
  task automatic wait_status_clear(logic [31:0] bits, string what);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      bus_read(ADDR_STATUS, status);
      if ((status & bits) === 32'd0) begin
        return;
      end
    end
    $display("reset_xcheck_tb: %s after %0d reads of STATUS (%h)", what, POLL_LIMIT, status);
    errors++;
    finish_bench();
  endtask

  task automatic command(logic [2:0] op, int slice, int row, int way);
    logic [31:0] cmd;
    cmd = {12'd0, 2'(way), 8'(row), 1'b0, 3'(slice), 1'b0, op};
    bus_write(ADDR_CMD, cmd);
    wait_status_clear(32'h1, $sformatf("command %h still busy", cmd));
  endtask

  task automatic finish_bench();
    $display("reset_xcheck_tb: %0d core and %0d bus cycles checked from the release, %0d results",
             core_cycles, bus_cycles, results);
    foreach (unknown[name]) begin
      $display("reset_xcheck_tb: %s unknown in %0d cycles, first at %0.3f ns, %s at the end", name, unknown[name],
               first_unknown[name], still_unknown(name) ? "still unknown" : "known");
      errors++;
    end
    if (errors) begin
      $error("reset_xcheck_tb: FAIL, %0d unknown outputs or bus errors", errors);
    end else begin
      $display("reset_xcheck_tb: PASS");
    end
    $finish;
  endtask

  function automatic bit still_unknown(string name);
    case (name)
      "res_valid": return $isunknown(res_valid);
      "res_error": return $isunknown(res_error);
      "res_hit": return $isunknown(res_hit);
      "res_action": return $isunknown(res_action);
      "res_tag": return $isunknown(res_tag);
      "ahb_hreadyout": return $isunknown(ahb_hreadyout);
      "ahb_hresp": return $isunknown(ahb_hresp);
      default: begin
        int chain;
        void'($sscanf(name, "scan_out[%d]", chain));
        return $isunknown(scan_out[chain]);
      end
    endcase
  endfunction

  initial begin
    automatic int reset_cycles = 12;
    automatic int keys = 8;
    automatic logic [31:0] state = 32'hACE1_2468;
    logic [31:0] status;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Hold both resets low together, then release them at a falling edge of hclk
    if ($test$plusargs("skip_reset")) begin
      $display("reset_xcheck_tb: resets left high (+skip_reset)");
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
    repeat (reset_cycles) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    $display("reset_xcheck_tb: checking from %0.3f ns, %0d hclk cycles after power-up", $realtime, reset_cycles);

    // Wait for the core to leave reset as the bus sees it
    wait_status_clear(32'h4, "core still in reset");
    bus_read(ADDR_STATUS, status);
    $display("reset_xcheck_tb: STATUS %h at %0.3f ns", status, $realtime);

    // Load an empty table
    // Masks, displacement tables and entries have no reset, so every slice gets a zero mask, displacement
    // word 0 and four invalid entries in row 0 before any key is sent. Every key then reads row 0.
    for (int word = 0; word < 10; word++) begin
      bus_write(ADDR_MASK + 12'(4 * word), 32'd0);
    end
    for (int word = 0; word < 12; word++) begin
      bus_write(ADDR_ENTRY + 12'(4 * word), 32'd0);
    end
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      command(OP_WRITE_MASK, slice, 0, 0);
      command(OP_WRITE_DISP, slice, 0, 0);
      for (int way = 0; way < 4; way++) begin
        command(OP_WRITE_ENTRY, slice, 0, way);
      end
      $display("reset_xcheck_tb: slice %0d loaded at %0.3f ns", slice, $realtime);
    end

    // Send a few keys
    for (int key = 0; key < keys; key++) begin
      @(negedge clk);
      key_valid = 1'b1;
      for (int word = 0; word < 10; word++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        key_data[32*word +: 32] = state;
      end
      key_meta = {32'(key + 1), 16'd64};
      @(negedge clk);
      key_valid = 1'b0;
    end
    $display("reset_xcheck_tb: %0d keys sent at %0.3f ns", keys, $realtime);
    repeat (60) @(negedge clk);

    bus_read(ADDR_STATUS, status);
    $display("reset_xcheck_tb: STATUS %h at %0.3f ns", status, $realtime);
    if (results != keys) begin
      $display("reset_xcheck_tb: %0d results for %0d keys", results, keys);
      errors++;
    end
    finish_bench();
  end

endmodule
