// Last part of one column's dot product, from the carry-save pair and the top digits' count to the signed sum.
module smu_lane_sum (
  input  logic [16:0]     sum,            // bit 17 is always one
  input  logic [17:2]     carry,          // bits 1 and 0 are always zero
  input  logic [2:0]      top_negatives,  // weight 2^6
  output logic [17:0]     dot             // signed sum of the four products
);

  // CARRY-PROPAGATE ADD
  assign dot = {1'b1, sum} + {carry, 2'b00} + (18'(top_negatives) << 6);

endmodule
