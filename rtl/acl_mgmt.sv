// Management path

module acl_mgmt #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,
  output logic                  wr_pending,
  output logic [1:0]            wr_kind,
  output logic [2:0]            wr_slice,
  output logic [7:0]            wr_row,
  output logic [1:0]            wr_way,
  output logic [319:0]          wr_data,
  output logic [63:0]           wr_ext,
  input  logic                  wr_taken,
  output logic                  cnt_pending,
  output logic                  cnt_clear,
  output logic [1:0]            cnt_group,
  output logic [8:0]            cnt_index,
  input  logic                  cnt_done,
  input  logic [63:0]           cnt_value,
  input  logic [NUM_SLICES-1:0] parity_seen
);

  // Fabric clock
  logic                  start;
  logic [31:0]           cmd;
  logic [319:0]          mask;
  logic [319:0]          entry_key;
  logic [55:0]           entry_ext;
  logic                  req;
  logic                  busy;
  logic                  aborted;
  logic                  flag_h;
  logic [NUM_SLICES-1:0] parity_status;
  logic [63:0]           count_word;

  // Core clock
  logic                  take;
  logic                  done;
  logic                  ack;
  logic                  rst_flag;
  logic [63:0]           count;
  logic [NUM_SLICES-1:0] parity_sticky;

  acl_ahb_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .busy          (busy),
    .aborted       (aborted),
    .flag_h        (flag_h),
    .parity_status (parity_status),
    .count_word    (count_word),
    .start         (start),
    .cmd           (cmd),
    .mask          (mask),
    .entry_key     (entry_key),
    .entry_ext     (entry_ext)
  );

  acl_cdc_fabric #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cdc_fabric (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .start         (start),
    .ack           (ack),
    .rst_flag      (rst_flag),
    .parity_sticky (parity_sticky),
    .count         (count),
    .req           (req),
    .busy          (busy),
    .aborted       (aborted),
    .flag_h        (flag_h),
    .parity_status (parity_status),
    .count_word    (count_word)
  );

  acl_cdc_core u_cdc_core (
    .clk      (clk),
    .core_rst (core_rst),
    .req      (req),
    .flag_h   (flag_h),
    .done     (done),
    .take     (take),
    .ack      (ack),
    .rst_flag (rst_flag)
  );

  acl_mgmt_core #(
    .NUM_SLICES (NUM_SLICES)
  ) u_core (
    .clk           (clk),
    .core_rst      (core_rst),
    .take          (take),
    .done          (done),
    .cmd           (cmd),
    .mask          (mask),
    .entry_key     (entry_key),
    .entry_ext     (entry_ext),
    .wr_pending    (wr_pending),
    .wr_kind       (wr_kind),
    .wr_slice      (wr_slice),
    .wr_row        (wr_row),
    .wr_way        (wr_way),
    .wr_data       (wr_data),
    .wr_ext        (wr_ext),
    .wr_taken      (wr_taken),
    .cnt_pending   (cnt_pending),
    .cnt_clear     (cnt_clear),
    .cnt_group     (cnt_group),
    .cnt_index     (cnt_index),
    .cnt_done      (cnt_done),
    .cnt_value     (cnt_value),
    .parity_seen   (parity_seen),
    .count         (count),
    .parity_sticky (parity_sticky)
  );

endmodule
