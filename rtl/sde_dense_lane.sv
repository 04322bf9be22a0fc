// Dense SAD lane

module sde_dense_lane (
  input  logic         clk,
  input  logic         test_enable,

  input  logic         load,
  input  logic [127:0] left,
  input  logic [127:0] right,
  input  logic [7:0]   penalty,
  input  logic [6:0]   disparity,
  input  logic         usable,

  output logic [12:0]  cost,
  output logic [6:0]   cost_disparity,
  output logic         cost_usable
);

  logic [15:0][8:0] difference;
  logic             distance_clk;
  logic [15:0][8:0] dm_s6_difference;
  logic [15:0][7:0] folded;
  logic [4:0]       negatives;
  logic [7:0]       dm_s6_penalty;
  logic [6:0]       dm_s6_disparity;
  logic             dm_s6_usable;

  // Form the byte differences.
  // Only the subtraction fits beside the window rotation. The absolute value is
  // finished in the adder tree as a ones' complement plus the count of negative bytes.
  for (genvar i = 0; i < 16; i++) begin : g_difference
    assign difference[i] = {1'b0, left[8*i +: 8]} - {1'b0, right[8*i +: 8]};
  end

  sde_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    dm_s6_difference <= difference;
  end

  always_ff @(posedge clk) begin
    dm_s6_penalty <= penalty;
    dm_s6_disparity <= disparity;
    dm_s6_usable <= usable;
  end

  // Fold the negative differences
  always_comb begin
    negatives = '0;
    for (int i = 0; i < 16; i++) begin
      folded[i] = dm_s6_difference[i][7:0] ^ {8{dm_s6_difference[i][8]}};
      negatives = negatives + 5'(dm_s6_difference[i][8]);
    end
  end

  // Sum the folded distances, their negative count and the penalty.
  // One expression keeps them in a single adder tree.
  assign cost = 13'(folded[0]) + 13'(folded[1]) + 13'(folded[2]) + 13'(folded[3])
              + 13'(folded[4]) + 13'(folded[5]) + 13'(folded[6]) + 13'(folded[7])
              + 13'(folded[8]) + 13'(folded[9]) + 13'(folded[10]) + 13'(folded[11])
              + 13'(folded[12]) + 13'(folded[13]) + 13'(folded[14]) + 13'(folded[15])
              + 13'(dm_s6_penalty) + 13'(negatives);

  assign cost_disparity = dm_s6_disparity;
  assign cost_usable = dm_s6_usable;

endmodule
