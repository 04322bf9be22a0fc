// Dense prior evaluation

module sde_prior (
  input  logic               clk,

  input  logic [6:0]         disp_a,
  input  logic signed [15:0] upper_a,
  input  logic signed [15:0] upper_b,
  input  logic signed [15:0] lower_a,
  input  logic signed [15:0] lower_b,
  input  logic [3:0]         x,
  input  logic [3:0]         y,
  input  logic               upper,
  input  logic [9:0]         dm_s1_u,

  output logic [6:0]         prior,
  output logic signed [10:0] start,
  output logic [6:0]         in_range
);

  logic signed [21:0] slope_x;
  logic signed [21:0] slope_y;
  logic [6:0][21:0]   term;
  logic [1:0][21:0]   level1_sum;
  logic [1:0][21:0]   level1_carry;
  logic [21:0]        level2_sum;
  logic [21:0]        level2_carry;
  logic [21:0]        level3_sum;
  logic [21:0]        level3_carry;
  logic [21:0]        level4_sum;
  logic [21:0]        level4_carry;

  logic [11:0]        dm_s2_sum;
  logic [11:0]        dm_s2_carry;
  logic [9:0]         dm_s2_fraction_sum;
  logic [9:0]         dm_s2_fraction_carry;
  logic signed [10:0] dm_s2_origin;
  logic signed [10:0] dm_s2_origin_next;
  logic signed [10:0] dm_s2_origin_high;

  // Only the carry out of the fraction bits is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]        fraction;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               fraction_carry;
  logic [11:0]        total_down;
  logic [11:0]        total_up;
  logic [11:0]        total;
  logic [11:0]        start_sum;
  logic [11:0]        start_carry;
  logic               below;
  logic               above;

  // The top bit of the start sum only carries the sign beyond the start range
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]        start_down;
  logic [11:0]        start_up;
  logic [11:0]        start_total;
  /* verilator lint_on UNUSEDSIGNAL */

  // Add three vectors in carry-save form
  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Pick the triangle
  assign slope_x = 22'(upper ? upper_a : lower_a);
  assign slope_y = 22'(upper ? upper_b : lower_b);

  // Form the partial products.
  // A local coordinate of 8 or 9 has bits 2 and 1 clear, so its two upper terms share one mux.
  assign term[0] = {5'd0, disp_a, 10'd512};
  assign term[1] = x[0] ? slope_x : 22'd0;
  assign term[2] = x[3] ? (slope_x <<< 3) : (x[1] ? (slope_x <<< 1) : 22'd0);
  assign term[3] = x[2] ? (slope_x <<< 2) : 22'd0;
  assign term[4] = y[0] ? slope_y : 22'd0;
  assign term[5] = y[3] ? (slope_y <<< 3) : (y[1] ? (slope_y <<< 1) : 22'd0);
  assign term[6] = y[2] ? (slope_y <<< 2) : 22'd0;

  // Reduce seven terms to two
  assign {level1_carry[0], level1_sum[0]} = compress(term[0], term[1], term[2]);
  assign {level1_carry[1], level1_sum[1]} = compress(term[3], term[4], term[5]);
  assign {level2_carry, level2_sum} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level3_carry, level3_sum} = compress(level2_sum, level2_carry, level1_carry[1]);
  assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, term[6]);

  always_ff @(posedge clk) begin
    dm_s2_sum <= level4_sum[21:10];
    dm_s2_carry <= level4_carry[21:10];
    dm_s2_fraction_sum <= level4_sum[9:0];
    dm_s2_fraction_carry <= level4_carry[9:0];
  end

  // Resolve the fraction bits beside the integer adds.
  // Their carry only selects between two integer sums, so that it is off the adders' path.
  assign fraction = {1'b0, dm_s2_fraction_sum} + {1'b0, dm_s2_fraction_carry};
  assign fraction_carry = fraction[10];

  // Register the window origins
  always_ff @(posedge clk) begin
    dm_s2_origin <= signed'({1'b0, dm_s1_u}) - 11'sd3;
    dm_s2_origin_next <= signed'({1'b0, dm_s1_u}) - 11'sd2;
    dm_s2_origin_high <= signed'({1'b0, dm_s1_u}) - 11'sd130;
  end

  // Round down and clamp
  assign total_down = dm_s2_sum + dm_s2_carry;
  assign total_up = dm_s2_sum + dm_s2_carry + 12'd1;
  assign total = fraction_carry ? total_up : total_down;
  assign below = total[11];
  assign above = ~total[11] & (total[10:7] != 4'd0);

  always_comb begin
    if (below)
      prior = 7'd0;
    else if (above)
      prior = 7'd127;
    else
      prior = total[6:0];
  end

  // Find the window start s = u - 3 - p beside the prior rather than after it.
  // It is floor((1024 (u - 3) + 1023 - sum) / 1024), whose fraction 1 + ~sum carries exactly
  // when the fraction of the sum does not.
  assign start_sum = {dm_s2_origin_next[10], dm_s2_origin_next} ^ ~dm_s2_sum ^ ~dm_s2_carry;
  assign start_carry = (({dm_s2_origin_next[10], dm_s2_origin_next} & ~dm_s2_sum)
                      | ({dm_s2_origin_next[10], dm_s2_origin_next} & ~dm_s2_carry)
                      | (~dm_s2_sum & ~dm_s2_carry)) << 1;
  assign start_down = start_sum + start_carry;
  assign start_up = start_sum + start_carry + 12'd1;
  assign start_total = fraction_carry ? start_down : start_up;

  always_comb begin
    if (below)
      start = dm_s2_origin;
    else if (above)
      start = dm_s2_origin_high;
    else
      start = start_total[10:0];
  end

  // Bound the window candidates to 0..127
  assign in_range[0] = ~below & ((total[10:7] != 4'd0) | (total[6:0] >= 7'd3));
  assign in_range[1] = ~below & ((total[10:7] != 4'd0) | (total[6:0] >= 7'd2));
  assign in_range[2] = ~below & ((total[10:7] != 4'd0) | (total[6:0] >= 7'd1));
  assign in_range[3] = 1'b1;
  assign in_range[4] = below | ((total[10:7] == 4'd0) & (total[6:0] <= 7'd126));
  assign in_range[5] = below | ((total[10:7] == 4'd0) & (total[6:0] <= 7'd125));
  assign in_range[6] = below | ((total[10:7] == 4'd0) & (total[6:0] <= 7'd124));

endmodule
