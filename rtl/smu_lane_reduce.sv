// First part of one column's dot-product tree, from four signed byte pairs to four carry-save vectors.
module smu_lane_reduce (
  input  logic [31:0]      activations,   // four signed bytes, term j in byte j
  input  logic [31:0]      weights,       // four signed bytes of one column
  output logic [3:0][17:0] vectors        // terms 0 and 1 in vectors 0 and 1, terms 2 and 3 in 2 and 3
);

  logic [31:0][17:0] rows;
  logic [15:0][17:0] level_1;
  logic [7:0][17:0]  level_2;

  // PARTIAL PRODUCTS
  // Baugh-Wooley form: the sign row and the sign column are inverted, so every
  // row is a plain unsigned vector. The four products' correction (2^10 + 2^17
  // modulo 2^18) goes in as the bit 10 of row 0 here and as an inverted bit 17
  // after the final adder.
  for (genvar term = 0; term < 4; term++) begin : g_term
    for (genvar row = 0; row < 8; row++) begin : g_row
      localparam logic [7:0] INVERT = (row == 7) ? 8'h7F : 8'h80;
      localparam logic [17:0] CORRECTION = (term == 0 && row == 0) ? 18'h00400 : 18'h00000;

      logic [7:0] product_bits;

      assign product_bits = activations[8*term +: 8] & {8{weights[8*term + row]}};
      assign rows[8*term + row] = ({10'd0, product_bits ^ INVERT} << row) | CORRECTION;
    end
  end

  // LEVEL 1
  for (genvar group = 0; group < 8; group++) begin : g_level_1
    smu_lane_compress u_compress (
      .in_0  (rows[4*group]),
      .in_1  (rows[4*group + 1]),
      .in_2  (rows[4*group + 2]),
      .in_3  (rows[4*group + 3]),
      .sum   (level_1[2*group]),
      .carry (level_1[2*group + 1])
    );
  end

  // LEVEL 2
  for (genvar group = 0; group < 4; group++) begin : g_level_2
    smu_lane_compress u_compress (
      .in_0  (level_1[4*group]),
      .in_1  (level_1[4*group + 1]),
      .in_2  (level_1[4*group + 2]),
      .in_3  (level_1[4*group + 3]),
      .sum   (level_2[2*group]),
      .carry (level_2[2*group + 1])
    );
  end

  // LEVEL 3
  for (genvar group = 0; group < 2; group++) begin : g_level_3
    smu_lane_compress u_compress (
      .in_0  (level_2[4*group]),
      .in_1  (level_2[4*group + 1]),
      .in_2  (level_2[4*group + 2]),
      .in_3  (level_2[4*group + 3]),
      .sum   (vectors[2*group]),
      .carry (vectors[2*group + 1])
    );
  end

endmodule
