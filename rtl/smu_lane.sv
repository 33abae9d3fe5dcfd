// One lane: the four-term dot products of an issued block against both weight columns.
module smu_lane (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 issue_valid,
  input  logic [3:0]           issue_row,
  input  logic [31:0]          activations,   // K index 4*block+j in byte j
  input  logic [63:0]          weights,       // K row 4*block+j of column c in byte 2j+c
  output logic                 sum_valid,
  output logic [3:0]           sum_row,       // accumulator row
  output logic [1:0][17:0]     sums           // signed, one per column
);

  logic [1:0][31:0]       column_weights;
  logic [15:0]            single;
  logic [15:0]            double;
  logic [15:0]            negative;
  logic [2:0]             top_negatives;
  logic [1:0][17:0]       reduced_sum;
  logic [1:0][17:0]       reduced_carry;
  logic                   stage_1_clk;
  logic                   valid_t1;
  logic [3:0]             row_t1;
  logic [1:0][16:0]       sum_t1;
  logic [1:0][17:2]       carry_t1;
  logic [2:0]             top_t1;
  logic [1:0][17:0]       dots;
  logic                   stage_2_clk;

  // T1: RECODING AND THE TREE TO A CARRY-SAVE PAIR
  smu_lane_encode u_encode (
    .activations   (activations),
    .single        (single),
    .double        (double),
    .negative      (negative),
    .top_negatives (top_negatives)
  );

  for (genvar column = 0; column < 2; column++) begin : g_reduce
    for (genvar term = 0; term < 4; term++) begin : g_term
      assign column_weights[column][8*term +: 8] = weights[16*term + 8*column +: 8];
    end

    smu_lane_reduce u_reduce (
      .single   (single),
      .double   (double),
      .negative (negative),
      .weights  (column_weights[column]),
      .sum      (reduced_sum[column]),
      .carry    (reduced_carry[column])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_t1 <= 1'b0;
    end else begin
      valid_t1 <= issue_valid;
    end
  end

  smu_clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (issue_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  // Bits that are constant for every input stay out of the register: sum bit 17
  // is always one, carry bits 1 and 0 are always zero
  always_ff @(posedge stage_1_clk) begin
    row_t1 <= issue_row;
    top_t1 <= top_negatives;
    for (int column = 0; column < 2; column++) begin
      sum_t1[column] <= reduced_sum[column][16:0];
      carry_t1[column] <= reduced_carry[column][17:2];
    end
  end

  // T2: CARRY-PROPAGATE ADD
  for (genvar column = 0; column < 2; column++) begin : g_sum
    smu_lane_sum u_sum (
      .sum           (sum_t1[column]),
      .carry         (carry_t1[column]),
      .top_negatives (top_t1),
      .dot           (dots[column])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_t1;
    end
  end

  smu_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_t1 | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    sum_row <= row_t1;
    sums <= dots;
  end

endmodule
