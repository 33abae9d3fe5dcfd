// Radix-4 recoding of the four activation bytes of a block, shared by both lane columns.
module smu_lane_encode (
  input  logic [31:0]     activations,   // four signed bytes, term j in byte j
  output logic [15:0]     single,        // digit 4*term+i is +-1
  output logic [15:0]     double,        // digit 4*term+i is +-2
  output logic [15:0]     negative,      // digit 4*term+i is negative and not zero
  output logic [2:0]      top_negatives  // count of negative top digits over the four terms
);

  // DIGITS
  // Digit i of a byte reads bits 2i+1, 2i and 2i-1, with bit -1 zero. A digit of
  // three ones is zero and is not marked negative, so that its row takes the same
  // bits as a digit of three zeros instead of all ones and a carry. The sum is the
  // same either way, but the rows toggle less.
  for (genvar term = 0; term < 4; term++) begin : g_term
    logic [8:0] bits;

    assign bits = {activations[8*term +: 8], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [2:0] window;

      assign window = bits[2*digit +: 3];
      assign single[4*term + digit] = window[1] ^ window[0];
      assign double[4*term + digit] = (window == 3'b100) || (window == 3'b011);
      assign negative[4*term + digit] = window[2] & ~(window[1] & window[0]);
    end
  end

  // TOP DIGITS
  // Their negation bits fall at bit 6, where every row already has a bit, so
  // they are counted here and added after the carry-save register.
  assign top_negatives = 3'(negative[3]) + 3'(negative[7]) + 3'(negative[11]) + 3'(negative[15]);

endmodule
