// Compute tile: weight file, dot-product lanes and accumulator file for two output columns.
module smu_tile
  import smu_pkg::LANES;
  import smu_pkg::ROWS;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Issued blocks
  input  logic [LANES-1:0]     iss_valid,
  input  logic [4*LANES-1:0]   iss_row,
  input  logic [3*LANES-1:0]   iss_blk,
  input  logic [LANES-1:0]     iss_bank,
  input  logic [32*LANES-1:0]  iss_act,

  // Weight load
  input  logic                 wld_valid,
  input  logic                 wld_bank,
  input  logic [3:0]           wld_pair,
  input  logic [31:0]          wld_data,

  // Drain
  input  logic                 drn_valid,
  input  logic [3:0]           drn_row,
  output logic [63:0]          drn_data,

  // Test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  logic                          rst_n_t0;
  logic                          reset;
  logic [LANES-1:0]              iss_valid_t0;
  logic [LANES-1:0][3:0]         iss_row_t0;
  logic [LANES-1:0][2:0]         iss_blk_t0;
  logic [LANES-1:0]              iss_bank_t0;
  logic [LANES-1:0][31:0]        iss_act_t0;
  logic                          wld_clk;
  logic                          wld_valid_t0;
  logic                          wld_bank_t0;
  logic [3:0]                    wld_pair_t0;
  logic [31:0]                   wld_data_t0;
  logic                          drn_valid_t0;
  logic [3:0]                    drn_row_t0;
  logic [64*LANES-1:0]           weights;
  logic [LANES-1:0]              sum_valid;
  logic [LANES-1:0][3:0]         sum_row;
  logic [LANES-1:0][1:0][17:0]   sums;
  logic [63:0]                   drain_data;
  logic                          drn_clk;

  // RESET
  // The top delivers rst_n already synchronized, so one register at the pin
  // gives the synchronous reset of the whole tile. Inputs presented in the
  // first cycle after rst_n rises still meet the reset and are dropped.
  always_ff @(posedge clk) begin
    rst_n_t0 <= rst_n;
  end

  assign reset = ~rst_n_t0;

  // ISSUE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid_t0 <= '0;
    end else begin
      iss_valid_t0 <= iss_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    logic        issue_clk;
    logic [3:0]  row_q;
    logic [2:0]  blk_q;
    logic        bank_q;
    logic [31:0] act_q;

    smu_clock_gate u_gate (
      .clk         (clk),
      .enable      (iss_valid[lane] | reset),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      row_q <= iss_row[4*lane +: 4];
      blk_q <= iss_blk[3*lane +: 3];
      bank_q <= iss_bank[lane];
      act_q <= iss_act[32*lane +: 32];
    end

    assign iss_row_t0[lane] = row_q;
    assign iss_blk_t0[lane] = blk_q;
    assign iss_bank_t0[lane] = bank_q;
    assign iss_act_t0[lane] = act_q;
  end

  // WEIGHT LOAD PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      wld_valid_t0 <= 1'b0;
    end else begin
      wld_valid_t0 <= wld_valid;
    end
  end

  smu_clock_gate u_wld_gate (
    .clk         (clk),
    .enable      (wld_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (wld_clk)
  );

  always_ff @(posedge wld_clk) begin
    wld_bank_t0 <= wld_bank;
    wld_pair_t0 <= wld_pair;
    wld_data_t0 <= wld_data;
  end

  // DRAIN PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      drn_valid_t0 <= 1'b0;
    end else begin
      drn_valid_t0 <= drn_valid;
    end
    drn_row_t0 <= drn_row;
  end

  // WEIGHT REGISTER FILE
  smu_wrf u_wrf (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (wld_valid_t0),
    .write_bank  (wld_bank_t0),
    .write_pair  (wld_pair_t0),
    .write_data  (wld_data_t0),
    .read_bank   (iss_bank_t0),
    .read_block  (iss_blk_t0),
    .read_data   (weights)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    smu_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .issue_valid (iss_valid_t0[lane]),
      .issue_row   (iss_row_t0[lane]),
      .activations (iss_act_t0[lane]),
      .weights     (weights[64*lane +: 64]),
      .sum_valid   (sum_valid[lane]),
      .sum_row     (sum_row[lane]),
      .sums        (sums[lane])
    );
  end

  // ACCUMULATOR FILE
  smu_acc u_acc (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lane_valid  (sum_valid),
    .lane_row    (sum_row),
    .lane_sums   (sums),
    .drain_valid (drn_valid_t0),
    .drain_row   (drn_row_t0),
    .drain_data  (drain_data)
  );

  // DRAIN OUTPUT REGISTER
  smu_clock_gate u_drn_gate (
    .clk         (clk),
    .enable      (drn_valid_t0 | reset),
    .test_enable (scan_en),
    .gated_clk   (drn_clk)
  );

  always_ff @(posedge drn_clk) begin
    if (reset) begin
      drn_data <= '0;
    end else begin
      drn_data <= drain_data;
    end
  end

  // SCAN
  // Chains are stitched after placement. The tile has no reset synchronizer,
  // so test_mode is not used here.
  assign scan_out = '0;

endmodule
