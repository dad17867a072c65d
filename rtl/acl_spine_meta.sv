// Valid and metadata delay line

module acl_spine_meta (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        first_valid,
  input  logic [47:0] first_meta,
  output logic [16:1] stage_valid,
  output logic [15:0] length,
  output logic [31:0] tag
);

  localparam int LENGTH_STAGE = 15;
  localparam int TAG_STAGE = 16;

  logic [31:0] tag_chain [TAG_STAGE:1];
  logic [15:0] length_chain [LENGTH_STAGE:1];

  assign stage_valid[1] = first_valid;
  assign tag_chain[1] = first_meta[47:16];
  assign length_chain[1] = first_meta[15:0];

  // Key valid of every stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid[16:2] <= '0;
    end else begin
      stage_valid[16:2] <= stage_valid[15:1];
    end
  end

  // Move the tag and length of a key one stage up, gated by its valid
  for (genvar n = 2; n <= TAG_STAGE; n++) begin : g_stage
    logic        stage_clk;
    logic [31:0] tag_q;

    acl_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[n-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag_q <= tag_chain[n-1];
    end

    assign tag_chain[n] = tag_q;

    if (n <= LENGTH_STAGE) begin : g_length
      logic [15:0] length_q;

      always_ff @(posedge stage_clk) begin
        length_q <= length_chain[n-1];
      end

      assign length_chain[n] = length_q;
    end
  end

  assign length = length_chain[LENGTH_STAGE];
  assign tag = tag_chain[TAG_STAGE];

endmodule
