// Last part of one column's dot-product tree, from four carry-save vectors to the signed sum.
module smu_lane_sum (
  input  logic [3:0][17:0] vectors,
  output logic [17:0]      dot           // signed sum of the four products
);

  logic [17:0] sum;
  logic [17:0] carry;
  logic [17:0] total;

  // LAST LEVEL
  smu_lane_compress u_compress (
    .in_0  (vectors[0]),
    .in_1  (vectors[1]),
    .in_2  (vectors[2]),
    .in_3  (vectors[3]),
    .sum   (sum),
    .carry (carry)
  );

  // CARRY-PROPAGATE ADD
  assign total = sum + carry;

  // Adding 2^17 modulo 2^18 only inverts the top bit
  assign dot = {~total[17], total[16:0]};

endmodule
