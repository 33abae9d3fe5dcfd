// Accumulator file: 16 rows by two INT32 columns, a read-modify-write port per lane and the drain read.
module smu_acc
  import smu_pkg::LANES;
  import smu_pkg::ROWS;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][3:0]        lane_row,
  input  logic [LANES-1:0][1:0][17:0]  lane_sums,
  input  logic                         drain_valid,
  input  logic [3:0]                   drain_row,
  output logic [63:0]                  drain_data
);

  logic [ROWS-1:0][63:0]        rows;
  logic [ROWS-1:0]              drain_select;
  logic [LANES-1:0][ROWS-1:0]   lane_select;   // one-hot row of each lane
  logic [LANES-1:0][ROWS-1:0]   port_select;
  logic [LANES-1:0][63:0]       read_data;
  logic [LANES-1:0][63:0]       results;
  bit                           reset_seen = 1'b0;   // checks only

  // RESET SEEN
  // The tile's reset comes through a register of the top, so from an arbitrary start
  // state the checks wait until it has been seen.
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // LANE ROW SELECT
  // The lanes pass a row number rather than a one-hot row, which saves 12 flops
  // a lane, and it is decoded here.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign lane_select[lane] = ROWS'(1) << lane_row[lane];
  end

  // PORT ROW SELECT
  // The drain borrows port 0, because no lane is valid in a drain cycle
  assign drain_select = ROWS'(1) << drain_row;

  always_comb begin
    port_select = lane_select;
    if (drain_valid) begin
      port_select[0] = drain_select;
    end
  end

  // READ-MODIFY-WRITE PORTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    smu_acc_port u_port (
      .rows      (rows),
      .select    (port_select[lane]),
      .sums      (lane_sums[lane]),
      .read_data (read_data[lane]),
      .result    (results[lane])
    );
  end

  assign drain_data = read_data[0];

  // WRITE STEERING AND ROWS
  // A row that is drained has no port hit, so the steering gives zero and the
  // open clock gate clears the row. The reset clears every row the same way.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [LANES-1:0] hit;
    logic [63:0]      write_data;
    logic             row_clk;
    logic [63:0]      row_q;

    always_comb begin
      write_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane] = lane_valid[lane] & lane_select[lane][row] & ~reset;
        write_data = write_data | (results[lane] & {64{hit[lane]}});
      end
    end

    smu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|hit) || (drain_valid && drain_select[row]) || reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= write_data;
    end

    assign rows[row] = row_q;

    // Rows of one issue group are distinct
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (hit & (hit - LANES'(1))) == '0)
      else $error("accumulator row %0d written by more than one lane", row);
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(drain_valid && |lane_valid))
    else $error("drain and lane write in the same cycle");

endmodule
