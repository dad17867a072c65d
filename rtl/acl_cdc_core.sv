// Command crossing, core side

module acl_cdc_core (
  input  logic clk,
  input  logic core_rst,
  input  logic req,
  input  logic flag_h,
  input  logic done,
  output logic take,
  output logic ack,
  output logic rst_flag
);

  logic req_s;
  logic seen_d;
  logic seen_s;
  logic armed;
  logic active;

  acl_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_s)
  );

  // Clear the echo of the flag during reset. The flag then stays set after
  // release until the fabric side has seen it, however short the reset.
  assign seen_d = flag_h & ~core_rst;

  acl_sync u_seen_sync (
    .clk (clk),
    .d   (seen_d),
    .q   (seen_s)
  );

  // Hold the reset flag until its echo returns
  always_ff @(posedge clk) begin
    rst_flag <= core_rst | (rst_flag & ~seen_s);
  end

  // Arm only after the request has been seen low with the reset flag already
  // echoed. A request left high across a core reset is then never taken a
  // second time, and neither is one raised before the fabric saw the flag,
  // which the fabric side withdraws.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
    end else if (!req_s && !rst_flag) begin
      armed <= 1'b1;
    end
  end

  assign take = req_s & armed & ~active;

  // Track the command from take to the end of the handshake
  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (ack && !req_s) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else if (done) begin
      ack <= 1'b1;
    end else if (!req_s) begin
      ack <= 1'b0;
    end
  end

endmodule
