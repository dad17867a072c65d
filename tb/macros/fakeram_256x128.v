// Entry memory model

// Write and read counts of each entry memory, which the testbenches read
// No port shows a memory's writes, so each model counts its own and finds its slice, way and part from its
// instance name, which holds g_way[W] and g_part[P] in the RTL and in the netlists alike, and g_slice[S] at the
// top. A slice simulated alone is slice 0. A clock edge with the chip enable and the write enable both 1 is a
// write, and one at which either is unknown while neither is 0 is counted apart as an unknown write. An edge with
// the chip enable 1 and the write enable 0 is a read, and one with an unknown chip enable and the write enable 0
// is an unknown read.
package acl_entry_counts;

  int    entry_probes [8][4][3];
  int    entry_writes [8][4][3];
  int    entry_unknown_writes [8][4][3];
  int    entry_reads [8][4][3];
  int    entry_unknown_reads [8][4][3];
  int    entry_lost_probes = 0;
  string entry_lost_probe_name = "";

  // Read the decimal index that follows label in path, or -1
  function automatic int entry_index_after(string path, string label);
    for (int i = 0; i + label.len() < path.len(); i++) begin
      if (path.substr(i, i + label.len() - 1) == label) begin
        int value;
        int j;
        j = i + label.len();
        if (path.getc(j) < "0" || path.getc(j) > "9") begin
          return -1;
        end
        value = 0;
        while (j < path.len() && path.getc(j) >= "0" && path.getc(j) <= "9") begin
          value = value * 10 + int'(path.getc(j) - "0");
          j++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  // Sum the writes of every memory, known and unknown
  function automatic int entry_write_total();
    int total = 0;
    foreach (entry_writes[s, w, p]) begin
      total += entry_writes[s][w][p] + entry_unknown_writes[s][w][p];
    end
    return total;
  endfunction

endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];

  // Count the writes and reads of this memory
  int slice = -1;
  int way = -1;
  int part = -1;
  bit placed = 1'b0;

  initial begin : place
    string path;
    path = $sformatf("%m");
    slice = acl_entry_counts::entry_index_after(path, "g_slice[");
    slice = (slice < 0) ? 0 : slice;
    way = acl_entry_counts::entry_index_after(path, "g_way[");
    part = acl_entry_counts::entry_index_after(path, "g_part[");
    placed = slice < 8 && way >= 0 && way < 4 && part >= 0 && part < 3;
    if (placed) begin
      acl_entry_counts::entry_probes[slice][way][part]++;
    end else begin
      acl_entry_counts::entry_lost_probes++;
      acl_entry_counts::entry_lost_probe_name = path;
    end
  end

  always @(posedge clk) begin
    if (placed) begin
      if (ce_in === 1'b1 && we_in === 1'b1) begin
        acl_entry_counts::entry_writes[slice][way][part]++;
      end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        acl_entry_counts::entry_unknown_writes[slice][way][part]++;
      end else if (ce_in === 1'b1 && we_in === 1'b0) begin
        acl_entry_counts::entry_reads[slice][way][part]++;
      end else if (ce_in !== 1'b0) begin
        acl_entry_counts::entry_unknown_reads[slice][way][part]++;
      end
    end
  end

  // Read the old word, write the new one, and hold the output while disabled
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
