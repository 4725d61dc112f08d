// One gather lane: four INT8 taps times Q0.8 weights, summed and rounded to a 16-bit lane value.
module bgu_lane
  import bgu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  enable,       // a pass is in stages 1 to 5
  input  logic                                  test_enable,
  input  logic [3:0][PASSES_PER_GROUP-1:0][7:0] bank_bytes,   // this lane's byte per bank and half
  input  logic                                  read_half,
  input  logic [3:0][7:0]                       read_weight,
  output logic [15:0]                           lane_value
);

  logic lane_clk;

  logic [3:0][7:0]  tap;
  logic [3:0][7:0]  weight;
  logic [3:0][11:0] partial_low;
  logic [3:0][11:0] partial_high;
  logic [3:0][15:0] product;
  logic [17:0]      sum;

  logic [3:0][11:0] partial_low_next;
  logic [3:0][11:0] partial_high_next;
  logic [3:0][15:0] product_next;
  logic [17:0]      sum_next;
  logic [13:0]      quotient;
  logic [3:0]       remainder;
  logic             round_up;

  bgu_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // TAP AND WEIGHT REGISTERS
  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < 4; p++) begin
      tap[p] <= bank_bytes[p][PASSES_PER_GROUP > 1 ? read_half : 1'b0];
    end
    weight <= read_weight;
  end

  // MULTIPLY, PARTIAL PRODUCTS
  // Each weight nibble gives a 12-bit signed product, so the carry-propagate add waits a stage
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partial_low_next[p] = 12'($signed(tap[p]) * $signed({1'b0, weight[p][3:0]}));
      partial_high_next[p] = 12'($signed(tap[p]) * $signed({1'b0, weight[p][7:4]}));
    end
  end

  always_ff @(posedge lane_clk) begin
    partial_low <= partial_low_next;
    partial_high <= partial_high_next;
  end

  // MULTIPLY, CARRY PROPAGATE
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product_next[p] = 16'({{4{partial_high[p][11]}}, partial_high[p]} <<< 4) + {{4{partial_low[p][11]}}, partial_low[p]};
    end
  end

  always_ff @(posedge lane_clk) begin
    product <= product_next;
  end

  // FOUR-PRODUCT SUM
  always_comb begin
    sum_next = 18'($signed(product[0])) + 18'($signed(product[1])) + 18'($signed(product[2])) + 18'($signed(product[3]));
  end

  always_ff @(posedge lane_clk) begin
    sum <= sum_next;
  end

  // ROUND HALF TO EVEN, SHIFT BY 4
  assign quotient = sum[17:4];
  assign remainder = sum[3:0];
  assign round_up = remainder[3] & ((remainder[2:0] != 3'd0) | quotient[0]);

  always_ff @(posedge lane_clk) begin
    lane_value <= 16'($signed(quotient)) + 16'(round_up);
  end

endmodule
