// Counter macro wrapper

module acl_counter_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Gate each port's clock by its own enable
  // The macro's power counts every clock edge, so a port clocks only in the cycles that use it. The enables stay on
  // the macro's pins too, which keeps its read and write behaviour as with a free clock.
  acl_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  acl_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
