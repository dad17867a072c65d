// Level capture and running reduction

module acl_spine_reduce
  import acl_pkg::*;
#(
  parameter bit PRESENT = 1'b1
) (
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              scan_en,
  input  logic                              capture_enable,
  input  logic                              capture_valid,
  input  logic [CAND_OUT_WIDTH-1:0]         cand_even,
  input  logic [CAND_OUT_WIDTH-1:0]         cand_odd,
  input  logic [NUM_GROUPS*CAND_WIDTH-1:0]  below_result,
  input  logic                              below_error,
  output logic [NUM_GROUPS*CAND_WIDTH-1:0]  result,
  output logic                              error,
  output logic [1:0]                        parity_seen
);

  localparam int PRIORITY_LSB_IN_CAND = COUNTER_WIDTH + ACTION_WIDTH;

  logic [NUM_GROUPS*CAND_WIDTH-1:0] reduced;
  logic                             reduced_error;
  logic [1:0]                       flagged;

  // A takes the place of B when it hits and B does not, or when it has at least B's priority
  function automatic logic wins(input logic [CAND_WIDTH-1:0] a, input logic [CAND_WIDTH-1:0] b);
    logic [PRIORITY_WIDTH-1:0] a_priority;
    logic [PRIORITY_WIDTH-1:0] b_priority;
    a_priority = a[PRIORITY_LSB_IN_CAND +: PRIORITY_WIDTH];
    b_priority = b[PRIORITY_LSB_IN_CAND +: PRIORITY_WIDTH];
    return a[CAND_HIT_BIT] & (~b[CAND_HIT_BIT] | (a_priority >= b_priority));
  endfunction

  if (PRESENT) begin : g_level
    logic                      capture_clk;
    logic [CAND_OUT_WIDTH-1:0] captured_even;
    logic [CAND_OUT_WIDTH-1:0] captured_odd;
    logic [CAND_OUT_WIDTH-1:0] even;
    logic [CAND_OUT_WIDTH-1:0] odd;

    // Capture the slice outputs of a key
    acl_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_enable),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_even <= cand_even;
      captured_odd <= cand_odd;
    end

    // Drop the candidates of slots without a key
    assign even = captured_even & {CAND_OUT_WIDTH{capture_valid}};
    assign odd = captured_odd & {CAND_OUT_WIDTH{capture_valid}};

    // Keep the best candidate per group, lower levels and the even slice winning ties
    always_comb begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        logic [CAND_WIDTH-1:0] lower;
        logic [CAND_WIDTH-1:0] even_group;
        logic [CAND_WIDTH-1:0] odd_group;
        lower = below_result[g*CAND_WIDTH +: CAND_WIDTH];
        even_group = even[g*CAND_WIDTH +: CAND_WIDTH];
        odd_group = odd[g*CAND_WIDTH +: CAND_WIDTH];
        if (wins(lower, even_group) && wins(lower, odd_group)) begin
          reduced[g*CAND_WIDTH +: CAND_WIDTH] = lower;
        end else if (wins(even_group, odd_group)) begin
          reduced[g*CAND_WIDTH +: CAND_WIDTH] = even_group;
        end else begin
          reduced[g*CAND_WIDTH +: CAND_WIDTH] = odd_group;
        end
      end
    end

    // Parity flags of the ways read for the key
    assign flagged[0] = |even[CAND_FLAGS_LSB +: NUM_WAYS];
    assign flagged[1] = |odd[CAND_FLAGS_LSB +: NUM_WAYS];
    assign reduced_error = below_error | (|flagged);
  end else begin : g_pass
    // No slices at this level: pass the running result on
    assign reduced = below_result;
    assign reduced_error = below_error;
    assign flagged = '0;
  end

  // Running result register
  always_ff @(posedge clk) begin
    result <= reduced;
    if (core_rst) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        result[g*CAND_WIDTH + CAND_HIT_BIT] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error <= 1'b0;
      parity_seen <= '0;
    end else begin
      error <= reduced_error;
      parity_seen <= flagged;
    end
  end

endmodule
