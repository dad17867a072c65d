// Level broadcast register

module acl_spine_broadcast
  import acl_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 sync_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic                 below_valid,
  input  logic                 below_op,
  input  logic [KEY_WIDTH-1:0] below_data,
  input  logic [1:0]           below_kind,
  input  logic [2:0]           below_slice,
  input  logic [ROW_WIDTH-1:0] below_row,
  input  logic [WAY_WIDTH-1:0] below_way,
  input  logic [EXT_WIDTH-1:0] below_ext,
  output logic                 stage_valid,
  output logic                 stage_op,
  output logic [KEY_WIDTH-1:0] stage_data,
  output logic [1:0]           stage_kind,
  output logic [2:0]           stage_slice,
  output logic [ROW_WIDTH-1:0] stage_row,
  output logic [WAY_WIDTH-1:0] stage_way,
  output logic [EXT_WIDTH-1:0] stage_ext,
  output logic [1:0]           slice_wr_en,
  output logic [1:0]           slice_rst_n
);

  localparam logic [2:0] EVEN_SLICE = 3'(2 * LEVEL);
  localparam logic [2:0] ODD_SLICE = 3'(2 * LEVEL + 1);

  logic       data_clk;
  logic       op_clk;
  logic [1:0] wr_en;

  // Valid bits and the write enables of the two slices
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      stage_op <= 1'b0;
      wr_en <= '0;
    end else begin
      stage_valid <= below_valid;
      stage_op <= below_op;
      wr_en[0] <= below_op & (below_slice == EVEN_SLICE);
      wr_en[1] <= below_op & (below_slice == ODD_SLICE);
    end
  end

  // Scan capture must not write the slice memories
  // The key valid also masks the enables, so that a key and a write never meet even in the power-up state.
  assign slice_wr_en = wr_en & ~{2{scan_mode | stage_valid}};

  // Slice resets, one register each
  always_ff @(posedge clk) begin
    slice_rst_n <= {2{sync_n}};
  end

  // Key or write data
  acl_clock_gate u_data_gate (
    .clk(clk),
    .enable(below_valid | below_op),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage_data <= below_data;
  end

  // Write fields
  acl_clock_gate u_op_gate (
    .clk(clk),
    .enable(below_op),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    stage_kind <= below_kind;
    stage_slice <= below_slice;
    stage_row <= below_row;
    stage_way <= below_way;
    stage_ext <= below_ext;
  end

endmodule
