// Key input stage

module acl_spine_input
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 key_valid,
  input  logic [KEY_WIDTH-1:0] key_data,
  input  logic [47:0]          key_meta,
  input  logic                 wr_pending,
  input  logic [1:0]           wr_kind,
  input  logic [2:0]           wr_slice,
  input  logic [ROW_WIDTH-1:0] wr_row,
  input  logic [WAY_WIDTH-1:0] wr_way,
  input  logic [KEY_WIDTH-1:0] wr_data,
  input  logic [EXT_WIDTH-1:0] wr_ext,
  output logic                 wr_taken,
  output logic                 stage_valid,
  output logic                 stage_op,
  output logic [KEY_WIDTH-1:0] stage_data,
  output logic [47:0]          stage_meta,
  output logic [1:0]           stage_kind,
  output logic [2:0]           stage_slice,
  output logic [ROW_WIDTH-1:0] stage_row,
  output logic [WAY_WIDTH-1:0] stage_way,
  output logic [EXT_WIDTH-1:0] stage_ext
);

  logic                 op_clk;
  logic                 take;
  logic [KEY_WIDTH-1:0] stage_key;
  logic [KEY_WIDTH-1:0] stage_wdata;

  // Take a pending write into a slot without a key
  // The management unit sees the take one cycle late, from stage_op, so key_valid drives nothing beyond this stage.
  // wr_pending is still set in that cycle, and stage_op keeps the write from being taken a second time.
  assign take = wr_pending & ~key_valid & ~stage_op;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      stage_op <= 1'b0;
    end else begin
      stage_valid <= key_valid;
      stage_op <= take;
    end
  end

  assign wr_taken = stage_op & ~core_rst;

  // Key and metadata, taken every cycle with no enable and no select, so that each key_* input reaches its register
  // through its port buffer alone; stage_valid qualifies them, and no later stage takes them without it.
  always_ff @(posedge clk) begin
    stage_key <= key_data;
    stage_meta <= key_meta;
  end

  // The slot's data, selected after the registers by the slot's own kind
  assign stage_data = stage_op ? stage_wdata : stage_key;

  // Write data and fields, held while a write waits for its slot
  acl_clock_gate u_op_gate (
    .clk(clk),
    .enable(wr_pending),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    stage_wdata <= wr_data;
    stage_kind <= wr_kind;
    stage_slice <= wr_slice;
    stage_row <= wr_row;
    stage_way <= wr_way;
    stage_ext <= wr_ext;
  end

endmodule
