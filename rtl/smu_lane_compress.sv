// Row of 4:2 compressors that reduces four vectors to a sum and a carry vector.
module smu_lane_compress #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] in_0,
  input  logic [WIDTH-1:0] in_1,
  input  logic [WIDTH-1:0] in_2,
  input  logic [WIDTH-1:0] in_3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry     // already moved up one bit
);

  logic [WIDTH-1:0] pair_low;
  logic [WIDTH-1:0] pair_high;
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] transfer;        // majority of in_0..in_2, to the next bit
  logic [WIDTH-1:0] transfer_in;
  logic [WIDTH-1:0] majority;

  // Transfer does not depend on transfer_in, so no carry ripples along the row
  assign pair_low = in_0 ^ in_1;
  assign pair_high = in_2 ^ in_3;
  assign propagate = pair_low ^ pair_high;
  assign transfer = (pair_low & in_2) | (~pair_low & in_0);
  assign transfer_in = {transfer[WIDTH-2:0], 1'b0};

  // Second full adder as XOR and mux
  assign sum = propagate ^ transfer_in;
  assign majority = (propagate & transfer_in) | (~propagate & in_3);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
