// Feeder band registers for one row of four tiles.
module smu_feed
  import smu_pkg::LANES;
#(
  parameter int ROW = 0   // 0: tiles 0 to 3, 1: tiles 4 to 7
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Issue register (P)
  input  logic [LANES-1:0]          iss_valid,
  input  logic [4*LANES-1:0]        iss_row,
  input  logic [3*LANES-1:0]        iss_blk,
  input  logic [LANES-1:0]          iss_bank,
  input  logic [32*LANES-1:0]       iss_act,

  // Loader pair register (L1)
  input  logic                      pair_valid,
  input  logic                      pair_bank,
  input  logic [3:0]                pair_index,
  input  logic [127:0]              pair_data,   // {odd row, even row}, this row's eight columns

  // Drain requests
  input  logic                      drain_valid,
  input  logic [3:0]                drain_row,
  input  logic [1:0]                drain_pair,

  // Tile pins
  output logic                      tile_rst_n,
  output logic [LANES-1:0]          tile_iss_valid,
  output logic [4*LANES-1:0]        tile_iss_row,
  output logic [3*LANES-1:0]        tile_iss_blk,
  output logic [LANES-1:0]          tile_iss_bank,
  output logic [32*LANES-1:0]       tile_iss_act,
  output logic [3:0]                tile_wld_valid,
  output logic [3:0]                tile_wld_bank,
  output logic [3:0][3:0]           tile_wld_pair,
  output logic [3:0][31:0]          tile_wld_data,
  output logic [3:0]                tile_drn_valid,
  output logic [3:0][3:0]           tile_drn_row,
  input  logic [3:0][63:0]          tile_drn_data,

  // Drained rows, registered
  output logic [3:0][63:0]          drain_data
);

  logic iss_clk;

  // TILE RESET
  always_ff @(posedge clk) begin
    tile_rst_n <= ~rst;
  end

  // ISSUE COPY (F)
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_iss_valid <= '0;
    end else begin
      tile_iss_valid <= iss_valid;
    end
  end

  smu_clock_gate u_iss_gate (
    .clk         (clk),
    .enable      ((|iss_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    tile_iss_row <= iss_row;
    tile_iss_blk <= iss_blk;
    tile_iss_bank <= iss_bank;
    tile_iss_act <= iss_act;
  end

  // PER TILE
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    localparam int COLUMN = 2 * tile;             // lower column of the tile within the row
    localparam int PAIR = 2 * ROW + tile / 2;     // drain tile pair

    logic        wld_clk;
    logic        wld_bank;
    logic [3:0]  wld_pair;
    logic [31:0] wld_data;
    logic        drn_clk;
    logic [1:0]  drn_wait;
    logic [63:0] drn_data;

    // Weight load: both columns of K rows 2p and 2p+1
    always_ff @(posedge clk) begin
      if (rst) begin
        tile_wld_valid[tile] <= 1'b0;
      end else begin
        tile_wld_valid[tile] <= pair_valid;
      end
    end

    smu_clock_gate u_wld_gate (
      .clk         (clk),
      .enable      (pair_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (wld_clk)
    );

    always_ff @(posedge wld_clk) begin
      wld_bank <= pair_bank;
      wld_pair <= pair_index;
      wld_data <= {pair_data[64 + 8*COLUMN +: 16], pair_data[8*COLUMN +: 16]};
    end

    assign tile_wld_bank[tile] = wld_bank;
    assign tile_wld_pair[tile] = wld_pair;
    assign tile_wld_data[tile] = wld_data;

    // Drain request and returned row, two edges apart at the tile pins
    always_ff @(posedge clk) begin
      if (rst) begin
        tile_drn_valid[tile] <= 1'b0;
        drn_wait <= '0;
      end else begin
        tile_drn_valid[tile] <= drain_valid & (drain_pair == 2'(PAIR));
        drn_wait <= {drn_wait[0], tile_drn_valid[tile]};
      end
      tile_drn_row[tile] <= drain_row;
    end

    smu_clock_gate u_drn_gate (
      .clk         (clk),
      .enable      (drn_wait[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (drn_clk)
    );

    always_ff @(posedge drn_clk) begin
      drn_data <= tile_drn_data[tile];
    end

    assign drain_data[tile] = drn_data;
  end

endmodule
