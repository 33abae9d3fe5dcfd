// One lane: the four-term dot products of an issued block against both weight columns.
module smu_lane
  import smu_pkg::ROWS;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 issue_valid,
  input  logic [3:0]           issue_row,
  input  logic [31:0]          activations,   // K index 4*block+j in byte j
  input  logic [63:0]          weights,       // K row 4*block+j of column c in byte 2j+c
  output logic                 sum_valid,
  output logic [ROWS-1:0]      sum_select,    // one-hot accumulator row
  output logic [1:0][17:0]     sums           // signed, one per column
);

  logic [1:0][31:0]       column_weights;
  logic [1:0][3:0][17:0]  reduced;
  logic                   stage_1_clk;
  logic                   valid_t1;
  logic [3:0]             row_t1;
  logic [1:0][1:0][15:0]  sum_t1;        // column, term pair
  logic [1:0][1:0][16:2]  carry_t1;
  logic [1:0][3:0][17:0]  vectors_t1;
  logic [1:0][17:0]       dots;
  logic                   stage_2_clk;

  // T1: PRODUCTS AND FIRST THREE LEVELS
  for (genvar column = 0; column < 2; column++) begin : g_reduce
    for (genvar term = 0; term < 4; term++) begin : g_term
      assign column_weights[column][8*term +: 8] = weights[16*term + 8*column +: 8];
    end

    smu_lane_reduce u_reduce (
      .activations (activations),
      .weights     (column_weights[column]),
      .vectors     (reduced[column])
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

  // Bits that are zero for every input at this level stay out of the register:
  // sums above bit 15, carries above bit 16 and below bit 2
  always_ff @(posedge stage_1_clk) begin
    row_t1 <= issue_row;
    for (int column = 0; column < 2; column++) begin
      for (int pair = 0; pair < 2; pair++) begin
        sum_t1[column][pair] <= reduced[column][2*pair][15:0];
        carry_t1[column][pair] <= reduced[column][2*pair + 1][16:2];
      end
    end
  end

  // T2: LAST LEVEL AND FINAL ADD
  for (genvar column = 0; column < 2; column++) begin : g_sum
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      assign vectors_t1[column][2*pair] = {2'b00, sum_t1[column][pair]};
      assign vectors_t1[column][2*pair + 1] = {1'b0, carry_t1[column][pair], 2'b00};
    end

    smu_lane_sum u_sum (
      .vectors (vectors_t1[column]),
      .dot     (dots[column])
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
    sum_select <= ROWS'(1) << row_t1;
    sums <= dots;
  end

endmodule
