// Core reset synchronizer

module acl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_n,
  output logic core_rst
);

  logic sync1;
  logic sync2;

  // Sample the reset on both edges with plain flip-flops
  always_ff @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
  end

  assign sync_n = sync2;
  assign core_rst = ~sync2;

endmodule
