// ACL lookup top level

module acl_top
  import acl_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         key_valid,
  input  logic [319:0] key_data,
  input  logic [47:0]  key_meta,
  output logic         res_valid,
  output logic [63:0]  res_action,
  output logic [3:0]   res_hit,
  output logic [31:0]  res_tag,
  output logic         res_error,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int NUM_LEVELS = NUM_SLICES / 2;
  localparam int MAX_LEVELS = 4;
  localparam int RESULT_WIDTH = NUM_GROUPS * CAND_WIDTH;

  // Resets
  logic sync_n;
  logic core_rst;

  // Management
  logic                  wr_pending;
  logic [1:0]            wr_kind;
  logic [2:0]            wr_slice;
  logic [ROW_WIDTH-1:0]  wr_row;
  logic [WAY_WIDTH-1:0]  wr_way;
  logic [KEY_WIDTH-1:0]  wr_data;
  logic [EXT_WIDTH-1:0]  wr_ext;
  logic                  wr_taken;
  logic                  cnt_pending;
  logic                  cnt_clear;
  logic [1:0]            cnt_group;
  logic [8:0]            cnt_index;
  logic                  cnt_done;
  logic [63:0]           cnt_value;
  logic [NUM_SLICES-1:0] parity_seen;

  // Broadcast chain, index 0 being the input stage and j + 1 level j
  logic [NUM_LEVELS:0]  slot_valid;
  logic [NUM_LEVELS:0]  slot_op;
  logic [KEY_WIDTH-1:0] slot_data [NUM_LEVELS+1];
  logic [1:0]           slot_kind [NUM_LEVELS+1];
  logic [2:0]           slot_slice [NUM_LEVELS+1];
  logic [ROW_WIDTH-1:0] slot_row [NUM_LEVELS+1];
  logic [WAY_WIDTH-1:0] slot_way [NUM_LEVELS+1];
  logic [EXT_WIDTH-1:0] slot_ext [NUM_LEVELS+1];
  logic [47:0]          first_meta;

  // Slices
  logic [NUM_SLICES-1:0]     slice_wr_en;
  logic [NUM_SLICES-1:0]     slice_rst_n;
  logic [CAND_OUT_WIDTH-1:0] slice_cand [NUM_SLICES];
  logic [1:0]                slice_scan_out [NUM_SLICES];

  // Running reduction, index 0 being empty and j + 1 the result of level j
  logic [RESULT_WIDTH-1:0]      running [MAX_LEVELS+1];
  logic [MAX_LEVELS:0]          running_error;
  logic [2*MAX_LEVELS-1:0]      level_parity_seen;

  // Metadata, merge and counters
  logic [16:1]             stage_valid;
  logic [15:0]             length;
  logic [31:0]             tag;
  logic [NUM_GROUPS-1:0]   merge_hit;
  logic [63:0]             merge_action;
  logic                    merge_error;
  logic [NUM_GROUPS-1:0]   group_done;
  logic [63:0]             group_value [NUM_GROUPS];

  // Core reset synchronizer
  acl_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_n(sync_n),
    .core_rst(core_rst)
  );

  // Management unit
  acl_mgmt #(
    .NUM_SLICES(NUM_SLICES)
  ) u_mgmt (
    .clk(clk),
    .core_rst(core_rst),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .wr_pending(wr_pending),
    .wr_kind(wr_kind),
    .wr_slice(wr_slice),
    .wr_row(wr_row),
    .wr_way(wr_way),
    .wr_data(wr_data),
    .wr_ext(wr_ext),
    .wr_taken(wr_taken),
    .cnt_pending(cnt_pending),
    .cnt_clear(cnt_clear),
    .cnt_group(cnt_group),
    .cnt_index(cnt_index),
    .cnt_done(cnt_done),
    .cnt_value(cnt_value),
    .parity_seen(parity_seen)
  );

  // Stage 1: key input register
  acl_spine_input u_input (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_meta(key_meta),
    .wr_pending(wr_pending),
    .wr_kind(wr_kind),
    .wr_slice(wr_slice),
    .wr_row(wr_row),
    .wr_way(wr_way),
    .wr_data(wr_data),
    .wr_ext(wr_ext),
    .wr_taken(wr_taken),
    .stage_valid(slot_valid[0]),
    .stage_op(slot_op[0]),
    .stage_data(slot_data[0]),
    .stage_meta(first_meta),
    .stage_kind(slot_kind[0]),
    .stage_slice(slot_slice[0]),
    .stage_row(slot_row[0]),
    .stage_way(slot_way[0]),
    .stage_ext(slot_ext[0])
  );

  // Stages 2 to 5: broadcast register of each level
  for (genvar j = 0; j < NUM_LEVELS; j++) begin : g_level
    acl_spine_broadcast #(
      .LEVEL(j)
    ) u_broadcast (
      .clk(clk),
      .core_rst(core_rst),
      .sync_n(sync_n),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .below_valid(slot_valid[j]),
      .below_op(slot_op[j]),
      .below_data(slot_data[j]),
      .below_kind(slot_kind[j]),
      .below_slice(slot_slice[j]),
      .below_row(slot_row[j]),
      .below_way(slot_way[j]),
      .below_ext(slot_ext[j]),
      .stage_valid(slot_valid[j+1]),
      .stage_op(slot_op[j+1]),
      .stage_data(slot_data[j+1]),
      .stage_kind(slot_kind[j+1]),
      .stage_slice(slot_slice[j+1]),
      .stage_row(slot_row[j+1]),
      .stage_way(slot_way[j+1]),
      .stage_ext(slot_ext[j+1]),
      .slice_wr_en(slice_wr_en[2*j +: 2]),
      .slice_rst_n(slice_rst_n[2*j +: 2])
    );
  end

  // Slices, slice k at level k / 2
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    logic scan_head;

    // Launch the slice chain from a core register beside the slice
    // The slice's constraints give its scan inputs 1,000 ps from a spine register in shift, so the top's scan_in port,
    // which has its own 1,000 ps, cannot feed the pin directly. The register reads 0 in functional operation.
    always_ff @(posedge clk) begin
      scan_head <= scan_en & scan_in[k];
    end

    acl_slice u_slice (
      .clk(clk),
      .rst_n(slice_rst_n[k]),
      .in_valid(slot_valid[k/2+1]),
      .in_key(slot_data[k/2+1]),
      .in_wr_en(slice_wr_en[k]),
      .in_wr_kind(slot_kind[k/2+1]),
      .in_wr_row(slot_row[k/2+1]),
      .in_wr_way(slot_way[k/2+1]),
      .in_wr_ext(slot_ext[k/2+1]),
      .out_cand(slice_cand[k]),
      .scan_en(scan_en),
      .scan_in({slice_scan_out[k][0], scan_head}),
      .scan_out(slice_scan_out[k])
    );

    assign scan_out[k] = slice_scan_out[k][1];
  end

  // Tie off chains without a slice and those of the top's own flip-flops, which are stitched in layout
  for (genvar k = NUM_SLICES; k < 10; k++) begin : g_scan_tie
    assign scan_out[k] = 1'b0;
  end

  // Stages 1 to 16: key valid, tag and packet length
  acl_spine_meta u_meta (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .first_valid(slot_valid[0]),
    .first_meta(first_meta),
    .stage_valid(stage_valid),
    .length(length),
    .tag(tag)
  );

  // Stages 11 to 15: capture and running reduction of each level
  assign running[0] = '0;
  assign running_error[0] = 1'b0;

  for (genvar j = 0; j < MAX_LEVELS; j++) begin : g_reduce
    if (j < NUM_LEVELS) begin : g_present
      acl_spine_reduce #(
        .PRESENT(1'b1)
      ) u_reduce (
        .clk(clk),
        .core_rst(core_rst),
        .scan_en(scan_en),
        .capture_enable(stage_valid[10+j]),
        .capture_valid(stage_valid[11+j]),
        .cand_even(slice_cand[2*j]),
        .cand_odd(slice_cand[2*j+1]),
        .below_result(running[j]),
        .below_error(running_error[j]),
        .result(running[j+1]),
        .error(running_error[j+1]),
        .parity_seen(level_parity_seen[2*j +: 2])
      );
    end else begin : g_absent
      acl_spine_reduce #(
        .PRESENT(1'b0)
      ) u_reduce (
        .clk(clk),
        .core_rst(core_rst),
        .scan_en(scan_en),
        .capture_enable(1'b0),
        .capture_valid(1'b0),
        .cand_even('0),
        .cand_odd('0),
        .below_result(running[j]),
        .below_error(running_error[j]),
        .result(running[j+1]),
        .error(running_error[j+1]),
        .parity_seen(level_parity_seen[2*j +: 2])
      );
    end
  end

  assign parity_seen = level_parity_seen[NUM_SLICES-1:0];

  // Stage 16: merge
  acl_spine_merge u_merge (
    .clk(clk),
    .result(running[MAX_LEVELS]),
    .error(running_error[MAX_LEVELS]),
    .merge_hit(merge_hit),
    .merge_action(merge_action),
    .merge_error(merge_error)
  );

  // Stage 17: result output register
  acl_spine_output u_output (
    .clk(clk),
    .core_rst(core_rst),
    .valid(stage_valid[16]),
    .hit(merge_hit),
    .action(merge_action),
    .error(merge_error),
    .tag(tag),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_action(res_action),
    .res_tag(res_tag),
    .res_error(res_error)
  );

  // Counter units, updated from the final winner of stage 15
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic [CAND_WIDTH-1:0] winner;

    assign winner = running[MAX_LEVELS][g*CAND_WIDTH +: CAND_WIDTH];

    acl_counter_group u_counter (
      .clk(clk),
      .core_rst(core_rst),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .key_hit(winner[CAND_HIT_BIT]),
      .key_counter(winner[COUNTER_WIDTH-1:0]),
      .key_length(length),
      .op_pending(cnt_pending & (cnt_group == 2'(g))),
      .op_clear(cnt_clear),
      .op_counter(cnt_index),
      .op_done(group_done[g]),
      .op_value(group_value[g])
    );
  end

  // Combine the group results, which stay zero until done
  assign cnt_done = |group_done;

  always_comb begin
    cnt_value = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      cnt_value = cnt_value | group_value[g];
    end
  end

endmodule
