// Sizes shared by every level of the matrix unit.
package smu_pkg;

  localparam int LANES = 5;           // dot-product lanes per tile, 3 to 6
  localparam int TILES = 8;
  localparam int ROWS = 16;
  localparam int BLOCKS = 8;          // blocks of four along K per row and step
  localparam int STEPS_MAX = 16;
  localparam int CHAINS = 19;         // 16 tile chains, two top clk chains, one pclk chain

endpackage
