// Simulation model of the 128 x 64 register file

// Clock and write counts of each counter memory, which the testbench reads
// No port shows a memory's clocks, so each model counts its own and finds its group and memory from its instance
// name, which holds g_group[G] and g_ram[M] in the RTL and in the flat netlists alike.
package acl_memory_counts;

  int    memory_probes [4][4];
  int    memory_read_pulses [4][4];
  int    memory_write_pulses [4][4];
  int    memory_writes [4][4];
  int    lost_probes = 0;
  string lost_probe_name = "";

  // Read the decimal index that follows label in path, or -1
  function automatic int index_after(string path, string label);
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

endpackage

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Count the clock edges and writes of this memory
  int group = -1;
  int memory = -1;
  bit placed = 1'b0;

  initial begin : place
    string path;
    path = $sformatf("%m");
    group = acl_memory_counts::index_after(path, "g_group[");
    memory = acl_memory_counts::index_after(path, "g_ram[");
    placed = group >= 0 && group < 4 && memory >= 0 && memory < 4;
    if (placed) begin
      acl_memory_counts::memory_probes[group][memory]++;
    end else begin
      acl_memory_counts::lost_probes++;
      acl_memory_counts::lost_probe_name = path;
    end
  end

  always @(posedge rclk) begin
    if (placed) begin
      acl_memory_counts::memory_read_pulses[group][memory]++;
    end
  end

  always @(posedge wclk) begin
    if (placed) begin
      acl_memory_counts::memory_write_pulses[group][memory]++;
      if (wen_in === 1'b1) begin
        acl_memory_counts::memory_writes[group][memory]++;
      end
    end
  end

  // Read port
  // A read of the row written at the same edge returns X, so that a design relying on either order fails.
  // Both clocks are taken to come from one clock, gated or not, so that their edges coincide.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // Write port with bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
