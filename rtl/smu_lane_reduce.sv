// One column's dot-product tree from the recoded activations and four weights to a carry-save pair.
module smu_lane_reduce (
  input  logic [15:0]     single,        // digit 4*term+i, from the encoder
  input  logic [15:0]     double,
  input  logic [15:0]     negative,
  input  logic [31:0]     weights,       // four signed bytes of one column
  output logic [17:0]     sum,
  output logic [17:0]     carry
);

  logic [15:0][17:0] rows;
  logic [7:0][17:0]  level_1;
  logic [3:0][17:0]  level_2;

  // PARTIAL PRODUCTS
  // Each digit selects the weight or twice the weight as nine signed bits and
  // inverts them when negative. The row's sign bit goes in inverted, and the
  // constant -2^8 of each row is gathered into bit 10 and up of the first row.
  // A negative digit's +1 sits in the empty low bits of the next row; the top
  // digits' +1 are counted by the encoder.
  for (genvar term = 0; term < 4; term++) begin : g_term
    logic [9:0] extended;

    assign extended = {weights[8*term + 7], weights[8*term +: 8], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      localparam int INDEX = 4*term + digit;
      localparam logic [17:0] CONSTANT = (INDEX == 0) ? 18'h2AC00 : 18'h00000;
      logic [8:0]  selected;
      logic [8:0]  product;
      logic [17:0] increment;

      assign selected = (extended[9:1] & {9{single[INDEX]}}) | (extended[8:0] & {9{double[INDEX]}});
      assign product = selected ^ {9{negative[INDEX]}};
      assign increment = (digit == 0) ? 18'd0 : 18'(negative[INDEX - 1]) << (2*digit - 2);
      assign rows[INDEX] = ({9'd0, ~product[8], product[7:0]} << (2*digit)) | increment | CONSTANT;
    end
  end

  // LEVEL 1
  for (genvar group = 0; group < 4; group++) begin : g_level_1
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
  for (genvar group = 0; group < 2; group++) begin : g_level_2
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
  smu_lane_compress u_compress (
    .in_0  (level_2[0]),
    .in_1  (level_2[1]),
    .in_2  (level_2[2]),
    .in_3  (level_2[3]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
