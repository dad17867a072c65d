// Management registers on the AHB-Lite port

module acl_ahb_regs #(
  parameter int NUM_SLICES = 8
) (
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
  input  logic                  busy,
  input  logic                  aborted,
  input  logic                  flag_h,
  input  logic [NUM_SLICES-1:0] parity_status,
  input  logic [63:0]           count_word,
  output logic                  start,
  output logic [31:0]           cmd,
  output logic [319:0]          mask,
  output logic [319:0]          entry_key,
  output logic [55:0]           entry_ext
);

  localparam logic [9:0] ADDR_MASK   = 10'h000;
  localparam logic [9:0] ADDR_ENTRY  = 10'h010;
  localparam logic [9:0] ADDR_CMD    = 10'h020;
  localparam logic [9:0] ADDR_STATUS = 10'h021;
  localparam logic [9:0] ADDR_CNT_LO = 10'h022;
  localparam logic [9:0] ADDR_CNT_HI = 10'h023;

  logic [31:0] mask_word [10];
  logic [31:0] entry_word [12];
  logic [31:0] cmd_word;

  logic        accept;
  logic [9:0]  addr;
  logic        guarded;
  logic        refuse;
  logic [25:0] select_next;
  logic [25:0] read_select;
  logic        data_write;
  logic [9:0]  data_addr;
  logic        commit;
  logic        error_first;
  logic        error_second;
  logic [31:0] status_word;
  logic [31:0] read_source [26];

  // Decode the address phase
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign addr = ahb_haddr[11:2];
  assign guarded = (addr < ADDR_MASK + 10'd10) | ((addr >= ADDR_ENTRY) & (addr < ADDR_ENTRY + 10'd12)) | (addr == ADDR_CMD);

  // Refuse a write that is not a word, or that would change staged data while
  // a command is open. A command in its data phase now counts as open.
  assign refuse = (ahb_hsize != 3'b010) | (guarded & (busy | flag_h | start));

  // Decode a read into a one-hot select, so that the data phase is a plain AND-OR
  always_comb begin
    select_next = '0;
    for (int i = 0; i < 10; i++) begin
      select_next[i] = (addr == ADDR_MASK + 10'(i));
    end
    for (int i = 0; i < 12; i++) begin
      select_next[10+i] = (addr == ADDR_ENTRY + 10'(i));
    end
    select_next[22] = (addr == ADDR_CMD);
    select_next[23] = (addr == ADDR_STATUS);
    select_next[24] = (addr == ADDR_CNT_LO);
    select_next[25] = (addr == ADDR_CNT_HI);
    select_next = select_next & {26{accept & ~ahb_hwrite}};
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_select <= '0;
      data_write <= 1'b0;
      data_addr <= '0;
    end else if (ahb_hready) begin
      read_select <= select_next;
      data_write <= accept & ahb_hwrite & ~refuse;
      data_addr <= addr;
    end
  end

  // Sequence the two-cycle error response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= accept & ahb_hwrite & refuse;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // Write the data phase
  assign commit = data_write & ahb_hready & hresetn;
  assign start = commit & (data_addr == ADDR_CMD) & (ahb_hwdata[2:0] != 3'd0) & (ahb_hwdata[2:0] != 3'd7);

  always_ff @(posedge hclk) begin
    for (int i = 0; i < 10; i++) begin
      if (commit && data_addr == ADDR_MASK + 10'(i)) begin
        mask_word[i] <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge hclk) begin
    for (int i = 0; i < 12; i++) begin
      if (commit && data_addr == ADDR_ENTRY + 10'(i)) begin
        entry_word[i] <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (commit && data_addr == ADDR_CMD) begin
      cmd_word <= ahb_hwdata;
    end
  end

  // Present staged data to the core side
  for (genvar i = 0; i < 10; i++) begin : g_staging
    assign mask[32*i+31:32*i] = mask_word[i];
    assign entry_key[32*i+31:32*i] = entry_word[i];
  end

  assign entry_ext = {entry_word[11][23:0], entry_word[10]};
  assign cmd = cmd_word;

  // Select the read data
  always_comb begin
    status_word = '0;
    status_word[0] = busy;
    status_word[1] = aborted;
    status_word[2] = flag_h;
    status_word[8 +: NUM_SLICES] = parity_status;
  end

  for (genvar i = 0; i < 10; i++) begin : g_read_mask
    assign read_source[i] = mask_word[i];
  end

  for (genvar i = 0; i < 12; i++) begin : g_read_entry
    assign read_source[10+i] = entry_word[i];
  end

  assign read_source[22] = cmd_word;
  assign read_source[23] = status_word;
  assign read_source[24] = count_word[31:0];
  assign read_source[25] = count_word[63:32];

  always_comb begin
    ahb_hrdata = '0;
    for (int i = 0; i < 26; i++) begin
      ahb_hrdata = ahb_hrdata | (read_source[i] & {32{read_select[i]}});
    end
  end

endmodule
