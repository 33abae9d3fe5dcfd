// Weight register file: two banks of 32 K rows by two columns, one write port and a read port per lane.
module smu_wrf
  import smu_pkg::LANES;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic                 write_bank,
  input  logic [3:0]           write_pair,
  input  logic [31:0]          write_data,   // K rows 2p (bits 15:0) and 2p+1 (bits 31:16)
  input  logic [LANES-1:0]     read_bank,
  input  logic [3*LANES-1:0]   read_block,
  output logic [64*LANES-1:0]  read_data
);

  logic [31:0]            write_word;
  logic [1:0][15:0][31:0] pairs;             // bank, pair of K rows

  // STORAGE
  // The reset opens every pair's clock gate and writes zeros through the shared
  // write word, so the flops need no reset gates of their own
  assign write_word = reset ? '0 : write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar pair = 0; pair < 16; pair++) begin : g_pair
      logic       pair_clk;
      logic [31:0] pair_q;

      smu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_valid && write_bank == bank && write_pair == pair) || reset),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_q <= write_word;
      end

      assign pairs[bank][pair] = pair_q;
    end
  end

  // READ PORTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    smu_wrf_read u_read (
      .blocks (pairs),
      .bank   (read_bank[lane]),
      .block  (read_block[3*lane +: 3]),
      .data   (read_data[64*lane +: 64])
    );
  end

endmodule
