// Command crossing, fabric side

module acl_cdc_fabric #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  start,
  input  logic                  ack,
  input  logic                  rst_flag,
  input  logic [NUM_SLICES-1:0] parity_sticky,
  input  logic [63:0]           count,
  output logic                  req,
  output logic                  busy,
  output logic                  aborted,
  output logic                  flag_h,
  output logic [NUM_SLICES-1:0] parity_status,
  output logic [63:0]           count_word
);

  logic ack_s;

  acl_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_s)
  );

  acl_sync u_flag_sync (
    .clk (hclk),
    .d   (rst_flag),
    .q   (flag_h)
  );

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_parity
    acl_sync u_parity_sync (
      .clk (hclk),
      .d   (parity_sticky[k]),
      .q   (parity_status[k])
    );
  end

  // Drop the request once the acknowledge arrives
  always_ff @(posedge hclk) begin
    if (flag_h) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_s) begin
      req <= 1'b0;
    end
  end

  // Finish when the acknowledge has fallen behind the request
  always_ff @(posedge hclk) begin
    if (flag_h) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (!req && !ack_s) begin
      busy <= 1'b0;
    end
  end

  // Mark a command lost to a core reset. A command accepted in the cycle in
  // which the flag arrives counts as lost too, because it never starts.
  // Both resets together, as at power-up, clear the mark.
  always_ff @(posedge hclk) begin
    if (flag_h && !hresetn) begin
      aborted <= 1'b0;
    end else if (flag_h) begin
      aborted <= aborted | busy | start;
    end else if (start) begin
      aborted <= 1'b0;
    end
  end

  // Load the counter value while the acknowledge holds it stable
  always_ff @(posedge hclk) begin
    if (req && ack_s) begin
      count_word <= count;
    end
  end

endmodule
