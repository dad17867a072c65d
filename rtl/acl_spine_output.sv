// Result output register

module acl_spine_output (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        valid,
  input  logic [3:0]  hit,
  input  logic [63:0] action,
  input  logic        error,
  input  logic [31:0] tag,
  output logic        res_valid,
  output logic [3:0]  res_hit,
  output logic [63:0] res_action,
  output logic [31:0] res_tag,
  output logic        res_error
);

  logic load;

  // Load zeros in every cycle without a result
  assign load = valid & ~core_rst;

  always_ff @(posedge clk) begin
    res_valid <= load;
    res_hit <= hit & {4{load}};
    res_action <= action & {64{load}};
    res_tag <= tag & {32{load}};
    res_error <= error & load;
  end

endmodule
