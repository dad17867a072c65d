// Management unit, core clock

module acl_mgmt_core #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  take,
  output logic                  done,
  input  logic [31:0]           cmd,
  input  logic [319:0]          mask,
  input  logic [319:0]          entry_key,
  input  logic [55:0]           entry_ext,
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
  input  logic [NUM_SLICES-1:0] parity_seen,
  output logic [63:0]           count,
  output logic [NUM_SLICES-1:0] parity_sticky
);

  localparam logic [2:0] OP_WRITE_MASK   = 3'd1;
  localparam logic [2:0] OP_WRITE_ENTRY  = 3'd2;
  localparam logic [2:0] OP_WRITE_DISP   = 3'd3;
  localparam logic [2:0] OP_READ_COUNTER = 3'd4;
  localparam logic [2:0] OP_READ_CLEAR   = 3'd5;
  localparam logic [2:0] OP_CLEAR_PARITY = 3'd6;

  logic [2:0]   op;
  logic         invert;
  logic [55:0]  ext;
  logic [375:0] entry;
  logic [15:0]  parity_half;
  logic [7:0]   parity;
  logic         started;
  logic         ext_ready;
  logic         op_write;
  logic         op_counter;
  logic         clear_parity;

  localparam int WRITE_LANDING = 8;
  logic [WRITE_LANDING-1:0] wr_landing;

  // Copy the command and its data in the first cycle of the request
  always_ff @(posedge clk) begin
    if (core_rst) begin
      op <= '0;
      invert <= 1'b0;
      wr_kind <= '0;
      cnt_clear <= 1'b0;
      wr_slice <= '0;
      wr_row <= '0;
      wr_way <= '0;
      cnt_group <= '0;
      cnt_index <= '0;
    end else if (take) begin
      op <= cmd[2:0];
      invert <= cmd[3];
      wr_kind <= {cmd[2:0] == OP_WRITE_DISP, cmd[2:0] == OP_WRITE_MASK};
      cnt_clear <= (cmd[2:0] == OP_READ_CLEAR);
      wr_slice <= cmd[6:4];
      wr_row <= cmd[15:8];
      wr_way <= cmd[17:16];
      cnt_group <= cmd[19:18];
      cnt_index <= cmd[28:20];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wr_data <= (cmd[2:0] == OP_WRITE_ENTRY) ? entry_key : mask;
      ext <= entry_ext;
    end
  end

  always_ff @(posedge clk) begin
    started <= take & ~core_rst;
  end

  // Compute the entry parity over two cycles after the copy, half of each
  // parity group in the first, so that the XOR trees stay short.
  assign entry = {ext, wr_data};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      parity_half[2*i] <= ^entry[47*i +: 24];
      parity_half[2*i+1] <= ^entry[47*i+24 +: 23];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity[i] = parity_half[2*i] ^ parity_half[2*i+1];
    end
    parity[0] = parity[0] ^ invert;
  end

  always_ff @(posedge clk) begin
    wr_ext[63:56] <= parity;
  end

  always_ff @(posedge clk) begin
    ext_ready <= started & ~core_rst;
  end

  assign wr_ext[55:0] = ext;

  // Issue the operation to the spine
  assign op_write = (op == OP_WRITE_MASK) | (op == OP_WRITE_ENTRY) | (op == OP_WRITE_DISP);
  assign op_counter = (op == OP_READ_COUNTER) | (op == OP_READ_CLEAR);

  always_ff @(posedge clk) begin
    wr_pending <= ~core_rst & ((ext_ready & op_write) | (wr_pending & ~wr_taken));
  end

  always_ff @(posedge clk) begin
    cnt_pending <= ~core_rst & ((started & op_counter) | (cnt_pending & ~cnt_done));
  end

  // Report a write once its slot has passed every stage that a core reset clears
  // The farthest slices write their entry memories at the eighth edge after the take is seen here. A write reported
  // any earlier could still be dropped by a core reset, and the reset flag need not reach the fabric before the
  // acknowledge does.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wr_landing <= '0;
    end else begin
      wr_landing <= {wr_landing[WRITE_LANDING-2:0], wr_pending & wr_taken};
    end
  end

  assign done = (wr_landing[WRITE_LANDING-1] & ~core_rst) | (cnt_pending & cnt_done)
      | (started & ~op_write & ~op_counter);

  // Keep the counter value for the fabric side. It has no reset because a
  // core reset right after the acknowledge must not change the value that the
  // fabric side may be loading.
  always_ff @(posedge clk) begin
    if (cnt_pending && cnt_done) begin
      count <= cnt_value;
    end
  end

  // Collect parity errors per slice
  assign clear_parity = started & (op == OP_CLEAR_PARITY);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      parity_sticky <= '0;
    end else begin
      parity_sticky <= parity_seen | (parity_sticky & ~{NUM_SLICES{clear_parity}});
    end
  end

endmodule
