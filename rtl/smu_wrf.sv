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

  logic [1:0][3:0][31:0]  group_words;       // bank, group of four pairs
  logic [1:0][15:0][31:0] pairs;             // bank, pair of K rows
  bit                     reset_seen = 1'b0; // checks only

  // RESET SEEN
  // The tile's reset comes through a register of the top, so from an arbitrary
  // start state the checks wait until it has been seen.
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // WRITE WORD BY GROUP
  // Only the group that is written sees the write word. The others hold zero at
  // their flops' inputs, so that a load does not toggle every pair's input. The
  // reset gives every group zero, which the open gates write into every pair.
  for (genvar bank = 0; bank < 2; bank++) begin : g_word
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic selected;

      assign selected = write_valid && !reset && write_bank == bank && write_pair[3:2] == group;
      assign group_words[bank][group] = write_data & {32{selected}};
    end
  end

  // STORAGE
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
        pair_q <= group_words[bank][pair / 4];
      end

      assign pairs[bank][pair] = pair_q;

      // A pair keeps its weights in every cycle that does not write it. The
      // check keeps its own copy of the last value, sampled on the free clock.
      logic [31:0] pair_last;   // checks only
      bit          pair_open;   // checks only

      always @(posedge clk) begin
        if (reset === 1'b0 && reset_seen && !pair_open) begin
          assert (pair_q === pair_last)
            else $error("weight pair %0d of bank %0d changed without a write", pair, bank);
        end
        pair_last <= pair_q;
        pair_open <= (write_valid && write_bank == bank && write_pair == pair) || reset !== 1'b0;
      end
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
